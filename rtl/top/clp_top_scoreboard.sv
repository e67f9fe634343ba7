module clp_top_scoreboard
  import clp_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // writes at dispatch
  input  logic push,
  input  logic [ADDR_BITS-1:0] push_addr,

  // update acknowledgments, in each lane's update order
  input  logic ack_valid,
  input  logic [1:0] ack_lane,

  // head op at ingress
  input  logic [ADDR_BITS-1:0] check_addr,
  output logic hazard,

  output logic [LANES-1:0] full,
  output logic idle
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [LANES-1:0][DEPTH-1:0] valid;
  logic [LANES-1:0][DEPTH-1:0][ADDR_BITS-3:0] addr;
  logic [LANES-1:0] lane_empty;
  logic [LANES-1:0][DEPTH-1:0] match;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [PTR_BITS-1:0] write_ptr;
    logic [PTR_BITS-1:0] read_ptr;
    logic lane_push;
    logic lane_pop;

    assign lane_push = push && push_addr[1:0] == 2'(lane);
    assign lane_pop = ack_valid && ack_lane == 2'(lane) && valid[lane][read_ptr];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr <= '0;
      end else begin
        if (lane_push)
          write_ptr <= write_ptr + 1'b1;
        if (lane_pop)
          read_ptr <= read_ptr + 1'b1;
      end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic entry_push;
      logic entry_pop;

      assign entry_push = lane_push && write_ptr == PTR_BITS'(i);
      assign entry_pop = lane_pop && read_ptr == PTR_BITS'(i);

      always_ff @(posedge clk) begin
        if (!rst_n)
          valid[lane][i] <= 1'b0;
        else if (entry_push)
          valid[lane][i] <= 1'b1;
        else if (entry_pop)
          valid[lane][i] <= 1'b0;
      end

      clp_top_register #(.WIDTH(ADDR_BITS-2)) u_addr (
        .clk(clk),
        .scan_en(scan_en),
        .load(entry_push),
        .d(push_addr[ADDR_BITS-1:2]),
        .q(addr[lane][i])
      );
    end

    assign lane_empty[lane] = !(|valid[lane]);
    assign full[lane] = valid[lane][write_ptr];
  end

  // every entry is compared, and the head op's lane is picked from the results
  for (genvar lane = 0; lane < LANES; lane++) begin : g_match
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      assign match[lane][i] = valid[lane][i] && addr[lane][i] == check_addr[ADDR_BITS-1:2];
    end
  end

  assign hazard = |match[check_addr[1:0]];
  assign idle = &lane_empty;

endmodule
