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

  // op entering the check register, the write leaving it, and the hazard of the op held there, for
  // an op that entered in the last cycle and for one held longer
  input  logic check_load,
  input  logic [ADDR_BITS-1:0] check_addr,
  input  logic head_write,
  output logic [LANES-1:0] hazard_entered,
  output logic [LANES-1:0] hazard_held,

  output logic [LANES-1:0] full,
  output logic idle
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [LANES-1:0][PTR_BITS-1:0] write_ptr;
  logic [LANES-1:0][DEPTH-1:0] valid;
  logic [LANES-1:0][DEPTH-1:0][ADDR_BITS-3:0] addr;
  logic [LANES-1:0][DEPTH-1:0] entry_push;
  logic [LANES-1:0][DEPTH-1:0] entry_pop;
  logic [LANES-1:0][DEPTH-1:0] match;
  logic entered;
  logic [LANES-1:0][DEPTH-1:0] waiting;
  logic [LANES-1:0][DEPTH-1:0] waiting_new;
  logic [LANES-1:0][DEPTH-1:0] waiting_old;
  logic [LANES-1:0][DEPTH-1:0] still_waiting;
  logic [LANES-1:0][DEPTH-1:0] staying;
  logic push_match;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [PTR_BITS-1:0] read_ptr;
    logic lane_push;
    logic lane_pop;

    assign lane_push = push && push_addr[1:0] == 2'(lane);
    assign lane_pop = ack_valid && ack_lane == 2'(lane) && valid[lane][read_ptr];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr[lane] <= '0;
        read_ptr <= '0;
      end else begin
        if (lane_push)
          write_ptr[lane] <= write_ptr[lane] + 1'b1;
        if (lane_pop)
          read_ptr <= read_ptr + 1'b1;
      end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      assign entry_push[lane][i] = lane_push && write_ptr[lane] == PTR_BITS'(i);
      assign entry_pop[lane][i] = lane_pop && read_ptr == PTR_BITS'(i);

      always_ff @(posedge clk) begin
        if (!rst_n)
          valid[lane][i] <= 1'b0;
        else if (entry_push[lane][i])
          valid[lane][i] <= 1'b1;
        else if (entry_pop[lane][i])
          valid[lane][i] <= 1'b0;
      end

      clp_top_register #(.WIDTH(ADDR_BITS-2)) u_addr (
        .clk(clk),
        .scan_en(scan_en),
        .load(entry_push[lane][i]),
        .d(push_addr[ADDR_BITS-1:2]),
        .q(addr[lane][i])
      );
    end

    // full is registered for the entry that the write pointer will address
    always_ff @(posedge clk) begin
      if (!rst_n)
        full[lane] <= 1'b0;
      else if (lane_push)
        full[lane] <= valid[lane][PTR_BITS'(write_ptr[lane] + 1'b1)] && !entry_pop[lane][PTR_BITS'(write_ptr[lane] + 1'b1)];
      else
        full[lane] <= valid[lane][write_ptr[lane]] && !entry_pop[lane][write_ptr[lane]];
    end
  end

  // An op is compared as it enters the check register, with the entries that stay valid and with the
  // write that leaves the register in that cycle (an op enters only when the held one leaves). The
  // entries that matched are then followed to their acknowledgments, since no write is dispatched
  // ahead of a held op. Both outcomes are registered and picked after the flops, so that dispatch
  // drives a single flop here and none on the way to the ingress.
  assign push_match = head_write && push_addr[ADDR_BITS-1:2] == check_addr[ADDR_BITS-1:2];

  always_ff @(posedge clk) begin
    if (!rst_n)
      entered <= 1'b0;
    else
      entered <= check_load;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_match
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic held;
      logic pushed;

      assign held = valid[lane][i] && !entry_pop[lane][i] && addr[lane][i] == check_addr[ADDR_BITS-1:2];
      assign pushed = push_addr[1:0] == 2'(lane) && write_ptr[lane] == PTR_BITS'(i) && push_match;
      assign match[lane][i] = held || pushed;
    end

    assign still_waiting[lane] = waiting[lane] & ~entry_pop[lane];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting_new[lane] <= '0;
        waiting_old[lane] <= '0;
        hazard_entered[lane] <= 1'b0;
        hazard_held[lane] <= 1'b0;
      end else begin
        waiting_new[lane] <= match[lane];
        waiting_old[lane] <= still_waiting[lane];
        hazard_entered[lane] <= |match[lane];
        hazard_held[lane] <= |still_waiting[lane];
      end
    end
  end

  assign waiting = entered ? waiting_new : waiting_old;

  // idle is registered, since the entries are spread over the band
  assign staying = valid & ~entry_pop;

  always_ff @(posedge clk) begin
    if (!rst_n)
      idle <= 1'b1;
    else
      idle <= !push && !(|staying);
  end

endmodule
