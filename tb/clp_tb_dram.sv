`timescale 1ns/1ps
module clp_tb_dram
  import clp_pkg::*;
  import clp_ref_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic clk_core,
  input  logic clk_dram,
  input  logic rst_dram_n,

  input  logic wr_valid,
  output logic wr_ready,
  input  logic [PAGE_BITS-1:0] wr_page,
  input  logic [6:0] wr_beat,
  input  logic [BEAT_BITS-1:0] wr_data,

  input  logic rq_valid,
  output logic rq_ready,
  input  logic [PAGE_BITS-1:0] rq_page,
  input  logic [6:0] rq_beat,
  input  logic [1:0] rq_count,

  output logic rd_valid,
  input  logic rd_ready,
  output logic [BEAT_BITS-1:0] rd_data,

  output longint requests,
  output longint beats_written,
  output logic busy
);

  // page of every beat 0 taken, in order
  int pages_begun [$];

  typedef struct {
    beat_t data;
    longint due;
  } pending_beat_t;

  pending_beat_t pending [$];
  longint tick = 0;

  // port values just before each clk_dram edge
  logic seen_wr_valid;
  logic [PAGE_BITS-1:0] seen_wr_page;
  logic [6:0] seen_wr_beat;
  logic [BEAT_BITS-1:0] seen_wr_data;
  logic seen_rq_valid;
  logic [PAGE_BITS-1:0] seen_rq_page;
  logic [6:0] seen_rq_beat;
  logic [1:0] seen_rq_count;
  logic seen_rd_ready;

  logic held_wr;
  logic [PAGE_BITS+7+BEAT_BITS-1:0] held_wr_payload;
  logic held_rq;
  logic [PAGE_BITS+7+2-1:0] held_rq_payload;

  always @(negedge clk_core) begin
    seen_wr_valid = wr_valid;
    seen_wr_page = wr_page;
    seen_wr_beat = wr_beat;
    seen_wr_data = wr_data;
    seen_rq_valid = rq_valid;
    seen_rq_page = rq_page;
    seen_rq_beat = rq_beat;
    seen_rq_count = rq_count;
    seen_rd_ready = rd_ready;
  end

  assign busy = (pending.size() != 0) || rd_valid;

  initial begin
    wr_ready = 0;
    rq_ready = 0;
    rd_valid = 0;
    rd_data = '0;
    requests = 0;
    beats_written = 0;
    held_wr = 0;
    held_rq = 0;
    held_wr_payload = '0;
    held_rq_payload = '0;
    forever begin
      @(posedge clk_dram);
      #(clp_ref_pkg::drive_skew / 2);
      tick++;
      // the far end stays in reset until the design's own DRAM reset has surely passed
      if (!rst_dram_n || clp_ref_pkg::the_model().dram_window) begin
        // the channel front end is reset with the DRAM side and forgets its reads
        pending.delete();
        rd_valid = 0;
        wr_ready = 0;
        rq_ready = 0;
        held_wr = 0;
        held_rq = 0;
        continue;
      end

      // valid and payload hold until the transfer
      if (held_wr && !clp_ref_pkg::the_model().dram_window && !(seen_wr_valid && {seen_wr_page, seen_wr_beat, seen_wr_data} == held_wr_payload))
        clp_ref_pkg::the_model().fail($sformatf("pg%0d_wr_ dropped or changed a beat before it was accepted", LANE));
      if (held_rq && !clp_ref_pkg::the_model().core_window && !clp_ref_pkg::the_model().dram_window && !(seen_rq_valid && {seen_rq_page, seen_rq_beat, seen_rq_count} == held_rq_payload))
        clp_ref_pkg::the_model().fail($sformatf("pg%0d_rq_ dropped or changed a request before it was accepted", LANE));

      // page-write beats go in before any read that follows them
      if (seen_wr_valid && wr_ready) begin
        beats_written++;
        if (seen_wr_beat == 0)
          pages_begun.push_back(int'(seen_wr_page));
        clp_ref_pkg::the_model().dram_write(LANE, int'(seen_wr_page), int'(seen_wr_beat), seen_wr_data);
      end
      held_wr = seen_wr_valid && !wr_ready;
      held_wr_payload = {seen_wr_page, seen_wr_beat, seen_wr_data};

      if (seen_rq_valid && rq_ready) begin
        requests++;
        if (seen_rq_count == 0 || int'(seen_rq_beat) + int'(seen_rq_count) > BEATS_PER_PAGE)
          clp_ref_pkg::the_model().fail($sformatf("pg%0d_rq_ asked for %0d beats from beat %0d", LANE, seen_rq_count, seen_rq_beat));
        else
          clp_ref_pkg::the_model().dram_request(LANE, int'(seen_rq_page), int'(seen_rq_beat), int'(seen_rq_count));
        clp_ref_pkg::the_model().log_request(LANE, int'(seen_rq_count));
        for (int k = 0; k < int'(seen_rq_count); k++) begin
          pending_beat_t next;
          next.data = clp_ref_pkg::the_model().dram_read(LANE, int'(seen_rq_page), (int'(seen_rq_beat) + k) % BEATS_PER_PAGE);
          next.due = tick + clp_ref_pkg::the_model().dram_latency;
          pending.push_back(next);
        end
      end
      held_rq = seen_rq_valid && !rq_ready;
      held_rq_payload = {seen_rq_page, seen_rq_beat, seen_rq_count};

      // read beats in request order
      if (rd_valid && seen_rd_ready) begin
        rd_valid = 0;
        clp_ref_pkg::the_model().beats_taken[LANE]++;
        void'(pending.pop_front());
      end
      if (!rd_valid && pending.size() != 0 && pending[0].due <= tick && !clp_ref_pkg::the_model().rd_hold[LANE]
          && !clp_ref_pkg::the_model().chance(clp_ref_pkg::the_model().rd_gap_pct)) begin
        rd_valid = 1;
        rd_data = pending[0].data;
      end

      wr_ready = !clp_ref_pkg::the_model().wr_hold[LANE] && clp_ref_pkg::the_model().chance(clp_ref_pkg::the_model().wr_ready_pct);
      rq_ready = clp_ref_pkg::the_model().chance(clp_ref_pkg::the_model().rq_ready_pct);
    end
  end

endmodule
