package clp_lane_format_ref;

  // code numbers in order of size, with their sizes; raw is code -1
  function automatic int order_code(input int rank);
    case (rank)
      0: order_code = 0;
      1: order_code = 1;
      2: order_code = 2;
      3: order_code = 5;
      4: order_code = 3;
      5: order_code = 6;
      default: order_code = 4;
    endcase
  endfunction

  function automatic int order_size(input int rank);
    case (rank)
      0: order_size = 4;
      1: order_size = 68;
      2: order_size = 132;
      3: order_size = 164;
      4: order_size = 196;
      5: order_size = 292;
      default: order_size = 324;
    endcase
  endfunction

  function automatic logic [63:0] word64(input logic [511:0] line, input int index);
    word64 = line[64*index +: 64];
  endfunction

  function automatic logic [31:0] word32(input logic [511:0] line, input int index);
    word32 = line[32*index +: 32];
  endfunction

  function automatic bit fits_signed(input longint value, input int bits);
    longint low;
    longint high;
    low = -(longint'(1) <<< (bits - 1));
    high = (longint'(1) <<< (bits - 1)) - 1;
    fits_signed = (value >= low) && (value <= high);
  endfunction

  // deltas wrap at the word width, as the decoder adds them back modulo that width
  function automatic bit fits_encoding(input logic [511:0] line, input int code);
    longint delta;
    int delta32;
    fits_encoding = 1;
    case (code)
      0: fits_encoding = line == '0;
      1: begin
        for (int i = 1; i < 8; i++)
          if (word64(line, i) != word64(line, 0))
            fits_encoding = 0;
      end
      2, 3, 4: begin
        for (int i = 0; i < 8; i++) begin
          delta = longint'(word64(line, i) - word64(line, 0));
          if (!fits_signed(delta, code == 2 ? 8 : (code == 3 ? 16 : 32)))
            fits_encoding = 0;
        end
      end
      5, 6: begin
        for (int j = 0; j < 16; j++) begin
          delta32 = int'(word32(line, j) - word32(line, 0));
          if (!fits_signed(longint'(delta32), code == 5 ? 8 : 16))
            fits_encoding = 0;
        end
      end
      default: fits_encoding = 0;
    endcase
  endfunction

  function automatic int choose_code(input logic [511:0] line, input bit enable);
    choose_code = -1;
    if (enable) begin
      for (int k = 6; k >= 0; k--)
        if (fits_encoding(line, order_code(k)))
          choose_code = order_code(k);
    end
  endfunction

  function automatic int code_size(input int code);
    code_size = 512;
    for (int k = 0; k < 7; k++)
      if (order_code(k) == code)
        code_size = order_size(k);
  endfunction

  // stream written LSB first: header, base, deltas in word order
  function automatic logic [511:0] encode(input logic [511:0] line, input int code);
    logic [511:0] stream;
    logic [63:0] delta;
    logic [31:0] delta32;
    stream = '0;
    stream[3:0] = 4'(code);
    case (code)
      0: ;
      1: stream[67:4] = word64(line, 0);
      2, 3, 4: begin
        stream[67:4] = word64(line, 0);
        for (int i = 0; i < 8; i++) begin
          delta = word64(line, i) - word64(line, 0);
          if (code == 2)
            stream[68 + 8 * i +: 8] = delta[7:0];
          else if (code == 3)
            stream[68 + 16 * i +: 16] = delta[15:0];
          else
            stream[68 + 32 * i +: 32] = delta[31:0];
        end
      end
      5, 6: begin
        stream[35:4] = word32(line, 0);
        for (int j = 0; j < 16; j++) begin
          delta32 = word32(line, j) - word32(line, 0);
          if (code == 5)
            stream[36 + 8 * j +: 8] = delta32[7:0];
          else
            stream[36 + 16 * j +: 16] = delta32[15:0];
        end
      end
      default: stream = line;
    endcase
    encode = stream;
  endfunction

  function automatic longint signed_field(input logic [511:0] stream, input int position, input int width);
    case (width)
      8: signed_field = longint'($signed(stream[position +: 8]));
      16: signed_field = longint'($signed(stream[position +: 16]));
      default: signed_field = longint'($signed(stream[position +: 32]));
    endcase
  endfunction

  // decoder, kind 0 data, 1 zero line, other kinds no data with the given status
  task automatic decode(input logic [511:0] stream, input int size, input int kind, input logic [1:0] status,
                        output logic [511:0] line, output logic [1:0] line_status);
    int code;
    logic [63:0] base;
    logic [31:0] base32;
    logic [31:0] value32;
    int width;
    line = '0;
    line_status = 2'd0;
    code = int'(stream[3:0]);
    if (kind == 1) begin
      line_status = 2'd0;
    end else if (kind != 0) begin
      line_status = status;
    end else if (size == 512) begin
      line = stream;
    end else if (code == 0) begin
      line = '0;
    end else if (code >= 1 && code <= 4) begin
      base = stream[67:4];
      width = code == 2 ? 8 : (code == 3 ? 16 : 32);
      for (int i = 0; i < 8; i++) begin
        if (code == 1)
          line[64*i +: 64] = base;
        else
          line[64*i +: 64] = base + signed_field(stream, 68 + width * i, width);
      end
    end else if (code == 5 || code == 6) begin
      base32 = stream[35:4];
      width = code == 5 ? 8 : 16;
      for (int j = 0; j < 16; j++) begin
        value32 = base32 + 32'(signed_field(stream, 36 + width * j, width));
        line[32*j +: 32] = value32;
      end
    end else begin
      line_status = 2'd2;
    end
  endtask

  // random lines that reach every encoding and the edges of each delta width
  function automatic logic [63:0] random64();
    random64 = {$urandom, $urandom};
  endfunction

  function automatic longint random_delta(input int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    case ($urandom % 8)
      0: random_delta = high;
      1: random_delta = -high - 1;
      2: random_delta = 0;
      3: random_delta = ($urandom % 2) ? 1 : -1;
      default: random_delta = (longint'({$urandom, $urandom}) & ((high << 1) | 1)) - high - 1;
    endcase
  endfunction

  function automatic logic [511:0] random_line(input int kind);
    logic [511:0] line;
    logic [63:0] base;
    logic [31:0] base32;
    int bits;
    int victim;
    line = '0;
    base = random64();
    base32 = base[31:0];
    victim = $urandom % 8;
    case (kind)
      0: line = '0;
      1, 2, 3, 4: begin
        bits = kind == 1 ? 0 : (kind == 2 ? 8 : (kind == 3 ? 16 : 32));
        for (int i = 0; i < 8; i++)
          line[64*i +: 64] = (i == 0 || bits == 0) ? base : base + 64'(random_delta(bits));
      end
      5, 6: begin
        bits = kind == 5 ? 8 : 16;
        for (int j = 0; j < 16; j++)
          line[32*j +: 32] = j == 0 ? base32 : base32 + 32'(random_delta(bits));
      end
      7: begin
        for (int i = 0; i < 8; i++)
          line[64*i +: 64] = random64();
      end
      8, 9, 10: begin
        // one word just outside the width
        bits = kind == 8 ? 8 : (kind == 9 ? 16 : 32);
        for (int i = 0; i < 8; i++)
          line[64*i +: 64] = i == 0 ? base : base + 64'(random_delta(bits));
        victim = 1 + $urandom % 7;
        line[64*victim +: 64] = base + (($urandom % 2) ? (64'(1) << (bits - 1)) : -(64'(1) << (bits - 1)) - 64'(1));
      end
      11, 12: begin
        bits = kind == 11 ? 8 : 16;
        for (int j = 0; j < 16; j++)
          line[32*j +: 32] = j == 0 ? base32 : base32 + 32'(random_delta(bits));
        victim = 1 + $urandom % 15;
        line[32*victim +: 32] = base32 + (($urandom % 2) ? (32'(1) << (bits - 1)) : -(32'(1) << (bits - 1)) - 32'(1));
      end
      13: begin
        // small signed values, any mix of encodings
        for (int i = 0; i < 8; i++)
          line[64*i +: 64] = 64'(longint'($urandom % 400) - 200);
      end
      14: begin
        // 32-bit halves repeated, or a word pattern near the 64-bit wrap
        base = ($urandom % 2) ? {base32, base32} : {1'b0, 63'h7fff_ffff_ffff_ff80} + 64'($urandom % 256);
        for (int i = 0; i < 8; i++)
          line[64*i +: 64] = base + 64'(($urandom % 4 == 0) ? random_delta(8) : 0);
      end
      default: begin
        // random words sprinkled into a delta line
        for (int i = 0; i < 8; i++)
          line[64*i +: 64] = ($urandom % 4 == 0) ? random64() : base + 64'(random_delta(16));
      end
    endcase
    random_line = line;
  endfunction

endpackage
