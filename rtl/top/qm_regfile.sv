// Register file and the core side of the register bridge. A request from the fabric side is
// seen through a two-flop synchronizer, its held address and write data are copied into core
// registers, the access is performed, and the read data is held for the fabric side before the
// acknowledge is raised. The core-reset flag is stretched so that the slower fabric side
// always sees it.
module qm_regfile import qm_pkg::*; (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          test_enable,

  // bridge, core side
  input  logic          bridge_req,
  input  logic          bridge_write,
  input  logic [11:2]   bridge_addr,
  input  logic [7:0]    bridge_wdata,
  output logic          bridge_ack,
  output logic [31:0]   bridge_rdata,
  output logic          bridge_core_reset,

  // enqueue side
  output logic [255:0]  queue_limit,
  output logic          limit_write,
  output logic          inject_arm,
  output logic [1:0]    inject_bank,
  output logic [1:0]    inject_mode,
  input  logic          inject_taken,
  input  logic [3:0]    limit_hold,

  // dequeue side
  input  logic [255:0]  queue_count,
  input  logic          ecc_count_valid,
  input  logic [1:0]    ecc_count_bank,
  input  logic [2:0]    ecc_corr_count,
  input  logic [2:0]    ecc_uncorr_count,

  // memory BIST
  input  logic [3:0]    mbist_status,
  output logic          mbist_start_request,
  input  logic [287:0]  mbist_bank_result,
  input  logic [15:0]   mbist_pt_result
);

  localparam logic [31:0] ID_VALUE = 32'h5251_0100;
  localparam logic [7:0] LIMIT_MAX = 8'(QUEUE_CAP);
  localparam logic [7:0] LIMIT_MIN = 8'(NUM_PORTS);
  localparam logic [3:0] FLAG_HOLD = 4'd10;

  // access in flight
  logic        access_write;
  logic [11:2] access_addr;
  logic [7:0]  access_wdata;
  logic        access_perform;
  logic        write_strobe;
  logic [31:0] read_value;

  // request synchronizer
  logic req_sync;

  qm_sync2 #(.WIDTH(1)) u_req_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (bridge_req),
    .q     (req_sync)
  );

  // core-reset flag
  // The flag stays up for FLAG_HOLD cycles after the reset, long enough for the fabric side to
  // sample it twice and for a req raised before that to come through the synchronizer. Until the
  // flag drops and req is seen low, no request is served, so a transfer that the fabric side
  // answers with ERROR is never performed afterwards.
  logic [3:0] flag_count;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      flag_count <= FLAG_HOLD;
      bridge_core_reset <= 1'b1;
    end else begin
      if (flag_count != '0) begin
        flag_count <= flag_count - 4'd1;
      end
      bridge_core_reset <= flag_count != '0;
    end
  end

  // handshake
  typedef enum logic [2:0] {
    WAIT_REQ,
    IDLE,
    ACCESS,
    RESPOND,
    ACK
  } core_state_t;

  core_state_t state;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= WAIT_REQ;
      bridge_ack <= 1'b0;
    end else begin
      case (state)
        WAIT_REQ: begin
          if (!bridge_core_reset && !req_sync) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (req_sync) begin
            state <= ACCESS;
          end
        end

        ACCESS: begin
          state <= RESPOND;
        end

        RESPOND: begin
          state <= ACK;
          bridge_ack <= 1'b1;
        end

        ACK: begin
          if (!req_sync) begin
            state <= IDLE;
            bridge_ack <= 1'b0;
          end
        end

        default: begin
          state <= WAIT_REQ;
        end
      endcase
    end
  end

  // The access registers load only in the steps of a transfer, so they share a gate that is
  // open from the synchronized request to the response. None of them has a reset.
  logic access_clk;

  qm_icg u_access_gate (
    .clk         (core_clk),
    .enable      (req_sync | (state == ACCESS) | (state == RESPOND)),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  // the fabric side holds these still while req is high
  always_ff @(posedge access_clk) begin
    if (state == IDLE && req_sync) begin
      access_write <= bridge_write;
      access_addr <= bridge_addr;
      access_wdata <= bridge_wdata;
    end
  end

  assign access_perform = state == ACCESS;

  always_ff @(posedge access_clk) begin
    if (state == RESPOND) begin
      bridge_rdata <= read_value;
    end
  end

  // address decode
  logic [9:0] word;
  logic       sel_id;
  logic       sel_status;
  logic       sel_mbist_ctrl;
  logic       sel_inject;
  logic       sel_hold;
  logic       sel_corr;
  logic       sel_uncorr;
  logic       sel_limit;
  logic       sel_count;
  logic       sel_bank_result;
  logic       sel_pt_result;
  logic [1:0] index4;
  logic [4:0] index32;

  assign word = access_addr[11:2];
  assign index4 = access_addr[3:2];
  assign index32 = access_addr[6:2];
  assign sel_id = word == 10'h000;
  assign sel_status = word == 10'h001;
  assign sel_mbist_ctrl = word == 10'h002;
  assign sel_inject = word == 10'h004;
  assign sel_hold = word[9:2] == 8'h02;
  assign sel_corr = word[9:2] == 8'h03;
  assign sel_uncorr = word[9:2] == 8'h04;
  assign sel_limit = word[9:5] == 5'h02;
  assign sel_count = word[9:5] == 5'h03;
  assign sel_bank_result = word[9:5] == 5'h04;
  assign sel_pt_result = word[9:1] == 9'h050;

  assign write_strobe = access_perform & access_write;
  assign limit_write = write_strobe & sel_limit;

  // MBIST start
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mbist_start_request <= 1'b0;
    end else begin
      mbist_start_request <= write_strobe & sel_mbist_ctrl & access_wdata[0];
    end
  end

  // ECC injection
  logic inject_armed;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      inject_bank <= 2'd0;
      inject_mode <= 2'd0;
      inject_armed <= 1'b0;
    end else if (write_strobe && sel_inject) begin
      inject_bank <= access_wdata[1:0];
      inject_mode <= access_wdata[5:4];
      inject_armed <= access_wdata[5:4] == 2'd1 || access_wdata[5:4] == 2'd2;
    end else if (inject_taken) begin
      inject_armed <= 1'b0;
    end
  end

  assign inject_arm = inject_armed;

  // limit-hold cycle counters
  // The counters and limits change only on a register write or a counted event, so each group
  // has its own clock gate. The gates open one cycle into a reset from a register of their own,
  // because the reset itself arrives too late through the whole reset tree; a reset lasts at
  // least three cycles.
  logic reset_hold_q;

  always_ff @(posedge core_clk) begin
    reset_hold_q <= ~rst_n;
  end

  logic hold_clk;
  logic ecc_clk;
  logic [NUM_QUEUES/4-1:0] limit_clk;

  qm_icg u_hold_gate (
    .clk         (core_clk),
    .enable      ((write_strobe & sel_hold) | (limit_hold != '0) | reset_hold_q),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  qm_icg u_ecc_gate (
    .clk         (core_clk),
    .enable      ((write_strobe & (sel_corr | sel_uncorr)) | ecc_count_valid | reset_hold_q),
    .test_enable (test_enable),
    .gated_clk   (ecc_clk)
  );

  for (genvar group = 0; group < NUM_QUEUES/4; group++) begin : g_limit_gate
    qm_icg u_gate (
      .clk         (core_clk),
      .enable      ((write_strobe & sel_limit & (index32[4:2] == 3'(group))) | reset_hold_q),
      .test_enable (test_enable),
      .gated_clk   (limit_clk[group])
    );
  end

  logic [31:0] hold_count [4];

  for (genvar port = 0; port < 4; port++) begin : g_hold
    always_ff @(posedge hold_clk) begin
      if (!rst_n) begin
        hold_count[port] <= '0;
      end else if (write_strobe && sel_hold && index4 == 2'(port)) begin
        hold_count[port] <= '0;
      end else if (limit_hold[port] && hold_count[port] != '1) begin
        hold_count[port] <= hold_count[port] + 32'd1;
      end
    end
  end

  // ECC counters per bank
  logic [15:0] corr_count [4];
  logic [15:0] uncorr_count [4];
  logic [16:0] corr_sum [4];
  logic [16:0] uncorr_sum [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_ecc
    logic counting;

    assign counting = ecc_count_valid && ecc_count_bank == 2'(bank);
    assign corr_sum[bank] = {1'b0, corr_count[bank]} + {14'd0, ecc_corr_count};
    assign uncorr_sum[bank] = {1'b0, uncorr_count[bank]} + {14'd0, ecc_uncorr_count};

    always_ff @(posedge ecc_clk) begin
      if (!rst_n) begin
        corr_count[bank] <= '0;
      end else if (write_strobe && sel_corr && index4 == 2'(bank)) begin
        corr_count[bank] <= '0;
      end else if (counting) begin
        corr_count[bank] <= corr_sum[bank][16] ? 16'hffff : corr_sum[bank][15:0];
      end
    end

    always_ff @(posedge ecc_clk) begin
      if (!rst_n) begin
        uncorr_count[bank] <= '0;
      end else if (write_strobe && sel_uncorr && index4 == 2'(bank)) begin
        uncorr_count[bank] <= '0;
      end else if (counting) begin
        uncorr_count[bank] <= uncorr_sum[bank][16] ? 16'hffff : uncorr_sum[bank][15:0];
      end
    end
  end

  // queue limits
  // A limit of 1 to 3 is stored as 4, because a set can give one queue four entries and a set
  // over its queue's limit would otherwise wait even with the queue empty.
  logic [7:0] limit_value;

  always_comb begin
    if (access_wdata[7:0] > LIMIT_MAX) begin
      limit_value = LIMIT_MAX;
    end else if (access_wdata[7:0] != '0 && access_wdata[7:0] < LIMIT_MIN) begin
      limit_value = LIMIT_MIN;
    end else begin
      limit_value = access_wdata[7:0];
    end
  end

  for (genvar queue = 0; queue < NUM_QUEUES; queue++) begin : g_limit
    logic [7:0] limit_q;

    assign queue_limit[8*queue +: 8] = limit_q;

    always_ff @(posedge limit_clk[queue/4]) begin
      if (!rst_n) begin
        limit_q <= LIMIT_MAX;
      end else if (write_strobe && sel_limit && index32 == 5'(queue)) begin
        limit_q <= limit_value;
      end
    end
  end

  // wide selects, registered in the access cycle
  logic [7:0] limit_selected;
  logic [7:0] count_selected;
  logic [8:0] result_selected;

  always_ff @(posedge access_clk) begin
    if (access_perform) begin
      limit_selected <= queue_limit[8*index32 +: 8];
      count_selected <= queue_count[8*index32 +: 8];
      result_selected <= mbist_bank_result[9*index32 +: 9];
    end
  end

  // read mux
  always_comb begin
    read_value = '0;
    if (sel_id) begin
      read_value = ID_VALUE;
    end else if (sel_status) begin
      read_value[3:0] = mbist_status;
    end else if (sel_inject) begin
      read_value[1:0] = inject_bank;
      read_value[5:4] = inject_mode;
      read_value[8] = inject_armed;
    end else if (sel_hold) begin
      read_value = hold_count[index4];
    end else if (sel_corr) begin
      read_value[15:0] = corr_count[index4];
    end else if (sel_uncorr) begin
      read_value[15:0] = uncorr_count[index4];
    end else if (sel_limit) begin
      read_value[7:0] = limit_selected;
    end else if (sel_count) begin
      read_value[7:0] = count_selected;
    end else if (sel_bank_result) begin
      read_value[31] = result_selected[8];
      read_value[7:0] = result_selected[7:0];
    end else if (sel_pt_result) begin
      read_value[31] = mbist_pt_result[8*index32[0] + 7];
      read_value[6:0] = mbist_pt_result[8*index32[0] +: 7];
    end
  end

endmodule
