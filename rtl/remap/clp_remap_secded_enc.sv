module clp_remap_secded_enc
  import clp_remap_secded_pkg::*;
(
  input  logic [56:0] data,
  output logic [63:0] code
);

  logic [6:0] check;

  always_comb begin
    check = '0;
    for (int i = 0; i < 57; i++) begin
      check = check ^ (SECDED_COLUMN[7*i +: 7] & {7{data[i]}});
    end
  end

  assign code = {check, data};

endmodule
