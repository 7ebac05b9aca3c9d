// SEC-DED encoder, 24 data bits into a 30-bit extended Hamming codeword
module qm_secded_enc import qm_pkg::*; (
  input  logic [ENTRY_BITS-1:0] data,
  output logic [CODE_BITS-1:0]  codeword
);

  logic [HAMMING_BITS-1:0] check;
  logic                    parity;

  // Hamming checks
  always_comb begin
    check = '0;
    for (int i = 0; i < ENTRY_BITS; i++) begin
      check = check ^ (SECDED_SYNDROME[i*HAMMING_BITS +: HAMMING_BITS] & {HAMMING_BITS{data[i]}});
    end
  end

  // overall parity
  assign parity = ^{check, data};

  assign codeword = {parity, check, data};

endmodule
