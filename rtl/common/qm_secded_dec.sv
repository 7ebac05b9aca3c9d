// SEC-DED decoder and corrector for the 30-bit codeword
module qm_secded_dec import qm_pkg::*; (
  input  logic [CODE_BITS-1:0]  codeword,
  output logic [ENTRY_BITS-1:0] data,
  output logic                  corrected,
  output logic                  uncorrectable
);

  logic [ENTRY_BITS-1:0]   stored;
  logic [HAMMING_BITS-1:0] check;
  logic [HAMMING_BITS-1:0] syndrome;
  logic                    parity;
  logic                    unnamed;
  logic [ENTRY_BITS-1:0]   flip;

  assign stored = codeword[ENTRY_BITS-1:0];
  assign check = codeword[ENTRY_BITS+HAMMING_BITS-1:ENTRY_BITS];

  // syndrome and parity
  always_comb begin
    syndrome = check;
    for (int i = 0; i < ENTRY_BITS; i++) begin
      syndrome = syndrome ^ (SECDED_SYNDROME[i*HAMMING_BITS +: HAMMING_BITS] & {HAMMING_BITS{stored[i]}});
    end
  end

  assign parity = ^codeword;

  // An odd error count whose syndrome names no bit is at least three flips, so it is reported
  // as uncorrectable rather than miscorrected.
  assign unnamed = (syndrome == 5'b11110) | (syndrome == 5'b11111);

  // correction
  always_comb begin
    for (int i = 0; i < ENTRY_BITS; i++) begin
      flip[i] = parity & (syndrome == SECDED_SYNDROME[i*HAMMING_BITS +: HAMMING_BITS]);
    end
  end

  assign data = stored ^ flip;
  assign corrected = parity & ~unnamed;
  assign uncorrectable = (~parity & (syndrome != '0)) | (parity & unnamed);

endmodule
