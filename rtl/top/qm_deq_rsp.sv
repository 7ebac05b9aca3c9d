// Dequeue response pipeline. A read leaves the crossbar register in the cycle after the head
// stage, and its queue, mask and bank ride along four stages until the bank returns the row.
// The returning row is selected by the bank's own data valid, masked to the lanes that were
// asked for, and registered twice more, so the response reaches the port eight cycles after
// the request.
module qm_deq_rsp (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          test_enable,

  // read leaving the crossbar register
  input  logic          issue_valid,
  input  logic [4:0]    issue_queue,
  input  logic [3:0]    issue_mask,
  input  logic [1:0]    issue_bank,

  // bank returns
  input  logic [3:0]    bank_rd_data_valid,
  input  logic [383:0]  bank_rd_data,
  input  logic [15:0]   bank_rd_corrected,
  input  logic [15:0]   bank_rd_uncorrectable,

  // response port
  output logic          deq_rsp_valid,
  output logic [4:0]    deq_rsp_queue,
  output logic [3:0]    deq_rsp_mask,
  output logic [3:0]    deq_rsp_error,
  output logic [95:0]   deq_rsp_data,

  // ECC counts of the returned lanes
  output logic          ecc_count_valid,
  output logic [1:0]    ecc_count_bank,
  output logic [2:0]    ecc_corr_count,
  output logic [2:0]    ecc_uncorr_count,

  output logic [3:0]    read_busy
);

  localparam int STAGES = 4;

  // bank latency stages
  logic       pipe_valid [STAGES];
  logic [4:0] pipe_queue [STAGES];
  logic [3:0] pipe_mask [STAGES];
  logic [1:0] pipe_bank [STAGES];
  logic       return_valid;

  // The whole pipeline shares one gate that is open while a read is anywhere in it. With every
  // valid bit low, the masks and data are already zero and the queue and bank fields are not
  // read, so no register would change. It opens one cycle into a reset, as the queue rows do.
  logic reset_hold_q;
  logic rsp_clk;
  logic rsp_enable;

  always_ff @(posedge core_clk) begin
    reset_hold_q <= ~rst_n;
  end

  assign rsp_enable = issue_valid | pipe_valid[0] | pipe_valid[1] | pipe_valid[2] | pipe_valid[3]
                    | return_valid | deq_rsp_valid | reset_hold_q;

  qm_icg u_rsp_gate (
    .clk         (core_clk),
    .enable      (rsp_enable),
    .test_enable (test_enable),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    if (!rst_n) begin
      pipe_valid[0] <= 1'b0;
      pipe_mask[0] <= '0;
    end else begin
      pipe_valid[0] <= issue_valid;
      pipe_mask[0] <= issue_mask;
    end
  end

  always_ff @(posedge rsp_clk) begin
    pipe_queue[0] <= issue_queue;
    pipe_bank[0] <= issue_bank;
  end

  for (genvar stage = 1; stage < STAGES; stage++) begin : g_stage
    always_ff @(posedge rsp_clk) begin
      if (!rst_n) begin
        pipe_valid[stage] <= 1'b0;
        pipe_mask[stage] <= '0;
      end else begin
        pipe_valid[stage] <= pipe_valid[stage-1];
        pipe_mask[stage] <= pipe_mask[stage-1];
      end
    end

    always_ff @(posedge rsp_clk) begin
      pipe_queue[stage] <= pipe_queue[stage-1];
      pipe_bank[stage] <= pipe_bank[stage-1];
    end
  end

  // banks with a read on their ports or inside
  logic [3:0] issue_busy;
  logic [3:0] stage_busy [STAGES];

  assign issue_busy = issue_valid && issue_mask != '0 ? 4'(1) << issue_bank : '0;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_busy
    assign stage_busy[stage] = pipe_valid[stage] && pipe_mask[stage] != '0 ? 4'(1) << pipe_bank[stage] : '0;
  end

  assign read_busy = issue_busy | stage_busy[0] | stage_busy[1] | stage_busy[2] | stage_busy[3];

  // row select and lane mask
  logic [3:0]  last_mask;
  logic [95:0] row_data;
  logic [3:0]  row_corrected;
  logic [3:0]  row_uncorrectable;

  assign last_mask = pipe_mask[STAGES-1];

  always_comb begin
    row_data = '0;
    row_corrected = '0;
    row_uncorrectable = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_rd_data_valid[bank]) begin
        row_data = row_data | bank_rd_data[96*bank +: 96];
        row_corrected = row_corrected | bank_rd_corrected[4*bank +: 4];
        row_uncorrectable = row_uncorrectable | bank_rd_uncorrectable[4*bank +: 4];
      end
    end
  end

  // return register
  logic [4:0]  return_queue;
  logic [3:0]  return_mask;
  logic [1:0]  return_bank;
  logic [95:0] return_data;
  logic [3:0]  return_corrected;
  logic [3:0]  return_error;

  always_ff @(posedge rsp_clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_mask <= '0;
      return_corrected <= '0;
      return_error <= '0;
    end else begin
      return_valid <= pipe_valid[STAGES-1];
      return_mask <= last_mask;
      return_corrected <= row_corrected & last_mask;
      return_error <= row_uncorrectable & last_mask;
    end
  end

  always_ff @(posedge rsp_clk) begin
    return_queue <= pipe_queue[STAGES-1];
    return_bank <= pipe_bank[STAGES-1];
    for (int lane = 0; lane < 4; lane++) begin
      return_data[24*lane +: 24] <= last_mask[lane] ? row_data[24*lane +: 24] : 24'd0;
    end
  end

  // response register
  // The two valid bits stay on the free clock and reset at the first edge of a reset, and the
  // fields leave through an AND with valid, so they read zero while valid is low from the start
  // of a reset, before the gate has opened for the rest of the register.
  logic [3:0]  rsp_mask_q;
  logic [3:0]  rsp_error_q;
  logic [95:0] rsp_data_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      deq_rsp_valid <= 1'b0;
      ecc_count_valid <= 1'b0;
    end else begin
      deq_rsp_valid <= return_valid;
      ecc_count_valid <= return_valid && (return_corrected != '0 || return_error != '0);
    end
  end

  always_ff @(posedge rsp_clk) begin
    deq_rsp_queue <= return_queue;
    rsp_mask_q <= return_mask;
    rsp_error_q <= return_error;
    rsp_data_q <= return_data;
    ecc_corr_count <= 3'(return_corrected[0]) + 3'(return_corrected[1]) + 3'(return_corrected[2]) + 3'(return_corrected[3]);
    ecc_uncorr_count <= 3'(return_error[0]) + 3'(return_error[1]) + 3'(return_error[2]) + 3'(return_error[3]);
  end

  assign deq_rsp_mask = rsp_mask_q & {4{deq_rsp_valid}};
  assign deq_rsp_error = rsp_error_q & {4{deq_rsp_valid}};
  assign deq_rsp_data = rsp_data_q & {96{deq_rsp_valid}};

  always_ff @(posedge rsp_clk) begin
    ecc_count_bank <= return_bank;
  end

endmodule
