module clp_remap
  import clp_pkg::*;
(
  input  logic clk_core,
  input  logic clk_dram,
  input  logic rst_core_n,
  input  logic rst_dram_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [5:0] scan_in,
  output logic [5:0] scan_out,

  // lookups
  input  logic lk_valid,
  output logic lk_ready,
  input  logic [ADDR_BITS-1:0] lk_addr,

  // updates from lane 0
  input  logic up0_valid,
  output logic up0_ready,
  input  logic [29:0] up0_addr,
  input  logic [PAGE_BITS-1:0] up0_page,
  input  logic [OFFSET_BITS-1:0] up0_offset,
  input  logic [SIZE_BITS-1:0] up0_size,
  input  logic up0_poison,

  // updates from lane 1
  input  logic up1_valid,
  output logic up1_ready,
  input  logic [29:0] up1_addr,
  input  logic [PAGE_BITS-1:0] up1_page,
  input  logic [OFFSET_BITS-1:0] up1_offset,
  input  logic [SIZE_BITS-1:0] up1_size,
  input  logic up1_poison,

  // updates from lane 2
  input  logic up2_valid,
  output logic up2_ready,
  input  logic [29:0] up2_addr,
  input  logic [PAGE_BITS-1:0] up2_page,
  input  logic [OFFSET_BITS-1:0] up2_offset,
  input  logic [SIZE_BITS-1:0] up2_size,
  input  logic up2_poison,

  // updates from lane 3
  input  logic up3_valid,
  output logic up3_ready,
  input  logic [29:0] up3_addr,
  input  logic [PAGE_BITS-1:0] up3_page,
  input  logic [OFFSET_BITS-1:0] up3_offset,
  input  logic [SIZE_BITS-1:0] up3_size,
  input  logic up3_poison,

  // mappings to lane 0
  output logic mp0_valid,
  output logic [1:0] mp0_kind,
  output logic [1:0] mp0_status,
  output logic [PAGE_BITS-1:0] mp0_page,
  output logic [OFFSET_BITS-1:0] mp0_offset,
  output logic [SIZE_BITS-1:0] mp0_size,

  // mappings to lane 1
  output logic mp1_valid,
  output logic [1:0] mp1_kind,
  output logic [1:0] mp1_status,
  output logic [PAGE_BITS-1:0] mp1_page,
  output logic [OFFSET_BITS-1:0] mp1_offset,
  output logic [SIZE_BITS-1:0] mp1_size,

  // mappings to lane 2
  output logic mp2_valid,
  output logic [1:0] mp2_kind,
  output logic [1:0] mp2_status,
  output logic [PAGE_BITS-1:0] mp2_page,
  output logic [OFFSET_BITS-1:0] mp2_offset,
  output logic [SIZE_BITS-1:0] mp2_size,

  // mappings to lane 3
  output logic mp3_valid,
  output logic [1:0] mp3_kind,
  output logic [1:0] mp3_status,
  output logic [PAGE_BITS-1:0] mp3_page,
  output logic [OFFSET_BITS-1:0] mp3_offset,
  output logic [SIZE_BITS-1:0] mp3_size,

  // free pages of lane 0
  input  logic fp0_req,
  output logic fp0_valid,
  output logic [PAGE_BITS-1:0] fp0_page,
  output logic fp0_empty,

  // free pages of lane 1
  input  logic fp1_req,
  output logic fp1_valid,
  output logic [PAGE_BITS-1:0] fp1_page,
  output logic fp1_empty,

  // free pages of lane 2
  input  logic fp2_req,
  output logic fp2_valid,
  output logic [PAGE_BITS-1:0] fp2_page,
  output logic fp2_empty,

  // free pages of lane 3
  input  logic fp3_req,
  output logic fp3_valid,
  output logic [PAGE_BITS-1:0] fp3_page,
  output logic fp3_empty,

  // update acknowledgments
  output logic ack_valid,
  output logic [1:0] ack_lane,

  // configuration
  input  logic cf_fp_valid,
  input  logic [1:0] cf_fp_lane,
  input  logic [PAGE_BITS-1:0] cf_fp_page,
  input  logic [6:0] cf_low_water,
  input  logic cf_flush,
  output logic cf_flush_done,

  // status
  output logic [6:0] st_free_count0,
  output logic [6:0] st_free_count1,
  output logic [6:0] st_free_count2,
  output logic [6:0] st_free_count3,
  output logic [3:0] st_free_low,
  output logic st_sweep_busy,
  output logic ev_hit,
  output logic ev_miss,
  output logic ev_writeback,
  output logic ev_ecc_corrected,
  output logic ev_ecc_fatal,
  output logic ev_poisoned,

  // backing store, clk_dram
  output logic rm_req_valid,
  input  logic rm_req_ready,
  output logic [63:0] rm_req_data,
  input  logic rm_rsp_valid,
  output logic rm_rsp_ready,
  input  logic [63:0] rm_rsp_data
);

  localparam int SPACE = 1024;
  localparam int QUEUE = 256;

  // knobs, set by the testbench
  int sweep_cycles = 256;
  int lk_ready_percent = 100;
  int up_ready_percent = 100;
  int map_delay = 5;
  int ack_delay = 3;
  int flush_delay = 7;
  logic [5:0] events = '0;

  // observations
  int cycle = 0;
  int lookups = 0;
  int updates = 0;
  int acks_sent = 0;
  int errors = 0;
  int cf_flush_pulses = 0;
  int cf_flush_done_cycle = -1;
  int cf_fp_pulses = 0;
  logic [1:0] cf_fp_last_lane;
  logic [PAGE_BITS-1:0] cf_fp_last_page;
  int lookup_cycle [SPACE];
  int acked [SPACE];
  int sweep_left = 0;

  // line table, filled by updates
  logic map_written [SPACE];
  logic [PAGE_BITS-1:0] map_page [SPACE];

  // mappings toward each lane
  logic [1:0] mp_kind_q [4][QUEUE];
  logic [PAGE_BITS-1:0] mp_page_q [4][QUEUE];
  int mp_time [4][QUEUE];
  int mp_head [4];
  int mp_tail [4];

  // acknowledgments, in update order
  int ack_lane_q [QUEUE];
  int ack_addr_q [QUEUE];
  int ack_time [QUEUE];
  int ack_head = 0;
  int ack_tail = 0;

  int free_count [4];
  logic [6:0] count_seen [4];
  int flush_at = -1;
  logic [3:0] fp_req_seen;

  logic [3:0] up_valid;
  logic [3:0] up_ready;
  logic [3:0][29:0] up_addr;
  logic [3:0][PAGE_BITS-1:0] up_page;
  logic [3:0] mp_valid_q;
  logic [3:0][1:0] mp_kind_o;
  logic [3:0][PAGE_BITS-1:0] mp_page_o;
  logic [3:0] fp_valid_q;
  logic [3:0][PAGE_BITS-1:0] fp_page_q;
  logic [3:0] fp_empty_q;

  assign up_valid = {up3_valid, up2_valid, up1_valid, up0_valid};
  assign up_addr = {up3_addr, up2_addr, up1_addr, up0_addr};
  assign up_page = {up3_page, up2_page, up1_page, up0_page};
  assign {up3_ready, up2_ready, up1_ready, up0_ready} = up_ready;
  assign fp_req_seen = {fp3_req, fp2_req, fp1_req, fp0_req};

  initial begin
    for (int i = 0; i < SPACE; i++) begin
      map_written[i] = 1'b0;
      acked[i] = 0;
      lookup_cycle[i] = -1;
    end
    for (int l = 0; l < 4; l++) begin
      mp_head[l] = 0;
      mp_tail[l] = 0;
      free_count[l] = 0;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (rst_core_n !== 1'b1) begin
      lk_ready <= 1'b0;
      up_ready <= '0;
      mp_valid_q <= '0;
      fp_valid_q <= '0;
      ack_valid <= 1'b0;
      cf_flush_done <= 1'b0;
      st_sweep_busy <= 1'b1;
      sweep_left = sweep_cycles;
      {ev_poisoned, ev_ecc_fatal, ev_ecc_corrected, ev_writeback, ev_miss, ev_hit} <= '0;
      for (int l = 0; l < 4; l++) begin
        mp_head[l] = mp_tail[l];
        free_count[l] = 0;
      end
      ack_head = ack_tail;
      flush_at = -1;
      for (int i = 0; i < SPACE; i++)
        map_written[i] = 1'b0;
    end else begin
      if (sweep_left > 0)
        sweep_left = sweep_left - 1;
      st_sweep_busy <= sweep_left > 0;

      // lookups
      if (lk_valid && lk_ready) begin
        int lane;
        int index;
        lane = lk_addr[1:0];
        index = lk_addr % SPACE;
        lookups <= lookups + 1;
        lookup_cycle[index] = cycle;
        mp_kind_q[lane][mp_tail[lane] % QUEUE] = map_written[index] ? MAP_DATA : MAP_ZERO;
        mp_page_q[lane][mp_tail[lane] % QUEUE] = map_page[index];
        mp_time[lane][mp_tail[lane] % QUEUE] = cycle + map_delay;
        mp_tail[lane] = mp_tail[lane] + 1;
      end
      lk_ready <= sweep_left == 0 && $urandom % 100 < lk_ready_percent;

      // updates, written at once and acknowledged later
      for (int l = 0; l < 4; l++) begin
        if (up_valid[l] && up_ready[l]) begin
          int index;
          index = {up_addr[l], 2'(l)} % SPACE;
          map_written[index] = 1'b1;
          map_page[index] = up_page[l];
          ack_lane_q[ack_tail % QUEUE] = l;
          ack_addr_q[ack_tail % QUEUE] = index;
          ack_time[ack_tail % QUEUE] = cycle + ack_delay;
          ack_tail = ack_tail + 1;
          updates <= updates + 1;
        end
        up_ready[l] <= sweep_left == 0 && $urandom % 100 < up_ready_percent;
      end

      ack_valid <= 1'b0;
      if (ack_head != ack_tail && ack_time[ack_head % QUEUE] <= cycle) begin
        ack_valid <= 1'b1;
        ack_lane <= 2'(ack_lane_q[ack_head % QUEUE]);
        acked[ack_addr_q[ack_head % QUEUE]] = acked[ack_addr_q[ack_head % QUEUE]] + 1;
        ack_head = ack_head + 1;
        acks_sent <= acks_sent + 1;
      end

      // mappings, in lookup order for each lane
      for (int l = 0; l < 4; l++) begin
        mp_valid_q[l] <= 1'b0;
        if (mp_head[l] != mp_tail[l] && mp_time[l][mp_head[l] % QUEUE] <= cycle) begin
          mp_valid_q[l] <= 1'b1;
          mp_kind_o[l] <= mp_kind_q[l][mp_head[l] % QUEUE];
          mp_page_o[l] <= mp_page_q[l][mp_head[l] % QUEUE];
          mp_head[l] = mp_head[l] + 1;
        end
      end

      // free lists
      if (cf_fp_valid) begin
        cf_fp_pulses <= cf_fp_pulses + 1;
        cf_fp_last_lane <= cf_fp_lane;
        cf_fp_last_page <= cf_fp_page;
        if (free_count[cf_fp_lane] < 64)
          free_count[cf_fp_lane] = free_count[cf_fp_lane] + 1;
      end
      for (int l = 0; l < 4; l++) begin
        fp_valid_q[l] <= fp_req_seen[l];
        fp_empty_q[l] <= free_count[l] == 0;
        fp_page_q[l] <= PAGE_BITS'(1000 + l);
        if (fp_req_seen[l] && free_count[l] > 0)
          free_count[l] = free_count[l] - 1;
      end

      // flush of dirty entries
      cf_flush_done <= 1'b0;
      if (cf_flush) begin
        cf_flush_pulses <= cf_flush_pulses + 1;
        flush_at = cycle + flush_delay;
      end
      if (flush_at >= 0 && cycle >= flush_at) begin
        cf_flush_done <= 1'b1;
        cf_flush_done_cycle <= cycle;
        flush_at = -1;
      end

      // event pulses requested by the testbench
      {ev_poisoned, ev_ecc_fatal, ev_ecc_corrected, ev_writeback, ev_miss, ev_hit} <= events;
      events <= '0;
    end

    // counts show a push two edges after cf_fp_valid, as in the remap
    for (int l = 0; l < 4; l++)
      count_seen[l] <= 7'(free_count[l]);
    st_free_count0 <= count_seen[0];
    st_free_count1 <= count_seen[1];
    st_free_count2 <= count_seen[2];
    st_free_count3 <= count_seen[3];
    for (int l = 0; l < 4; l++)
      st_free_low[l] <= count_seen[l] <= cf_low_water;
  end

  assign {mp3_valid, mp2_valid, mp1_valid, mp0_valid} = mp_valid_q;
  assign mp0_kind = mp_kind_o[0];
  assign mp1_kind = mp_kind_o[1];
  assign mp2_kind = mp_kind_o[2];
  assign mp3_kind = mp_kind_o[3];
  assign mp0_page = mp_page_o[0];
  assign mp1_page = mp_page_o[1];
  assign mp2_page = mp_page_o[2];
  assign mp3_page = mp_page_o[3];
  assign mp0_status = ST_OK;
  assign mp1_status = ST_OK;
  assign mp2_status = ST_OK;
  assign mp3_status = ST_OK;
  assign mp0_offset = '0;
  assign mp1_offset = '0;
  assign mp2_offset = '0;
  assign mp3_offset = '0;
  assign mp0_size = SIZE_RAW;
  assign mp1_size = SIZE_RAW;
  assign mp2_size = SIZE_RAW;
  assign mp3_size = SIZE_RAW;
  assign {fp3_valid, fp2_valid, fp1_valid, fp0_valid} = fp_valid_q;
  assign fp0_page = fp_page_q[0];
  assign fp1_page = fp_page_q[1];
  assign fp2_page = fp_page_q[2];
  assign fp3_page = fp_page_q[3];
  assign fp0_empty = fp_empty_q[0];
  assign fp1_empty = fp_empty_q[1];
  assign fp2_empty = fp_empty_q[2];
  assign fp3_empty = fp_empty_q[3];

  // backing store and scan, looped back so that the testbench sees the wiring
  assign rm_req_valid = rm_rsp_valid;
  assign rm_req_data = rm_rsp_data;
  assign rm_rsp_ready = rm_req_ready;
  assign scan_out = ~scan_in;

endmodule
