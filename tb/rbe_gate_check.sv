// ------------------------------------------------------------------------------
// rbe_gate_check.sv    Strip units quiet while the idle gate is closed
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module rbe_gate_check #(
  parameter int LANES = 4
) (
  input logic             clk,
  input logic             reset,
  input logic             scan_en,
  input logic             gate_open,
  input logic             open_condition,

  // Strobes into the gated units
  input logic             obuf_alloc,
  input logic [LANES-1:0] dw_result_valid,
  input logic [LANES-1:0] pw_result_valid,
  input logic             job_valid,
  input logic             step_valid,
  input logic             act_write,
  input logic             load_grant,

  // Outputs of the gated units that free-running logic reads
  input logic             out_valid,
  input logic             strip_done,
  input logic [7:0]       lb_busy,
  input logic [3:0]       res_busy,
  input logic [7:0]       lb_enable,
  input logic [1:0]       dwk_enable,
  input logic [1:0]       pww_enable,
  input logic [3:0]       res_enable,
  input logic             pp_write,
  input logic             pp_read_enable
);

  int     cycle = 0;
  bit     reset_seen = 1'b0;
  longint closed_cycles = 0;
  longint open_cycles = 0;
  longint shift_cycles = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL gate check: %s while the strip clock is closed (clk cycle %0d, %0t ps)",
             message, cycle, $time);
    $error("%s", message);
    $finish;
  endtask

  // Hold-off: the branch is open in a cycle exactly when its open condition
  // held in one of the 9 cycles before it (the enable register's cycle and
  // the 8 of the hold-off)
  logic [8:0] condition_history = '0;
  int         history_cycles = 0;

  always @(posedge clk) begin
    if (scan_en || $isunknown(open_condition)) begin
      history_cycles = 0;
    end else begin
      if (history_cycles >= 9 && gate_open !== (|condition_history)) begin
        $display("BENCH FAIL gate check: gate_open %b with the open condition %b in the 9 cycles before (clk cycle %0d, %0t ps)",
                 gate_open, condition_history, cycle, $time);
        $error("hold-off");
        $finish;
      end
      condition_history = {condition_history[7:0], open_condition};
      history_cycles++;
    end
  end

  // Values at a rising edge are those of the cycle that it ends, and that
  // edge reaches strip_clk exactly when gate_open was 1 in the cycle
  always @(posedge clk) begin
    cycle++;
    if (scan_en)
      shift_cycles++;
    else if (reset || !reset_seen)
      reset_seen |= reset;
    else if ($isunknown(gate_open))
      fail("gate_open unknown");
    else if (gate_open)
      open_cycles++;
    else begin
      closed_cycles++;

      // No strobe into a gated unit
      if (obuf_alloc !== 1'b0)
        fail("obuf_alloc high");
      if (dw_result_valid !== '0)
        fail($sformatf("dw_result_valid %b", dw_result_valid));
      if (pw_result_valid !== '0)
        fail($sformatf("pw_result_valid %b", pw_result_valid));
      if (job_valid !== 1'b0)
        fail("job_valid high");
      if (step_valid !== 1'b0)
        fail("step_valid high");
      if (act_write !== 1'b0)
        fail("act_write high");
      if (load_grant !== 1'b0)
        fail("u_wts.load_grant high");

      // Idle values toward the free-running logic
      if (out_valid !== 1'b0)
        fail("out_valid high");
      if (strip_done !== 1'b0)
        fail("strip_done high");
      if (lb_busy !== '0)
        fail($sformatf("lb_busy %b", lb_busy));
      if (res_busy !== '0)
        fail($sformatf("res_busy %b", res_busy));

      // The 18 macro chip enables
      if (lb_enable !== '0)
        fail($sformatf("lb_enable %b", lb_enable));
      if (dwk_enable !== '0)
        fail($sformatf("dwk_enable %b", dwk_enable));
      if (pww_enable !== '0)
        fail($sformatf("pww_enable %b", pww_enable));
      if (res_enable !== '0)
        fail($sformatf("res_enable %b", res_enable));
      if (pp_write !== 1'b0)
        fail("pp_write high");
      if (pp_read_enable !== 1'b0)
        fail("pp_read_enable high");
    end
  end

  // Printed after the bench's last line, so bench.mk leaves it out of the tail
  final begin
    $display("gate check: %0d closed cycles checked, %0d open, %0d in mode shift",
             closed_cycles, open_cycles, shift_cycles);
  end

endmodule

bind rbe rbe_gate_check #(.LANES(LANES)) u_gate_check (
  .clk             (clk),
  .reset           (reset),
  .scan_en         (scan_en),
  .gate_open       (u_idle.gate_open),
  .open_condition  (u_idle.active),
  .obuf_alloc      (obuf_alloc),
  .dw_result_valid (dw_result_valid),
  .pw_result_valid (pw_result_valid),
  .job_valid       (job_valid),
  .step_valid      (step_valid),
  .act_write       (act_write),
  .load_grant      (u_wts.load_grant),
  .out_valid       (out_valid),
  .strip_done      (strip_done),
  .lb_busy         (lb_busy),
  .res_busy        (res_busy),
  .lb_enable       (lb_enable),
  .dwk_enable      (dwk_enable),
  .pww_enable      (pww_enable),
  .res_enable      (res_enable),
  .pp_write        (pp_write),
  .pp_read_enable  (pp_read_enable)
);
