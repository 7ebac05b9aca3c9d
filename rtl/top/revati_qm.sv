// Revati-QM top level: four banks behind their root gates, the queue state and the register port
module revati_qm import qm_pkg::*; (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          fab_clk,
  input  logic          fab_rst_n,

  // enqueue ports
  input  logic          enq0_valid,
  output logic          enq0_ready,
  input  logic [4:0]    enq0_queue,
  input  logic [23:0]   enq0_entry,
  input  logic          enq1_valid,
  output logic          enq1_ready,
  input  logic [4:0]    enq1_queue,
  input  logic [23:0]   enq1_entry,
  input  logic          enq2_valid,
  output logic          enq2_ready,
  input  logic [4:0]    enq2_queue,
  input  logic [23:0]   enq2_entry,
  input  logic          enq3_valid,
  output logic          enq3_ready,
  input  logic [4:0]    enq3_queue,
  input  logic [23:0]   enq3_entry,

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

  // AHB-Lite register port
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  // test
  input  logic          scan_en,
  input  logic          test_mode,
  // bits 10:8 feed the top's own chains, which the flow stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [10:0]   scan_out,
  input  logic          mbist_mode,
  output logic          mbist_done,
  output logic          mbist_fail
);

  // resets
  logic core_rst_sync_n;
  logic fab_rst_sync_n;
  logic reinit;
  logic queue_rst_n;

  qm_rst_sync u_core_rst_sync (
    .clk        (core_clk),
    .rst_pin_n  (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  qm_rst_sync u_fab_rst_sync (
    .clk        (fab_clk),
    .rst_pin_n  (fab_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (fab_rst_sync_n)
  );

  // Leaving MBIST mode clears the queues, credits and banks like a core reset, but the register
  // file and the MBIST sequencer keep their contents.
  assign queue_rst_n = core_rst_sync_n & ~reinit;

  // enqueue scheduler
  logic          enq_ready;
  logic [255:0]  tail_pos;
  logic [223:0]  tail_page;
  logic [223:0]  tail_next_page;
  logic [31:0]   tail_next_valid;
  logic [3:0]    tail_upd_valid;
  logic [19:0]   tail_upd_queue;
  logic [31:0]   tail_upd_pos;
  logic [255:0]  head_pos;
  logic          head_moving;
  logic          limit_write;
  logic [255:0]  queue_limit;
  logic          inject_arm;
  logic [1:0]    inject_bank;
  logic [1:0]    inject_mode;
  logic          inject_taken;
  logic [3:0]    limit_hold;
  logic [1:0]    pt_wr_valid;
  logic [1:0]    next_set_valid;
  logic [9:0]    next_set_queue;
  logic [13:0]   next_set_page;
  logic [15:0]   bank_wr_valid;
  logic [31:0]   bank_wr_col;
  logic [143:0]  bank_wr_row;
  logic [383:0]  bank_wr_data;
  logic [31:0]   bank_wr_inject;
  logic [15:0]   bank_wq_pop;
  logic [3:0]    enq_busy_next;
  logic          quiesce;

  qm_enq_sched u_enq_sched (
    .core_clk        (core_clk),
    .rst_n           (queue_rst_n),
    .test_enable     (scan_en),
    .quiesce         (quiesce),
    .enq_valid       ({enq3_valid, enq2_valid, enq1_valid, enq0_valid}),
    .enq_queue       ({enq3_queue, enq2_queue, enq1_queue, enq0_queue}),
    .enq_entry       ({enq3_entry, enq2_entry, enq1_entry, enq0_entry}),
    .enq_ready       (enq_ready),
    .tail_pos        (tail_pos),
    .tail_page       (tail_page),
    .tail_next_page  (tail_next_page),
    .tail_next_valid (tail_next_valid),
    .tail_upd_valid  (tail_upd_valid),
    .tail_upd_queue  (tail_upd_queue),
    .tail_upd_pos    (tail_upd_pos),
    .head_pos        (head_pos),
    .head_moving     (head_moving),
    .queue_limit     (queue_limit),
    .limit_write     (limit_write),
    .inject_arm      (inject_arm),
    .inject_bank     (inject_bank),
    .inject_mode     (inject_mode),
    .inject_taken    (inject_taken),
    .limit_hold      (limit_hold),
    .next_set_request (pt_wr_valid),
    .next_set_valid  (next_set_valid),
    .next_set_queue  (next_set_queue),
    .next_set_page   (next_set_page),
    .bank_wr_valid   (bank_wr_valid),
    .bank_wr_col     (bank_wr_col),
    .bank_wr_row     (bank_wr_row),
    .bank_wr_data    (bank_wr_data),
    .bank_wr_inject  (bank_wr_inject),
    .bank_wq_pop     (bank_wq_pop),
    .enq_busy_next        (enq_busy_next)
  );

  assign enq0_ready = enq_ready;
  assign enq1_ready = enq_ready;
  assign enq2_ready = enq_ready;
  assign enq3_ready = enq_ready;

  // page allocator and page table
  logic [127:0]  tail_slot;
  logic [3:0]    bank_alloc_req;
  logic [3:0]    bank_alloc_grant;
  logic [27:0]   bank_alloc_page;
  logic [3:0]    alloc_busy_next;
  logic [13:0]   pt_wr_row;
  logic [127:0]  pt_wr_data;
  logic [1:0]    pt_wr_ready;
  logic          pt_rd_valid;
  logic [4:0]    pt_rd_queue;
  logic [3:0]    pt_rd_slot;
  logic          pt_rd_data_valid;
  logic [6:0]    pt_rd_page;
  logic          pt_mbist_en;
  logic [1:0]    pt_mbist_ce;
  logic [1:0]    pt_mbist_we;
  logic [13:0]   pt_mbist_addr;
  logic [127:0]  pt_mbist_wdata;
  logic [127:0]  pt_mbist_rdata;

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_tail_slot
    assign tail_slot[4*q +: 4] = tail_pos[8*q+4 +: 4];
  end

  qm_page_alloc u_page_alloc (
    .core_clk        (core_clk),
    .rst_n           (queue_rst_n),
    .test_enable     (scan_en),
    .tail_slot       (tail_slot),
    .tail_page       (tail_page),
    .tail_next_valid (tail_next_valid),
    .alloc_req       (bank_alloc_req),
    .alloc_grant     (bank_alloc_grant),
    .alloc_page      (bank_alloc_page),
    .alloc_busy_next      (alloc_busy_next),
    .pt_wr_valid     (pt_wr_valid),
    .pt_wr_row       (pt_wr_row),
    .pt_wr_data      (pt_wr_data),
    .pt_wr_ready     (pt_wr_ready),
    .next_set_valid  (next_set_valid),
    .next_set_queue  (next_set_queue),
    .next_set_page   (next_set_page)
  );

  qm_page_table u_page_table (
    .core_clk         (core_clk),
    .rst_n            (queue_rst_n),
    .pt_rd_valid      (pt_rd_valid),
    .pt_rd_queue      (pt_rd_queue),
    .pt_rd_slot       (pt_rd_slot),
    .pt_rd_data_valid (pt_rd_data_valid),
    .pt_rd_page       (pt_rd_page),
    .pt_wr_valid      (pt_wr_valid),
    .pt_wr_row        (pt_wr_row),
    .pt_wr_data       (pt_wr_data),
    .pt_wr_ready      (pt_wr_ready),
    .pt_mbist_en      (pt_mbist_en),
    .pt_mbist_ce      (pt_mbist_ce),
    .pt_mbist_we      (pt_mbist_we),
    .pt_mbist_addr    (pt_mbist_addr),
    .pt_mbist_wdata   (pt_mbist_wdata),
    .pt_mbist_rdata   (pt_mbist_rdata)
  );

  // dequeue controller
  logic [3:0]    bank_rd_valid;
  logic [35:0]   bank_rd_row;
  logic [3:0]    bank_rd_data_valid;
  logic [383:0]  bank_rd_data;
  logic [15:0]   bank_rd_corrected;
  logic [15:0]   bank_rd_uncorrectable;
  logic [3:0]    bank_free_valid;
  logic [27:0]   bank_free_page;
  logic [3:0]    deq_busy_next;
  logic [255:0]  queue_count;
  logic          ecc_count_valid;
  logic [1:0]    ecc_count_bank;
  logic [2:0]    ecc_corr_count;
  logic [2:0]    ecc_uncorr_count;

  qm_deq_ctrl u_deq_ctrl (
    .core_clk              (core_clk),
    .rst_n                 (core_rst_sync_n),
    .test_enable           (scan_en),
    .reinit                (reinit),
    .quiesce               (quiesce),
    .deq_req_valid         (deq_req_valid),
    .deq_req_ready         (deq_req_ready),
    .deq_req_queue         (deq_req_queue),
    .deq_rsp_valid         (deq_rsp_valid),
    .deq_rsp_queue         (deq_rsp_queue),
    .deq_rsp_mask          (deq_rsp_mask),
    .deq_rsp_error         (deq_rsp_error),
    .deq_rsp_data          (deq_rsp_data),
    .nonempty              (nonempty),
    .tail_pos              (tail_pos),
    .tail_page             (tail_page),
    .tail_next_page        (tail_next_page),
    .tail_next_valid       (tail_next_valid),
    .tail_upd_valid        (tail_upd_valid),
    .tail_upd_queue        (tail_upd_queue),
    .tail_upd_pos          (tail_upd_pos),
    .head_pos              (head_pos),
    .head_moving           (head_moving),
    .pt_rd_valid           (pt_rd_valid),
    .pt_rd_queue           (pt_rd_queue),
    .pt_rd_slot            (pt_rd_slot),
    .pt_rd_data_valid      (pt_rd_data_valid),
    .pt_rd_page            (pt_rd_page),
    .bank_rd_valid         (bank_rd_valid),
    .bank_rd_row           (bank_rd_row),
    .bank_rd_data_valid    (bank_rd_data_valid),
    .bank_rd_data          (bank_rd_data),
    .bank_rd_corrected     (bank_rd_corrected),
    .bank_rd_uncorrectable (bank_rd_uncorrectable),
    .bank_free_valid       (bank_free_valid),
    .bank_free_page        (bank_free_page),
    .deq_busy_next              (deq_busy_next),
    .queue_count           (queue_count),
    .ecc_count_valid       (ecc_count_valid),
    .ecc_count_bank        (ecc_count_bank),
    .ecc_corr_count        (ecc_corr_count),
    .ecc_uncorr_count      (ecc_uncorr_count)
  );

  // register port
  logic          bridge_req;
  logic          bridge_write;
  logic [11:2]   bridge_addr;
  logic [7:0]    bridge_wdata;
  logic          bridge_ack;
  logic [31:0]   bridge_rdata;
  logic          bridge_core_reset;
  logic          mbist_start_request;
  logic [3:0]    mbist_status;
  logic [287:0]  mbist_bank_result;
  logic [15:0]   mbist_pt_result;

  qm_ahb_slave u_ahb_slave (
    .fab_clk           (fab_clk),
    .rst_n             (fab_rst_sync_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .bridge_req        (bridge_req),
    .bridge_write      (bridge_write),
    .bridge_addr       (bridge_addr),
    .bridge_wdata      (bridge_wdata),
    .bridge_ack        (bridge_ack),
    .bridge_rdata      (bridge_rdata),
    .bridge_core_reset (bridge_core_reset)
  );

  qm_regfile u_regfile (
    .core_clk            (core_clk),
    .rst_n               (core_rst_sync_n),
    .test_enable         (scan_en),
    .bridge_req          (bridge_req),
    .bridge_write        (bridge_write),
    .bridge_addr         (bridge_addr),
    .bridge_wdata        (bridge_wdata),
    .bridge_ack          (bridge_ack),
    .bridge_rdata        (bridge_rdata),
    .bridge_core_reset   (bridge_core_reset),
    .queue_limit         (queue_limit),
    .limit_write         (limit_write),
    .inject_arm          (inject_arm),
    .inject_bank         (inject_bank),
    .inject_mode         (inject_mode),
    .inject_taken        (inject_taken),
    .limit_hold          (limit_hold),
    .queue_count         (queue_count),
    .ecc_count_valid     (ecc_count_valid),
    .ecc_count_bank      (ecc_count_bank),
    .ecc_corr_count      (ecc_corr_count),
    .ecc_uncorr_count    (ecc_uncorr_count),
    .mbist_status        (mbist_status),
    .mbist_start_request (mbist_start_request),
    .mbist_bank_result   (mbist_bank_result),
    .mbist_pt_result     (mbist_pt_result)
  );

  // MBIST sequencer
  logic          mbist_en;
  logic          bank_mbist_start;
  logic [3:0]    bank_mbist_done;
  logic [3:0]    bank_mbist_fail;
  logic [2:0]    bank_mbist_sel;
  logic [35:0]   bank_mbist_result;

  qm_mbist_seq u_mbist_seq (
    .core_clk            (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .mbist_mode          (mbist_mode),
    .mbist_done          (mbist_done),
    .mbist_fail          (mbist_fail),
    .quiesce             (quiesce),
    .mbist_en            (mbist_en),
    .reinit              (reinit),
    .bank_mbist_start    (bank_mbist_start),
    .bank_mbist_done     (bank_mbist_done),
    .bank_mbist_fail     (bank_mbist_fail),
    .bank_mbist_sel      (bank_mbist_sel),
    .bank_mbist_result   (bank_mbist_result),
    .pt_mbist_en         (pt_mbist_en),
    .pt_mbist_ce         (pt_mbist_ce),
    .pt_mbist_we         (pt_mbist_we),
    .pt_mbist_addr       (pt_mbist_addr),
    .pt_mbist_wdata      (pt_mbist_wdata),
    .pt_mbist_rdata      (pt_mbist_rdata),
    .mbist_start_request (mbist_start_request),
    .mbist_status        (mbist_status),
    .mbist_bank_result   (mbist_bank_result),
    .mbist_pt_result     (mbist_pt_result)
  );

  // banks behind their root gates
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic bank_clk;
    logic bank_busy_next;

    // MBIST keeps every bank busy from the drain to the end of re-initialisation.
    assign bank_busy_next = enq_busy_next[b] | alloc_busy_next[b] | deq_busy_next[b] | quiesce;

    qm_bank_gate u_bank_gate (
      .core_clk    (core_clk),
      .rst_n       (queue_rst_n),
      .test_enable (scan_en),
      .busy_next   (bank_busy_next),
      .gated_clk   (bank_clk)
    );

    // The prediction must cover every cycle in which the bank takes a request or still holds a
    // pulse output high. The check starts after the first reset and is for simulation of the
    // RTL only, since the netlists keep no gate enable.
    logic bank_active;
    logic check_armed;

    assign bank_active = (bank_wr_valid[4*b +: 4] != '0) | bank_rd_valid[b] | bank_alloc_req[b]
                       | bank_free_valid[b] | (bank_wq_pop[4*b +: 4] != '0) | bank_rd_data_valid[b]
                       | bank_alloc_grant[b];

    initial check_armed = 1'b0;

    always @(posedge core_clk) begin
      if (!queue_rst_n) begin
        check_armed <= 1'b1;
      end
      if (queue_rst_n && check_armed && !scan_en) begin
        assert (!bank_active || u_bank_gate.enable);
      end
    end
  end

  qm_bank u_bank0 (
    .core_clk         (g_bank[0].bank_clk),
    .core_rst_n       (queue_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0]),
    .wr_valid         (bank_wr_valid[3:0]),
    .wr_col           (bank_wr_col[7:0]),
    .wr_row           (bank_wr_row[35:0]),
    .wr_data          (bank_wr_data[95:0]),
    .wr_inject        (bank_wr_inject[7:0]),
    .wq_pop           (bank_wq_pop[3:0]),
    .rd_valid         (bank_rd_valid[0]),
    .rd_row           (bank_rd_row[8:0]),
    .rd_data_valid    (bank_rd_data_valid[0]),
    .rd_data          (bank_rd_data[95:0]),
    .rd_corrected     (bank_rd_corrected[3:0]),
    .rd_uncorrectable (bank_rd_uncorrectable[3:0]),
    .alloc_req        (bank_alloc_req[0]),
    .alloc_grant      (bank_alloc_grant[0]),
    .alloc_page       (bank_alloc_page[6:0]),
    .free_valid       (bank_free_valid[0]),
    .free_page        (bank_free_page[6:0]),
    .mbist_en         (mbist_en),
    .mbist_start      (bank_mbist_start),
    .mbist_done       (bank_mbist_done[0]),
    .mbist_fail       (bank_mbist_fail[0]),
    .mbist_sel        (bank_mbist_sel),
    .mbist_result     (bank_mbist_result[8:0])
  );

  qm_bank u_bank1 (
    .core_clk         (g_bank[1].bank_clk),
    .core_rst_n       (queue_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2]),
    .wr_valid         (bank_wr_valid[7:4]),
    .wr_col           (bank_wr_col[15:8]),
    .wr_row           (bank_wr_row[71:36]),
    .wr_data          (bank_wr_data[191:96]),
    .wr_inject        (bank_wr_inject[15:8]),
    .wq_pop           (bank_wq_pop[7:4]),
    .rd_valid         (bank_rd_valid[1]),
    .rd_row           (bank_rd_row[17:9]),
    .rd_data_valid    (bank_rd_data_valid[1]),
    .rd_data          (bank_rd_data[191:96]),
    .rd_corrected     (bank_rd_corrected[7:4]),
    .rd_uncorrectable (bank_rd_uncorrectable[7:4]),
    .alloc_req        (bank_alloc_req[1]),
    .alloc_grant      (bank_alloc_grant[1]),
    .alloc_page       (bank_alloc_page[13:7]),
    .free_valid       (bank_free_valid[1]),
    .free_page        (bank_free_page[13:7]),
    .mbist_en         (mbist_en),
    .mbist_start      (bank_mbist_start),
    .mbist_done       (bank_mbist_done[1]),
    .mbist_fail       (bank_mbist_fail[1]),
    .mbist_sel        (bank_mbist_sel),
    .mbist_result     (bank_mbist_result[17:9])
  );

  qm_bank u_bank2 (
    .core_clk         (g_bank[2].bank_clk),
    .core_rst_n       (queue_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4]),
    .wr_valid         (bank_wr_valid[11:8]),
    .wr_col           (bank_wr_col[23:16]),
    .wr_row           (bank_wr_row[107:72]),
    .wr_data          (bank_wr_data[287:192]),
    .wr_inject        (bank_wr_inject[23:16]),
    .wq_pop           (bank_wq_pop[11:8]),
    .rd_valid         (bank_rd_valid[2]),
    .rd_row           (bank_rd_row[26:18]),
    .rd_data_valid    (bank_rd_data_valid[2]),
    .rd_data          (bank_rd_data[287:192]),
    .rd_corrected     (bank_rd_corrected[11:8]),
    .rd_uncorrectable (bank_rd_uncorrectable[11:8]),
    .alloc_req        (bank_alloc_req[2]),
    .alloc_grant      (bank_alloc_grant[2]),
    .alloc_page       (bank_alloc_page[20:14]),
    .free_valid       (bank_free_valid[2]),
    .free_page        (bank_free_page[20:14]),
    .mbist_en         (mbist_en),
    .mbist_start      (bank_mbist_start),
    .mbist_done       (bank_mbist_done[2]),
    .mbist_fail       (bank_mbist_fail[2]),
    .mbist_sel        (bank_mbist_sel),
    .mbist_result     (bank_mbist_result[26:18])
  );

  qm_bank u_bank3 (
    .core_clk         (g_bank[3].bank_clk),
    .core_rst_n       (queue_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6]),
    .wr_valid         (bank_wr_valid[15:12]),
    .wr_col           (bank_wr_col[31:24]),
    .wr_row           (bank_wr_row[143:108]),
    .wr_data          (bank_wr_data[383:288]),
    .wr_inject        (bank_wr_inject[31:24]),
    .wq_pop           (bank_wq_pop[15:12]),
    .rd_valid         (bank_rd_valid[3]),
    .rd_row           (bank_rd_row[35:27]),
    .rd_data_valid    (bank_rd_data_valid[3]),
    .rd_data          (bank_rd_data[383:288]),
    .rd_corrected     (bank_rd_corrected[15:12]),
    .rd_uncorrectable (bank_rd_uncorrectable[15:12]),
    .alloc_req        (bank_alloc_req[3]),
    .alloc_grant      (bank_alloc_grant[3]),
    .alloc_page       (bank_alloc_page[27:21]),
    .free_valid       (bank_free_valid[3]),
    .free_page        (bank_free_page[27:21]),
    .mbist_en         (mbist_en),
    .mbist_start      (bank_mbist_start),
    .mbist_done       (bank_mbist_done[3]),
    .mbist_fail       (bank_mbist_fail[3]),
    .mbist_sel        (bank_mbist_sel),
    .mbist_result     (bank_mbist_result[35:27])
  );

  // The top's own scan chains are stitched by the flow.
  assign scan_out[10:8] = 3'd0;

endmodule
