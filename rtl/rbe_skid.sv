// ------------------------------------------------------------------------------
// rbe_skid.sv    Two-entry skid buffer with registered ready
// ------------------------------------------------------------------------------

module rbe_skid #(
  parameter int WIDTH = 73
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             accept,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             main_free;
  logic             skid_valid_next;

  assign in_fire = in_valid && in_ready;
  assign main_free = out_ready || !out_valid;

  // Skid entry fills when the output entry is held, and drains first
  always_comb begin
    skid_valid_next = skid_valid;
    if (main_free) begin
      skid_valid_next = 1'b0;
    end else if (in_fire) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_data <= '0;
      skid_valid <= 1'b0;
      skid_data <= '0;
      in_ready <= 1'b0;
    end else begin
      if (main_free) begin
        if (skid_valid) begin
          out_valid <= 1'b1;
          out_data <= skid_data;
        end else begin
          out_valid <= in_fire;
          if (in_fire) begin
            out_data <= in_data;
          end
        end
      end else if (in_fire) begin
        skid_data <= in_data;
      end
      skid_valid <= skid_valid_next;
      in_ready <= accept && !skid_valid_next;
    end
  end

endmodule
