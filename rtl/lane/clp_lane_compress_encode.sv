module clp_lane_compress_encode
  import clp_pkg::*;
(
  input  logic [LINE_BITS-1:0] line,
  input  logic [255:0] delta_even,
  input  logic [127:0] delta_odd,
  input  logic fit_zero,
  input  logic fit_repeat,
  input  logic fit_b8d1,
  input  logic fit_b8d2,
  input  logic fit_b8d4,
  input  logic fit_b4d1,
  input  logic fit_b4d2,
  output logic [LINE_BITS-1:0] stream,
  output logic [SIZE_BITS-1:0] size
);

  logic use_zero;
  logic use_repeat;
  logic use_b8d1;
  logic use_b4d1;
  logic use_b8d2;
  logic use_b4d2;
  logic use_b8d4;
  logic use_raw;

  logic [LINE_BITS-1:0] field_repeat;
  logic [LINE_BITS-1:0] field_b8d1;
  logic [LINE_BITS-1:0] field_b8d2;
  logic [LINE_BITS-1:0] field_b8d4;
  logic [LINE_BITS-1:0] field_b4d1;
  logic [LINE_BITS-1:0] field_b4d2;

  // smallest fitting encoding, in order of size
  assign use_zero = fit_zero;
  assign use_repeat = fit_repeat & ~fit_zero;
  assign use_b8d1 = fit_b8d1 & ~fit_repeat & ~fit_zero;
  assign use_b4d1 = fit_b4d1 & ~fit_b8d1 & ~fit_repeat & ~fit_zero;
  assign use_b8d2 = fit_b8d2 & ~fit_b4d1 & ~fit_b8d1 & ~fit_repeat & ~fit_zero;
  assign use_b4d2 = fit_b4d2 & ~fit_b8d2 & ~fit_b4d1 & ~fit_b8d1 & ~fit_repeat & ~fit_zero;
  assign use_b8d4 = fit_b8d4 & ~fit_b4d2 & ~fit_b8d2 & ~fit_b4d1 & ~fit_b8d1 & ~fit_repeat & ~fit_zero;
  assign use_raw = ~fit_b8d4 & ~fit_b4d2 & ~fit_b8d2 & ~fit_b4d1 & ~fit_b8d1 & ~fit_repeat & ~fit_zero;

  always_comb begin
    size = SIZE_RAW;
    if (use_zero)
      size = SIZE_ZERO;
    else if (use_repeat)
      size = SIZE_REPEAT;
    else if (use_b8d1)
      size = SIZE_B8D1;
    else if (use_b4d1)
      size = SIZE_B4D1;
    else if (use_b8d2)
      size = SIZE_B8D2;
    else if (use_b4d2)
      size = SIZE_B4D2;
    else if (use_b8d4)
      size = SIZE_B8D4;
  end

  // field layouts
  always_comb begin
    field_repeat = '0;
    field_repeat[3:0] = CODE_REPEAT;
    field_repeat[67:4] = line[63:0];

    field_b8d1 = '0;
    field_b8d1[3:0] = CODE_B8D1;
    field_b8d1[67:4] = line[63:0];

    field_b8d2 = '0;
    field_b8d2[3:0] = CODE_B8D2;
    field_b8d2[67:4] = line[63:0];

    field_b8d4 = '0;
    field_b8d4[3:0] = CODE_B8D4;
    field_b8d4[67:4] = line[63:0];

    field_b4d1 = '0;
    field_b4d1[3:0] = CODE_B4D1;
    field_b4d1[35:4] = line[31:0];

    field_b4d2 = '0;
    field_b4d2[3:0] = CODE_B4D2;
    field_b4d2[35:4] = line[31:0];

    // word 0 is the base, so its even delta is zero
    for (int i = 1; i < 8; i++) begin
      field_b8d1[68+8*i +: 8] = delta_even[32*i +: 8];
      field_b8d2[68+16*i +: 16] = delta_even[32*i +: 16];
      field_b8d4[68+32*i +: 32] = delta_even[32*i +: 32];
      field_b4d1[36+16*i +: 8] = delta_even[32*i +: 8];
      field_b4d2[36+32*i +: 16] = delta_even[32*i +: 16];
    end

    for (int i = 0; i < 8; i++) begin
      field_b4d1[44+16*i +: 8] = delta_odd[16*i +: 8];
      field_b4d2[52+32*i +: 16] = delta_odd[16*i +: 16];
    end
  end

  // the zero line is all zero, header included
  assign stream = ({LINE_BITS{use_raw}} & line)
                | ({LINE_BITS{use_repeat}} & field_repeat)
                | ({LINE_BITS{use_b8d1}} & field_b8d1)
                | ({LINE_BITS{use_b4d1}} & field_b4d1)
                | ({LINE_BITS{use_b8d2}} & field_b8d2)
                | ({LINE_BITS{use_b4d2}} & field_b4d2)
                | ({LINE_BITS{use_b8d4}} & field_b8d4);

endmodule
