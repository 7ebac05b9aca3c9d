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

  // The hold register is set by reset, so the gate is open from the second reset cycle until two
  // cycles after the reset ends. That covers the bank's own reset register, which releases one
  // cycle late. The reset itself stays out of the enable: it arrives through the whole reset tree,
  // far too late for the gate, whose clock comes ahead of the bank's insertion delay. A reset or
  // re-initialisation lasts at least three cycles, so the bank still sees two edges in reset.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hold_q <= 2'b11;
    end else begin
      hold_q <= {hold_q[0], busy};
    end
  end

  assign enable = busy | hold_q[0] | hold_q[1];

  qm_icg u_icg (
    .clk         (core_clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

endmodule
