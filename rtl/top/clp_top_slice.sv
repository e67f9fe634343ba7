module clp_top_slice #(
  parameter int WIDTH = 1,
  parameter bit FULL_RATE = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic main_valid;
  logic ready;
  logic accept;
  logic main_free;
  logic main_load;
  logic main_clk;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] main_next;

  assign accept = in_valid && ready;
  assign main_free = !main_valid || out_ready;

  clp_clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load),
    .scan_en(scan_en),
    .gated_clk(main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= main_next;
  end

  // ready is its own flop, so it is low in reset and never waits on out_ready
  generate
    if (FULL_RATE) begin : g_skid
      logic skid_valid;
      logic skid_valid_next;
      logic skid_load;
      logic skid_clk;
      logic [WIDTH-1:0] skid_data;

      assign main_load = main_free && (skid_valid || accept);
      assign skid_load = accept && !main_free;
      assign skid_valid_next = skid_valid ? !main_free : skid_load;
      assign main_next = skid_valid ? skid_data : in_data;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          main_valid <= 1'b0;
          skid_valid <= 1'b0;
          ready <= 1'b0;
        end else begin
          main_valid <= !main_free || skid_valid || accept;
          skid_valid <= skid_valid_next;
          ready <= !skid_valid_next;
        end
      end

      clp_clock_gate u_skid_gate (
        .clk(clk),
        .enable(skid_load),
        .scan_en(scan_en),
        .gated_clk(skid_clk)
      );

      always_ff @(posedge skid_clk) begin
        skid_data <= in_data;
      end
    end else begin : g_single
      // one entry, one transfer every second cycle at most
      logic main_valid_next;

      assign main_load = accept;
      assign main_valid_next = main_valid ? !out_ready : accept;
      assign main_next = in_data;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          main_valid <= 1'b0;
          ready <= 1'b0;
        end else begin
          main_valid <= main_valid_next;
          ready <= !main_valid_next;
        end
      end
    end
  endgenerate

  assign in_ready = ready;
  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
