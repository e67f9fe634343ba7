module clp_top_config
  import clp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // ops at dispatch
  input  logic dispatch_write,
  input  logic dispatch_read,
  input  logic dispatch_cfg_write,
  input  logic [7:0] head_register,
  input  logic [63:0] head_value,
  output logic [63:0] read_value,
  output logic flush_busy,
  output logic settle_busy,

  // writes acknowledged
  input  logic writes_idle,

  // lanes
  output logic compress_en,
  output logic [5:0] seal_residue,
  output logic lane_flush,
  input  logic [LANES-1:0] lane_flush_done,

  // remap
  output logic cf_fp_valid,
  output logic [1:0] cf_fp_lane,
  output logic [PAGE_BITS-1:0] cf_fp_page,
  output logic [6:0] cf_low_water,
  output logic cf_flush,
  input  logic cf_flush_done,
  input  logic [6:0] st_free_count0,
  input  logic [6:0] st_free_count1,
  input  logic [6:0] st_free_count2,
  input  logic [6:0] st_free_count3,
  input  logic [3:0] st_free_low,
  input  logic st_sweep_busy,
  input  logic ev_hit,
  input  logic ev_miss,
  input  logic ev_writeback,
  input  logic ev_ecc_corrected,
  input  logic ev_ecc_fatal,
  input  logic ev_poisoned
);

  localparam int SETTLE_CYCLES = 5;

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_LANES,
    FLUSH_REMAP
  } flush_state_t;

  flush_state_t flush_state;
  logic [LANES-1:0] flush_seen;
  logic write_ctrl;
  logic write_residue;
  logic write_flush;
  logic write_low_water;
  logic write_free_page;
  logic [2:0] settle_count;
  logic [3:0] empty;
  logic [7:0] increment;
  logic [7:0][31:0] count;
  logic count_rst_n;

  // register writes
  assign write_ctrl = dispatch_cfg_write && head_register == CFG_CTRL;
  assign write_residue = dispatch_cfg_write && head_register == CFG_SEAL_RESIDUE;
  assign write_flush = dispatch_cfg_write && head_register == CFG_FLUSH && head_value[0];
  assign write_low_water = dispatch_cfg_write && head_register == CFG_LOW_WATER;
  assign write_free_page = dispatch_cfg_write && head_register[7:2] == CFG_FREE_PAGE0[7:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compress_en <= 1'b1;
      seal_residue <= 6'd0;
      cf_low_water <= 7'd4;
      cf_fp_valid <= 1'b0;
    end else begin
      if (write_ctrl)
        compress_en <= head_value[0];
      if (write_residue)
        seal_residue <= head_value[5:0];
      if (write_low_water)
        cf_low_water <= head_value[6:0];
      cf_fp_valid <= write_free_page;
    end
  end

  clp_top_register #(.WIDTH(2 + PAGE_BITS)) u_free_page (
    .clk(clk),
    .scan_en(scan_en),
    .load(write_free_page),
    .d({head_register[1:0], head_value[PAGE_BITS-1:0]}),
    .q({cf_fp_lane, cf_fp_page})
  );

  // free-list counts and flags come back through two register stages and the remap
  always_ff @(posedge clk) begin
    if (!rst_n)
      settle_count <= 3'd0;
    else if (write_free_page || write_low_water)
      settle_count <= 3'(SETTLE_CYCLES);
    else if (settle_count != 3'd0)
      settle_count <= settle_count - 3'd1;
  end

  assign settle_busy = settle_count != 3'd0;

  // flush sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      flush_busy <= 1'b0;
      flush_seen <= '0;
      lane_flush <= 1'b0;
      cf_flush <= 1'b0;
    end else begin
      lane_flush <= 1'b0;
      cf_flush <= 1'b0;
      case (flush_state)
        FLUSH_IDLE: begin
          if (write_flush) begin
            flush_state <= FLUSH_DRAIN;
            flush_busy <= 1'b1;
          end
        end
        FLUSH_DRAIN: begin
          flush_seen <= '0;
          if (writes_idle) begin
            lane_flush <= 1'b1;
            flush_state <= FLUSH_LANES;
          end
        end
        FLUSH_LANES: begin
          flush_seen <= flush_seen | lane_flush_done;
          if (&(flush_seen | lane_flush_done)) begin
            cf_flush <= 1'b1;
            flush_state <= FLUSH_REMAP;
          end
        end
        default: begin
          if (cf_flush_done) begin
            flush_state <= FLUSH_IDLE;
            flush_busy <= 1'b0;
          end
        end
      endcase
    end
  end

  // counters, in register order from CNT_WRITES
  assign increment = {ev_ecc_fatal, ev_ecc_corrected, ev_writeback, ev_miss, ev_hit, ev_poisoned,
                      dispatch_read, dispatch_write};

  // The counters take reset through a register of their own, a cycle after the rest, because the
  // reset net of the top's units is long and their clock gates open on it. No op is dispatched then.
  always_ff @(posedge clk) begin
    count_rst_n <= rst_n;
  end

  for (genvar i = 0; i < 8; i++) begin : g_counter
    clp_top_counter #(.WIDTH(32)) u_counter (
      .clk(clk),
      .rst_n(count_rst_n),
      .scan_en(scan_en),
      .increment(increment[i]),
      .value(count[i])
    );
  end

  // register reads
  assign empty[0] = st_free_count0 == 7'd0;
  assign empty[1] = st_free_count1 == 7'd0;
  assign empty[2] = st_free_count2 == 7'd0;
  assign empty[3] = st_free_count3 == 7'd0;

  always_comb begin
    read_value = '0;
    case (head_register)
      CFG_CTRL:
        read_value[0] = compress_en;
      CFG_SEAL_RESIDUE:
        read_value[5:0] = seal_residue;
      CFG_FLUSH:
        read_value[0] = flush_busy;
      CFG_LOW_WATER:
        read_value[6:0] = cf_low_water;
      CFG_FREE_PAGE0:
        read_value[6:0] = st_free_count0;
      CFG_FREE_PAGE1:
        read_value[6:0] = st_free_count1;
      CFG_FREE_PAGE2:
        read_value[6:0] = st_free_count2;
      CFG_FREE_PAGE3:
        read_value[6:0] = st_free_count3;
      CFG_STATUS:
        read_value[9:0] = {flush_busy, st_sweep_busy, empty, st_free_low};
      default: begin
        if (head_register[7:3] == CFG_CNT_WRITES[7:3])
          read_value[31:0] = count[head_register[2:0]];
      end
    endcase
  end

endmodule
