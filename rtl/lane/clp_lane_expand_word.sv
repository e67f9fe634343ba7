module clp_lane_expand_word (
  input  logic use_raw,
  input  logic use_repeat,
  input  logic use_b8d1,
  input  logic use_b8d2,
  input  logic use_b8d4,
  input  logic use_b4d1,
  input  logic use_b4d2,
  input  logic [63:0] raw_word,
  input  logic [63:0] base_wide,
  input  logic [31:0] base_narrow,
  input  logic [7:0] delta_b8d1,
  input  logic [15:0] delta_b8d2,
  input  logic [31:0] delta_b8d4,
  input  logic [7:0] delta_b4d1_low,
  input  logic [7:0] delta_b4d1_high,
  input  logic [15:0] delta_b4d2_low,
  input  logic [15:0] delta_b4d2_high,
  output logic [63:0] word
);

  logic narrow;
  logic [63:0] augend;
  logic [63:0] addend;
  logic [64:0] sum;

  assign narrow = use_b4d1 | use_b4d2;

  // operands
  assign augend = ({64{use_raw}} & raw_word)
                | ({64{use_repeat | use_b8d1 | use_b8d2 | use_b8d4}} & base_wide)
                | ({64{narrow}} & {base_narrow, base_narrow});

  assign addend = ({64{use_b8d1}} & {{56{delta_b8d1[7]}}, delta_b8d1})
                | ({64{use_b8d2}} & {{48{delta_b8d2[15]}}, delta_b8d2})
                | ({64{use_b8d4}} & {{32{delta_b8d4[31]}}, delta_b8d4})
                | ({64{use_b4d1}} & {{24{delta_b4d1_high[7]}}, delta_b4d1_high, {24{delta_b4d1_low[7]}}, delta_b4d1_low})
                | ({64{use_b4d2}} & {{16{delta_b4d2_high[15]}}, delta_b4d2_high, {16{delta_b4d2_low[15]}}, delta_b4d2_low});

  // one 64-bit adder; the extra bit at 32 passes the carry, or stops it for two 32-bit sums
  assign sum = {augend[63:32], ~narrow, augend[31:0]} + {addend[63:32], 1'b0, addend[31:0]};
  assign word = {sum[64:33], sum[31:0]};

endmodule
