module clp_top_fifo #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 2,
  parameter bit GATED = 1'b0,
  parameter bit REGISTERED = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  output logic full,

  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data
);

  // With REGISTERED a push is held a cycle in an input register and the head sits in a register of
  // its own, so that a writer and a reader far apart meet only at flops. The head shows the input
  // register while the rest is empty. The input register never waits, so DEPTH counts it.
  localparam int STORE = REGISTERED ? DEPTH - 1 : DEPTH;
  localparam int PTR_BITS = STORE > 1 ? $clog2(STORE) : 1;

  logic store_push;
  logic store_pop;
  logic [WIDTH-1:0] store_data;
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0] count;
  logic [PTR_BITS:0] count_more;
  logic [PTR_BITS:0] count_less;
  logic [WIDTH-1:0] entry [STORE];

  assign count_more = count + 1'b1;
  assign count_less = count - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (store_push)
        write_ptr <= write_ptr == PTR_BITS'(STORE - 1) ? '0 : write_ptr + 1'b1;
      if (store_pop)
        read_ptr <= read_ptr == PTR_BITS'(STORE - 1) ? '0 : read_ptr + 1'b1;
      if (store_push && !store_pop)
        count <= count_more;
      else if (store_pop && !store_push)
        count <= count_less;
    end
  end

  // entries
  for (genvar i = 0; i < STORE; i++) begin : g_entry
    if (GATED) begin : g_gated
      clp_top_register #(.WIDTH(WIDTH)) u_entry (
        .clk(clk),
        .scan_en(scan_en),
        .load(store_push && write_ptr == PTR_BITS'(i)),
        .d(store_data),
        .q(entry[i])
      );
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (store_push && write_ptr == PTR_BITS'(i))
          entry[i] <= store_data;
      end
    end
  end

  assign full = count == (PTR_BITS+1)'(STORE);

  if (REGISTERED) begin : g_registered
    logic in_valid;
    logic [WIDTH-1:0] in_data;
    logic out_valid;
    logic [WIDTH-1:0] out_data;
    logic stored;
    logic out_from_store;
    logic out_from_in;

    assign stored = count != '0;

    // the input register goes to the head when that is free, else behind the stored entries
    assign store_push = in_valid && out_valid && (stored || !pop);
    assign store_pop = out_valid && pop && stored;
    assign store_data = in_data;
    assign out_from_store = store_pop;
    assign out_from_in = in_valid && (out_valid ? pop && !stored : !pop);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_valid <= 1'b0;
        out_valid <= 1'b0;
      end else begin
        in_valid <= push;
        out_valid <= out_valid ? !pop || stored || in_valid : in_valid && !pop;
      end
    end

    always_ff @(posedge clk) begin
      if (push)
        in_data <= push_data;
      if (out_from_store)
        out_data <= entry[read_ptr];
      else if (out_from_in)
        out_data <= in_data;
    end

    assign head_valid = out_valid || in_valid;
    assign head_data = out_valid ? out_data : in_data;
  end else begin : g_direct
    assign store_push = push;
    assign store_pop = pop;
    assign store_data = push_data;
    assign head_valid = count != '0;
    assign head_data = entry[read_ptr];
  end

endmodule
