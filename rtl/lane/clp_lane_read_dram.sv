module clp_lane_read_dram
  import clp_pkg::*;
#(
  parameter int TAGS = MAP_CREDITS
) (
  input  logic clk_core,
  input  logic clk_dram,
  input  logic rst_core_n,
  input  logic rst_dram_n,
  input  logic scan_en,

  // requests, clk_core
  input  logic req_push,
  input  logic [PAGE_BITS-1:0] req_page,
  input  logic [6:0] req_beat,
  input  logic [1:0] req_last,
  input  logic [$clog2(TAGS)-1:0] req_tag,
  output logic req_full,

  // lines received, clk_core
  output logic commit_valid,
  output logic [$clog2(TAGS)-1:0] commit_tag,

  // beats, clk_core
  output logic beat_valid,
  output logic beat_index,
  input  logic beat_pop,
  input  logic read_index,
  output logic [BEAT_BITS-1:0] read_data,

  // DRAM read port, clk_dram
  output logic pg_rq_valid,
  input  logic pg_rq_ready,
  output logic [PAGE_BITS-1:0] pg_rq_page,
  output logic [6:0] pg_rq_beat,
  output logic [1:0] pg_rq_count,
  input  logic pg_rd_valid,
  output logic pg_rd_ready,
  input  logic [BEAT_BITS-1:0] pg_rd_data
);

  localparam int TAG_BITS = $clog2(TAGS);
  localparam int REQUEST_BITS = PAGE_BITS + 7 + 2;
  localparam int OWED_BITS = $clog2(3 * TAGS + 1);

  logic core_reset;
  logic dram_reset;

  assign core_reset = !rst_core_n;
  assign dram_reset = !rst_dram_n;

  // request queue: written on clk_core, read on clk_dram
  logic [1:0] request_write_ptr;
  logic [1:0] request_read_ptr;
  logic [1:0][REQUEST_BITS-1:0] request_entry;

  assign req_full = (request_write_ptr - request_read_ptr) == 2'd2;

  always_ff @(posedge clk_core) begin
    if (core_reset || dram_reset)
      request_write_ptr <= '0;
    else if (req_push)
      request_write_ptr <= request_write_ptr + 1'b1;
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_request
    logic gated_clk;
    logic [REQUEST_BITS-1:0] data;

    clp_clock_gate u_gate (
      .clk(clk_core),
      .enable(req_push && (request_write_ptr[0] == 1'(slot))),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= {req_page, req_beat, req_last};
    end

    assign request_entry[slot] = data;
  end

  // beat queue: written on clk_dram, read on clk_core. The pointers carry two
  // extra bits so that a read pointer up to two beats past the commit point
  // can be told from one behind it.
  logic [2:0] beat_write_ptr;
  logic [2:0] beat_read_ptr;
  logic [2:0] beat_recv_ptr;
  logic [2:0] beat_commit_ptr;
  logic [1:0][BEAT_BITS-1:0] beat_entry;
  logic beat_push;

  for (genvar slot = 0; slot < 2; slot++) begin : g_beat
    logic gated_clk;
    logic [BEAT_BITS-1:0] data;

    clp_clock_gate u_gate (
      .clk(clk_dram),
      .enable(beat_push && (beat_write_ptr[0] == 1'(slot))),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= pg_rd_data;
    end

    assign beat_entry[slot] = data;
  end

  assign read_data = beat_entry[read_index];

  // line tracking, clk_core
  logic [TAGS-1:0][TAG_BITS-1:0] track_tag;
  logic [TAGS-1:0][1:0] track_last;
  logic [TAG_BITS-1:0] track_write_ptr;
  logic [TAG_BITS-1:0] track_read_ptr;
  logic [1:0] received;
  logic dram_running;
  logic arrive;
  logic line_end;
  logic [2:0] commit_next;
  logic [2:0] read_past_commit;

  always_ff @(posedge clk_core) begin
    if (req_push) begin
      track_tag[track_write_ptr] <= req_tag;
      track_last[track_write_ptr] <= req_last;
    end
  end

  // a beat pushed on the last clk_dram edge before the reset still counts
  always_ff @(posedge clk_core) begin
    if (core_reset)
      dram_running <= 1'b0;
    else
      dram_running <= rst_dram_n;
  end

  assign arrive = dram_running && (beat_recv_ptr != beat_write_ptr);
  assign line_end = arrive && (received == track_last[track_read_ptr]);
  assign commit_valid = line_end;
  assign commit_tag = track_tag[track_read_ptr];
  assign commit_next = line_end ? beat_recv_ptr + 1'b1 : beat_commit_ptr;
  assign read_past_commit = beat_read_ptr - commit_next;

  // a beat may be taken in the cycle the tracker counts it, which frees its
  // entry before the next clk_dram edge
  assign beat_valid = rst_dram_n && dram_running && (beat_read_ptr != beat_write_ptr);
  assign beat_index = beat_read_ptr[0];

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      track_write_ptr <= '0;
      track_read_ptr <= '0;
      received <= '0;
      beat_read_ptr <= '0;
      beat_recv_ptr <= '0;
      beat_commit_ptr <= '0;
    end else begin
      if (req_push)
        track_write_ptr <= (track_write_ptr == TAG_BITS'(TAGS - 1)) ? '0 : track_write_ptr + 1'b1;
      beat_commit_ptr <= commit_next;

      // drop the partial line: its beats are lost and its read is aborted
      if (dram_reset) begin
        track_read_ptr <= track_write_ptr;
        received <= '0;
        beat_recv_ptr <= commit_next;
        if (read_past_commit == 3'd1 || read_past_commit == 3'd2)
          beat_read_ptr <= commit_next;
      end else begin
        if (line_end) begin
          track_read_ptr <= (track_read_ptr == TAG_BITS'(TAGS - 1)) ? '0 : track_read_ptr + 1'b1;
          received <= '0;
        end else if (arrive) begin
          received <= received + 1'b1;
        end
        if (arrive)
          beat_recv_ptr <= beat_recv_ptr + 1'b1;
        if (beat_pop)
          beat_read_ptr <= beat_read_ptr + 1'b1;
      end
    end
  end

  // request port, clk_dram
  logic request_valid;
  logic [PAGE_BITS-1:0] request_page;
  logic [6:0] request_beat;
  logic [1:0] request_count;
  logic request_accept;
  logic request_load;
  logic [REQUEST_BITS-1:0] request_head;

  assign request_head = request_entry[request_read_ptr[0]];
  assign pg_rq_valid = request_valid && rst_dram_n;
  assign pg_rq_page = request_page;
  assign pg_rq_beat = request_beat;
  assign pg_rq_count = request_count;
  assign request_accept = pg_rq_valid && pg_rq_ready;

  // owed beats and discard after a core reset
  logic [OWED_BITS-1:0] owed;
  logic [OWED_BITS-1:0] owed_next;
  logic discarding;
  logic discarding_next;
  logic read_ready;
  logic beat_accept;
  logic [2:0] write_ptr_next;
  logic [2:0] fill_next;

  assign pg_rd_ready = read_ready && rst_dram_n;
  assign beat_accept = pg_rd_valid && pg_rd_ready;
  assign owed_next = owed + (request_accept ? OWED_BITS'(request_count) : '0) - OWED_BITS'(beat_accept);

  // beats owed for reads that a core reset lost are dropped until none is
  // owed, and no new request goes out before, so that every later beat
  // belongs to a read of the new core state
  assign discarding_next = (core_reset || discarding) && (owed_next != '0 || (request_valid && !request_accept));
  assign request_load = (!request_valid || request_accept) && (request_read_ptr != request_write_ptr) && !core_reset && !discarding;
  assign beat_push = beat_accept && !discarding && !core_reset;
  assign write_ptr_next = core_reset ? 3'd0 : beat_write_ptr + 3'(beat_push);
  assign fill_next = write_ptr_next - beat_read_ptr;

  always_ff @(posedge clk_dram) begin
    if (dram_reset) begin
      request_valid <= 1'b0;
      request_read_ptr <= '0;
      owed <= '0;
      discarding <= 1'b0;
      read_ready <= 1'b0;
      beat_write_ptr <= core_reset ? 3'd0 : beat_commit_ptr;
    end else begin
      request_valid <= request_load || (request_valid && !request_accept);
      if (core_reset)
        request_read_ptr <= '0;
      else if (request_load)
        request_read_ptr <= request_read_ptr + 1'b1;
      owed <= owed_next;
      discarding <= discarding_next;
      read_ready <= (owed_next != '0) && (discarding_next || fill_next < 3'd2);
      beat_write_ptr <= write_ptr_next;
    end
  end

  always_ff @(posedge clk_dram) begin
    if (request_load) begin
      request_page <= request_head[REQUEST_BITS-1 -: PAGE_BITS];
      request_beat <= request_head[8:2];
      request_count <= request_head[1:0] + 2'd1;
    end
  end

endmodule
