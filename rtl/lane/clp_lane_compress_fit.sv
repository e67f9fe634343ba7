module clp_lane_compress_fit (
  input  logic [63:0] word,
  input  logic [63:0] base,
  output logic fit_zero,
  output logic fit_repeat,
  output logic fit_b8d1,
  output logic fit_b8d2,
  output logic fit_b8d4,
  output logic fit_b4d1,
  output logic fit_b4d2,
  output logic [31:0] delta_even,
  output logic [15:0] delta_odd
);

  logic [32:0] low;
  logic borrow;
  logic [31:0] high;
  logic [31:0] word_high;
  logic [31:0] base_high;
  logic [31:0] step_up;
  logic [31:0] step_down;
  logic high_equal;
  logic high_up;
  logic high_down;
  logic high_zero;
  logic high_ones;

  // low half of the 64-bit delta, also the delta of the even 32-bit word
  assign low = {1'b0, word[31:0]} - {1'b0, base[31:0]};
  assign borrow = low[32];
  assign high = word[63:32] - base[31:0];

  assign delta_even = low[31:0];
  assign delta_odd = high[15:0];

  // The high half of the delta is word_high - base_high - borrow. Whether it is 0 or all ones is
  // decided from three carry-free compares selected by the borrow, to keep the 64-bit carry out of the path.
  assign word_high = word[63:32];
  assign base_high = base[63:32];
  assign high_equal = word_high == base_high;

  // word_high + ~base_high == 0 means word_high == base_high + 1, and the mirror for - 1
  assign step_up[0] = ~(word_high[0] ^ ~base_high[0]);
  assign step_down[0] = ~(base_high[0] ^ ~word_high[0]);

  for (genvar i = 1; i < 32; i++) begin : g_step
    assign step_up[i] = (word_high[i] ^ ~base_high[i]) == (word_high[i-1] | ~base_high[i-1]);
    assign step_down[i] = (base_high[i] ^ ~word_high[i]) == (base_high[i-1] | ~word_high[i-1]);
  end

  assign high_up = &step_up;
  assign high_down = &step_down;
  assign high_zero = borrow ? high_up : high_equal;
  assign high_ones = borrow ? high_equal : high_down;

  // a delta fits n signed bits when its bits from n-1 up are all equal
  assign fit_zero = ~|word;
  assign fit_repeat = high_equal & (word[31:0] == base[31:0]);

  assign fit_b8d1 = (high_zero & ~|low[31:7]) | (high_ones & &low[31:7]);
  assign fit_b8d2 = (high_zero & ~|low[31:15]) | (high_ones & &low[31:15]);
  assign fit_b8d4 = (high_zero & ~low[31]) | (high_ones & low[31]);

  assign fit_b4d1 = (&low[31:7] | ~|low[31:7]) & (&high[31:7] | ~|high[31:7]);
  assign fit_b4d2 = (&low[31:15] | ~|low[31:15]) & (&high[31:15] | ~|high[31:15]);

endmodule
