module clp_top_ingress
  import clp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // host write channel
  input  logic hw_valid,
  output logic hw_ready,
  input  logic [1:0] hw_op,
  input  logic [ADDR_BITS-1:0] hw_addr,
  input  logic [LINE_BITS-1:0] hw_data,

  // holds
  input  logic sweep_busy,
  input  logic lookup_free,
  input  logic [LANES-1:0] buffer_ready,
  input  logic [LANES-1:0] scoreboard_full,
  input  logic hazard,
  input  logic [LANES-1:0] credit_ok,
  input  logic value_full,
  input  logic flush_busy,
  input  logic settle_busy,
  input  logic writes_idle,

  // dispatch
  output logic dispatch_write,
  output logic dispatch_read,
  output logic dispatch_cfg_write,
  output logic dispatch_cfg_read,
  output logic [ADDR_BITS-1:0] head_addr,
  output logic [LINE_BITS-1:0] head_data
);

  logic port_clk;
  logic port_valid_raw;
  logic port_taken;
  logic port_valid;
  logic [1:0] port_op;
  logic [ADDR_BITS-1:0] port_addr;
  logic [LINE_BITS-1:0] port_data;

  logic skid_clk;
  logic skid_valid;
  logic skid_valid_next;
  logic skid_load;
  logic [1:0] skid_op;
  logic [ADDR_BITS-1:0] skid_addr;
  logic [LINE_BITS-1:0] skid_data;

  logic head_valid;
  logic [1:0] head_op;
  logic [1:0] head_lane;
  logic status_register;
  logic lane_register;
  logic op_ok;
  logic take;
  logic take_port;
  logic [1:0] hold_count;
  logic settled;

  // port register, loaded on hw_ready alone so that no logic stands between the pins and the flops
  clp_clock_gate u_port_gate (
    .clk(clk),
    .enable(hw_ready),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_valid_raw <= hw_valid;
    port_op <= hw_op;
    port_addr <= hw_addr;
    port_data <= hw_data;
  end

  // taken is set in reset, which masks the unreset port valid
  always_ff @(posedge clk) begin
    if (!rst_n)
      port_taken <= 1'b1;
    else if (hw_ready)
      port_taken <= 1'b0;
    else if (take_port)
      port_taken <= 1'b1;
  end

  assign port_valid = port_valid_raw && !port_taken;

  // skid register, holds the older op while the port register takes a new one
  assign take_port = take && !skid_valid;
  assign skid_load = hw_ready && port_valid && !take_port;
  assign skid_valid_next = skid_valid ? !take : skid_load;

  clp_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_op <= port_op;
    skid_addr <= port_addr;
    skid_data <= port_data;
  end

  // head of the queue
  assign head_valid = skid_valid || port_valid;
  assign head_op = skid_valid ? skid_op : port_op;
  assign head_addr = skid_valid ? skid_addr : port_addr;
  assign head_data = skid_valid ? skid_data : port_data;
  assign head_lane = head_addr[1:0];

  // the lanes sample CTRL and SEAL_RESIDUE as levels at a line's first beat, so a write to either
  // waits until every earlier line has been acknowledged and cannot reach a line sent before it
  assign lane_register = head_addr[7:0] == CFG_CTRL || head_addr[7:0] == CFG_SEAL_RESIDUE;

  // free-list counts settle after a push before they are read
  assign status_register = head_addr[7:2] == CFG_FREE_PAGE0[7:2] || head_addr[7:0] == CFG_STATUS;

  always_comb begin
    case (head_op)
      OP_WRITE:
        op_ok = buffer_ready[head_lane] && !scoreboard_full[head_lane];
      OP_READ:
        op_ok = !hazard && credit_ok[head_lane];
      OP_CFG_WRITE:
        op_ok = writes_idle || !lane_register;
      default:
        op_ok = !value_full && !(settle_busy && status_register);
    endcase
  end

  // a read's lookup must leave on lk_ before the next op is dispatched
  assign take = head_valid && lookup_free && !flush_busy && op_ok;

  assign dispatch_write = take && head_op == OP_WRITE;
  assign dispatch_read = take && head_op == OP_READ;
  assign dispatch_cfg_write = take && head_op == OP_CFG_WRITE;
  assign dispatch_cfg_read = take && head_op == OP_CFG_READ;

  // hw_ready waits three cycles after reset for the remap's sweep flag to arrive
  assign settled = hold_count == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      hw_ready <= 1'b0;
      hold_count <= 2'd0;
    end else begin
      skid_valid <= skid_valid_next;
      hw_ready <= settled && !sweep_busy && !skid_valid_next;
      if (!settled)
        hold_count <= hold_count + 2'd1;
    end
  end

endmodule
