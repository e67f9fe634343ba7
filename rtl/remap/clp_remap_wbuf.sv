module clp_remap_wbuf #(
  parameter int DEPTH_BITS = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic reserve,
  input  logic unreserve,
  input  logic push,
  input  logic [31:0] push_addr,
  input  logic [63:0] push_code,
  output logic room,
  output logic empty,

  output logic offer_valid,
  output logic [31:0] offer_addr,
  output logic [63:0] offer_code,
  input  logic offer_taken,
  input  logic retire,
  input  logic rewind,

  input  logic [31:0] find_addr,
  output logic found,
  output logic [63:0] found_code
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  logic [DEPTH-1:0][31:0] entry_addr;
  logic [DEPTH-1:0][63:0] entry_code;
  logic [DEPTH_BITS:0] head;
  logic [DEPTH_BITS:0] offer;
  logic [DEPTH_BITS:0] tail;
  logic [DEPTH_BITS:0] head_next;
  logic [DEPTH_BITS:0] tail_next;
  logic [DEPTH_BITS:0] count;
  logic [DEPTH_BITS:0] count_next;
  logic [DEPTH_BITS:0] reserved;
  logic [DEPTH_BITS:0] reserved_next;
  logic [DEPTH_BITS-1:0] age;
  logic [DEPTH_BITS-1:0] youngest;
  logic [DEPTH_BITS-1:0] youngest_age;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic load;
    logic entry_clk;
    logic [31:0] addr;
    logic [63:0] code;

    assign load = push && (tail[DEPTH_BITS-1:0] == k);
    assign entry_addr[k] = addr;
    assign entry_code[k] = code;

    clp_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr <= push_addr;
      code <= push_code;
    end
  end

  // A victim holds a reservation from its tag compare until its entry is read and checked.
  // Room is registered because it gates the data macro enables late in stage 3.
  assign count = tail - head;
  assign empty = (count == '0) && (reserved == '0);
  assign head_next = head + (DEPTH_BITS + 1)'(retire);
  assign tail_next = tail + (DEPTH_BITS + 1)'(push);
  assign reserved_next = reserved + (DEPTH_BITS + 1)'(reserve) - (DEPTH_BITS + 1)'(unreserve);
  assign count_next = tail_next - head_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      offer <= '0;
      tail <= '0;
      reserved <= '0;
      room <= 1'b0;
    end else begin
      head <= head_next;
      tail <= tail_next;
      reserved <= reserved_next;
      room <= (32'(count_next) + 32'(reserved_next)) < DEPTH;
      if (rewind)
        offer <= head_next;
      else if (offer_taken)
        offer <= offer + 1'b1;
    end
  end

  // an entry leaves only when its last beat has been accepted, so a reset of clk_dram sends it again
  assign offer_valid = (offer != tail);
  assign offer_addr = entry_addr[offer[DEPTH_BITS-1:0]];
  assign offer_code = entry_code[offer[DEPTH_BITS-1:0]];

  // the youngest entry of a line is its newest mapping
  always_comb begin
    found = 1'b0;
    youngest = '0;
    youngest_age = '0;
    for (int k = 0; k < DEPTH; k++) begin
      age = DEPTH_BITS'(k) - head[DEPTH_BITS-1:0];
      if ((32'(age) < 32'(count)) && (entry_addr[k] == find_addr) && (!found || (age > youngest_age))) begin
        found = 1'b1;
        youngest = DEPTH_BITS'(k);
        youngest_age = age;
      end
    end
  end

  assign found_code = entry_code[youngest];

endmodule
