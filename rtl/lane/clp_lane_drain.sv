module clp_lane_drain
  import clp_pkg::*;
(
  input  logic clk_core,
  input  logic clk_dram,
  input  logic rst_core_n,
  input  logic rst_dram_n,
  input  logic scan_en,

  // sealed page
  input  logic seal_valid,
  input  logic seal_buf,
  input  logic [PAGE_BITS-1:0] seal_page,
  output logic [1:0] buf_draining,

  // page buffer reads
  input  logic read_yield,
  output logic read_en,
  output logic read_buf,
  output logic [7:0] read_row,
  input  logic [ROW_BITS-1:0] read_data,

  // page writes, clk_dram
  output logic pg_wr_valid,
  input  logic pg_wr_ready,
  output logic [PAGE_BITS-1:0] pg_wr_page,
  output logic [6:0] pg_wr_beat,
  output logic [BEAT_BITS-1:0] pg_wr_data
);

  logic dram_edge_next;
  logic active_q;
  logic buf_q;
  logic [PAGE_BITS-1:0] page_q;
  logic [8:0] row_q;
  logic issued_q;
  logic [7:0] issued_row_q;
  logic [1:0] alloc_q;
  logic write_ptr_q;
  logic read_ptr_q;
  logic [1:0] full_q;
  logic [6:0] beat_q [2];
  logic [ROW_BITS-1:0] low_q [2];
  logic [ROW_BITS-1:0] high_q [2];
  logic taken_all_q;
  logic took_q;
  logic done_q;
  logic pop;
  logic done;
  logic restart;
  logic arrive;
  logic [1:0] load_low;
  logic [1:0] load_high;
  logic head_valid;
  logic take;
  logic beat_clk;

  clp_dram_phase u_phase (
    .clk_core(clk_core),
    .clk_dram(clk_dram),
    .rst_dram_n(rst_dram_n),
    .dram_edge_next(dram_edge_next)
  );

  // events from the clk_dram side, seen once in the first clk_core cycle of a clk_dram cycle
  assign pop = took_q && !dram_edge_next;
  assign done = done_q && !dram_edge_next && taken_all_q;

  // a reset of the clk_dram side alone drops the beats in flight, and the page starts again at beat 0
  assign restart = active_q && !rst_dram_n && !done;

  // row reads, after the read side's: a read that waits here holds every later read of the lane
  assign read_en = active_q && rst_dram_n && !read_yield && !row_q[8] && (row_q[0] || (alloc_q != 2'd2) || pop);
  assign read_buf = buf_q;
  assign read_row = row_q[7:0];
  assign arrive = issued_q && rst_dram_n;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      active_q <= 1'b0;
      row_q <= 9'd0;
      issued_q <= 1'b0;
      taken_all_q <= 1'b0;
    end else begin
      if (seal_valid) begin
        active_q <= 1'b1;
        row_q <= 9'd0;
        taken_all_q <= 1'b0;
      end else if (done) begin
        active_q <= 1'b0;
      end else if (restart) begin
        row_q <= 9'd0;
        taken_all_q <= 1'b0;
      end else begin
        if (read_en)
          row_q <= row_q + 9'd1;
        if (pop && (beat_q[read_ptr_q] == 7'd127))
          taken_all_q <= 1'b1;
      end
      issued_q <= read_en;
    end
  end

  always_ff @(posedge clk_core) begin
    if (seal_valid) begin
      buf_q <= seal_buf;
      page_q <= seal_page;
    end
    if (read_en)
      issued_row_q <= read_row;
  end

  assign buf_draining[0] = active_q && !buf_q;
  assign buf_draining[1] = active_q && buf_q;

  // beat assembly, two entries
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || restart || seal_valid) begin
      alloc_q <= 2'd0;
      write_ptr_q <= 1'b0;
      read_ptr_q <= 1'b0;
      full_q <= 2'b00;
    end else begin
      alloc_q <= alloc_q + {1'b0, read_en && !row_q[0]} - {1'b0, pop};
      if (arrive && issued_row_q[0]) begin
        full_q[write_ptr_q] <= 1'b1;
        beat_q[write_ptr_q] <= issued_row_q[7:1];
        write_ptr_q <= !write_ptr_q;
      end
      if (pop) begin
        full_q[read_ptr_q] <= 1'b0;
        read_ptr_q <= !read_ptr_q;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic low_clk;
    logic high_clk;
    logic [ROW_BITS-1:0] low;
    logic [ROW_BITS-1:0] high;

    assign load_low[e] = arrive && !issued_row_q[0] && (write_ptr_q == e);
    assign load_high[e] = arrive && issued_row_q[0] && (write_ptr_q == e);

    clp_clock_gate u_low_gate (
      .clk(clk_core),
      .enable(load_low[e]),
      .scan_en(scan_en),
      .gated_clk(low_clk)
    );

    clp_clock_gate u_high_gate (
      .clk(clk_core),
      .enable(load_high[e]),
      .scan_en(scan_en),
      .gated_clk(high_clk)
    );

    always_ff @(posedge low_clk) begin
      low <= read_data;
    end

    always_ff @(posedge high_clk) begin
      high <= read_data;
    end

    assign low_q[e] = low;
    assign high_q[e] = high;
  end

  // clk_dram port register
  // take reads clk_core registers, a single-cycle clk_core path; a core reset stops new beats at once
  assign head_valid = full_q[read_ptr_q];
  assign take = head_valid && rst_core_n && (!pg_wr_valid || pg_wr_ready);

  always_ff @(posedge clk_dram) begin
    if (!rst_dram_n) begin
      pg_wr_valid <= 1'b0;
      took_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      if (take)
        pg_wr_valid <= 1'b1;
      else if (pg_wr_ready)
        pg_wr_valid <= 1'b0;
      took_q <= take;
      done_q <= pg_wr_valid && pg_wr_ready && (pg_wr_beat == 7'd127);
    end
  end

  clp_clock_gate u_beat_gate (
    .clk(clk_dram),
    .enable(take),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    pg_wr_page <= page_q;
    pg_wr_beat <= beat_q[read_ptr_q];
    pg_wr_data <= {high_q[read_ptr_q], low_q[read_ptr_q]};
  end

endmodule
