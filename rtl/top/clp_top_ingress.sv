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
  input  logic [LANES-1:0] hazard_entered,
  input  logic [LANES-1:0] hazard_held,
  input  logic [LANES-1:0] credit_ok,
  input  logic value_full,
  input  logic flush_busy,
  input  logic settle_busy,
  input  logic writes_idle,

  // op entering the check register, for the scoreboard's compare
  output logic check_load,
  output logic [ADDR_BITS-1:0] check_addr,
  output logic head_write,

  // dispatch from the check register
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

  logic next_valid;
  logic [1:0] next_op;
  logic [LINE_BITS-1:0] next_data;
  logic next_lane_register;
  logic next_status_register;
  logic take_port;

  logic check_clk;
  logic check_valid;
  logic check_new;
  logic check_free;
  logic [3:0] check_op;
  logic [LANES-1:0] check_lane;
  logic check_lane_register;
  logic check_status_register;
  logic common_ok;
  logic [LANES-1:0] write_lane;
  logic [LANES-1:0] hazard;
  logic read_ok;
  logic cfg_write_ok;
  logic cfg_read_ok;
  logic take;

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
  assign take_port = check_load && !skid_valid;
  assign skid_load = hw_ready && port_valid && !take_port;
  assign skid_valid_next = skid_valid ? !check_load : skid_load;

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

  // oldest op not yet in the check register
  assign next_valid = skid_valid || port_valid;
  assign next_op = skid_valid ? skid_op : port_op;
  assign check_addr = skid_valid ? skid_addr : port_addr;
  assign next_data = skid_valid ? skid_data : port_data;

  // the lanes sample CTRL and SEAL_RESIDUE as levels at a line's first beat, so a write to either
  // waits until every earlier line has been acknowledged and cannot reach a line sent before it
  assign next_lane_register = check_addr[7:0] == CFG_CTRL || check_addr[7:0] == CFG_SEAL_RESIDUE;

  // free-list counts settle after a push before they are read
  assign next_status_register = check_addr[7:2] == CFG_FREE_PAGE0[7:2] || check_addr[7:0] == CFG_STATUS;

  // check register, the head op with its decoded fields
  assign check_free = !check_valid || take;
  assign check_load = next_valid && check_free;

  clp_clock_gate u_check_gate (
    .clk(clk),
    .enable(check_load),
    .scan_en(scan_en),
    .gated_clk(check_clk)
  );

  always_ff @(posedge check_clk) begin
    for (int op = 0; op < 4; op++)
      check_op[op] <= next_op == 2'(op);
    for (int lane = 0; lane < LANES; lane++)
      check_lane[lane] <= check_addr[1:0] == 2'(lane);
    check_lane_register <= next_lane_register;
    check_status_register <= next_status_register;
    head_addr <= check_addr;
    head_data <= next_data;
  end

  // holds of the head op. Each kind is dispatched by its own term, so that the write buffers'
  // ready, which comes from far along the band, reaches only the write's dispatch.
  assign common_ok = check_valid && lookup_free && !flush_busy;
  assign hazard = check_new ? hazard_entered : hazard_held;
  assign write_lane = {LANES{common_ok && check_op[OP_WRITE]}} & check_lane & ~scoreboard_full;
  assign read_ok = |(check_lane & credit_ok & ~hazard);
  assign cfg_write_ok = writes_idle || !check_lane_register;
  assign cfg_read_ok = !value_full && !(settle_busy && check_status_register);

  // a read's lookup must leave on lk_ before the next op is dispatched
  assign dispatch_write = |(write_lane & buffer_ready);
  assign dispatch_read = common_ok && check_op[OP_READ] && read_ok;
  assign dispatch_cfg_write = common_ok && check_op[OP_CFG_WRITE] && cfg_write_ok;
  assign dispatch_cfg_read = common_ok && check_op[OP_CFG_READ] && cfg_read_ok;
  assign take = dispatch_write || dispatch_read || dispatch_cfg_write || dispatch_cfg_read;

  // a write held here is dispatched in any cycle in which the next op enters
  assign head_write = check_valid && check_op[OP_WRITE];

  // hw_ready waits three cycles after reset for the remap's sweep flag to arrive
  assign settled = hold_count == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      check_valid <= 1'b0;
      check_new <= 1'b0;
      hw_ready <= 1'b0;
      hold_count <= 2'd0;
    end else begin
      skid_valid <= skid_valid_next;
      check_valid <= check_load || (check_valid && !take);
      check_new <= check_load;
      hw_ready <= settled && !sweep_busy && !skid_valid_next;
      if (!settled)
        hold_count <= hold_count + 2'd1;
    end
  end

endmodule
