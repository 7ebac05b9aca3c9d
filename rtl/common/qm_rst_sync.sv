// Reset synchronizer with test-mode bypass
module qm_rst_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1_q;
  logic stage2_q;

  // The pin is sampled like data because the scan flops have no asynchronous clear. The path
  // from the pin into stage1_q is timed with set_max_delay.
  always_ff @(posedge clk) begin
    stage1_q <= rst_pin_n;
    stage2_q <= stage1_q;
  end

  assign rst_sync_n = test_mode ? rst_pin_n : stage2_q;

endmodule
