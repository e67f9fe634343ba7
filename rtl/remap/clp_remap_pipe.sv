module clp_remap_pipe
  import clp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic lk_head_valid,
  input  logic [31:0] lk_head_addr,
  output logic lk_issue,
  output logic lk_commit,
  output logic lk_rewind,

  input  logic [3:0] up_head_valid,
  input  logic [3:0][79:0] up_head_data,
  output logic [3:0] up_issue,
  output logic [3:0] up_commit,
  output logic up_rewind,

  output logic miss_start,
  output logic [31:0] miss_addr,
  input  logic miss_busy,
  input  logic [31:0] fill_addr,
  input  logic [56:0] fill_data,
  input  logic fill_request,
  output logic fill_issued,
  input  logic fatal_request,
  output logic pipe_empty,
  output logic fill_busy,

  input  logic flush_walking,
  input  logic flush_request,
  input  logic [9:0] flush_index,
  output logic flush_issued,
  output logic flush_retry,
  output logic [9:0] flush_retry_index,

  input  logic wb_room,
  output logic wb_wait,
  output logic wb_reserve,
  output logic wb_unreserve,
  output logic wb_push,
  output logic [31:0] wb_push_addr,
  output logic [63:0] wb_push_code,

  output logic sweep_busy,
  output logic sweep_busy_next,

  output logic [3:0] mp_valid,
  output logic [3:0][1:0] mp_kind,
  output logic [3:0][1:0] mp_status,
  output logic [3:0][PAGE_BITS-1:0] mp_page,
  output logic [3:0][OFFSET_BITS-1:0] mp_offset,
  output logic [3:0][SIZE_BITS-1:0] mp_size,

  output logic ack_valid,
  output logic [1:0] ack_lane,

  output logic event_hit,
  output logic event_miss,
  output logic event_corrected,
  output logic event_fatal,
  output logic event_poisoned
);

  localparam logic [2:0] KIND_LOOKUP = 3'd0;
  localparam logic [2:0] KIND_UPDATE = 3'd1;
  localparam logic [2:0] KIND_FILL = 3'd2;
  localparam logic [2:0] KIND_WRITE = 3'd3;
  localparam logic [2:0] KIND_PROBE = 3'd4;

  // allocation write, issued ahead of everything but the sweep and lookups
  logic write_valid;
  logic [31:0] write_addr;
  logic [1:0] write_way;
  logic [127:0] write_row;
  logic [56:0] write_data;
  logic write_tag;
  logic write_entry;
  logic write_touch;
  logic write_ack;
  logic write_map;
  logic write_fatal;
  logic write_load;
  logic write_clk;

  logic [7:0] sweep_set;

  logic write_yield;
  logic sel_write;
  logic sel_fill;
  logic sel_probe;
  logic sel_lookup;
  logic sel_update;
  logic lookup_allowed;
  logic update_allowed;
  logic [1:0] up_turn;
  logic [1:0] up_pick;
  logic up_any;
  logic [79:0] up_pick_data;

  logic s1_valid;
  logic [2:0] s1_kind;
  logic [31:0] s1_addr;
  logic [56:0] s1_data;
  logic [1:0] s1_way;
  logic [4:0] s1_flags;
  logic s1_killed;

  logic tag_enable;
  logic tag_write;
  logic [7:0] tag_addr;
  logic [127:0] tag_write_row;
  logic [127:0] tag_read_row;

  logic p2_valid;
  logic [2:0] p2_kind;
  logic [31:0] p2_addr;
  logic [56:0] p2_data;
  logic [1:0] p2_way;
  logic [4:0] p2_flags;
  logic [63:0] p2_code;
  logic p2_killed;
  logic p2_clk;

  logic p3_valid;
  logic [2:0] p3_kind;
  logic [31:0] p3_addr;
  logic [63:0] p3_code;
  logic [1:0] p3_way;
  logic [4:0] p3_flags;
  logic [127:0] p3_row;
  logic [2:0] p3_plru;
  logic p3_clk;

  logic p4_valid;
  logic [31:0] p4_addr;
  logic [63:0] p4_code;
  logic [1:0] p4_way;
  logic p4_read;
  logic p4_victim;
  logic p4_clear;
  logic p4_map;
  logic p4_ack;
  logic p4_fatal;
  logic p4_clk;

  logic p5_valid;
  logic [31:0] p5_addr;
  logic [63:0] p5_code;
  logic [1:0] p5_way;
  logic p5_read;
  logic p5_victim;
  logic p5_clear;
  logic p5_map;
  logic p5_ack;
  logic p5_fatal;
  logic p5_clk;

  // flags of an allocation write: entry, touch, ack, map, fatal
  localparam int F_ENTRY = 4;
  localparam int F_TOUCH = 3;
  localparam int F_ACK = 2;
  localparam int F_MAP = 1;
  localparam int F_FATAL = 0;

  // stage 3 terms
  logic [7:0] set;
  logic [23:0] tag;
  logic [3:0][23:0] way_tag;
  logic [3:0] way_valid;
  logic [3:0] match;
  logic hit;
  logic [1:0] hit_way;
  logic [2:0] plru_read;
  logic [2:0] plru_bits;
  logic [2:0] touched;
  logic plru_pending;
  logic [7:0] plru_pending_set;
  logic [2:0] plru_pending_bits;
  logic [1:0] plru_way;
  logic [1:0] free_way;
  logic any_free;
  logic [1:0] victim;
  logic victim_valid;
  logic [127:0] new_row;
  logic is_lookup;
  logic is_update;
  logic is_fill;
  logic is_write;
  logic is_probe;
  logic lookup_hit;
  logic lookup_miss;
  logic update_hit;
  logic update_alloc;
  logic update_retry;
  logic victim_read;
  logic probe_read;
  logic probe_retry;
  logic access;
  logic [1:0] access_way;
  logic access_write;
  logic touch;
  logic [1:0] touch_way;
  logic kill_lookups;
  logic kill_updates;
  logic kill_probes;
  logic p4_load;
  logic [3:0][63:0] data_read;

  // stage 5 terms
  logic [56:0] entry;
  logic corrected;
  logic uncorrectable;
  logic map_out;
  logic map_fatal;
  logic [1:0] map_kind;
  logic [1:0] map_status;
  logic ack_out;
  logic victim_out;
  logic clear_out;

  // tag sweep after reset, one row a cycle
  assign sweep_busy_next = sweep_busy && (sweep_set != 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_set <= '0;
    end else begin
      sweep_busy <= sweep_busy_next;
      if (sweep_busy)
        sweep_set <= sweep_set + 8'd1;
    end
  end

  // stage 1: op selection
  always_comb begin
    up_pick = up_turn;
    up_any = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (up_head_valid[2'(up_turn + 2'(i))]) begin
        up_pick = 2'(up_turn + 2'(i));
        up_any = 1'b1;
      end
    end
  end

  assign up_pick_data = up_head_data[up_pick];

  // lookups go ahead of waiting updates, and an update never passes a waiting lookup
  assign lookup_allowed = !sweep_busy && !miss_busy && !flush_walking;

  // A waiting lookup also goes ahead of an update's allocation write, which keeps its hit at
  // five edges. Nothing else issues while the write waits, and the lookups issued before it
  // read the old row and the victim's entry, as those behind the allocation in stages 1 and 2 do.
  assign write_yield = write_ack && lookup_allowed && lk_head_valid;
  assign sel_write = !sweep_busy && write_valid && !write_yield;
  assign sel_fill = !sweep_busy && !write_valid && fill_request;
  assign sel_probe = !sweep_busy && !write_valid && flush_request;
  assign sel_lookup = lookup_allowed && lk_head_valid && (!write_valid || write_yield);
  assign update_allowed = lookup_allowed && !write_valid && !lk_head_valid && !wb_wait;
  assign sel_update = update_allowed && up_any;

  always_comb begin
    s1_valid = 1'b1;
    s1_kind = KIND_UPDATE;
    s1_addr = {up_pick_data[29:0], up_pick};
    s1_data = {5'd0, 1'b1, up_pick_data[79], 1'b1, up_pick_data[78:30]};
    s1_way = '0;
    s1_flags = '0;
    if (sel_write) begin
      s1_kind = KIND_WRITE;
      s1_addr = write_addr;
      s1_data = write_data;
      s1_way = write_way;
      s1_flags = {write_entry, write_touch, write_ack, write_map, write_fatal};
    end else if (sel_fill) begin
      s1_kind = KIND_FILL;
      s1_addr = fill_addr;
      s1_data = fill_data;
    end else if (sel_probe) begin
      s1_kind = KIND_PROBE;
      s1_addr = {24'd0, flush_index[9:2]};
      s1_way = flush_index[1:0];
    end else if (sel_lookup) begin
      s1_kind = KIND_LOOKUP;
      s1_addr = lk_head_addr;
    end else if (!sel_update) begin
      s1_valid = 1'b0;
    end
  end

  assign lk_issue = sel_lookup;
  assign fill_issued = sel_fill;
  assign flush_issued = sel_probe;

  for (genvar n = 0; n < 4; n++) begin : g_up_issue
    assign up_issue[n] = sel_update && (up_pick == n);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      up_turn <= '0;
    else if (sel_update)
      up_turn <= up_pick + 2'd1;
  end

  // tag macro: four ways of {7 spare, valid, 24-bit tag}, written only by the sweep and by allocation
  assign tag_enable = sweep_busy || (sel_write && write_tag) || (s1_valid && (s1_kind != KIND_WRITE));
  assign tag_write = sweep_busy || (sel_write && write_tag);
  assign tag_addr = sweep_busy ? sweep_set : s1_addr[7:0];
  assign tag_write_row = sweep_busy ? 128'd0 : write_row;

  clp_sram_256x128 u_tag (
    .clk(clk),
    .enable(tag_enable),
    .write(tag_write),
    .addr(tag_addr),
    .write_data(tag_write_row),
    .read_data(tag_read_row)
  );

  assign s1_killed = ((s1_kind == KIND_LOOKUP) && kill_lookups) || ((s1_kind == KIND_UPDATE) && kill_updates) || ((s1_kind == KIND_PROBE) && kill_probes);
  assign p2_killed = ((p2_kind == KIND_LOOKUP) && kill_lookups) || ((p2_kind == KIND_UPDATE) && kill_updates) || ((p2_kind == KIND_PROBE) && kill_probes);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
      p5_valid <= 1'b0;
    end else begin
      p2_valid <= s1_valid && !s1_killed;
      p3_valid <= p2_valid && !p2_killed;
      p4_valid <= p4_load;
      p5_valid <= p4_valid;
    end
  end

  clp_clock_gate u_p2_gate (
    .clk(clk),
    .enable(s1_valid),
    .scan_en(scan_en),
    .gated_clk(p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_kind <= s1_kind;
    p2_addr <= s1_addr;
    p2_data <= s1_data;
    p2_way <= s1_way;
    p2_flags <= s1_flags;
  end

  // stage 2: tag read, entry encode
  clp_remap_secded_enc u_enc (
    .data(p2_data),
    .code(p2_code)
  );

  // replacement bits are read a stage early and written a stage late, so a read takes
  // the update of the op in stage 3, else the one waiting to be written, when the sets match
  clp_remap_plru u_plru (
    .clk(clk),
    .read_set(p2_addr[7:0]),
    .read_bits(plru_read),
    .write(plru_pending || sweep_busy),
    .write_set(sweep_busy ? sweep_set : plru_pending_set),
    .write_bits(sweep_busy ? 3'b000 : plru_pending_bits)
  );

  always_comb begin
    if (touch && (set == p2_addr[7:0]))
      plru_bits = touched;
    else if (plru_pending && (plru_pending_set == p2_addr[7:0]))
      plru_bits = plru_pending_bits;
    else
      plru_bits = plru_read;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      plru_pending <= 1'b0;
    else
      plru_pending <= touch;
  end

  always_ff @(posedge clk) begin
    if (touch) begin
      plru_pending_set <= set;
      plru_pending_bits <= touched;
    end
  end

  clp_clock_gate u_p3_gate (
    .clk(clk),
    .enable(p2_valid),
    .scan_en(scan_en),
    .gated_clk(p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    p3_kind <= p2_kind;
    p3_addr <= p2_addr;
    p3_code <= p2_code;
    p3_way <= p2_way;
    p3_flags <= p2_flags;
    p3_row <= tag_read_row;
    p3_plru <= plru_bits;
  end

  // stage 3: compare, way select, replacement
  assign set = p3_addr[7:0];
  assign tag = p3_addr[31:8];

  for (genvar w = 0; w < 4; w++) begin : g_compare
    assign way_tag[w] = p3_row[32*w +: 24];
    assign way_valid[w] = p3_row[32*w + 24];
    assign match[w] = way_valid[w] && (way_tag[w] == tag);
  end

  assign hit = |match;
  assign hit_way = {match[3] || match[2], match[3] || match[1]};

  assign plru_way = p3_plru[0] ? {1'b1, p3_plru[2]} : {1'b0, p3_plru[1]};
  assign any_free = !(&way_valid);

  always_comb begin
    free_way = 2'd3;
    for (int k = 2; k >= 0; k--) begin
      if (!way_valid[k])
        free_way = 2'(k);
    end
  end

  assign victim = any_free ? free_way : plru_way;
  assign victim_valid = !any_free;

  // Each way takes the new tag through its own constant slice. Yosys writes a store at the
  // offset 32*victim back out as a part-select at a negative offset, which Verilator gets wrong.
  for (genvar w = 0; w < 4; w++) begin : g_new_row
    assign new_row[32*w +: 32] = (victim == w) ? {7'd0, 1'b1, tag} : p3_row[32*w +: 32];
  end

  assign is_lookup = p3_valid && (p3_kind == KIND_LOOKUP);
  assign is_update = p3_valid && (p3_kind == KIND_UPDATE);
  assign is_fill = p3_valid && (p3_kind == KIND_FILL);
  assign is_write = p3_valid && (p3_kind == KIND_WRITE);
  assign is_probe = p3_valid && (p3_kind == KIND_PROBE);

  assign lookup_hit = is_lookup && hit;
  assign lookup_miss = is_lookup && !hit;
  assign update_hit = is_update && hit;
  assign update_alloc = is_update && !hit && (!victim_valid || wb_room);
  assign update_retry = is_update && !hit && victim_valid && !wb_room;
  assign victim_read = (update_alloc || is_fill) && victim_valid;
  assign probe_read = is_probe && way_valid[p3_way] && wb_room;
  assign probe_retry = is_probe && way_valid[p3_way] && !wb_room;

  // A lookup miss replays every younger op. An allocation replays the younger updates only,
  // because the lookups behind it read the old row and entry before its write slot comes.
  assign kill_lookups = lookup_miss;
  assign kill_updates = lookup_miss || update_alloc || update_retry;
  assign kill_probes = probe_retry;

  assign lk_commit = is_lookup;
  assign lk_rewind = kill_lookups;
  assign up_rewind = kill_updates;

  for (genvar n = 0; n < 4; n++) begin : g_up_commit
    assign up_commit[n] = (update_hit || update_alloc) && (p3_addr[1:0] == n);
  end

  assign miss_start = lookup_miss;
  assign miss_addr = p3_addr;
  assign flush_retry = probe_retry;
  assign flush_retry_index = {set, p3_way};
  assign wb_reserve = victim_read || probe_read;

  always_ff @(posedge clk) begin
    if (!rst_n)
      wb_wait <= 1'b0;
    else
      wb_wait <= update_retry || probe_retry || (wb_wait && !wb_room);
  end

  // data macros, one way each
  assign access_write = update_hit || (is_write && p3_flags[F_ENTRY]);
  assign access = lookup_hit || victim_read || probe_read || access_write;

  always_comb begin
    if (lookup_hit || update_hit)
      access_way = hit_way;
    else if (victim_read)
      access_way = victim;
    else
      access_way = p3_way;
  end

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic enable;
    logic [63:0] read_data;

    assign enable = access && (access_way == w);
    assign data_read[w] = read_data;

    clp_sram_256x64 u_data (
      .clk(clk),
      .enable(enable),
      .write(access_write),
      .addr(set),
      .write_data(p3_code),
      .read_data(read_data)
    );
  end

  assign touch = lookup_hit || update_hit || (is_write && p3_flags[F_TOUCH]);
  assign touch_way = is_write ? p3_way : hit_way;

  // tree bits: [0] names the pair to replace next, [1] and [2] the way within pair 0 and pair 1
  always_comb begin
    touched = p3_plru;
    touched[0] = !touch_way[1];
    if (touch_way[1])
      touched[2] = !touch_way[0];
    else
      touched[1] = !touch_way[0];
  end

  // allocation write, from an update or fill at stage 3, a flush at stage 5 or a failed fetch
  assign write_load = update_alloc || is_fill || clear_out || fatal_request;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= write_load || (write_valid && !sel_write);
  end

  clp_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_load),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  // the source is chosen by registered terms, since the flush clear is decided late in stage 5
  always_ff @(posedge write_clk) begin
    if (p5_valid && p5_clear) begin
      write_addr <= p5_addr;
      write_way <= p5_way;
      write_data <= {entry[56:52], 1'b0, entry[50:0]};
      write_tag <= 1'b0;
      write_entry <= 1'b1;
      write_touch <= 1'b0;
      write_ack <= 1'b0;
      write_map <= 1'b0;
      write_fatal <= 1'b0;
    end else if (fatal_request) begin
      write_addr <= fill_addr;
      write_data <= fill_data;
      write_tag <= 1'b0;
      write_entry <= 1'b0;
      write_touch <= 1'b0;
      write_ack <= 1'b0;
      write_map <= 1'b1;
      write_fatal <= 1'b1;
    end else begin
      write_addr <= p3_addr;
      write_way <= victim;
      write_row <= new_row;
      write_data <= p3_code[56:0];
      write_tag <= 1'b1;
      write_entry <= 1'b1;
      write_touch <= 1'b1;
      write_ack <= is_update;
      write_map <= is_fill;
      write_fatal <= 1'b0;
    end
  end

  // stage 4: data read
  assign p4_load = lookup_hit || update_hit || victim_read || probe_read || is_write;

  clp_clock_gate u_p4_gate (
    .clk(clk),
    .enable(p4_load),
    .scan_en(scan_en),
    .gated_clk(p4_clk)
  );

  always_ff @(posedge p4_clk) begin
    if (victim_read)
      p4_addr <= {way_tag[victim], set};
    else if (probe_read)
      p4_addr <= {way_tag[p3_way], set};
    else
      p4_addr <= p3_addr;
    p4_code <= p3_code;
    p4_way <= access_way;
    p4_read <= lookup_hit || victim_read || probe_read;
    p4_victim <= victim_read || probe_read;
    p4_clear <= probe_read;
    p4_map <= lookup_hit || (is_write && p3_flags[F_MAP]);
    p4_ack <= update_hit || (is_write && p3_flags[F_ACK]);
    p4_fatal <= is_write && p3_flags[F_FATAL];
  end

  clp_clock_gate u_p5_gate (
    .clk(clk),
    .enable(p4_valid),
    .scan_en(scan_en),
    .gated_clk(p5_clk)
  );

  always_ff @(posedge p5_clk) begin
    p5_addr <= p4_addr;
    p5_code <= p4_read ? data_read[p4_way] : p4_code;
    p5_way <= p4_way;
    p5_read <= p4_read;
    p5_victim <= p4_victim;
    p5_clear <= p4_clear;
    p5_map <= p4_map;
    p5_ack <= p4_ack;
    p5_fatal <= p4_fatal;
  end

  // stage 5: correction and results
  clp_remap_secded_dec u_dec (
    .code(p5_code),
    .data(entry),
    .corrected(corrected),
    .uncorrectable(uncorrectable)
  );

  assign event_corrected = p5_valid && p5_read && corrected;
  assign event_fatal = p5_valid && p5_read && uncorrectable;

  assign map_out = p5_valid && p5_map;
  assign map_fatal = p5_fatal || (p5_read && uncorrectable);

  always_comb begin
    if (map_fatal) begin
      map_kind = MAP_NONE;
      map_status = ST_DATA_ERROR;
    end else if (!entry[49]) begin
      map_kind = MAP_ZERO;
      map_status = ST_OK;
    end else if (entry[50]) begin
      map_kind = MAP_NONE;
      map_status = ST_POISON;
    end else begin
      map_kind = MAP_DATA;
      map_status = ST_OK;
    end
  end

  assign ack_out = p5_valid && p5_ack;
  assign event_poisoned = ack_out && p5_code[50];

  // a victim that cannot be corrected is written back as read, so its error shows at the next fetch
  assign victim_out = p5_valid && p5_victim;
  assign wb_unreserve = victim_out;
  assign wb_push = victim_out && (uncorrectable || entry[51]);
  assign wb_push_addr = p5_addr;
  assign wb_push_code = p5_code;
  assign clear_out = victim_out && p5_clear && !uncorrectable && entry[51];

  for (genvar n = 0; n < 4; n++) begin : g_map
    logic map_clk;
    logic map_here;
    logic [PAGE_BITS-1:0] page;
    logic [OFFSET_BITS-1:0] offset;
    logic [SIZE_BITS-1:0] size;

    assign map_here = map_out && (p5_addr[1:0] == n);
    assign mp_page[n] = page;
    assign mp_offset[n] = offset;
    assign mp_size[n] = size;

    clp_clock_gate u_map_gate (
      .clk(clk),
      .enable(map_here),
      .scan_en(scan_en),
      .gated_clk(map_clk)
    );

    always_ff @(posedge map_clk) begin
      page <= entry[23:0];
      offset <= entry[38:24];
      size <= entry[48:39];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mp_valid[n] <= 1'b0;
        mp_kind[n] <= MAP_ZERO;
        mp_status[n] <= ST_OK;
      end else begin
        mp_valid[n] <= map_here;
        if (map_here) begin
          mp_kind[n] <= map_kind;
          mp_status[n] <= map_status;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
      ack_lane <= '0;
    end else begin
      ack_valid <= ack_out;
      if (ack_out)
        ack_lane <= p5_addr[1:0];
    end
  end

  assign event_hit = lookup_hit || update_hit;
  assign event_miss = lookup_miss;

  assign pipe_empty = !p2_valid && !p3_valid && !p4_valid && !p5_valid && !write_valid;
  assign fill_busy = (p2_valid && (p2_kind == KIND_FILL)) || (p3_valid && (p3_kind == KIND_FILL)) || write_valid;

endmodule
