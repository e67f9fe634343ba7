module clp_lane_update
  import clp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // from the packer
  input  logic push,
  input  logic [29:0] push_addr,
  input  logic [PAGE_BITS-1:0] push_page,
  input  logic [OFFSET_BITS-1:0] push_offset,
  input  logic [SIZE_BITS-1:0] push_size,
  input  logic push_poison,
  output logic space,
  output logic empty,

  // update port
  output logic up_valid,
  input  logic up_ready,
  output logic [29:0] up_addr,
  output logic [PAGE_BITS-1:0] up_page,
  output logic [OFFSET_BITS-1:0] up_offset,
  output logic [SIZE_BITS-1:0] up_size,
  output logic up_poison
);

  localparam int ENTRY_BITS = 30 + PAGE_BITS + OFFSET_BITS + SIZE_BITS + 1;

  logic back_valid_q;
  logic [ENTRY_BITS-1:0] back_q;
  logic [ENTRY_BITS-1:0] front_q;
  logic [ENTRY_BITS-1:0] entry;
  logic pop;
  logic front_load;

  // the front entry drives the port directly, and a push needs the back entry free
  assign entry = {push_addr, push_page, push_offset, push_size, push_poison};
  assign pop = up_valid && up_ready;
  assign front_load = (!up_valid || pop) && (back_valid_q || push);
  assign space = !back_valid_q;
  assign empty = !up_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_valid <= 1'b0;
      back_valid_q <= 1'b0;
    end else begin
      if (!up_valid || pop)
        up_valid <= back_valid_q || push;
      if (back_valid_q)
        back_valid_q <= !pop;
      else
        back_valid_q <= push && up_valid && !pop;
    end
  end

  always_ff @(posedge clk) begin
    if (front_load)
      front_q <= back_valid_q ? back_q : entry;
    if (push && up_valid && !pop)
      back_q <= entry;
  end

  assign {up_addr, up_page, up_offset, up_size, up_poison} = front_q;

endmodule
