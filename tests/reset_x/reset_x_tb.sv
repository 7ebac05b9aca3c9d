// Reset of revati_qm from unknown register contents, checked bit by bit on the control outputs
module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SETTLE_FAB_CYCLES = 8;
  localparam int HELD_FAB_CYCLES = 4;
  localparam int AFTER_CORE_CYCLES = 64;
  localparam int CHECKED_BITS = 50;

  logic          core_clk;
  logic          fab_clk;
  logic          core_rst_n;
  logic          fab_rst_n;

  logic [3:0]    enq_ready;
  logic          deq_req_ready;
  logic          deq_rsp_valid;
  logic [3:0]    deq_rsp_mask;
  logic [3:0]    deq_rsp_error;
  logic [31:0]   nonempty;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic          mbist_done;
  logic          mbist_fail;

  // data outputs, not checked
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]    deq_rsp_queue;
  logic [95:0]   deq_rsp_data;
  logic [31:0]   ahb_hrdata;
  logic [10:0]   scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = ~core_clk;
  end

  initial begin
    fab_clk = 1'b0;
    forever #1.25 fab_clk = ~fab_clk;
  end

  revati_qm dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .enq0_valid    (1'b0),
    .enq0_ready    (enq_ready[0]),
    .enq0_queue    (5'd0),
    .enq0_entry    (24'd0),
    .enq1_valid    (1'b0),
    .enq1_ready    (enq_ready[1]),
    .enq1_queue    (5'd0),
    .enq1_entry    (24'd0),
    .enq2_valid    (1'b0),
    .enq2_ready    (enq_ready[2]),
    .enq2_queue    (5'd0),
    .enq2_entry    (24'd0),
    .enq3_valid    (1'b0),
    .enq3_ready    (enq_ready[3]),
    .enq3_queue    (5'd0),
    .enq3_entry    (24'd0),
    .deq_req_valid (1'b0),
    .deq_req_ready (deq_req_ready),
    .deq_req_queue (5'd0),
    .deq_rsp_valid (deq_rsp_valid),
    .deq_rsp_queue (deq_rsp_queue),
    .deq_rsp_mask  (deq_rsp_mask),
    .deq_rsp_error (deq_rsp_error),
    .deq_rsp_data  (deq_rsp_data),
    .nonempty      (nonempty),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (11'd0),
    .scan_out      (scan_out),
    .mbist_mode    (1'b0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // Each bit is passed on its own and compared with === because $isunknown on a wide
  // concatenation has given wrong answers in Icarus.
  string name [CHECKED_BITS];
  int    unknown [CHECKED_BITS];
  string phase;
  bit    checking;
  int    core_samples;
  int    fab_samples;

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
      name[i] = $sformatf("enq%0d_ready", i);
      name[6 + i] = $sformatf("deq_rsp_mask[%0d]", i);
      name[10 + i] = $sformatf("deq_rsp_error[%0d]", i);
    end
    name[4] = "deq_req_ready";
    name[5] = "deq_rsp_valid";
    for (int i = 0; i < 32; i++) begin
      name[14 + i] = $sformatf("nonempty[%0d]", i);
    end
    name[46] = "mbist_done";
    name[47] = "mbist_fail";
    name[48] = "ahb_hreadyout";
    name[49] = "ahb_hresp";
  end

  // core-domain sampling
  always @(negedge core_clk) begin
    if (checking) begin
      for (int i = 0; i < 4; i++) begin
        check_bit(i, enq_ready[i]);
        check_bit(6 + i, deq_rsp_mask[i]);
        check_bit(10 + i, deq_rsp_error[i]);
      end
      check_bit(4, deq_req_ready);
      check_bit(5, deq_rsp_valid);
      for (int i = 0; i < 32; i++) begin
        check_bit(14 + i, nonempty[i]);
      end
      check_bit(46, mbist_done);
      check_bit(47, mbist_fail);
      core_samples <= core_samples + 1;
    end
  end

  // fabric-domain sampling
  always @(negedge fab_clk) begin
    if (checking) begin
      check_bit(48, ahb_hreadyout);
      check_bit(49, ahb_hresp);
      fab_samples <= fab_samples + 1;
    end
  end

  // Icarus starts every register at X and takes a 0 to X step of a gated clock as a rising edge.
  // A register behind a gate whose enable is still unknown is clocked and reset here even if the
  // gate would stay closed in silicon. This run therefore shows that the outputs settle from reset
  // but not that the gates open during reset, which the gate-level runs from random starts
  // exercise. An unknown if or case select also takes one branch, so the run finds missing resets
  // on registers that reach the outputs, not every unknown path.
  initial begin
    int unknown_bits;

    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    phase = "in reset";

    // reset held, checked from 8 cycles of each clock on
    repeat (SETTLE_FAB_CYCLES) @(posedge fab_clk);
    checking = 1'b1;
    repeat (HELD_FAB_CYCLES) @(posedge fab_clk);

    // release between clock edges
    @(negedge fab_clk);
    #0.2;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    phase = "after release";
    repeat (AFTER_CORE_CYCLES) @(posedge core_clk);
    @(posedge fab_clk);
    @(negedge core_clk);
    @(negedge fab_clk);
    checking = 1'b0;

    // verdict
    unknown_bits = 0;
    for (int i = 0; i < CHECKED_BITS; i++) begin
      if (unknown[i] != 0) begin
        unknown_bits++;
      end
    end
    if (core_samples == 0 || fab_samples == 0) begin
      $display("RESET-X FAIL revati_qm: no samples taken");
      $fatal(1, "reset check failed");
    end
    if (unknown_bits != 0) begin
      $display("RESET-X FAIL revati_qm: %0d of %0d control output bits unknown", unknown_bits, CHECKED_BITS);
      $fatal(1, "reset check failed");
    end
    $display("RESET-X PASS revati_qm: %0d control output bits known in %0d core and %0d fabric samples", CHECKED_BITS, core_samples, fab_samples);
    $finish;
  end

endmodule
