module clp_lane_expand_tb;
  import clp_pkg::*;
  import clp_lane_format_ref::*;

  localparam int MAX_ITEMS = 16384;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [LINE_BITS-1:0] in_stream = '0;
  logic [SIZE_BITS-1:0] in_size = '0;
  logic [1:0] in_kind = '0;
  logic [1:0] in_status = '0;
  logic lr_valid;
  logic lr_ready = 1'b0;
  logic [LINK_BITS-1:0] lr_data;
  logic lr_last;
  logic [1:0] lr_status;

  clp_lane_expand dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_stream(in_stream),
    .in_size(in_size),
    .in_kind(in_kind),
    .in_status(in_status),
    .lr_valid(lr_valid),
    .lr_ready(lr_ready),
    .lr_data(lr_data),
    .lr_last(lr_last),
    .lr_status(lr_status)
  );

  always #5 clk = ~clk;

  // stored lines and what must come back
  logic [511:0] streams [MAX_ITEMS];
  int sizes [MAX_ITEMS];
  int kinds [MAX_ITEMS];
  logic [1:0] statuses [MAX_ITEMS];
  logic [511:0] expected_line [MAX_ITEMS];
  logic [1:0] expected_status [MAX_ITEMS];
  int item_count = 0;
  int sent_item = 0;
  int checked_item = 0;
  int checked_beat = 0;
  int errors = 0;
  int cycle = 0;
  int code_seen [-1:15];

  int valid_percent = 100;
  int ready_percent = 100;
  int stall_max = 0;
  int stall_left = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d item %0d beat %0d: %s", cycle, checked_item, checked_beat, what);
  endtask

  function automatic logic [511:0] fill_above(input logic [511:0] stream, input int size);
    logic [511:0] noise;
    for (int k = 0; k < 16; k++)
      noise[32*k +: 32] = $urandom;
    fill_above = (stream & ((512'(1) << size) - 1)) | (noise & ~((512'(1) << size) - 1));
  endfunction

  task automatic add_item(input logic [511:0] stream, input int size, input int kind, input logic [1:0] status);
    logic [511:0] line;
    logic [1:0] line_status;
    streams[item_count] = stream;
    sizes[item_count] = size;
    kinds[item_count] = kind;
    statuses[item_count] = status;
    decode(stream, size, kind, status, line, line_status);
    expected_line[item_count] = line;
    expected_status[item_count] = line_status;
    item_count++;
  endtask

  // a line stored in any encoding that holds it, not only the smallest
  task automatic add_line(input logic [511:0] line);
    int fitting [8];
    int count;
    int code;
    logic [511:0] stream;
    logic [511:0] decoded;
    logic [1:0] decoded_status;
    count = 0;
    for (int c = 0; c <= 6; c++)
      if (fits_encoding(line, c)) begin
        fitting[count] = c;
        count++;
      end
    fitting[count] = -1;
    count++;
    code = ($urandom % 2) ? choose_code(line, 1'b1) : fitting[$urandom % count];
    stream = fill_above(encode(line, code), code_size(code));
    decode(stream, code_size(code), 0, 2'd0, decoded, decoded_status);
    if (decoded != line || decoded_status != ST_OK)
      fail($sformatf("reference does not round-trip code %0d", code));
    code_seen[code] = code_seen[code] + 1;
    add_item(stream, code_size(code), 0, 2'd0);
  endtask

  task automatic add_special();
    logic [511:0] stream;
    int size;
    stream = fill_above('0, 0);
    size = 4 + $urandom % 508;
    case ($urandom % 6)
      0, 1: begin
        // reserved header
        stream[3:0] = 4'(7 + $urandom % 9);
        code_seen[int'(stream[3:0])] = code_seen[int'(stream[3:0])] + 1;
        add_item(stream, size, 0, 2'($urandom));
        if (expected_status[item_count - 1] != ST_DATA_ERROR)
          fail("reference accepts a reserved header");
      end
      2: begin
        // raw line whose first bits look like a reserved header
        stream[3:0] = 4'(7 + $urandom % 9);
        add_item(stream, 512, 0, 2'($urandom));
      end
      3: add_item(stream, size, 1, 2'($urandom));
      default: add_item(stream, ($urandom % 2) ? 512 : size, 2 + $urandom % 2, 2'($urandom));
    endcase
  endtask

  // driver
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      if (in_valid && in_ready)
        sent_item = sent_item + 1;
      if (!(in_valid && !in_ready)) begin
        if (sent_item < item_count && ($urandom % 100) < valid_percent) begin
          in_valid <= 1'b1;
          in_stream <= streams[sent_item];
          in_size <= SIZE_BITS'(sizes[sent_item]);
          in_kind <= 2'(kinds[sent_item]);
          in_status <= statuses[sent_item];
        end else begin
          in_valid <= 1'b0;
          in_stream <= fill_above('0, 0);
          in_size <= SIZE_BITS'($urandom);
          in_kind <= 2'($urandom);
          in_status <= 2'($urandom);
        end
      end
    end
  end

  // read link
  always @(posedge clk) begin
    if (stall_left > 0) begin
      lr_ready <= 1'b0;
      stall_left <= stall_left - 1;
    end else if (stall_max > 0 && ($urandom % 16) == 0) begin
      lr_ready <= 1'b0;
      stall_left <= $urandom % stall_max;
    end else begin
      lr_ready <= ($urandom % 100) < ready_percent;
    end
  end

  // monitor
  logic hold_pending = 1'b0;
  int reset_cycles = 0;
  logic [LINK_BITS+2:0] hold_payload;

  always @(posedge clk) begin
    if (!rst_n) begin
      // lines in flight are lost
      if (reset_cycles > 0 && (in_ready || lr_valid))
        fail("ready or valid during reset");
      reset_cycles <= reset_cycles + 1;
      checked_item = sent_item;
      checked_beat = 0;
      hold_pending <= 1'b0;
    end else begin
      reset_cycles <= 0;
      if (hold_pending) begin
        if (!lr_valid)
          fail("lr_valid dropped before the transfer");
        else if (hold_payload != {lr_data, lr_last, lr_status})
          fail("beat changed before the transfer");
      end
      hold_pending <= lr_valid && !lr_ready;
      hold_payload <= {lr_data, lr_last, lr_status};

      if (lr_valid && lr_ready) begin
        if (checked_item >= sent_item) begin
          fail("beat without a line");
        end else begin
          if (lr_data != expected_line[checked_item][checked_beat*LINK_BITS +: LINK_BITS])
            fail($sformatf("lr_data %h, expected %h (size %0d kind %0d header %0d)", lr_data,
                           expected_line[checked_item][checked_beat*LINK_BITS +: LINK_BITS],
                           sizes[checked_item], kinds[checked_item], streams[checked_item][3:0]));
          if (lr_status != expected_status[checked_item])
            fail($sformatf("lr_status %0d, expected %0d", lr_status, expected_status[checked_item]));
          if (lr_last != (checked_beat == BEATS_PER_LINE - 1))
            fail("lr_last");
          if (checked_beat == BEATS_PER_LINE - 1) begin
            checked_beat = 0;
            checked_item = checked_item + 1;
          end else begin
            checked_beat = checked_beat + 1;
          end
        end
      end
    end
  end

  task automatic wait_done();
    int timeout;
    timeout = 0;
    while (checked_item < item_count && timeout < 400000) begin
      @(posedge clk);
      timeout++;
    end
    if (checked_item < item_count)
      fail("timeout");
  endtask

  // full rate: one line every BEATS_PER_LINE cycles with lr_valid never low
  task automatic measure_rate(input int count);
    int lines_out;
    int beats;
    for (int n = 0; n < count; n++)
      if ($urandom % 4 == 0)
        add_special();
      else
        add_line(random_line($urandom % 16));
    while (!lr_valid)
      @(posedge clk);
    repeat (8 * BEATS_PER_LINE)
      @(posedge clk);
    lines_out = 0;
    beats = 0;
    repeat (64 * BEATS_PER_LINE) begin
      @(posedge clk);
      if (lr_valid && lr_ready)
        beats++;
      if (lr_valid && lr_ready && lr_last)
        lines_out++;
    end
    $display("full rate: %0d beats and %0d lines in %0d cycles", beats, lines_out, 64 * BEATS_PER_LINE);
    if (beats != 64 * BEATS_PER_LINE || lines_out != 64)
      fail("full rate not sustained");
    wait_done();
  endtask

  initial begin
    for (int c = -1; c <= 15; c++)
      code_seen[c] = 0;
    repeat (4)
      @(posedge clk);
    rst_n <= 1'b1;
    repeat (2)
      @(posedge clk);

    // directed: each encoding at its delta edges, and the special kinds
    add_line('0);
    add_line({8{64'hdead_beef_0123_4567}});
    add_line({64'h8000_0000_0000_007e, 64'h7fff_ffff_ffff_ff7f, {6{64'h7fff_ffff_ffff_ffff}}});
    add_line({64'h0000_0000_0000_8000, 64'hffff_ffff_ffff_7fff, {6{64'h0}}});
    add_line({64'h0000_0000_8000_0000, 64'hffff_ffff_7fff_ffff, {6{64'hffff_ffff_ffff_ffff}}});
    add_line({{7{64'h0}}, 64'hffff_ffff_ffff_ffff});
    add_line({{15{32'h0000_0080}}, 32'h0000_0001});
    add_line({{14{32'h0000_8000}}, 32'h0000_0001, 32'hffff_8001});
    add_item('0, 4, 0, 2'd0);
    for (int c = 7; c < 16; c++)
      add_item(fill_above(512'(c), 4), 4, 0, 2'd3);
    add_item(fill_above(512'(7), 4), 512, 0, 2'd0);
    add_item(fill_above('0, 0), 68, 1, 2'd3);
    add_item(fill_above('0, 0), 512, 2, ST_ABORTED);
    add_item(fill_above('0, 0), 132, 2, ST_POISON);
    add_item(fill_above('0, 0), 196, 2, ST_DATA_ERROR);
    wait_done();
    $display("directed items checked: %0d", checked_item);

    measure_rate(200);

    valid_percent = 70;
    ready_percent = 60;
    for (int n = 0; n < 3000; n++)
      if ($urandom % 4 == 0)
        add_special();
      else
        add_line(random_line($urandom % 16));
    wait_done();

    valid_percent = 100;
    ready_percent = 90;
    stall_max = 24;
    for (int n = 0; n < 3000; n++)
      if ($urandom % 4 == 0)
        add_special();
      else
        add_line(random_line($urandom % 16));
    wait_done();

    valid_percent = 40;
    ready_percent = 100;
    stall_max = 0;
    for (int n = 0; n < 2000; n++)
      add_line(random_line($urandom % 16));
    wait_done();

    // resets in mid-traffic, 1 to 3 cycles long
    valid_percent = 90;
    ready_percent = 80;
    for (int n = 0; n < 40; n++) begin
      for (int k = 0; k < 20; k++)
        if ($urandom % 4 == 0)
          add_special();
        else
          add_line(random_line($urandom % 16));
      repeat (1 + $urandom % (30 * BEATS_PER_LINE))
        @(posedge clk);
      rst_n <= 1'b0;
      repeat (1 + $urandom % 3)
        @(posedge clk);
      rst_n <= 1'b1;
    end
    wait_done();
    $display("resets in mid-traffic: 40, items checked after them: %0d", checked_item);

    $display("items %0d, raw %0d, codes 0..6: %0d %0d %0d %0d %0d %0d %0d, reserved 7..15: %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             checked_item, code_seen[-1], code_seen[0], code_seen[1], code_seen[2], code_seen[3], code_seen[4],
             code_seen[5], code_seen[6], code_seen[7], code_seen[8], code_seen[9], code_seen[10], code_seen[11],
             code_seen[12], code_seen[13], code_seen[14], code_seen[15]);
    for (int c = -1; c <= 15; c++)
      if (code_seen[c] < 10)
        fail($sformatf("code %0d seen only %0d times", c, code_seen[c]));
    if (errors == 0)
      $display("PASS clp_lane_expand_tb W=%0d", WORDS_PER_CYCLE);
    else
      $display("FAIL clp_lane_expand_tb W=%0d errors %0d", WORDS_PER_CYCLE, errors);
    $finish;
  end

endmodule
