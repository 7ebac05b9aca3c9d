// Reset of qm_bank alone from unknown register contents, checked bit by bit on the control outputs
module bank_reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SETTLE_CYCLES = 8;
  localparam int HELD_CYCLES = 8;
  localparam int AFTER_CYCLES = 64;
  localparam int CHECKED_BITS = 16;

  logic        core_clk;
  logic        core_rst_n;

  logic [3:0]  wq_pop;
  logic        rd_data_valid;
  logic [3:0]  rd_corrected;
  logic [3:0]  rd_uncorrectable;
  logic        alloc_grant;
  logic        mbist_done;
  logic        mbist_fail;

  // data outputs, not checked
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  scan_out;
  logic [95:0] rd_data;
  logic [6:0]  alloc_page;
  logic [8:0]  mbist_result;
  /* verilator lint_on UNUSEDSIGNAL */

  initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = ~core_clk;
  end

  qm_bank dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (2'd0),
    .scan_out         (scan_out),
    .wr_valid         (4'd0),
    .wr_col           (8'd0),
    .wr_row           (36'd0),
    .wr_data          (96'd0),
    .wr_inject        (8'd0),
    .wq_pop           (wq_pop),
    .rd_valid         (1'b0),
    .rd_row           (9'd0),
    .rd_data_valid    (rd_data_valid),
    .rd_data          (rd_data),
    .rd_corrected     (rd_corrected),
    .rd_uncorrectable (rd_uncorrectable),
    .alloc_req        (1'b0),
    .alloc_grant      (alloc_grant),
    .alloc_page       (alloc_page),
    .free_valid       (1'b0),
    .free_page        (7'd0),
    .mbist_en         (1'b0),
    .mbist_start      (1'b0),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_sel        (3'd0),
    .mbist_result     (mbist_result)
  );

  // bit by bit, for the same reason as in the top bench
  string name [CHECKED_BITS];
  int    unknown [CHECKED_BITS];
  string phase;
  bit    checking;
  int    samples;

  task automatic check_bit(input int index, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknown[index] == 0) begin
        $display("unknown: %s = %b at %0.1f ns (%s)", name[index], value, $realtime, phase);
      end
      unknown[index]++;
    end
  endtask

  // bit names
  initial begin
    for (int i = 0; i < 4; i++) begin
      name[i] = $sformatf("wq_pop[%0d]", i);
      name[5 + i] = $sformatf("rd_corrected[%0d]", i);
      name[9 + i] = $sformatf("rd_uncorrectable[%0d]", i);
    end
    name[4] = "rd_data_valid";
    name[13] = "alloc_grant";
    name[14] = "mbist_done";
    name[15] = "mbist_fail";
  end

  always @(negedge core_clk) begin
    if (checking) begin
      for (int i = 0; i < 4; i++) begin
        check_bit(i, wq_pop[i]);
        check_bit(5 + i, rd_corrected[i]);
        check_bit(9 + i, rd_uncorrectable[i]);
      end
      check_bit(4, rd_data_valid);
      check_bit(13, alloc_grant);
      check_bit(14, mbist_done);
      check_bit(15, mbist_fail);
      samples <= samples + 1;
    end
  end

  // Gated clocks inside the bank have the same limits as in the top bench: an unknown enable
  // still clocks its registers in Icarus.
  initial begin
    int unknown_bits;

    core_rst_n = 1'b0;
    phase = "in reset";

    // reset held, checked from 8 cycles on
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    repeat (HELD_CYCLES) @(posedge core_clk);

    // release between clock edges
    #0.2;
    core_rst_n = 1'b1;
    phase = "after release";
    repeat (AFTER_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b0;

    // verdict
    unknown_bits = 0;
    for (int i = 0; i < CHECKED_BITS; i++) begin
      if (unknown[i] != 0) begin
        unknown_bits++;
      end
    end
    if (samples == 0) begin
      $display("RESET-X FAIL qm_bank: no samples taken");
      $fatal(1, "reset check failed");
    end
    if (unknown_bits != 0) begin
      $display("RESET-X FAIL qm_bank: %0d of %0d control output bits unknown", unknown_bits, CHECKED_BITS);
      $fatal(1, "reset check failed");
    end
    $display("RESET-X PASS qm_bank: %0d control output bits known in %0d samples", CHECKED_BITS, samples);
    $finish;
  end

endmodule
