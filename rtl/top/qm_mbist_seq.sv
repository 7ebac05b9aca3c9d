// Memory BIST sequencing for the whole block. When the synchronized mbist_mode level rises the
// ports are held not ready, the read pipeline is given 16 cycles to drain, and only then are the
// test muxes switched and all five engines started together. After the engines finish, every
// macro result is copied into local registers so that it survives the re-initialisation that
// follows MBIST exit.
module qm_mbist_seq (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          mbist_mode,
  output logic          mbist_done,
  output logic          mbist_fail,

  // control of the functional logic
  output logic          quiesce,
  output logic          mbist_en,
  output logic          reinit,

  // bank engines
  output logic          bank_mbist_start,
  input  logic [3:0]    bank_mbist_done,
  input  logic [3:0]    bank_mbist_fail,
  output logic [2:0]    bank_mbist_sel,
  input  logic [35:0]   bank_mbist_result,

  // page-table macros, driven by the top engine
  output logic          pt_mbist_en,
  output logic [1:0]    pt_mbist_ce,
  output logic [1:0]    pt_mbist_we,
  output logic [13:0]   pt_mbist_addr,
  output logic [127:0]  pt_mbist_wdata,
  input  logic [127:0]  pt_mbist_rdata,

  // register file
  input  logic          mbist_start_request,
  output logic [3:0]    mbist_status,
  output logic [287:0]  mbist_bank_result,
  output logic [15:0]   mbist_pt_result
);

  localparam logic [4:0] DRAIN_CYCLES = 5'd16;
  localparam logic [4:0] START_GUARD = 5'd4;
  localparam logic [4:0] REINIT_CYCLES = 5'd8;

  typedef enum logic [2:0] {
    FUNC,
    DRAIN,
    START,
    RUN,
    COLLECT,
    DONE,
    RELEASE,
    REINIT
  } seq_state_t;

  seq_state_t  state;
  logic [4:0]  timer;
  logic        mode_sync;
  logic        engine_start;
  logic        engine_rst_n;
  logic        pt_done;
  logic [1:0]  pt_fail;
  logic [13:0] pt_fail_addr;
  logic        all_done;
  logic        any_fail;
  logic        done_flag;
  logic        fail_flag;

  // mode pin
  qm_sync2 #(.WIDTH(1)) u_mode_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (mbist_mode),
    .q     (mode_sync)
  );

  assign all_done = &bank_mbist_done && pt_done;
  assign any_fail = |bank_mbist_fail || |pt_fail;

  // sequence
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= FUNC;
      timer <= '0;
      quiesce <= 1'b0;
      mbist_en <= 1'b0;
      reinit <= 1'b0;
      engine_start <= 1'b0;
      done_flag <= 1'b0;
      fail_flag <= 1'b0;
    end else begin
      engine_start <= 1'b0;
      case (state)
        FUNC: begin
          if (mode_sync) begin
            state <= DRAIN;
            timer <= DRAIN_CYCLES - 5'd1;
            quiesce <= 1'b1;
          end
        end

        DRAIN: begin
          timer <= timer - 5'd1;
          if (!mode_sync) begin
            state <= FUNC;
            quiesce <= 1'b0;
          end else if (timer == '0) begin
            state <= START;
            mbist_en <= 1'b1;
          end
        end

        START: begin
          state <= RUN;
          timer <= START_GUARD - 5'd1;
          engine_start <= 1'b1;
          done_flag <= 1'b0;
          fail_flag <= 1'b0;
        end

        // the guard keeps a done level left from an earlier run from ending this one
        RUN: begin
          if (timer != '0) begin
            timer <= timer - 5'd1;
          end else if (all_done) begin
            state <= COLLECT;
            fail_flag <= any_fail;
          end
        end

        COLLECT: begin
          timer <= timer + 5'd1;
          if (timer == '1) begin
            state <= DONE;
            done_flag <= 1'b1;
          end
        end

        DONE: begin
          if (mbist_start_request) begin
            state <= START;
          end
        end

        RELEASE: begin
          state <= REINIT;
          timer <= REINIT_CYCLES - 5'd1;
          reinit <= 1'b1;
        end

        REINIT: begin
          timer <= timer - 5'd1;
          if (timer == '0) begin
            state <= FUNC;
            reinit <= 1'b0;
            quiesce <= 1'b0;
          end
        end

        default: begin
          state <= FUNC;
        end
      endcase

      // mode exit
      if (!mode_sync && (state == START || state == RUN || state == COLLECT || state == DONE)) begin
        state <= RELEASE;
        mbist_en <= 1'b0;
      end
    end
  end

  assign bank_mbist_start = engine_start;
  assign pt_mbist_en = mbist_en;

  // top engine for the page-table macros
  logic engine_clk;

  assign engine_rst_n = rst_n & ~reinit;

  // The gate also opens during reset, because the engine and result flops reset synchronously.
  qm_icg u_engine_gate (
    .clk         (core_clk),
    .enable      (mbist_en | engine_start | ~engine_rst_n),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  qm_march #(
    .NUM_MACROS (2),
    .ADDR_BITS  (7),
    .DATA_BITS  (64)
  ) u_march (
    .clk       (engine_clk),
    .rst_n     (engine_rst_n),
    .start     (engine_start),
    .done      (pt_done),
    .ce        (pt_mbist_ce),
    .we        (pt_mbist_we),
    .addr      (pt_mbist_addr),
    .wdata     (pt_mbist_wdata),
    .rdata     (pt_mbist_rdata),
    .fail      (pt_fail),
    .fail_addr (pt_fail_addr)
  );

  // result collection
  // Each macro select is held for four cycles and sampled in the last, to cover the bank's
  // registered select-and-read port.
  assign bank_mbist_sel = timer[4:2];

  // The capture strobes are registered a cycle ahead, because each one loads 36 flops.
  logic [7:0] capture_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      capture_q <= '0;
    end else begin
      for (int macro = 0; macro < 8; macro++) begin
        capture_q[macro] <= state == COLLECT && timer == {3'(macro), 2'b10};
      end
    end
  end

  // results are cleared in the first cycle of a run
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_result
    for (genvar macro = 0; macro < 8; macro++) begin : g_macro
      always_ff @(posedge engine_clk) begin
        if (!rst_n) begin
          mbist_bank_result[9*(8*bank+macro) +: 9] <= '0;
        end else if (engine_start) begin
          mbist_bank_result[9*(8*bank+macro) +: 9] <= '0;
        end else if (capture_q[macro]) begin
          mbist_bank_result[9*(8*bank+macro) +: 9] <= bank_mbist_result[9*bank +: 9];
        end
      end
    end
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_pt_result
    always_ff @(posedge engine_clk) begin
      if (!rst_n) begin
        mbist_pt_result[8*macro +: 8] <= '0;
      end else if (engine_start) begin
        mbist_pt_result[8*macro +: 8] <= '0;
      end else if (state == RUN && timer == '0 && all_done) begin
        mbist_pt_result[8*macro +: 8] <= {pt_fail[macro], pt_fail_addr[7*macro +: 7]};
      end
    end
  end

  // pins and status
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= state == DONE && mode_sync;
      mbist_fail <= state == DONE && mode_sync && fail_flag;
    end
  end

  assign mbist_status[0] = state != FUNC;
  assign mbist_status[1] = state == START || state == RUN || state == COLLECT;
  assign mbist_status[2] = done_flag;
  assign mbist_status[3] = fail_flag;

endmodule
