`timescale 1ns/1ps
module clp_tb_store
  import clp_pkg::*;
  import clp_ref_pkg::*;
(
  input  logic clk_core,
  input  logic clk_dram,
  input  logic rst_dram_n,

  input  logic req_valid,
  output logic req_ready,
  input  logic [63:0] req_data,

  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [63:0] rsp_data,

  output longint fetches,
  output longint writebacks,
  output logic busy
);

  // line addresses of the write-backs, in order
  logic [31:0] writeback_lines [$];

  typedef struct {
    logic [63:0] entry;
    longint due;
    int flipped;
    bit stale;
  } pending_entry_t;

  pending_entry_t pending [$];
  longint tick = 0;

  logic seen_req_valid;
  logic [63:0] seen_req_data;
  logic seen_rsp_ready;

  logic held;
  logic [63:0] held_data;
  logic second_beat;
  logic [31:0] writeback_addr;

  // a transfer first offered before the last core reset, or while it acted, belongs to the state before it
  int offer_epoch;
  bit offer_window;
  bit stale;

  always @(negedge clk_core) begin
    seen_req_valid = req_valid;
    seen_req_data = req_data;
    seen_rsp_ready = rsp_ready;
  end

  assign busy = (pending.size() != 0) || rsp_valid || second_beat;

  initial begin
    req_ready = 0;
    rsp_valid = 0;
    rsp_data = '0;
    fetches = 0;
    writebacks = 0;
    held = 0;
    held_data = '0;
    second_beat = 0;
    writeback_addr = '0;
    offer_epoch = 0;
    offer_window = 0;
    forever begin
      @(posedge clk_dram);
      #(clp_ref_pkg::drive_skew / 2);
      tick++;
      // the far end stays in reset until the design's own DRAM reset has surely passed
      if (!rst_dram_n || clp_ref_pkg::the_model().dram_window) begin
        // the backing store is reset with the DRAM side: answers and half records are dropped
        pending.delete();
        rsp_valid = 0;
        req_ready = 0;
        held = 0;
        second_beat = 0;
        continue;
      end

      if (held && !clp_ref_pkg::the_model().dram_window && !(seen_req_valid && seen_req_data == held_data))
        clp_ref_pkg::the_model().fail("rm_req_ dropped or changed a beat before it was accepted");

      if (seen_req_valid && !held && !second_beat) begin
        offer_epoch = clp_ref_pkg::the_model().epoch;
        offer_window = clp_ref_pkg::the_model().core_window;
      end
      stale = offer_window || offer_epoch != clp_ref_pkg::the_model().epoch;

      if (seen_req_valid && req_ready) begin
        if (second_beat) begin
          writebacks++;
          writeback_lines.push_back(writeback_addr);
          clp_ref_pkg::the_model().store_writeback(writeback_addr, seen_req_data, stale);
          second_beat = 0;
        end else if (seen_req_data[63:60] == RM_FETCH && seen_req_data[59:32] == 0) begin
          pending_entry_t next;
          fetches++;
          next.entry = clp_ref_pkg::the_model().store_fetch(seen_req_data[31:0], stale, next.flipped);
          next.stale = stale;
          next.due = tick + clp_ref_pkg::the_model().rm_latency;
          pending.push_back(next);
        end else if (seen_req_data[63:60] == RM_WRITEBACK && seen_req_data[59:32] == 0) begin
          second_beat = 1;
          writeback_addr = seen_req_data[31:0];
        end else begin
          clp_ref_pkg::the_model().fail($sformatf("rm_req_ beat %016h is neither a fetch nor a write-back", seen_req_data));
        end
      end
      held = seen_req_valid && !req_ready;
      held_data = seen_req_data;

      // responses in fetch order
      if (rsp_valid && seen_rsp_ready) begin
        rsp_valid = 0;
        clp_ref_pkg::the_model().store_answered(pending[0].flipped, pending[0].stale);
        void'(pending.pop_front());
      end
      if (!rsp_valid && pending.size() != 0 && pending[0].due <= tick) begin
        rsp_valid = 1;
        rsp_data = pending[0].entry;
      end

      req_ready = !clp_ref_pkg::the_model().rm_hold && clp_ref_pkg::the_model().chance(clp_ref_pkg::the_model().rm_ready_pct);
    end
  end

endmodule
