module clp_lane
  import clp_pkg::*;
(
  input  logic clk_core,
  input  logic clk_dram,
  input  logic rst_core_n,
  input  logic rst_dram_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  // write link
  input  logic lw_valid,
  output logic lw_ready,
  input  logic [29:0] lw_addr,
  input  logic [LINK_BITS-1:0] lw_data,
  input  logic lw_last,

  // mappings from the remap
  input  logic mp_valid,
  input  logic [1:0] mp_kind,
  input  logic [1:0] mp_status,
  input  logic [PAGE_BITS-1:0] mp_page,
  input  logic [OFFSET_BITS-1:0] mp_offset,
  input  logic [SIZE_BITS-1:0] mp_size,

  // configuration
  input  logic [5:0] cfg_seal_residue,
  input  logic cfg_compress_en,
  input  logic cfg_flush,
  output logic cfg_flush_done,

  // read link
  output logic lr_valid,
  input  logic lr_ready,
  output logic [LINK_BITS-1:0] lr_data,
  output logic lr_last,
  output logic [1:0] lr_status,

  // update to the remap
  output logic up_valid,
  input  logic up_ready,
  output logic [29:0] up_addr,
  output logic [PAGE_BITS-1:0] up_page,
  output logic [OFFSET_BITS-1:0] up_offset,
  output logic [SIZE_BITS-1:0] up_size,
  output logic up_poison,

  // free pages
  output logic fp_req,
  input  logic fp_valid,
  input  logic [PAGE_BITS-1:0] fp_page,
  input  logic fp_empty,

  // DRAM channel, clk_dram
  output logic pg_wr_valid,
  input  logic pg_wr_ready,
  output logic [PAGE_BITS-1:0] pg_wr_page,
  output logic [6:0] pg_wr_beat,
  output logic [BEAT_BITS-1:0] pg_wr_data,
  output logic pg_rq_valid,
  input  logic pg_rq_ready,
  output logic [PAGE_BITS-1:0] pg_rq_page,
  output logic [6:0] pg_rq_beat,
  output logic [1:0] pg_rq_count,
  input  logic pg_rd_valid,
  output logic pg_rd_ready,
  input  logic [BEAT_BITS-1:0] pg_rd_data
);

  localparam int STORE = 4096;
  localparam int QUEUE = 256;

  // knobs, set by the testbench
  int lane_id = 0;
  int lw_ready_percent = 100;
  int up_delay = 4;
  int lr_delay_min = 3;
  int lr_delay_max = 3;
  int lr_valid_percent = 100;
  int flush_delay = 5;
  int fp_request = 0;

  // observations
  int cycle = 0;
  int lines_received = 0;
  int beats_received = 0;
  int mappings_received = 0;
  int lines_returned = 0;
  int max_outstanding = 0;
  int errors = 0;
  int flush_pulses = 0;
  int flush_done_sent = 0;
  int fp_answers = 0;
  logic [PAGE_BITS-1:0] fp_last_page = '0;
  logic fp_last_empty = 1'b0;
  int core_reset_edges = 0;
  int core_reset_first = -1;
  int core_reset_last = -1;
  bit core_in_reset = 1'b0;
  int dram_reset_edges = 0;
  int dram_edges = 0;
  int dram_reset_first = -1;
  int dram_reset_last = -1;
  bit dram_in_reset = 1'b0;
  logic [5:0] seen_residue;
  logic seen_compress_en;

  // written lines, indexed by the page number sent in the update
  logic [LINE_BITS-1:0] store_line [STORE];
  logic [31:0] store_addr [STORE];
  int tokens = 0;

  // updates waiting to be sent
  int up_token [QUEUE];
  int up_time [QUEUE];
  int up_head = 0;
  int up_tail = 0;

  // mappings waiting to be served
  logic [1:0] rd_kind [QUEUE];
  logic [1:0] rd_status [QUEUE];
  logic [PAGE_BITS-1:0] rd_page [QUEUE];
  int rd_time [QUEUE];
  int rd_head = 0;
  int rd_tail = 0;
  int rd_beat = 0;

  int flush_at = -1;
  int fp_at = -1;

  logic [LINE_BITS-1:0] assembly;
  int assembly_beat = 0;
  logic [29:0] assembly_addr;

  function automatic logic [LINE_BITS-1:0] read_line(int index);
    if (rd_kind[index] == MAP_DATA)
      return store_line[rd_page[index]];
    return '0;
  endfunction

  // reset episodes, as clk_core cycle numbers of the first edge in and out of reset
  always @(posedge clk_dram) begin
    dram_edges <= dram_edges + 1;
    if (rst_dram_n === 1'b0) begin
      dram_reset_edges <= dram_reset_edges + 1;
      if (!dram_in_reset)
        dram_reset_first <= cycle;
      dram_in_reset <= 1'b1;
    end else if (rst_dram_n === 1'b1 && dram_in_reset) begin
      dram_reset_last <= cycle;
      dram_in_reset <= 1'b0;
    end
  end

  always @(posedge clk_core) begin
    int outstanding;
    cycle <= cycle + 1;
    seen_residue <= cfg_seal_residue;
    seen_compress_en <= cfg_compress_en;

    if (rst_core_n !== 1'b1) begin
      core_reset_edges <= core_reset_edges + 1;
      if (!core_in_reset)
        core_reset_first <= cycle;
      core_in_reset <= 1'b1;
      lw_ready <= 1'b0;
      lr_valid <= 1'b0;
      up_valid <= 1'b0;
      fp_req <= 1'b0;
      cfg_flush_done <= 1'b0;
      assembly_beat = 0;
      up_head = up_tail;
      rd_head = rd_tail;
      rd_beat = 0;
      lines_returned <= mappings_received;
      flush_at = -1;
      fp_at = -1;
    end else begin
      if (core_in_reset)
        core_reset_last <= cycle;
      core_in_reset <= 1'b0;

      // write link
      if (lw_valid && lw_ready) begin
        beats_received <= beats_received + 1;
        if (assembly_beat == 0)
          assembly_addr = lw_addr;
        else if (lw_addr != assembly_addr) begin
          $display("ERROR lane %0d: lw_addr changed inside a line", lane_id);
          errors <= errors + 1;
        end
        if (lw_last != (assembly_beat == BEATS_PER_LINE - 1)) begin
          $display("ERROR lane %0d: lw_last on beat %0d", lane_id, assembly_beat);
          errors <= errors + 1;
        end
        assembly[assembly_beat*LINK_BITS +: LINK_BITS] = lw_data;
        assembly_beat = assembly_beat + 1;
        if (assembly_beat == BEATS_PER_LINE) begin
          assembly_beat = 0;
          store_line[tokens % STORE] = assembly;
          store_addr[tokens % STORE] = {assembly_addr, 2'(lane_id)};
          up_token[up_tail % QUEUE] = tokens % STORE;
          up_time[up_tail % QUEUE] = cycle + up_delay;
          up_tail = up_tail + 1;
          tokens = tokens + 1;
          lines_received <= lines_received + 1;
        end
      end
      lw_ready <= $urandom % 100 < lw_ready_percent;

      // updates, in line order
      if (!up_valid || up_ready) begin
        if (up_head != up_tail && up_time[up_head % QUEUE] <= cycle) begin
          up_valid <= 1'b1;
          up_addr <= store_addr[up_token[up_head % QUEUE]][31:2];
          up_page <= PAGE_BITS'(up_token[up_head % QUEUE]);
          up_offset <= OFFSET_BITS'(up_token[up_head % QUEUE]);
          up_size <= SIZE_RAW;
          up_poison <= 1'b0;
          up_head = up_head + 1;
        end else begin
          up_valid <= 1'b0;
        end
      end

      // mappings
      if (mp_valid) begin
        rd_kind[rd_tail % QUEUE] = mp_kind;
        rd_status[rd_tail % QUEUE] = mp_status;
        rd_page[rd_tail % QUEUE] = mp_page;
        rd_time[rd_tail % QUEUE] = cycle + $urandom_range(lr_delay_min, lr_delay_max);
        rd_tail = rd_tail + 1;
        mappings_received <= mappings_received + 1;
      end
      outstanding = rd_tail - rd_head;
      if (outstanding > max_outstanding)
        max_outstanding <= outstanding;
      if (outstanding > MAP_CREDITS) begin
        $display("ERROR lane %0d: %0d mappings outstanding", lane_id, outstanding);
        errors <= errors + 1;
      end

      // read link, in mapping order
      if (lr_valid && lr_ready) begin
        if (lr_last) begin
          rd_head = rd_head + 1;
          rd_beat = 0;
          lines_returned <= lines_returned + 1;
        end else begin
          rd_beat = rd_beat + 1;
        end
      end
      if (!lr_valid || lr_ready) begin
        if (rd_head != rd_tail && rd_time[rd_head % QUEUE] <= cycle && $urandom % 100 < lr_valid_percent) begin
          lr_valid <= 1'b1;
          lr_data <= read_line(rd_head % QUEUE) >> (rd_beat * LINK_BITS);
          lr_last <= rd_beat == BEATS_PER_LINE - 1;
          lr_status <= rd_kind[rd_head % QUEUE] == MAP_NONE ? rd_status[rd_head % QUEUE] : ST_OK;
        end else begin
          lr_valid <= 1'b0;
        end
      end

      // flush
      cfg_flush_done <= 1'b0;
      if (cfg_flush) begin
        flush_pulses <= flush_pulses + 1;
        flush_at = cycle + flush_delay;
      end
      if (flush_at >= 0 && cycle >= flush_at) begin
        cfg_flush_done <= 1'b1;
        flush_done_sent <= flush_done_sent + 1;
        flush_at = -1;
      end

      // free pages
      fp_req <= 1'b0;
      if (fp_request > 0 && fp_at < 0) begin
        fp_req <= 1'b1;
        fp_request <= fp_request - 1;
        fp_at = cycle;
      end
      if (fp_valid) begin
        fp_answers <= fp_answers + 1;
        fp_last_page <= fp_page;
        fp_last_empty <= fp_empty;
        fp_at = -1;
      end
    end
  end

  // DRAM channel and scan, looped back so that the testbench sees the wiring
  assign pg_wr_valid = pg_rd_valid;
  assign pg_wr_page = PAGE_BITS'(lane_id);
  assign pg_wr_beat = 7'(lane_id);
  assign pg_wr_data = pg_rd_data;
  assign pg_rd_ready = pg_wr_ready;
  assign pg_rq_valid = pg_rq_ready;
  assign pg_rq_page = pg_rd_data[PAGE_BITS-1:0];
  assign pg_rq_beat = 7'(lane_id);
  assign pg_rq_count = 2'(lane_id);
  assign scan_out = ~scan_in;

endmodule
