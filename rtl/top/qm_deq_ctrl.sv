// Dequeue controller: request input register, head stage, bank reads and frees, and the
// response pipeline. A request accepted in cycle r is looked up and written back in r+1, is on
// the bank ports in r+2 and returns at the dequeue response port in r+8.
module qm_deq_ctrl import qm_pkg::*; (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic          reinit,
  input  logic          quiesce,

  // dequeue port
  input  logic          deq_req_valid,
  output logic          deq_req_ready,
  input  logic [4:0]    deq_req_queue,
  output logic          deq_rsp_valid,
  output logic [4:0]    deq_rsp_queue,
  output logic [3:0]    deq_rsp_mask,
  output logic [3:0]    deq_rsp_error,
  output logic [95:0]   deq_rsp_data,
  output logic [31:0]   nonempty,

  // tail state and delayed tail updates from the scheduler
  // only the slot bits of the tail positions are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]  tail_pos,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [223:0]  tail_page,
  input  logic [223:0]  tail_next_page,
  input  logic [31:0]   tail_next_valid,
  input  logic [3:0]    tail_upd_valid,
  input  logic [19:0]   tail_upd_queue,
  input  logic [31:0]   tail_upd_pos,
  output logic [255:0]  head_pos,
  output logic          head_moving,

  // page table reads
  output logic          pt_rd_valid,
  output logic [4:0]    pt_rd_queue,
  output logic [3:0]    pt_rd_slot,
  input  logic          pt_rd_data_valid,
  input  logic [6:0]    pt_rd_page,

  // bank reads and frees, bank b in slice b
  output logic [3:0]    bank_rd_valid,
  output logic [35:0]   bank_rd_row,
  input  logic [3:0]    bank_rd_data_valid,
  input  logic [383:0]  bank_rd_data,
  input  logic [15:0]   bank_rd_corrected,
  input  logic [15:0]   bank_rd_uncorrectable,
  output logic [3:0]    bank_free_valid,
  output logic [27:0]   bank_free_page,
  output logic [3:0]    deq_busy_next,

  // register file
  output logic [255:0]  queue_count,
  output logic          ecc_count_valid,
  output logic [1:0]    ecc_count_bank,
  output logic [2:0]    ecc_corr_count,
  output logic [2:0]    ecc_uncorr_count
);

  logic state_rst_n;

  // MBIST exit re-initialises the queues like a core reset does
  assign state_rst_n = rst_n & ~reinit;

  // request input register
  logic       ready_q;
  logic       req_valid_q;
  logic [4:0] req_queue_q;

  always_ff @(posedge core_clk) begin
    if (!state_rst_n) begin
      ready_q <= 1'b1;
      req_valid_q <= 1'b0;
    end else begin
      ready_q <= ~quiesce;
      req_valid_q <= deq_req_valid & deq_req_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    req_queue_q <= deq_req_queue;
  end

  assign deq_req_ready = ready_q & state_rst_n;

  // a head position can change only at the edge that ends a head stage with a request
  assign head_moving = req_valid_q;

  // head stage and crossbar register
  logic [127:0] tail_slot;

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_tail_slot
    assign tail_slot[4*q +: 4] = tail_pos[8*q+4 +: 4];
  end

  logic       issue_valid;
  logic [4:0] issue_queue;
  logic [3:0] issue_mask;
  logic [1:0] issue_bank;
  logic [3:0] issue_read;
  logic [8:0] issue_row;
  logic [3:0] free_valid;
  logic [6:0] free_page;

  qm_deq_head u_head (
    .core_clk        (core_clk),
    .rst_n           (state_rst_n),
    .test_enable     (test_enable),
    .req_valid       (req_valid_q),
    .req_queue       (req_queue_q),
    .tail_slot       (tail_slot),
    .tail_page       (tail_page),
    .tail_next_page  (tail_next_page),
    .tail_next_valid (tail_next_valid),
    .tail_upd_valid  (tail_upd_valid),
    .tail_upd_queue  (tail_upd_queue),
    .tail_upd_pos    (tail_upd_pos),
    .head_pos        (head_pos),
    .queue_count     (queue_count),
    .nonempty        (nonempty),
    .pt_rd_valid     (pt_rd_valid),
    .pt_rd_queue     (pt_rd_queue),
    .pt_rd_slot      (pt_rd_slot),
    .pt_rd_data_valid(pt_rd_data_valid),
    .pt_rd_page      (pt_rd_page),
    .issue_valid     (issue_valid),
    .issue_queue     (issue_queue),
    .issue_mask      (issue_mask),
    .issue_bank      (issue_bank),
    .issue_read      (issue_read),
    .issue_row       (issue_row),
    .free_valid      (free_valid),
    .free_page       (free_page)
  );

  // bank ports
  assign bank_rd_valid = issue_read;
  assign bank_rd_row = {4{issue_row}};
  assign bank_free_valid = free_valid;
  assign bank_free_page = {4{free_page}};

  // response pipeline
  logic [3:0] read_busy;

  qm_deq_rsp u_rsp (
    .core_clk              (core_clk),
    .rst_n                 (state_rst_n),
    .test_enable           (test_enable),
    .issue_valid           (issue_valid),
    .issue_queue           (issue_queue),
    .issue_mask            (issue_mask),
    .issue_bank            (issue_bank),
    .bank_rd_data_valid    (bank_rd_data_valid),
    .bank_rd_data          (bank_rd_data),
    .bank_rd_corrected     (bank_rd_corrected),
    .bank_rd_uncorrectable (bank_rd_uncorrectable),
    .deq_rsp_valid         (deq_rsp_valid),
    .deq_rsp_queue         (deq_rsp_queue),
    .deq_rsp_mask          (deq_rsp_mask),
    .deq_rsp_error         (deq_rsp_error),
    .deq_rsp_data          (deq_rsp_data),
    .ecc_count_valid       (ecc_count_valid),
    .ecc_count_bank        (ecc_count_bank),
    .ecc_corr_count        (ecc_corr_count),
    .ecc_uncorr_count      (ecc_uncorr_count),
    .read_busy             (read_busy)
  );

  // root gate demand
  // Reads and frees reach a bank only behind a request in the head stage, and the read
  // pipeline's busy bits only move along.
  assign deq_busy_next = {4{req_valid_q}} | read_busy;

endmodule
