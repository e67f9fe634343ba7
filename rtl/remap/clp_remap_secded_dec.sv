module clp_remap_secded_dec
  import clp_remap_secded_pkg::*;
(
  input  logic [63:0] code,
  output logic [56:0] data,
  output logic corrected,
  output logic uncorrectable
);

  logic [63:0] recoded;
  logic [6:0] syndrome;
  logic [56:0] flip;

  clp_remap_secded_enc u_enc (
    .data(code[56:0]),
    .code(recoded)
  );

  assign syndrome = recoded[63:57] ^ code[63:57];

  // every odd syndrome names one bit, data or check, so it is always corrected
  always_comb begin
    for (int i = 0; i < 57; i++) begin
      flip[i] = (syndrome == SECDED_COLUMN[7*i +: 7]);
    end
  end

  assign data = code[56:0] ^ flip;
  assign corrected = ^syndrome;
  assign uncorrectable = (syndrome != 7'd0) && !(^syndrome);

endmodule
