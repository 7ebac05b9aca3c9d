`timescale 1ns/1ps
// Scan shift through the stitched chains of one level's gate-level netlist

module scan_shift_tb;

  parameter int CHAINS = 2;
  parameter int WINDOW = 256;
  parameter int PROBE = 64;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  // Both clocks shift at the same period, so one waveform drives them. The
  // functional inputs float, because every scan flop takes SI while scan_en is high.
  `DUT dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fab_clk    (core_clk),
    .fab_rst_n  (core_rst_n),
    .mbist_mode (1'b0),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  `DUT dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  real period;
  int seed;
  int length [CHAINS];
  int invert [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int cycles;
  int failed;
  logic [CHAINS-1:0] pattern [];
  logic [CHAINS-1:0] observed [];

  // Icarus takes no bit select on an element of a dynamic array, so bits are picked here.
  function automatic logic pick(input logic [CHAINS-1:0] word, input int c);
    return word[c];
  endfunction

  // Lag and inversion that explain the observed stream, to say what a failing chain looks like
  task automatic describe(input int c);
    int agrees;
    for (int lag = 1; lag + PROBE <= cycles; lag++) begin
      for (int flip = 0; flip < 2; flip++) begin
        agrees = 1;
        for (int m = lag; m < lag + PROBE && agrees; m++) begin
          if (pick(observed[m], c) !== (pick(pattern[m - lag], c) ^ flip[0])) begin
            agrees = 0;
          end
        end
        if (agrees) begin
          $display("  chain %0d behaves as %0d flops with %0s parity", c, lag, flip ? "odd" : "even");
          return;
        end
      end
    end
    $display("  chain %0d output agrees no shifted copy of scan_in[%0d]", c, c);
  endtask

  initial begin : shift
    int longest;

    // settings
    if (!$value$plusargs("period=%f", period) || !$value$plusargs("seed=%d", seed)) begin
      $display("SCAN FAIL: +period and +seed must be given");
      $finish;
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      string key;
      int value;
      key = $sformatf("length%0d=%%d", c);
      if (!$value$plusargs(key, value)) begin
        $display("SCAN FAIL: no length for chain %0d", c);
        $finish;
      end
      length[c] = value;
      key = $sformatf("invert%0d=%%d", c);
      if (!$value$plusargs(key, value)) begin
        $display("SCAN FAIL: no parity for chain %0d", c);
        $finish;
      end
      invert[c] = value;
      errors[c] = 0;
      first_error[c] = -1;
      if (length[c] > longest) begin
        longest = length[c];
      end
    end

    // random pattern for every chain
    cycles = longest + WINDOW;
    pattern = new[cycles];
    observed = new[cycles];
    void'($urandom(seed));
    for (int m = 0; m < cycles; m++) begin
      pattern[m] = CHAINS'($urandom());
    end

    // Clock low first, so that every clock gate latches its scan enable before the first edge.
    #(period / 2);

    // shift and compare
    for (int m = 0; m < cycles; m++) begin
      observed[m] = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        if (m >= length[c] && m < length[c] + WINDOW) begin
          if (scan_out[c] !== (pick(pattern[m - length[c]], c) ^ invert[c][0])) begin
            errors[c]++;
            if (first_error[c] < 0) begin
              first_error[c] = m;
            end
          end
        end
      end
      scan_in = pattern[m];
      #(period / 4) core_clk = 1'b1;
      #(period / 2) core_clk = 1'b0;
      #(period / 4);
    end

    // verdict per chain
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] == 0) begin
        $display("SCAN PASS chain %0d: %0d flops, %0s parity, %0d bits out after exactly %0d shifts",
                 c, length[c], invert[c] ? "odd" : "even", WINDOW, length[c]);
      end else begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong for %0d flops with %0s parity, first at shift %0d",
                 c, errors[c], WINDOW, length[c], invert[c] ? "odd" : "even", first_error[c]);
        describe(c);
        failed = 1;
      end
    end
    if (failed) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
