module clp_lane_roundtrip_tb;
  import clp_pkg::*;
  import clp_lane_format_ref::*;

  localparam int MAX_LINES = 16384;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic compress_en = 1'b1;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [LINK_BITS-1:0] in_data = '0;
  logic in_last = 1'b0;
  logic chunk_valid;
  logic chunk_ready = 1'b0;
  logic [ROW_BITS-1:0] chunk_data;
  logic [7:0] chunk_bits;
  logic chunk_first;
  logic chunk_last;
  logic [SIZE_BITS-1:0] chunk_size;
  logic [29:0] chunk_addr;
  logic ex_valid = 1'b0;
  logic ex_ready;
  logic [LINE_BITS-1:0] ex_stream = '0;
  logic [SIZE_BITS-1:0] ex_size = '0;
  logic lr_valid;
  logic lr_ready = 1'b0;
  logic [LINK_BITS-1:0] lr_data;
  logic lr_last;
  logic [1:0] lr_status;

  clp_lane_compress u_compress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .compress_en(compress_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_addr(30'd0),
    .in_data(in_data),
    .in_last(in_last),
    .out_valid(chunk_valid),
    .out_ready(chunk_ready),
    .out_data(chunk_data),
    .out_bits(chunk_bits),
    .out_first(chunk_first),
    .out_last(chunk_last),
    .out_size(chunk_size),
    .out_addr(chunk_addr)
  );

  clp_lane_expand u_expand (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(ex_valid),
    .in_ready(ex_ready),
    .in_stream(ex_stream),
    .in_size(ex_size),
    .in_kind(MAP_DATA),
    .in_status(ST_OK),
    .lr_valid(lr_valid),
    .lr_ready(lr_ready),
    .lr_data(lr_data),
    .lr_last(lr_last),
    .lr_status(lr_status)
  );

  always #5 clk = ~clk;

  logic [511:0] lines [MAX_LINES];
  logic [511:0] stored [MAX_LINES];
  int stored_size [MAX_LINES];
  int line_count = 0;
  int sent_line = 0;
  int sent_beat = 0;
  int packed_line = 0;
  int expanded_line = 0;
  int checked_line = 0;
  int checked_beat = 0;
  int chunk_index = 0;
  int errors = 0;
  int cycle = 0;
  longint stored_bits = 0;

  int valid_percent = 100;
  int chunk_percent = 100;
  int ex_percent = 100;
  int ready_percent = 100;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d line %0d beat %0d: %s", cycle, checked_line, checked_beat, what);
  endtask

  // write side
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      if (in_valid && in_ready) begin
        if (sent_beat == BEATS_PER_LINE - 1) begin
          sent_beat = 0;
          sent_line = sent_line + 1;
        end else begin
          sent_beat = sent_beat + 1;
        end
      end
      if (!(in_valid && !in_ready)) begin
        in_valid <= sent_line < line_count && ($urandom % 100) < valid_percent;
        in_data <= lines[sent_line][sent_beat*LINK_BITS +: LINK_BITS];
        in_last <= sent_beat == BEATS_PER_LINE - 1;
      end
      compress_en <= ($urandom % 8) != 0;
    end
  end

  // chunks gathered into the stored stream
  logic [511:0] gather;

  always @(posedge clk) begin
    chunk_ready <= ($urandom % 100) < chunk_percent;
    if (rst_n && chunk_valid && chunk_ready) begin
      if (chunk_first)
        gather = '0;
      gather[128*chunk_index +: 128] = chunk_data;
      if (chunk_last) begin
        stored[packed_line] = gather;
        stored_size[packed_line] = int'(chunk_size);
        stored_bits = stored_bits + longint'(chunk_size);
        packed_line = packed_line + 1;
        chunk_index = 0;
      end else begin
        chunk_index = chunk_index + 1;
      end
    end
  end

  // read side
  always @(posedge clk) begin
    if (!rst_n) begin
      ex_valid <= 1'b0;
    end else begin
      if (ex_valid && ex_ready)
        expanded_line = expanded_line + 1;
      if (!(ex_valid && !ex_ready)) begin
        ex_valid <= expanded_line < packed_line && ($urandom % 100) < ex_percent;
        ex_stream <= stored[expanded_line];
        ex_size <= SIZE_BITS'(stored_size[expanded_line]);
      end
    end
  end

  always @(posedge clk) begin
    lr_ready <= ($urandom % 100) < ready_percent;
    if (rst_n && lr_valid && lr_ready) begin
      if (lr_data != lines[checked_line][checked_beat*LINK_BITS +: LINK_BITS])
        fail($sformatf("lr_data %h, expected %h", lr_data, lines[checked_line][checked_beat*LINK_BITS +: LINK_BITS]));
      if (lr_status != ST_OK)
        fail("lr_status");
      if (lr_last != (checked_beat == BEATS_PER_LINE - 1))
        fail("lr_last");
      if (checked_beat == BEATS_PER_LINE - 1) begin
        checked_beat = 0;
        checked_line = checked_line + 1;
      end else begin
        checked_beat = checked_beat + 1;
      end
    end
  end

  task automatic run(input int count);
    int timeout;
    for (int n = 0; n < count; n++) begin
      lines[line_count] = random_line($urandom % 16);
      line_count++;
    end
    timeout = 0;
    while (checked_line < line_count && timeout < 400000) begin
      @(posedge clk);
      timeout++;
    end
    if (checked_line < line_count)
      fail("timeout");
  endtask

  initial begin
    int start_cycle;
    repeat (4)
      @(posedge clk);
    rst_n <= 1'b1;
    repeat (2)
      @(posedge clk);

    start_cycle = cycle;
    run(500);
    $display("full rate: %0d lines in %0d cycles", 500, cycle - start_cycle);
    if (cycle - start_cycle > 500 * BEATS_PER_LINE + 20)
      fail("round trip slower than one line every BEATS_PER_LINE cycles");

    valid_percent = 80;
    chunk_percent = 70;
    ex_percent = 70;
    ready_percent = 70;
    run(4000);

    $display("lines %0d, mean stored size %0d bits", checked_line, stored_bits / checked_line);
    if (errors == 0)
      $display("PASS clp_lane_roundtrip_tb W=%0d", WORDS_PER_CYCLE);
    else
      $display("FAIL clp_lane_roundtrip_tb W=%0d errors %0d", WORDS_PER_CYCLE, errors);
    $finish;
  end

endmodule
