module clp_lane_read_queue
  import clp_pkg::*;
#(
  parameter int ENTRIES = MAP_CREDITS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic dram_reset,

  // mappings in
  input  logic in_valid,
  input  logic [1:0] in_kind,
  input  logic [1:0] in_status,
  input  logic [PAGE_BITS-1:0] in_page,
  input  logic [OFFSET_BITS-1:0] in_offset,
  input  logic [SIZE_BITS-1:0] in_size,

  // decision port
  input  logic [$clog2(ENTRIES)-1:0] decide_index,
  output logic [1:0] decide_kind,
  output logic [PAGE_BITS-1:0] decide_page,
  output logic [OFFSET_BITS-1:0] decide_offset,
  output logic [SIZE_BITS-1:0] decide_size,
  output logic decide_reset_seen,

  // fill port
  input  logic [$clog2(ENTRIES)-1:0] fill_index,
  output logic [1:0] fill_kind,
  output logic [1:0] fill_status,
  output logic [OFFSET_BITS-1:0] fill_offset,
  output logic [SIZE_BITS-1:0] fill_size
);

  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int ENTRY_BITS = 4 + PAGE_BITS + OFFSET_BITS + SIZE_BITS;

  logic [INDEX_BITS-1:0] write_index;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] entry;
  logic [ENTRIES-1:0] reset_seen;
  logic [ENTRY_BITS-1:0] decide_entry;
  logic [ENTRY_BITS-1:0] fill_entry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_index <= '0;
    else if (in_valid)
      write_index <= (write_index == INDEX_BITS'(ENTRIES - 1)) ? '0 : write_index + 1'b1;
  end

  // entries
  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_entry
    logic write;
    logic gated_clk;
    logic [ENTRY_BITS-1:0] data;

    assign write = in_valid && (write_index == INDEX_BITS'(slot));

    clp_clock_gate u_gate (
      .clk(clk),
      .enable(write),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= {in_kind, in_status, in_page, in_offset, in_size};
    end

    assign entry[slot] = data;

    // a DRAM read whose mapping saw rst_dram_n low is aborted at its decision
    always_ff @(posedge clk) begin
      if (!rst_n)
        reset_seen[slot] <= 1'b0;
      else if (write)
        reset_seen[slot] <= dram_reset;
      else if (dram_reset)
        reset_seen[slot] <= 1'b1;
    end
  end

  // read ports
  assign decide_entry = entry[decide_index];
  assign decide_kind = decide_entry[ENTRY_BITS-1 -: 2];
  assign decide_page = decide_entry[OFFSET_BITS+SIZE_BITS +: PAGE_BITS];
  assign decide_offset = decide_entry[SIZE_BITS +: OFFSET_BITS];
  assign decide_size = decide_entry[SIZE_BITS-1:0];
  assign decide_reset_seen = reset_seen[decide_index];

  assign fill_entry = entry[fill_index];
  assign fill_kind = fill_entry[ENTRY_BITS-1 -: 2];
  assign fill_status = fill_entry[ENTRY_BITS-3 -: 2];
  assign fill_offset = fill_entry[SIZE_BITS +: OFFSET_BITS];
  assign fill_size = fill_entry[SIZE_BITS-1:0];

endmodule
