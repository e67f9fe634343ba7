module clp_top_lookup
  import clp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // reads at dispatch
  input  logic dispatch_read,
  input  logic dispatch_cfg_read,
  input  logic [ADDR_BITS-1:0] head_addr,
  input  logic [63:0] cfg_value,
  output logic lookup_free,
  output logic [LANES-1:0] credit_ok,
  output logic value_full,

  // remap lookup port
  output logic lk_valid,
  input  logic lk_ready,
  output logic [ADDR_BITS-1:0] lk_addr,

  // read hub
  input  logic [LANES-1:0] credit_return,
  input  logic order_pop,
  output logic order_valid,
  output logic order_cfg,
  output logic [1:0] order_lane,
  output logic [63:0] order_value
);

  localparam int VALUE_DEPTH = 2;
  localparam int CREDIT_BITS = $clog2(MAP_CREDITS + 1);

  // the order FIFO holds every credited read and every queued value, so it never fills
  localparam int ORDER_DEPTH = LANES * MAP_CREDITS + VALUE_DEPTH;

  logic [LANES-1:0] credit_back;

  // lookup register on the remap port
  always_ff @(posedge clk) begin
    if (!rst_n)
      lk_valid <= 1'b0;
    else
      lk_valid <= dispatch_read || (lk_valid && !lk_ready);
  end

  clp_top_register #(.WIDTH(ADDR_BITS)) u_lk_addr (
    .clk(clk),
    .scan_en(scan_en),
    .load(dispatch_read),
    .d(head_addr),
    .q(lk_addr)
  );

  assign lookup_free = !lk_valid || lk_ready;

  // Mapping credits are taken at dispatch and returned when the read hub merges the line. The read
  // hub lies across the partition row, so a return is registered first and counts a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_back <= '0;
    else
      credit_back <= credit_return;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_credit
    logic [CREDIT_BITS-1:0] credits;
    logic [CREDIT_BITS-1:0] credits_next;
    logic [CREDIT_BITS-1:0] credits_less;
    logic [CREDIT_BITS-1:0] credits_more;
    logic ok_next;
    logic take;

    assign take = dispatch_read && head_addr[1:0] == 2'(lane);

    // the flag is registered from the next count, and dispatch only selects
    assign credits_less = credits - 1'b1;
    assign credits_more = credits + 1'b1;

    always_comb begin
      credits_next = credits;
      ok_next = credits != '0;
      if (take && !credit_back[lane]) begin
        credits_next = credits_less;
        ok_next = credits_less != '0;
      end else if (credit_back[lane] && !take) begin
        credits_next = credits_more;
        ok_next = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= CREDIT_BITS'(MAP_CREDITS);
        credit_ok[lane] <= 1'b1;
      end else begin
        credits <= credits_next;
        credit_ok[lane] <= ok_next;
      end
    end
  end

  // response order, written a cycle after dispatch and read from registers
  clp_top_fifo #(
    .WIDTH(3),
    .DEPTH(ORDER_DEPTH),
    .GATED(1'b0),
    .REGISTERED(1'b1)
  ) u_order (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(dispatch_read || dispatch_cfg_read),
    .push_data({dispatch_cfg_read, head_addr[1:0]}),
    .full(),
    .pop(order_pop),
    .head_valid(order_valid),
    .head_data({order_cfg, order_lane})
  );

  // configuration read values, taken at dispatch
  clp_top_fifo #(
    .WIDTH(64),
    .DEPTH(VALUE_DEPTH),
    .GATED(1'b1),
    .REGISTERED(1'b0)
  ) u_value (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(dispatch_cfg_read),
    .push_data(cfg_value),
    .full(value_full),
    .pop(order_pop && order_cfg),
    .head_valid(),
    .head_data(order_value)
  );

endmodule
