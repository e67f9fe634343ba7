module clp_lane_compress_tb;
  import clp_pkg::*;
  import clp_lane_format_ref::*;

  localparam int MAX_LINES = 16384;

  // expected encodings of the directed lines, worked out by hand
  logic [7:0] directed_code [24] = '{0, 1, 1, 2, 2, 2, 3, 3, 3, 4, 4, 4, -1, -1, 5, 6, 6, 6, -1, -1, 2, 3, 2, -1};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic compress_en = 1'b1;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [29:0] in_addr = '0;
  logic [LINK_BITS-1:0] in_data = '0;
  logic in_last = 1'b0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [ROW_BITS-1:0] out_data;
  logic [7:0] out_bits;
  logic out_first;
  logic out_last;
  logic [SIZE_BITS-1:0] out_size;
  logic [29:0] out_addr;

  clp_lane_compress dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .compress_en(compress_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_addr(in_addr),
    .in_data(in_data),
    .in_last(in_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_bits(out_bits),
    .out_first(out_first),
    .out_last(out_last),
    .out_size(out_size),
    .out_addr(out_addr)
  );

  always #5 clk = ~clk;

  // lines to send, with the enable seen at their first beat
  logic [511:0] lines [MAX_LINES];
  logic [29:0] addrs [MAX_LINES];
  bit enables [MAX_LINES];
  int line_count = 0;
  int sent_line = 0;
  int sent_beat = 0;
  int checked_line = 0;
  int checked_chunk = 0;
  int errors = 0;
  int code_seen [-1:6];
  int cycle = 0;

  // traffic settings
  int valid_percent = 100;
  int ready_percent = 100;
  int stall_max = 0;
  int enable_mode = 1;
  int stall_left = 0;

  task automatic add_line(input logic [511:0] line);
    lines[line_count] = line;
    addrs[line_count] = 30'($urandom);
    line_count++;
  endtask

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d line %0d chunk %0d: %s", cycle, checked_line, checked_chunk, what);
  endtask

  // driver
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      if (in_valid && in_ready) begin
        if (sent_beat == 0)
          enables[sent_line] = compress_en;
        if (sent_beat == BEATS_PER_LINE - 1) begin
          sent_beat = 0;
          sent_line = sent_line + 1;
        end else begin
          sent_beat = sent_beat + 1;
        end
      end
      if (!(in_valid && !in_ready)) begin
        if (sent_line < line_count && ($urandom % 100) < valid_percent) begin
          in_valid <= 1'b1;
          in_data <= lines[sent_line][sent_beat*LINK_BITS +: LINK_BITS];
          in_addr <= addrs[sent_line];
          in_last <= sent_beat == BEATS_PER_LINE - 1;
        end else begin
          in_valid <= 1'b0;
          in_data <= LINK_BITS'({$urandom, $urandom, $urandom, $urandom});
          in_addr <= 30'($urandom);
          in_last <= 1'($urandom);
        end
      end
      case (enable_mode)
        0: compress_en <= 1'b0;
        1: compress_en <= 1'b1;
        default: compress_en <= 1'($urandom);
      endcase
    end
  end

  // packer side
  always @(posedge clk) begin
    if (stall_left > 0) begin
      out_ready <= 1'b0;
      stall_left <= stall_left - 1;
    end else if (stall_max > 0 && ($urandom % 16) == 0) begin
      out_ready <= 1'b0;
      stall_left <= $urandom % stall_max;
    end else begin
      out_ready <= ($urandom % 100) < ready_percent;
    end
  end

  // monitor
  int code;
  int size;
  logic [511:0] stream;
  int bits;
  logic hold_pending = 1'b0;
  int reset_cycles = 0;
  logic [ROW_BITS+8+1+1+SIZE_BITS+30-1:0] hold_payload;

  always @(posedge clk) begin
    if (!rst_n) begin
      // lines in flight are lost, and the line being sent restarts at the next one
      if (reset_cycles > 0 && (in_ready || out_valid))
        fail("ready or valid during reset");
      reset_cycles <= reset_cycles + 1;
      if (sent_beat != 0) begin
        sent_beat = 0;
        sent_line = sent_line + 1;
      end
      checked_line = sent_line;
      checked_chunk = 0;
      hold_pending <= 1'b0;
    end else begin
      reset_cycles <= 0;
      if (hold_pending) begin
        if (!out_valid)
          fail("out_valid dropped before the transfer");
        else if (hold_payload != {out_data, out_bits, out_first, out_last, out_size, out_addr})
          fail("chunk changed before the transfer");
      end
      hold_pending <= out_valid && !out_ready;
      hold_payload <= {out_data, out_bits, out_first, out_last, out_size, out_addr};

      if (out_valid && out_ready) begin
        if (checked_line >= sent_line) begin
          fail("chunk without a line");
        end else begin
          code = choose_code(lines[checked_line], enables[checked_line]);
          size = code_size(code);
          stream = encode(lines[checked_line], code);
          bits = size - 128 * checked_chunk;
          if (bits > 128)
            bits = 128;
          if (out_first != (checked_chunk == 0))
            fail("out_first");
          if (out_size != SIZE_BITS'(size))
            fail($sformatf("out_size %0d, expected %0d (code %0d)", out_size, size, code));
          if (out_addr != addrs[checked_line])
            fail("out_addr");
          if (int'(out_bits) != bits)
            fail($sformatf("out_bits %0d, expected %0d", out_bits, bits));
          if (out_last != (128 * (checked_chunk + 1) >= size))
            fail("out_last");
          if (out_data != (stream[128*checked_chunk +: 128] & ((129'(1) << bits) - 1)))
            fail($sformatf("out_data %h, expected %h", out_data, stream[128*checked_chunk +: 128]));
          if (out_last) begin
            code_seen[code] = code_seen[code] + 1;
            checked_line = checked_line + 1;
            checked_chunk = 0;
          end else begin
            checked_chunk = checked_chunk + 1;
          end
        end
      end
    end
  end

  task automatic wait_done();
    int timeout;
    timeout = 0;
    while (checked_line < line_count && timeout < 200000) begin
      @(posedge clk);
      timeout++;
    end
    if (checked_line < line_count)
      fail("timeout");
  endtask

  // full rate: in_ready stays high and one line leaves every BEATS_PER_LINE cycles
  task automatic measure_rate(input int count, input string label);
    int first_cycle;
    int beats;
    int lines_out;
    int start_line;
    start_line = line_count;
    for (int n = 0; n < count; n++)
      add_line(random_line($urandom % 16));
    while (!(in_valid && in_ready))
      @(posedge clk);
    repeat (8 * BEATS_PER_LINE)
      @(posedge clk);
    first_cycle = cycle;
    beats = 0;
    lines_out = 0;
    repeat (64 * BEATS_PER_LINE) begin
      @(posedge clk);
      if (in_valid && in_ready)
        beats++;
      if (!in_ready)
        fail("in_ready low at full rate");
      if (out_valid && out_ready && out_first)
        lines_out++;
    end
    $display("%s: %0d beats and %0d lines in %0d cycles", label, beats, lines_out, 64 * BEATS_PER_LINE);
    if (beats != 64 * BEATS_PER_LINE || lines_out != 64)
      fail("full rate not sustained");
    wait_done();
  endtask

  logic [511:0] line;
  logic [63:0] base;
  logic [31:0] base32;
  logic [31:0] far;
  logic [31:0] low_mask;
  int directed_first;

  initial begin
    for (int c = -1; c <= 6; c++)
      code_seen[c] = 0;
    repeat (4)
      @(posedge clk);
    rst_n <= 1'b1;
    repeat (2)
      @(posedge clk);

    // directed lines
    directed_first = line_count;
    add_line('0);
    add_line({8{64'hdead_beef_0123_4567}});
    add_line({8{64'h0000_0001_0000_0001}});
    add_line({64'd1, 448'd0});
    add_line({64'hffff_ffff_ffff_ffff, 448'd0});
    for (int bits = 8; bits <= 32; bits = bits * 2) begin
      base = random64();
      for (int i = 0; i < 8; i++)
        line[64*i +: 64] = base;
      line[64 +: 64] = base + ((64'(1) << (bits - 1)) - 1);
      line[128 +: 64] = base - (64'(1) << (bits - 1));
      add_line(line);
      line[192 +: 64] = base + (64'(1) << (bits - 1));
      add_line(line);
      line[192 +: 64] = base - (64'(1) << (bits - 1)) - 1;
      add_line(line);
    end
    for (int bits = 8; bits <= 16; bits = bits * 2) begin
      base32 = $urandom;
      for (int j = 0; j < 16; j++)
        line[32*j +: 32] = base32 + 32'(j % 3);
      line[32*5 +: 32] = base32 + ((32'(1) << (bits - 1)) - 1);
      line[32*6 +: 32] = base32 - (32'(1) << (bits - 1));
      add_line(line);
      line[32*7 +: 32] = base32 + (32'(1) << (bits - 1));
      add_line(line);
      line[32*7 +: 32] = base32 - (32'(1) << (bits - 1)) - 1;
      add_line(line);
    end
    // both 8-bit encodings fit, and each 64-bit width against its 32-bit twin
    add_line({64'h0000_0010_0000_0013, 64'h0000_0010_0000_0011, {6{64'h0000_0010_0000_0012}}});
    add_line({64'h0000_0010_0000_0213, 64'h0000_0010_0000_0011, {6{64'h0000_0010_0000_0012}}});
    add_line({{7{64'h0}}, 64'hffff_ffff_ffff_ffff});
    add_line({64'h0000_0000_8000_0000, 64'hffff_ffff_7fff_ffff, {6{64'h0}}});
    for (int n = 0; n < line_count - directed_first; n++) begin
      code = choose_code(lines[directed_first + n], 1'b1);
      if (code != int'($signed(directed_code[n])))
        fail($sformatf("reference gives code %0d for directed line %0d, expected %0d", code, n, $signed(directed_code[n])));
    end
    enable_mode = 1;
    wait_done();
    $display("directed lines checked: %0d", line_count - directed_first);

    // same lines with compression off
    for (int n = directed_first; n < directed_first + 24; n++)
      add_line(lines[n]);
    enable_mode = 0;
    wait_done();

    // narrow deltas that miss the 8- or 16-bit range at one bit of its fit test: bits from bits - 1 up all ones
    // but the one at the position, or all zeros but that one; each position, both signs, the far word the even
    // and the odd half of a 64-bit word
    enable_mode = 1;
    for (int bits = 8; bits <= 16; bits = bits * 2)
      for (int position = bits - 1; position < 32; position++)
        for (int below = 0; below < 2; below++)
          for (int odd = 0; odd < 2; odd++) begin
            base32 = $urandom;
            for (int j = 0; j < 16; j++)
              line[32*j +: 32] = base32 + 32'(j % 3);
            low_mask = (32'(1) << (bits - 1)) - 1;
            far = below ? ~(32'(1) << position) : (32'(1) << position);
            far = (far & ~low_mask) | (32'($urandom) & low_mask);
            line[32*(odd ? 1 + 2 * (position % 8) : 2 + 2 * (position % 7)) +: 32] = base32 + far;
            add_line(line);
          end
    wait_done();
    $display("narrow edge lines checked: %0d", 2 * 2 * ((32 - 7) + (32 - 15)));

    // full rate
    enable_mode = 1;
    measure_rate(200, "full rate");

    // random traffic and stalls
    valid_percent = 70;
    ready_percent = 60;
    for (int n = 0; n < 3000; n++)
      add_line(random_line($urandom % 16));
    wait_done();

    valid_percent = 100;
    ready_percent = 90;
    stall_max = 24;
    enable_mode = 2;
    for (int n = 0; n < 3000; n++)
      add_line(random_line($urandom % 16));
    wait_done();

    valid_percent = 50;
    ready_percent = 100;
    stall_max = 0;
    enable_mode = 1;
    for (int n = 0; n < 2000; n++)
      add_line(random_line($urandom % 16));
    wait_done();

    // resets in mid-traffic, 1 to 3 cycles long
    valid_percent = 90;
    ready_percent = 80;
    for (int n = 0; n < 40; n++) begin
      for (int k = 0; k < 20; k++)
        add_line(random_line($urandom % 16));
      repeat (1 + $urandom % (30 * BEATS_PER_LINE))
        @(posedge clk);
      rst_n <= 1'b0;
      repeat (1 + $urandom % 3)
        @(posedge clk);
      rst_n <= 1'b1;
    end
    wait_done();
    $display("resets in mid-traffic: 40, lines checked after them: %0d", checked_line);

    $display("lines %0d, raw %0d, codes 0..6: %0d %0d %0d %0d %0d %0d %0d", checked_line, code_seen[-1],
             code_seen[0], code_seen[1], code_seen[2], code_seen[3], code_seen[4], code_seen[5], code_seen[6]);
    for (int c = -1; c <= 6; c++)
      if (code_seen[c] < 20)
        fail($sformatf("code %0d seen only %0d times", c, code_seen[c]));
    if (errors == 0)
      $display("PASS clp_lane_compress_tb W=%0d", WORDS_PER_CYCLE);
    else
      $display("FAIL clp_lane_compress_tb W=%0d errors %0d", WORDS_PER_CYCLE, errors);
    $finish;
  end

endmodule
