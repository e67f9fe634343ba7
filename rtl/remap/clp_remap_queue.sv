module clp_remap_queue #(
  parameter int WIDTH = 32,
  parameter int DEPTH_BITS = 2,
  parameter int WAIT_LIMIT = 1 << DEPTH_BITS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic push_valid,
  output logic push_ready,
  input  logic [WIDTH-1:0] push_data,
  input  logic refuse,

  input  logic issue,
  input  logic commit,
  input  logic rewind,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic empty
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH_BITS:0] write_ptr;
  logic [DEPTH_BITS:0] issue_ptr;
  logic [DEPTH_BITS:0] commit_ptr;
  logic [DEPTH_BITS:0] write_ptr_next;
  logic [DEPTH_BITS:0] issue_ptr_next;
  logic [DEPTH_BITS:0] commit_ptr_next;
  logic [DEPTH_BITS:0] count_next;
  logic [DEPTH_BITS:0] waiting_next;
  logic push;

  assign push = push_valid && push_ready;

  // entries, written only on a push
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic load;
    logic entry_clk;
    logic [WIDTH-1:0] value;

    assign load = push && (write_ptr[DEPTH_BITS-1:0] == k);
    assign entry[k] = value;

    clp_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end
  end

  // an entry stays until it commits, so a rewind can issue it again
  assign write_ptr_next = write_ptr + push;
  assign commit_ptr_next = commit_ptr + commit;
  assign issue_ptr_next = rewind ? commit_ptr_next : issue_ptr + issue;
  assign count_next = write_ptr_next - commit_ptr_next;
  assign waiting_next = write_ptr_next - issue_ptr_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      issue_ptr <= '0;
      commit_ptr <= '0;
      push_ready <= 1'b0;
    end else begin
      write_ptr <= write_ptr_next;
      issue_ptr <= issue_ptr_next;
      commit_ptr <= commit_ptr_next;
      push_ready <= !refuse && (32'(count_next) < DEPTH) && (32'(waiting_next) <= WAIT_LIMIT);
    end
  end

  assign head_valid = (issue_ptr != write_ptr);
  assign head_data = entry[issue_ptr[DEPTH_BITS-1:0]];
  assign empty = (commit_ptr == write_ptr);

endmodule
