// Root clock gate of one bank with its enable hold
module qm_bank_gate (
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic busy,
  output logic gated_clk
);

  logic [1:0] hold_q;
  logic       enable;

  // The hold register is set by reset, so the gate stays open for two more cycles after the
  // reset ends. That covers the bank's own reset register, which releases one cycle late.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hold_q <= 2'b11;
    end else begin
      hold_q <= {hold_q[0], busy};
    end
  end

  assign enable = busy | hold_q[0] | hold_q[1] | ~rst_n;

  qm_icg u_icg (
    .clk         (core_clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

endmodule
