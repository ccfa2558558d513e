// ------------------------------------------------------------------------------
// rbe_bank_check.sv    Ingress writes against bank reads
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module rbe_bank_check (
  input logic                  clk,
  input logic                  reset,
  input logic                  scan_mode,

  // Ingress beat at the core input
  input logic                  in_valid,
  input logic                  in_ready,
  input logic [1:0]            in_kind,
  input logic [63:0]           in_data,
  input logic                  ingress_active,
  input logic                  slot_free,
  input logic [2:0]            ingress_slot,
  input logic [7:0]            ingress_address,

  // Readers
  input logic [1:0]            fetch_valid,
  input logic [1:0]            fetch_zero,
  input logic [1:0][2:0]       fetch_bank,
  input logic [1:0][7:0]       fetch_address,
  input logic                  res_read,
  input logic [1:0]            res_read_bank,
  input logic [7:0]            res_read_address,

  // Bank pins
  input logic [7:0]            lb_enable,
  input logic [7:0]            lb_write,
  input logic [7:0][7:0]       lb_address,
  input logic [63:0]           lb_write_data,
  input logic [3:0]            res_enable,
  input logic [3:0]            res_write,
  input logic [3:0][7:0]       res_address,
  input logic [63:0]           res_write_data
);

  import rbe_pkg::KIND_ACT;

  int cycle = 0;
  bit reset_seen = 1'b0;

  // Counts
  longint lb_conflicts = 0;
  longint res_conflicts = 0;
  longint conflict_cycles = 0;
  longint beats_held = 0;
  longint beats_written = 0;

  // Beat that lost a bank and must still be at the head
  bit          held = 1'b0;
  logic [63:0] held_data;
  logic [2:0]  held_slot;
  logic [7:0]  held_address;

  task automatic fail(input string message);
    $display("BENCH FAIL bank check: %s (clk cycle %0d, %0t ps)", message, cycle, $time);
    $error("%s", message);
    $finish;
  endtask

  always @(posedge clk) begin
    logic [7:0]      lb_read;
    logic [7:0][7:0] lb_read_address;
    logic [3:0]      res_read_hit;
    logic [7:0]      lb_written;
    logic [3:0]      res_written;
    logic [7:0]      lb_owner;
    logic [3:0]      res_owner;
    logic            beat;
    logic            accepted;
    logic            lb_conflict;
    logic            res_conflict;

    cycle++;
    if (reset || scan_mode || !reset_seen) begin
      reset_seen |= reset;
      held = 1'b0;
    end else begin
      // Reads asked for in this cycle
      lb_read = '0;
      lb_read_address = '0;
      for (int e = 0; e < 2; e++)
        if (fetch_valid[e] && !fetch_zero[e]) begin
          lb_read[fetch_bank[e]] = 1'b1;
          lb_read_address[fetch_bank[e]] = fetch_address[e];
        end
      res_read_hit = res_read ? 4'(1) << res_read_bank : '0;

      beat = in_valid && in_kind == KIND_ACT;
      accepted = beat && in_ready;
      lb_conflict = beat && ingress_active && slot_free && lb_read[ingress_slot];
      res_conflict = beat && ingress_active && slot_free && res_read_hit[ingress_slot[1:0]];

      // Every read is served on its own pins, whatever ingress offers
      for (int b = 0; b < 8; b++)
        if (lb_read[b] && !(lb_enable[b] && !lb_write[b] && lb_address[b] == lb_read_address[b]))
          fail($sformatf("window fetch of line-buffer bank %0d at %h not served (enable %b write %b address %h)",
                         b, lb_read_address[b], lb_enable[b], lb_write[b], lb_address[b]));
      if (res_read && !(res_enable[res_read_bank] && !res_write[res_read_bank]
                        && res_address[res_read_bank] == res_read_address))
        fail($sformatf("residual read of bank %0d at %h not served (enable %b write %b address %h)",
                       res_read_bank, res_read_address, res_enable[res_read_bank],
                       res_write[res_read_bank], res_address[res_read_bank]));

      // The beat that meets a read on either of its banks waits
      if (lb_conflict || res_conflict) begin
        conflict_cycles++;
        if (lb_conflict)
          lb_conflicts++;
        if (res_conflict)
          res_conflicts++;
        if (in_ready)
          fail($sformatf("ingress beat for slot %0d taken while %s",
                         ingress_slot, lb_conflict ? "a window fetch reads its line-buffer bank"
                                                   : "the residual reader reads its bank"));
        if (!held) begin
          beats_held++;
          held = 1'b1;
          held_data = in_data;
          held_slot = ingress_slot;
          held_address = ingress_address;
        end
      end

      // A held beat stays at the head, unchanged, until it is written
      if (held && !(beat && in_data === held_data && ingress_slot === held_slot
                    && ingress_address === held_address))
        fail($sformatf("held ingress beat for slot %0d address %h data %h left unwritten (valid %b, slot %0d address %h data %h)",
                       held_slot, held_address, held_data, beat, ingress_slot, ingress_address, in_data));

      // Exactly one write per accepted beat, into both banks of its row
      lb_written = lb_enable & lb_write;
      res_written = res_enable & res_write;
      if (accepted) begin
        if (lb_written !== 8'(1) << ingress_slot || res_written !== 4'(1) << ingress_slot[1:0])
          fail($sformatf("ingress beat for slot %0d writes line-buffer banks %b and residual banks %b",
                         ingress_slot, lb_written, res_written));
        if (lb_address[ingress_slot] !== ingress_address || res_address[ingress_slot[1:0]] !== ingress_address)
          fail($sformatf("ingress beat for address %h written at %h and %h", ingress_address,
                         lb_address[ingress_slot], res_address[ingress_slot[1:0]]));
        if (lb_write_data !== in_data || res_write_data !== in_data)
          fail($sformatf("ingress beat %h written as %h and %h", in_data, lb_write_data, res_write_data));
        if (held)
          beats_written++;
        held = 1'b0;
      end else if (lb_written != '0 || res_written != '0)
        fail($sformatf("bank write without an ingress beat (line buffer %b, residual %b)",
                       lb_written, res_written));

      // One requester per enabled bank
      lb_owner = lb_read | (accepted ? 8'(1) << ingress_slot : '0);
      res_owner = res_read_hit | (accepted ? 4'(1) << ingress_slot[1:0] : '0);
      if (lb_enable !== lb_owner || res_enable !== res_owner)
        fail($sformatf("bank enables line buffer %b residual %b for requests %b and %b",
                       lb_enable, res_enable, lb_owner, res_owner));
    end
  end

  // Printed after the bench's last line, so bench.mk leaves it out of the tail
  final begin
    $display("bank check: %0d conflict cycles (line buffer %0d, residual %0d), %0d beats held, %0d written after the wait",
             conflict_cycles, lb_conflicts, res_conflicts, beats_held, beats_written);
  end

endmodule

bind rbe rbe_bank_check u_bank_check (
  .clk              (clk),
  .reset            (reset),
  .scan_mode        (scan_mode),
  .in_valid         (in_valid),
  .in_ready         (in_ready),
  .in_kind          (in_kind),
  .in_data          (in_data),
  .ingress_active   (u_seq.ingress_active),
  .slot_free        (u_seq.slot_free),
  .ingress_slot     (act_bank),
  .ingress_address  (act_address),
  .fetch_valid      (u_lbuf.request_valid),
  .fetch_zero       (u_lbuf.request_zero),
  .fetch_bank       (u_lbuf.request_bank),
  .fetch_address    (u_lbuf.request_address),
  .res_read         (res_read),
  .res_read_bank    (res_read_bank),
  .res_read_address (res_address),
  .lb_enable        (lb_enable),
  .lb_write         (lb_write),
  .lb_address       (lb_address),
  .lb_write_data    (lb_write_data),
  .res_enable       (res_enable),
  .res_write        (res_write),
  .res_address      (res_sram_address),
  .res_write_data   (res_write_data)
);
