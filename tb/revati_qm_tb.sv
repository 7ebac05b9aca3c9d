// Self-checking top-level testbench of revati_qm
module revati_qm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import qm_tb_pkg::*;

  // clocks and resets
  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;
  real core_period_ns;
  real fab_period_ns;

  // enqueue ports
  logic [3:0] enq_valid;
  logic [4:0] enq_queue [4];
  logic [23:0] enq_entry [4];
  wire enq0_ready;
  wire enq1_ready;
  wire enq2_ready;
  wire enq3_ready;
  wire [3:0] enq_ready = {enq3_ready, enq2_ready, enq1_ready, enq0_ready};

  // dequeue ports
  logic deq_req_valid;
  logic [4:0] deq_req_queue;
  wire deq_req_ready;
  wire deq_rsp_valid;
  wire [4:0] deq_rsp_queue;
  wire [3:0] deq_rsp_mask;
  wire [3:0] deq_rsp_error;
  wire [95:0] deq_rsp_data;
  wire [31:0] nonempty;

  // AHB-Lite, with the bus multiplexer that a fabric would put around the slave
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  logic ahb_data_phase;
  logic other_ready;

  assign ahb_hready = ahb_data_phase ? ahb_hreadyout : other_ready;

  // test pins
  logic scan_en;
  logic test_mode;
  logic [10:0] scan_in;
  wire [10:0] scan_out;
  logic mbist_mode;
  wire mbist_done;
  wire mbist_fail;

  revati_qm dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .enq0_valid     (enq_valid[0]),
    .enq0_ready     (enq0_ready),
    .enq0_queue     (enq_queue[0]),
    .enq0_entry     (enq_entry[0]),
    .enq1_valid     (enq_valid[1]),
    .enq1_ready     (enq1_ready),
    .enq1_queue     (enq_queue[1]),
    .enq1_entry     (enq_entry[1]),
    .enq2_valid     (enq_valid[2]),
    .enq2_ready     (enq2_ready),
    .enq2_queue     (enq_queue[2]),
    .enq2_entry     (enq_entry[2]),
    .enq3_valid     (enq_valid[3]),
    .enq3_ready     (enq3_ready),
    .enq3_queue     (enq_queue[3]),
    .enq3_entry     (enq_entry[3]),
    .deq_req_valid  (deq_req_valid),
    .deq_req_ready  (deq_req_ready),
    .deq_req_queue  (deq_req_queue),
    .deq_rsp_valid  (deq_rsp_valid),
    .deq_rsp_queue  (deq_rsp_queue),
    .deq_rsp_mask   (deq_rsp_mask),
    .deq_rsp_error  (deq_rsp_error),
    .deq_rsp_data   (deq_rsp_data),
    .nonempty       (nonempty),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_mode     (mbist_mode),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // run control
  qm_tb_random rng;
  string test_name;
  int unsigned seed;
  int errors;
  bit checks_on;
  longint cycle;
  longint far_cycle;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // Scoreboard
  //
  // Every taken entry is appended to its queue in port order. A response is judged when it
  // arrives, against the entries that its request could have seen. An entry taken in cycle t is
  // never returned to a request taken before t+4, and it is returned from t+4 on when its set
  // cannot have waited: the first set after 128 cycles without any transfer, within its limit.
  // Otherwise a set may have waited, so only the upper bound and the visible tail already seen
  // bound the count.

  typedef struct packed {
    logic [23:0] entry;
    longint accept_cycle;
    logic [1:0] ecc;
    logic [1:0] bank;
    bit sure;
  } model_entry_t;

  typedef struct packed {
    logic [4:0] queue;
    longint accept_cycle;
  } request_t;

  model_entry_t model_queue [QUEUES][$];
  longint accepted_total [QUEUES];
  longint dequeued_total [QUEUES];
  longint visible_known [QUEUES];
  longint sure_total [QUEUES];
  int outstanding [QUEUES];
  int limit_model [QUEUES];
  request_t pending [$];
  longint last_transfer_edge;
  int probe_queue;
  longint probe_returns [$];

  // entries pushed into each bank column's write queue since the banks were last reset, which
  // gives the ring index that the next push takes (modulo the write-queue depth of 16)
  int column_pushes [4][4];

  longint enq_entries_seen;
  longint deq_entries_seen;
  longint deq_requests_seen;
  longint sure_entries_seen;
  int max_latency;

  // ECC bookkeeping
  int inject_pending_mode;
  int inject_pending_bank;
  int ecc_corr_expected [4];
  int ecc_uncorr_expected [4];

  // reset and mode tracking
  bit core_reset_active;
  bit core_reset_cleared;
  longint core_reset_edge;
  longint core_release_edge;
  bit deq_ready_expected;
  bit mbist_level;
  bit mbist_window;
  bit mbist_fail_expected;
  longint mbist_rise_edge;
  longint mbist_fall_edge;
  bit mbist_done_last;
  bit mbist_done_seen;
  bit mbist_restarting;
  longint mbist_cycles;
  longint ne_valid_from;

  // bitmap history
  logic [31:0] nonempty_history [16];
  longint accepted_history [QUEUES][16];
  longint sure_history [QUEUES][16];

  // ingress and egress models
  typedef struct {
    int queue;
    logic [23:0] entry;
  } item_t;

  typedef enum int {
    DEQ_OFF,
    DEQ_FIXED,
    DEQ_SCRIPT,
    DEQ_RANDOM,
    DEQ_EGRESS,
    DEQ_DRAIN
  } deq_mode_t;

  item_t enq_script [4][$];
  int enq_rate;
  int enq_drop_rate;
  logic [31:0] enq_queue_set;
  deq_mode_t deq_mode;
  int deq_rate;
  int deq_fixed_queue;
  logic [31:0] deq_queue_set;
  int deq_script [$];

  function automatic void clear_model();
    for (int q = 0; q < QUEUES; q++) begin
      model_queue[q].delete();
      accepted_total[q] = 0;
      dequeued_total[q] = 0;
      visible_known[q] = 0;
      sure_total[q] = 0;
      outstanding[q] = 0;
      for (int i = 0; i < 16; i++) begin
        accepted_history[q][i] = 0;
        sure_history[q][i] = 0;
      end
    end
    for (int i = 0; i < 16; i++) nonempty_history[i] = '0;
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < 4; c++) column_pushes[b][c] = 0;
    end
    pending.delete();
    inject_pending_mode = 0;
    last_transfer_edge = cycle;
  endfunction

  function automatic void reset_registers_model();
    for (int q = 0; q < QUEUES; q++) limit_model[q] = CAP;
    for (int b = 0; b < 4; b++) begin
      ecc_corr_expected[b] = 0;
      ecc_uncorr_expected[b] = 0;
    end
  endfunction

  function automatic bit model_empty();
    for (int q = 0; q < QUEUES; q++) begin
      if (model_queue[q].size() != 0) return 0;
    end
    return pending.size() == 0;
  endfunction

  function automatic int pick_from_set(logic [31:0] set);
    int candidates [$];
    for (int q = 0; q < QUEUES; q++) begin
      if (set[q]) candidates.push_back(q);
    end
    if (candidates.size() == 0) return -1;
    return candidates[rng.below(candidates.size())];
  endfunction

  function automatic void add_entry(int queue, logic [23:0] entry);
    model_entry_t record;
    int position;
    position = int'(accepted_total[queue] % 256);
    record.entry = entry;
    record.accept_cycle = cycle;
    record.bank = 2'(bank_of(queue, position));
    record.ecc = 2'd0;
    record.sure = 1'b0;
    if (inject_pending_mode != 0 && int'(record.bank) == inject_pending_bank) begin
      record.ecc = 2'(inject_pending_mode);
      inject_pending_mode = 0;
    end
    model_queue[queue].push_back(record);
    column_pushes[record.bank][position % 4]++;
    accepted_total[queue]++;
  endfunction

  function automatic void check_response(request_t request);
    int q;
    int head;
    int room;
    int upper;
    int lower;
    int count;
    int taken;
    logic [3:0] expected_mask;
    model_entry_t record;
    q = int'(request.queue);
    head = int'(dequeued_total[q] % 4);
    room = 4 - head;

    if (int'(deq_rsp_queue) != q) fail($sformatf("response queue %0d, request was for queue %0d", deq_rsp_queue, q));

    upper = 0;
    lower = int'(visible_known[q] - dequeued_total[q]);
    foreach (model_queue[q][i]) begin
      if (model_queue[q][i].accept_cycle + longint'(VISIBILITY) > request.accept_cycle) break;
      if (i < room) upper++;
      if (model_queue[q][i].sure && lower < i + 1) lower = i + 1;
    end
    if (lower < 0) lower = 0;
    if (lower > room) lower = room;

    count = $countones(deq_rsp_mask);
    expected_mask = 4'(((1 << count) - 1) << head);
    if (deq_rsp_mask != expected_mask) begin
      fail($sformatf("queue %0d: mask %b does not start at head lane %0d", q, deq_rsp_mask, head));
    end
    if (count < lower || count > upper) begin
      fail($sformatf("queue %0d request of cycle %0d: %0d entries returned, %0d to %0d allowed",
                     q, request.accept_cycle, count, lower, upper));
    end

    taken = 0;
    for (int lane = 0; lane < 4; lane++) begin
      logic [23:0] data;
      data = deq_rsp_data[24*lane +: 24];
      if (deq_rsp_mask[lane] && lane >= head && (lane - head) < model_queue[q].size()) begin
        record = model_queue[q][lane - head];
        taken++;
        if (record.ecc == 2'd2) begin
          if (!deq_rsp_error[lane]) fail($sformatf("queue %0d lane %0d: double error not flagged", q, lane));
          if (data !== (record.entry ^ 24'h3)) begin
            fail($sformatf("queue %0d lane %0d: uncorrectable entry %06h, stored %06h", q, lane, data, record.entry ^ 24'h3));
          end
          ecc_uncorr_expected[record.bank]++;
        end else begin
          if (deq_rsp_error[lane]) fail($sformatf("queue %0d lane %0d: error flagged on a good entry", q, lane));
          if (data !== record.entry) begin
            fail($sformatf("queue %0d position %0d lane %0d: entry %06h, expected %06h (taken in cycle %0d)",
                           q, (dequeued_total[q] + longint'(lane) - longint'(head)) % 256, lane, data, record.entry, record.accept_cycle));
          end
          if (record.ecc == 2'd1) ecc_corr_expected[record.bank]++;
        end
      end else if (!deq_rsp_mask[lane]) begin
        if (data !== 24'd0 || deq_rsp_error[lane] !== 1'b0) begin
          fail($sformatf("queue %0d lane %0d: lane outside the mask carries %06h error %b", q, lane, data, deq_rsp_error[lane]));
        end
      end
    end

    if (q == probe_queue && taken > 0) probe_returns.push_back(request.accept_cycle);
    repeat (taken) void'(model_queue[q].pop_front());
    dequeued_total[q] += longint'(taken);
    deq_entries_seen += longint'(taken);
    if (taken < room) visible_known[q] = dequeued_total[q];
    else if (visible_known[q] < dequeued_total[q]) visible_known[q] = dequeued_total[q];
    if (outstanding[q] > 0) outstanding[q]--;
  endfunction

  // core-side monitor, scoreboard and drivers
  always @(posedge core_clk) begin : core_side
    logic [3:0] accepted;
    bit deq_accepted;
    bit functional;
    bit quiet;
    logic [3:0] next_valid;
    logic [4:0] next_queue [4];
    logic [23:0] next_entry [4];
    bit next_deq_valid;
    logic [4:0] next_deq_queue;

    cycle = cycle + 1;
    accepted = enq_valid & enq_ready;
    deq_accepted = deq_req_valid && deq_req_ready;

    // Core reset pin. The pin is first sampled low at this edge (cycle R-2); the synchronized
    // reset is active from R, and the response due in R is still delivered.
    if (!core_rst_n && !core_reset_active) begin
      core_reset_active = 1;
      core_reset_cleared = 0;
      core_reset_edge = cycle;
      deq_ready_expected = 0;
      ne_valid_from = far_cycle;
    end else if (core_rst_n && core_reset_active) begin
      core_reset_active = 0;
      core_release_edge = cycle;
      ne_valid_from = cycle + 12;
      // with mbist_mode high the block enters MBIST mode again, from the first cycle out of reset
      if (mbist_level) begin
        mbist_rise_edge = cycle + 2;
        mbist_window = 1;
        mbist_done_seen = 0;
        ne_valid_from = far_cycle;
      end
    end

    // MBIST mode pin
    if (mbist_mode !== mbist_level) begin
      mbist_level = mbist_mode;
      if (mbist_level) begin
        mbist_rise_edge = cycle;
        mbist_window = 1;
        mbist_done_seen = 0;
        deq_ready_expected = 0;
        ne_valid_from = far_cycle;
      end else begin
        mbist_fall_edge = cycle;
        // a pulse that ends inside the drain leaves the queues intact
        if (mbist_fall_edge - mbist_rise_edge > 12) clear_model();
      end
    end
    if (checks_on && mbist_level && mbist_done_last && !mbist_done && !mbist_restarting && !core_reset_active) fail("mbist_done fell in MBIST mode");
    if (mbist_level && mbist_done && !mbist_done_last && !mbist_done_seen) begin
      mbist_done_seen = 1;
      mbist_cycles = cycle - mbist_rise_edge;
    end
    mbist_done_last = mbist_done;
    if (mbist_window && !mbist_level && cycle >= mbist_fall_edge + 16) begin
      mbist_window = 0;
      if (checks_on && (enq_ready != 4'b1111 || !deq_req_ready)) fail("ports not ready 16 cycles after MBIST exit");
      ne_valid_from = cycle + 12;
      last_transfer_edge = cycle;
    end

    // port checks
    if (checks_on) begin
      bit in_reset;
      in_reset = (core_reset_active && cycle >= core_reset_edge + 2) || (!core_reset_active && cycle <= core_release_edge + 1);
      if (enq_ready != 4'b0000 && enq_ready != 4'b1111) fail($sformatf("enqueue ready differs between ports: %b", enq_ready));
      if (in_reset && (enq_ready != 4'b0000 || deq_req_ready)) fail("port ready during the core reset");
      if (!core_reset_active && cycle == core_release_edge + 2 && !mbist_level && !mbist_window) begin
        if (enq_ready != 4'b1111 || !deq_req_ready) fail("ports not ready in the first cycle after the core reset");
      end
      if (in_reset && cycle >= core_reset_edge + 3) begin
        if (deq_rsp_valid) fail("response during the core reset");
        if (nonempty != 0) fail("nonempty set during the core reset");
        if (mbist_done || mbist_fail) fail("mbist_done or mbist_fail set during the core reset");
      end
      if (mbist_window && ((mbist_level && cycle >= mbist_rise_edge + 4) || (!mbist_level && cycle <= mbist_fall_edge + 1))) begin
        if (enq_ready != 4'b0000 || deq_req_ready) fail("port ready in MBIST mode");
      end
      functional = !core_reset_active && cycle >= core_release_edge + 2 && !mbist_window;
      if (deq_ready_expected && !deq_req_ready && functional) fail("dequeue ready low outside reset and MBIST mode");
      if (functional && deq_req_ready) deq_ready_expected = 1;
      if (!mbist_level && cycle >= mbist_fall_edge + 4 && (mbist_done || mbist_fail)) fail("mbist_done or mbist_fail high outside MBIST mode");
      if (mbist_level && mbist_fail !== (mbist_done && mbist_fail_expected)) begin
        fail($sformatf("mbist_fail %b with mbist_done %b", mbist_fail, mbist_done));
      end
      if (!deq_rsp_valid && (deq_rsp_mask != 0 || deq_rsp_error != 0 || deq_rsp_data != 0)) fail("response fields not zero without deq_rsp_valid");
    end

    // taken entries and requests
    quiet = cycle - last_transfer_edge > 128;
    for (int p = 0; p < 4; p++) begin
      if (accepted[p]) begin
        add_entry(int'(enq_queue[p]), enq_entry[p]);
        enq_entries_seen++;
      end
    end
    if (quiet && accepted != 0) begin
      bit fits;
      fits = 1;
      for (int p = 0; p < 4; p++) begin
        if (accepted[p] && model_queue[enq_queue[p]].size() > limit_model[enq_queue[p]]) fits = 0;
      end
      if (fits) begin
        for (int p = 0; p < 4; p++) begin
          if (accepted[p]) begin
            int q;
            q = int'(enq_queue[p]);
            foreach (model_queue[q][i]) begin
              if (model_queue[q][i].accept_cycle == cycle) model_queue[q][i].sure = 1'b1;
            end
            sure_total[q] = accepted_total[q];
          end
        end
        sure_entries_seen += $countones(accepted);
      end
    end
    if (deq_accepted) begin
      request_t request;
      request.queue = deq_req_queue;
      request.accept_cycle = cycle;
      pending.push_back(request);
      outstanding[deq_req_queue]++;
      deq_requests_seen++;
    end
    if (accepted != 0 || deq_accepted) last_transfer_edge = cycle;

    // responses
    if (checks_on && deq_rsp_valid) begin
      if (pending.size() == 0) begin
        fail($sformatf("response for queue %0d without a request", deq_rsp_queue));
      end else begin
        request_t request;
        request = pending.pop_front();
        if (cycle - request.accept_cycle != longint'(LATENCY)) begin
          fail($sformatf("response after %0d cycles", cycle - request.accept_cycle));
        end
        if (int'(cycle - request.accept_cycle) > max_latency) max_latency = int'(cycle - request.accept_cycle);
        check_response(request);
      end
    end
    while (pending.size() > 0 && cycle > pending[0].accept_cycle + longint'(LATENCY)) begin
      fail($sformatf("no response to the request for queue %0d of cycle %0d", pending[0].queue, pending[0].accept_cycle));
      void'(pending.pop_front());
    end

    // the response due in cycle R is still delivered
    if (checks_on && core_reset_active && cycle == core_reset_edge + 2 && !deq_rsp_valid) begin
      if (pending.size() > 0 && pending[0].accept_cycle + longint'(LATENCY) == cycle) fail("response due in the first reset cycle not delivered");
    end

    // everything in the block is lost once the synchronized reset acts
    if (core_reset_active && !core_reset_cleared && cycle >= core_reset_edge + 2) begin
      core_reset_cleared = 1;
      clear_model();
      reset_registers_model();
    end

    // Non-empty bitmap. The sample of cycle e shows the queues in cycle e-1, whose head
    // depends on requests up to e-3, so it is judged five cycles late, once those are answered.
    nonempty_history[4'(cycle)] = nonempty;
    for (int q = 0; q < QUEUES; q++) begin
      accepted_history[q][4'(cycle)] = accepted_total[q];
      sure_history[q][4'(cycle)] = sure_total[q];
    end
    if (cycle >= 20) begin
      longint judged;
      logic [31:0] may_be_set;
      logic [31:0] must_be_set;
      logic [31:0] sample;
      judged = cycle - 5;
      for (int q = 0; q < QUEUES; q++) begin
        longint lower;
        lower = sure_history[q][4'(cycle - 11)];
        if (visible_known[q] > lower) lower = visible_known[q];
        may_be_set[q] = accepted_history[q][4'(cycle - 11)] > dequeued_total[q];
        must_be_set[q] = lower > dequeued_total[q];
      end
      if (checks_on && judged >= ne_valid_from) begin
        sample = nonempty_history[4'(judged)];
        if ((sample & ~may_be_set) != 0) fail($sformatf("nonempty %08h set for empty queues %08h", sample, sample & ~may_be_set));
        if ((~sample & must_be_set) != 0) fail($sformatf("nonempty %08h clear for queues %08h with visible entries", sample, ~sample & must_be_set));
      end
    end

    // ingress
    for (int p = 0; p < 4; p++) begin
      next_valid[p] = enq_valid[p];
      next_queue[p] = enq_queue[p];
      next_entry[p] = enq_entry[p];
      if (!enq_valid[p] || accepted[p] || (enq_script[p].size() == 0 && enq_drop_rate > 0 && rng.chance(enq_drop_rate))) begin
        next_valid[p] = 1'b0;
        if (enq_script[p].size() > 0) begin
          item_t item;
          item = enq_script[p].pop_front();
          next_valid[p] = 1'b1;
          next_queue[p] = 5'(item.queue);
          next_entry[p] = item.entry;
        end else if (enq_rate > 0 && rng.chance(enq_rate)) begin
          int q;
          q = pick_from_set(enq_queue_set);
          if (q >= 0) begin
            next_valid[p] = 1'b1;
            next_queue[p] = 5'(q);
            next_entry[p] = 24'(rng.next());
          end
        end
      end
    end

    // egress
    next_deq_valid = deq_req_valid;
    next_deq_queue = deq_req_queue;
    if (!deq_req_valid || deq_accepted) begin
      int q;
      q = -1;
      case (deq_mode)
        DEQ_FIXED: q = deq_fixed_queue;
        DEQ_SCRIPT: if (deq_script.size() > 0) q = deq_script.pop_front();
        DEQ_RANDOM: if (rng.chance(deq_rate)) q = pick_from_set(deq_queue_set);
        DEQ_EGRESS: begin
          logic [31:0] backlog;
          for (int i = 0; i < QUEUES; i++) backlog[i] = nonempty[i] && (model_queue[i].size() >= 4 * (outstanding[i] + 1));
          q = pick_from_set(backlog);
          if (q < 0) q = pick_from_set(nonempty);
        end
        DEQ_DRAIN: begin
          logic [31:0] backlog;
          for (int i = 0; i < QUEUES; i++) backlog[i] = model_queue[i].size() > 4 * outstanding[i];
          q = pick_from_set(backlog);
        end
        default: q = -1;
      endcase
      next_deq_valid = q >= 0;
      if (q >= 0) next_deq_queue = 5'(q);
    end

    enq_valid <= next_valid;
    for (int p = 0; p < 4; p++) begin
      enq_queue[p] <= next_queue[p];
      enq_entry[p] <= next_entry[p];
    end
    deq_req_valid <= next_deq_valid;
    deq_req_queue <= next_deq_queue;
  end

  // fabric-side checks
  int fab_low_edges;
  longint fab_edges;
  longint last_reset_change_fab;
  bit ahb_relaxed;

  always @(posedge fab_clk) begin : fab_side
    fab_edges++;
    if (!fab_rst_n) fab_low_edges++;
    else fab_low_edges = 0;
    if (checks_on && !ahb_data_phase && !(fab_low_edges > 0 && fab_low_edges <= 3)) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail("AHB subordinate not ready and OKAY without a transfer");
    end
  end

  always @(core_rst_n or fab_rst_n) begin
    last_reset_change_fab = fab_edges;
    ahb_relaxed = 1;
  end

  // AHB-Lite manager
  //
  // other_wait >= 0 puts a transfer to another subordinate ahead of ours, with that many wait
  // states, so that our address phase is presented while that subordinate drives ahb_hready.

  function automatic int pick_other_wait();
    case (rng.below(8))
      5: return 0;
      6: return 1;
      7: return 3;
      default: return -1;
    endcase
  endfunction

  task automatic ahb_bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_data_phase = 1'b0;
    other_ready = 1'b1;
  endtask

  // Inputs change a quarter period after the edge. A process resumed by an edge in Verilator
  // commits its assignments before the design samples that edge, so driving at the edge races.
  task automatic fab_step();
    @(posedge fab_clk);
  endtask

  task automatic fab_drive_point();
    #(fab_period_ns * 0.25);
  endtask

  int ahb_last_waits;
  int okay_waits_most;
  int okay_waits_most_relaxed;
  bit ahb_start_now;

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] write_data, input int other_wait,
                              output logic [31:0] read_data, output bit error, output bit aborted);
    int waited;
    bit error_first;
    longint started;
    read_data = '0;
    error = 0;
    aborted = 0;
    error_first = 0;
    if (!ahb_start_now) begin
      fab_step();
      fab_drive_point();
    end
    ahb_start_now = 0;
    started = fab_edges;

    if (other_wait >= 0) begin
      ahb_hsel = 1'b0;
      ahb_htrans = HTRANS_NONSEQ;
      ahb_haddr = 12'(rng.next());
      ahb_hwrite = 1'(rng.next());
      ahb_hsize = 3'd2;
      fab_step();
      fab_drive_point();
      other_ready = (other_wait == 0);
      for (int w = 0; w < other_wait; w++) begin
        ahb_hsel = 1'b1;
        ahb_htrans = HTRANS_NONSEQ;
        ahb_haddr = address;
        ahb_hwrite = write;
        ahb_hsize = size;
        ahb_hwdata = rng.next();
        fab_step();
        fab_drive_point();
        other_ready = (w + 1 == other_wait);
      end
    end

    // address phase, SEQ served like NONSEQ
    ahb_hsel = 1'b1;
    ahb_htrans = rng.chance(25) ? 2'b11 : HTRANS_NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hwdata = rng.next();
    fab_step();
    if (!fab_rst_n) begin
      aborted = 1;
      ahb_bus_idle();
      return;
    end
    fab_drive_point();

    // data phase, with IDLE or BUSY offered on the address lines meanwhile
    ahb_htrans = rng.chance(30) ? 2'b01 : HTRANS_IDLE;
    ahb_hsel = 1'(rng.next());
    ahb_haddr = 12'(rng.next());
    ahb_hwrite = 1'(rng.next());
    ahb_hwdata = write ? write_data : rng.next();
    ahb_data_phase = 1'b1;
    other_ready = 1'b1;
    waited = 0;
    forever begin
      fab_step();
      if (!fab_rst_n) begin
        aborted = 1;
        break;
      end
      if (ahb_hreadyout) begin
        read_data = ahb_hrdata;
        error = ahb_hresp;
        if (error && !error_first) fail($sformatf("AHB ERROR at %03h without its first cycle", address));
        break;
      end
      if (ahb_hresp) error_first = 1;
      else if (error_first) fail($sformatf("AHB ERROR at %03h: first cycle not followed by the second", address));
      waited++;
      if (waited > 400) begin
        fail($sformatf("AHB transfer at %03h never completed", address));
        aborted = 1;
        break;
      end
    end
    if (fab_rst_n) fab_drive_point();
    ahb_bus_idle();
    ahb_last_waits = waited;

    // wait states: 16 normally, 40 for the first transfer after a reset
    if (!aborted && !error) begin
      if (ahb_relaxed && waited > okay_waits_most_relaxed) okay_waits_most_relaxed = waited;
      if (!ahb_relaxed && waited > okay_waits_most) okay_waits_most = waited;
      if (waited > (ahb_relaxed ? 40 : 16)) fail($sformatf("AHB transfer at %03h took %0d wait states", address, waited));
      if (started > last_reset_change_fab + 20) ahb_relaxed = 0;
    end
    if (error) ahb_relaxed = 1;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value, output bit error);
    bit aborted;
    ahb_transfer(0, address, 3'd2, '0, pick_other_wait(), value, error, aborted);
    if (aborted) error = 1;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    bit aborted;
    ahb_transfer(1, address, 3'd2, value, pick_other_wait(), unused, error, aborted);
    if (error || aborted) fail($sformatf("AHB write of %08h to %03h failed", value, address));
    else if (address >= REG_QLIMIT && address < REG_QCOUNT) begin
      int limit;
      limit = int'(value[7:0]);
      if (limit > CAP) limit = CAP;
      else if (limit > 0 && limit < 4) limit = 4;
      limit_model[5'((address - REG_QLIMIT) >> 2)] = limit;
    end
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    bit error;
    reg_read(address, value, error);
    if (error) fail($sformatf("AHB read of %03h got ERROR", address));
    else if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, value, expected, mask));
    end
  endtask

  task automatic reg_value(input logic [11:0] address, output logic [31:0] value);
    bit error;
    reg_read(address, value, error);
    if (error) fail($sformatf("AHB read of %03h got ERROR", address));
  endtask

  logic [11:0] unmapped_addresses [9] = '{12'h00c, 12'h014, 12'h01c, 12'h050, 12'h0fc, 12'h288, 12'h2fc, 12'h400, 12'hffc};

  // sequencing tasks
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_fab(input int count);
    repeat (count) @(posedge fab_clk);
  endtask

  task automatic wait_ports_ready(input int timeout);
    int waited;
    waited = 0;
    while (!(enq_ready == 4'b1111 && deq_req_ready)) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout) begin
        fail("ports did not become ready");
        return;
      end
    end
  endtask

  task automatic stop_ingress(input int timeout);
    int waited;
    enq_rate = 0;
    waited = 0;
    while (enq_valid != 4'b0000 || enq_script[0].size() + enq_script[1].size() + enq_script[2].size() + enq_script[3].size() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout) begin
        fail("ingress could not place its entries");
        for (int p = 0; p < 4; p++) enq_script[p].delete();
        return;
      end
    end
  endtask

  task automatic stop_egress();
    deq_mode = DEQ_OFF;
    deq_script.delete();
    while (deq_req_valid || pending.size() != 0) @(posedge core_clk);
    wait_cycles(2);
  endtask

  // Egress runs while the ingress finishes, because a set for a queue at its limit waits for
  // the dequeue side to make room.
  task automatic drain(input int timeout);
    int waited;
    deq_mode = DEQ_DRAIN;
    stop_ingress(timeout);
    waited = 0;
    while (!model_empty()) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout) begin
        fail("queues did not drain");
        break;
      end
    end
    stop_egress();
    wait_cycles(20);
  endtask

  task automatic push_item(input int port, input int queue);
    item_t item;
    item.queue = queue;
    item.entry = 24'(rng.next());
    enq_script[port].push_back(item);
  endtask

  task automatic check_counts();
    for (int q = 0; q < QUEUES; q++) begin
      reg_check(word_address(REG_QCOUNT, q), 32'(model_queue[q].size()), 32'h0000_00ff);
    end
  endtask

  task automatic check_ecc_counters();
    for (int b = 0; b < 4; b++) begin
      reg_check(word_address(REG_ECC_CORR, b), 32'(ecc_corr_expected[b]), 32'h0000_ffff);
      reg_check(word_address(REG_ECC_UNCORR, b), 32'(ecc_uncorr_expected[b]), 32'h0000_ffff);
    end
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b0;
    wait_cycles(cycles);
    #(core_period_ns * 0.4);
    core_rst_n = 1'b1;
  endtask

  // register transfers are served normally from 12 fab_clk cycles after the core reset
  task automatic wait_after_core_reset();
    wait_ports_ready(400);
    wait_fab(10);
  endtask

  task automatic fab_reset_pulse(input int fab_cycles);
    @(posedge fab_clk);
    #(fab_period_ns * 0.3);
    fab_rst_n = 1'b0;
    ahb_bus_idle();
    wait_fab(fab_cycles);
    #(fab_period_ns * 0.2);
    fab_rst_n = 1'b1;
  endtask

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    wait_cycles(4);
    checks_on = 1;
    wait_cycles(12);
    #(core_period_ns * 0.3);
    fab_rst_n = 1'b1;
    #(core_period_ns * 0.3);
    core_rst_n = 1'b1;
    wait_after_core_reset();
  endtask

  // tests

  task automatic print_figure(input string name, input longint value);
    $display("FIGURE %s %0d", name, value);
  endtask

  function automatic int queue_with_tail_in(input int bank, input int avoid);
    int start;
    start = int'(rng.below(QUEUES));
    for (int i = 0; i < QUEUES; i++) begin
      int q;
      q = (start + i) % QUEUES;
      if (q != avoid && bank_of(q, int'(accepted_total[q] % 256)) == bank && model_queue[q].size() < 150) return q;
    end
    return -1;
  endfunction

  task automatic ecc_arm(input int bank, input int mode);
    logic [31:0] value;
    value = 32'((mode << 4) | bank);
    reg_write(REG_ECC_INJECT, value);
    reg_check(REG_ECC_INJECT, value | 32'h100, 32'h0000_0133);
    inject_pending_mode = mode;
    inject_pending_bank = bank;
  endtask

  task automatic ecc_wait_taken(input int bank, input int mode);
    stop_ingress(200);
    wait_cycles(20);
    if (inject_pending_mode != 0) fail("no entry was written to the armed bank");
    reg_check(REG_ECC_INJECT, 32'((mode << 4) | bank), 32'h0000_0133);
  endtask

  task automatic wait_requests_done(input int timeout);
    int waited;
    waited = 0;
    while (deq_script.size() != 0 || deq_req_valid || pending.size() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout) begin
        fail("dequeue requests did not complete");
        return;
      end
    end
  endtask

  task automatic mbist_set_mode(input bit level);
    @(posedge core_clk);
    #(core_period_ns * 0.45);
    mbist_mode = level;
  endtask

  task automatic wait_mbist_done(input int timeout);
    int waited;
    waited = 0;
    while (!mbist_done) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout) begin
        fail("mbist_done did not rise");
        return;
      end
    end
  endtask

  // fail_index: -1 every macro passes, 0..31 bank macro 8b+m, 32 and 33 the page-table macros
  task automatic check_mbist_results(input int fail_index, input int fail_address);
    for (int i = 0; i < 34; i++) begin
      logic [11:0] address;
      logic [31:0] mask;
      address = i < 32 ? word_address(REG_MBIST_MACRO, i) : word_address(REG_MBIST_PT, i - 32);
      mask = i < 32 ? 32'h8000_00ff : 32'h8000_007f;
      if (i == fail_index) reg_check(address, 32'h8000_0000 | 32'(fail_address), mask);
      else reg_check(address, 32'h0, 32'h8000_0000);
    end
  endtask

  task automatic run_mbist_from_pin();
    mbist_set_mode(1'b1);
    wait_cycles(400);
    reg_check(REG_STATUS, 32'h3, 32'hf);
    wait_mbist_done(MBIST_LIMIT + 500);
    wait_cycles(2);
    if (mbist_cycles < 0) fail("mbist cycles not measured");
    else begin
      print_figure("mbist_cycles", mbist_cycles);
      if (mbist_cycles > longint'(MBIST_LIMIT)) fail($sformatf("MBIST took %0d cycles", mbist_cycles));
      if (mbist_cycles < longint'(MARCH_CYCLES)) fail($sformatf("MBIST done after only %0d cycles", mbist_cycles));
    end
    if (mbist_fail) fail("mbist_fail with every macro good");
    if (pending.size() != 0) fail("requests still open in MBIST mode");
    reg_check(REG_STATUS, 32'h5, 32'hf);
    check_mbist_results(-1, 0);
  endtask

  task automatic leave_mbist();
    mbist_set_mode(1'b0);
    wait_ports_ready(1000);
    wait_cycles(40);
  endtask

  // sustained uniform traffic, then an idle window
  task automatic test_workload();
    longint start_cycle;
    longint enq_start;
    longint deq_start;
    longint window;
    longint idle_edges;
    longint idle_accesses;
    longint idle_gated;
    longint load_gated;
    power_on_reset();
    enq_queue_set = '1;
    enq_rate = 100;
    deq_mode = DEQ_EGRESS;
    wait_cycles(1500);

    start_cycle = cycle;
    enq_start = enq_entries_seen;
    deq_start = deq_entries_seen;
    print_figure("load_start_ns", longint'($realtime));
    wait_cycles(10000);
    window = cycle - start_cycle;
    load_gated = qm_sram_fault_pkg::gated_edges;
    print_figure("load_end_ns", longint'($realtime));
    print_figure("enq_per_kcycle", (enq_entries_seen - enq_start) * 1000 / window);
    print_figure("deq_per_kcycle", (deq_entries_seen - deq_start) * 1000 / window);

    drain(6000);
    check_counts();
    wait_cycles(50);
    print_figure("idle_start_ns", longint'($realtime));
    idle_edges = qm_sram_fault_pkg::bank_macro_edges;
    idle_accesses = qm_sram_fault_pkg::macro_accesses;
    idle_gated = qm_sram_fault_pkg::gated_edges;
    wait_cycles(3000);
    print_figure("idle_end_ns", longint'($realtime));
    if (nonempty != 0) fail("nonempty set in the idle window");

    // With no traffic the root gates hold every bank's clock, and no macro is enabled.
    if (qm_sram_fault_pkg::bank_macro_edges != idle_edges) begin
      fail($sformatf("bank clocks ran in the idle window (%0d macro clock edges)",
                     qm_sram_fault_pkg::bank_macro_edges - idle_edges));
    end
    if (qm_sram_fault_pkg::macro_accesses != idle_accesses) begin
      fail($sformatf("macros enabled in the idle window (%0d accesses)",
                     qm_sram_fault_pkg::macro_accesses - idle_accesses));
    end

    // The top's datapath gates are shut as well, and the gates inside a bank sit behind its root
    // gate. Only the bench's own clock-gate model counts edges, so the check is asked for with
    // +gate_counts where that model is built in, and it must have seen the load's edges.
    if ($test$plusargs("gate_counts")) begin
      if (load_gated == 0) fail("no gated clock edge counted under load");
      if (qm_sram_fault_pkg::gated_edges != idle_gated) begin
        fail($sformatf("clock gates open in the idle window (%0d gated clock edges, last at %s)",
                       qm_sram_fault_pkg::gated_edges - idle_gated, qm_sram_fault_pkg::last_gate));
      end
    end
  endtask

  // Pages go out lowest first, so from a core reset a bank hands out its pages in order while
  // none is freed. Every queue but two is filled to the cap and queue z to 100 entries, which
  // leaves pages 0 to 121 of the bank in use. Queue y then takes page 122 for its slot 2, and is
  // dequeued up to that slot. With y still named on the request port, the free port shows page
  // 122 without free_valid, and z's next page in the bank, which it fills, must be 123.
  task automatic page_at_free_port(input int bank);
    int y;
    int z;
    core_reset_pulse(4);
    wait_after_core_reset();
    y = (bank + 2) % 4;
    z = (bank + 1) % 4;
    for (int i = 0; i < CAP; i++) begin
      for (int q = 0; q < QUEUES; q++) begin
        if (q != y && (q != z || i < 100)) push_item((q + i) % 4, q);
      end
    end
    stop_ingress(20000);
    wait_cycles(50);
    for (int i = 0; i < 48; i++) push_item(i % 4, y);
    stop_ingress(500);
    wait_cycles(50);
    for (int i = 0; i < 8; i++) deq_script.push_back(y);
    deq_mode = DEQ_SCRIPT;
    wait_requests_done(200);
    deq_mode = DEQ_OFF;
    if (deq_req_queue != 5'(y)) fail("request port no longer names the queue at page 122");
    for (int i = 100; i < 208; i++) push_item(i % 4, z);
    stop_ingress(2000);
    wait_cycles(50);
    check_counts();
    drain(20000);
  endtask

  // R1 and R2: reset with idle banks, every queue at the cap, then traffic at the cap
  task automatic test_capacity();
    logic [31:0] value;
    power_on_reset();
    for (int i = 0; i < 40; i++) push_item(i % 4, 1);
    for (int i = 0; i < 20; i++) push_item(i % 4, 6);
    for (int i = 0; i < 33; i++) push_item(i % 4, 11);
    stop_ingress(1000);
    deq_script = '{1, 1, 1, 1, 1, 6, 11};
    deq_mode = DEQ_SCRIPT;
    wait_requests_done(200);
    deq_mode = DEQ_OFF;
    wait_cycles(100);
    core_reset_pulse(10);
    wait_after_core_reset();
    wait_cycles(10);

    for (int i = 0; i < CAP; i++) begin
      for (int q = 0; q < QUEUES; q++) push_item(q % 4, q);
    end
    stop_ingress(20000);
    wait_cycles(50);
    check_counts();
    if (nonempty != 32'hffff_ffff) fail("nonempty not set for every queue at the cap");

    // entries above the cap wait in the skid buffers
    push_item(0, 0);
    push_item(1, 13);
    stop_ingress(100);
    wait_cycles(200);
    reg_check(word_address(REG_QCOUNT, 0), CAP, 32'hff);
    reg_check(word_address(REG_QCOUNT, 13), CAP, 32'hff);
    reg_value(word_address(REG_LIMIT_HOLD, 0), value);
    if (value < 150) fail($sformatf("LIMIT_HOLD0 %0d at the cap", value));
    reg_value(word_address(REG_LIMIT_HOLD, 1), value);
    if (value < 150) fail($sformatf("LIMIT_HOLD1 %0d at the cap", value));

    // dequeue and enqueue at the cap
    enq_queue_set = '1;
    enq_rate = 100;
    deq_mode = DEQ_EGRESS;
    wait_cycles(3000);
    drain(20000);
    check_counts();
    for (int p = 0; p < 4; p++) reg_write(word_address(REG_LIMIT_HOLD, p), 0);
    for (int p = 0; p < 4; p++) reg_check(word_address(REG_LIMIT_HOLD, p), 0, '1);

    // Every page came back: fill again, queue 31 last. A queue at the cap holds all sixteen slots
    // with its next page, so the banks end with every page in use, and the last pages that queue
    // 31 needs for its entries are the last free pages of their banks.
    for (int i = 0; i < CAP; i++) begin
      for (int q = 0; q < QUEUES - 1; q++) push_item((q + i) % 4, q);
    end
    for (int i = 0; i < CAP; i++) push_item(i % 4, QUEUES - 1);
    stop_ingress(20000);
    wait_cycles(50);
    check_counts();
    drain(20000);

    page_at_free_port(1);
  endtask

  // R3, R5 and R6: shallow queue, deep queue, same-bank page crossings
  task automatic test_pages();
    power_on_reset();

    // eight queues whose next slots all map to bank 2 cross in two cycles
    for (int i = 0; i < 15; i++) begin
      for (int p = 0; p < 4; p++) begin
        push_item(p, 4 * p);
        push_item(p, 16 + 4 * p);
      end
    end
    stop_ingress(1000);
    wait_cycles(30);
    for (int p = 0; p < 4; p++) begin
      push_item(p, 4 * p);
      push_item(p, 16 + 4 * p);
    end
    stop_ingress(1000);
    for (int i = 0; i < 49; i++) begin
      for (int p = 0; p < 4; p++) begin
        push_item(p, 4 * p);
        push_item(p, 16 + 4 * p);
      end
    end
    stop_ingress(3000);
    wait_cycles(30);
    check_counts();
    drain(3000);

    // the same with queues at slot 1, whose crossings also land in one bank
    for (int i = 0; i < 31; i++) begin
      for (int p = 0; p < 4; p++) push_item(p, 4 * p + 3);
    end
    stop_ingress(1000);
    wait_cycles(30);
    for (int i = 0; i < 40; i++) begin
      for (int p = 0; p < 4; p++) push_item(p, 4 * p + 3);
    end
    stop_ingress(1000);
    drain(3000);

    // shallow queue fed four a cycle with a dequeue waiting on it
    enq_queue_set = 32'h1 << 5;
    deq_mode = DEQ_FIXED;
    deq_fixed_queue = 5;
    enq_rate = 100;
    wait_cycles(1500);
    enq_rate = 60;
    wait_cycles(800);
    enq_rate = 20;
    wait_cycles(400);
    drain(3000);

    // deep queue drained through page-table fetches
    for (int i = 0; i < 200; i++) push_item(i % 4, 9);
    stop_ingress(1000);
    wait_cycles(30);
    check_counts();
    deq_mode = DEQ_FIXED;
    deq_fixed_queue = 9;
    wait_cycles(80);
    drain(1000);

    // deep queue with its tail still moving
    for (int i = 0; i < 180; i++) push_item(i % 4, 22);
    stop_ingress(1000);
    enq_queue_set = 32'h1 << 22;
    enq_rate = 30;
    deq_mode = DEQ_RANDOM;
    deq_queue_set = 32'h1 << 22;
    deq_rate = 40;
    wait_cycles(800);
    drain(2000);
    deq_queue_set = '1;
    enq_queue_set = '1;
    check_counts();
  endtask

  int reset_error_waits;

  // wait states before ERROR during a core reset, counting the first ERROR cycle out
  task automatic check_reset_error(input string what, input bit error, input bit aborted, input bit after_fabric_reset);
    int bound;
    bound = after_fabric_reset ? RESET_ERROR_WAITS_FIRST : RESET_ERROR_WAITS;
    if (aborted || !error) fail($sformatf("%s during the core reset: no ERROR", what));
    else begin
      if (ahb_last_waits - 1 > reset_error_waits) reset_error_waits = ahb_last_waits - 1;
      if (ahb_last_waits - 1 > bound) fail($sformatf("%s during the core reset: ERROR after %0d wait states", what, ahb_last_waits - 1));
    end
  endtask

  // A write of QLIMIT2 or ECC_INJECT right behind a read of QLIMIT1, after lead idle fabric
  // cycles. The fabric reset falls 100 ps after the cut-th edge of the write's data phase (0 is
  // the address phase's own edge) and holds for four edges, and the manager in reset drives
  // reset_data on ahb_hwdata.
  task automatic write_cut_by_fabric_reset(input logic [11:0] address, input logic [31:0] write_data,
                                           input logic [31:0] reset_data, input int lead, input int cut);
    logic [31:0] unused;
    reg_value(word_address(REG_QLIMIT, 1), unused);
    if (lead > 0) begin
      wait_fab(lead);
      fab_drive_point();
    end

    // address phase
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_hwdata = rng.next();
    fab_step();

    // data phase, cut by the reset
    #0.05;
    ahb_hwdata = write_data;
    if (cut > 0) begin
      ahb_hsel = 1'b0;
      ahb_htrans = HTRANS_IDLE;
      ahb_data_phase = 1'b1;
      wait_fab(cut);
      #0.05;
      if (ahb_hreadyout) fail($sformatf("write at %03h ended before the fabric reset %0d edges into its data phase", address, cut));
    end
    #0.05;
    fab_rst_n = 1'b0;
    ahb_bus_idle();
    ahb_hwdata = reset_data;
    wait_fab(4);
    #(fab_period_ns * 0.2);
    fab_rst_n = 1'b1;
  endtask

  // Called at a drive point. The next fabric edge takes the transfer's address phase, and the
  // core reset pin falls half a core period before it and holds for four core cycles.
  task automatic transfer_at_core_reset(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                        output bit error, output bit aborted);
    logic [31:0] unused;
    ahb_start_now = 1;
    fork
      ahb_transfer(write, address, 3'd2, write_data, -1, unused, error, aborted);
      begin
        #(fab_period_ns * 0.75 - core_period_ns * 0.5);
        core_rst_n = 1'b0;
        wait_cycles(4);
        #(core_period_ns * 0.4);
        core_rst_n = 1'b1;
      end
    join
  endtask

  // R4 and R7: each reset alone, in mid-traffic and mid-transfer
  task automatic test_resets();
    logic [7:0] previous;
    logic [31:0] value;
    bit error;
    bit aborted;
    power_on_reset();
    enq_queue_set = 32'hffff_0000;
    enq_rate = 100;
    deq_mode = DEQ_EGRESS;
    for (int q = 0; q < 16; q++) reg_write(word_address(REG_QLIMIT, q), 32'h20 + q);
    wait_cycles(200);

    // core reset during a register read
    fork
      ahb_transfer(0, word_address(REG_QLIMIT, 3), 3'd2, '0, -1, value, error, aborted);
      begin
        wait_fab(2);
        @(posedge core_clk);
        #(core_period_ns * 0.3);
        core_rst_n = 1'b0;
      end
    join
    if (aborted) fail("read across the core reset did not complete");
    else if (!error && value[7:0] != 8'h23) fail($sformatf("read across the core reset returned %08h", value));
    wait_fab(10);

    // every transfer during the core reset gets ERROR, also one that meets the wait after an
    // earlier ERROR, or one that follows a fabric reset
    ahb_transfer(0, REG_ID, 3'd2, '0, -1, value, error, aborted);
    check_reset_error("read", error, aborted, 0);
    ahb_transfer(1, word_address(REG_QLIMIT, 4), 3'd2, 32'h99, 0, value, error, aborted);
    check_reset_error("write", error, aborted, 0);
    ahb_transfer(0, word_address(REG_QCOUNT, 20), 3'd2, '0, 1, value, error, aborted);
    check_reset_error("read", error, aborted, 0);
    for (int gap = 0; gap < 22; gap++) begin
      if (gap == 0) ahb_start_now = 1;
      else wait_fab(gap - 1);
      ahb_transfer(1'(gap), word_address(REG_QLIMIT, 4), 3'd2, 32'h99, -1, value, error, aborted);
      check_reset_error($sformatf("transfer %0d fabric cycles after an ERROR", gap), error, aborted, 0);
    end
    for (int k = 0; k < 3; k++) begin
      fab_reset_pulse(4);
      if (k > 0) wait_fab(k * 3);
      else ahb_start_now = 1;
      ahb_transfer(1'(k), word_address(REG_QLIMIT, 4), 3'd2, 32'h99, -1, value, error, aborted);
      check_reset_error("transfer after a fabric reset", error, aborted, 1);
    end
    $display("wait states before a core-reset ERROR: at most %0d", reset_error_waits);
    wait_cycles(20);

    // a transfer in the first cycle after the core reset ends
    @(posedge core_clk);
    #(core_period_ns * 0.4);
    core_rst_n = 1'b1;
    ahb_start_now = 1;
    ahb_transfer(0, word_address(REG_QLIMIT, 3), 3'd2, '0, -1, value, error, aborted);
    if (aborted) fail("read after the core reset did not complete");
    else if (!error && value[7:0] != 8'(CAP)) fail($sformatf("QLIMIT3 %08h right after the core reset", value));
    wait_fab(40);
    reg_check(word_address(REG_QLIMIT, 3), CAP, 32'hff);
    reg_check(word_address(REG_QLIMIT, 4), CAP, 32'hff);
    reg_check(REG_ID, ID_VALUE, '1);
    wait_cycles(300);

    // short core resets with valid held on every port
    core_reset_pulse(4);
    wait_ports_ready(400);
    wait_cycles(100);
    core_reset_pulse(5);
    wait_ports_ready(400);
    wait_cycles(200);

    // A read or a write issued from the start of a short core reset to six fabric cycles after
    // the pin rises ends OKAY with its own data or ERROR with no effect, and the next transfer
    // is served normally.
    previous = CAP;
    for (int k = 0; k < 24; k++) begin
      bit write;
      logic [31:0] written;
      write = k % 2 == 1;
      written = 32'h40 + k;
      fork
        core_reset_pulse(4 + k % 3);
        begin
          @(posedge core_clk);
          #(core_period_ns * 0.5);
          if (k / 2 > 0) wait_fab(k / 2);
          ahb_transfer(write, word_address(REG_QLIMIT, 9), 3'd2, written, -1, value, error, aborted);
        end
      join
      if (aborted) fail($sformatf("transfer %0d fabric cycles into the core reset did not complete", k / 2));
      else if (!write && !error && value[7:0] != 8'(CAP) && value[7:0] != previous) begin
        fail($sformatf("read %0d fabric cycles into the core reset returned %08h", k / 2, value));
      end
      wait_after_core_reset();
      reg_check(REG_ID, ID_VALUE, '1);
      reg_value(word_address(REG_QLIMIT, 9), value);
      if (write && error && value[7:0] != 8'(CAP)) fail($sformatf("write answered ERROR left QLIMIT9 at %08h", value));
      if (value[7:0] != 8'(CAP) && value[7:0] != written[7:0]) fail($sformatf("QLIMIT9 %08h after a transfer into the core reset", value));
      previous = value[7:0];
    end
    wait_cycles(100);

    // core reset with a write outstanding: the write is never performed afterwards
    fork
      ahb_transfer(1, word_address(REG_QLIMIT, 7), 3'd2, 32'h55, -1, value, error, aborted);
      begin
        wait_fab(3);
        core_reset_pulse(30);
      end
    join
    wait_after_core_reset();
    reg_check(word_address(REG_QLIMIT, 7), CAP, 32'hff);
    wait_cycles(100);

    // Both resets as at power-up, then a write of QLIMIT0 whose address phase meets a short core
    // reset while the fabric side still waits after its own reset. The core-reset flag can come
    // and go inside that wait, and the write must still end ERROR or be cleared by the reset.
    stop_ingress(400);
    for (int edge_count = 4; edge_count <= 16; edge_count++) begin
      ahb_bus_idle();
      fab_rst_n = 1'b0;
      core_rst_n = 1'b0;
      wait_fab(5);
      #(core_period_ns * 0.3);
      fab_rst_n = 1'b1;
      #(core_period_ns * 0.3);
      core_rst_n = 1'b1;
      wait_fab(edge_count - 1);
      fab_drive_point();
      transfer_at_core_reset(1, word_address(REG_QLIMIT, 0), 32'd100, error, aborted);
      if (aborted) fail("write at a core reset after both resets did not complete");
      wait_after_core_reset();
      reg_value(word_address(REG_QLIMIT, 0), value);
      $display("write at a core reset, fabric edge %0d after both resets: %s after %0d wait states, QLIMIT0 %0d",
               edge_count, error ? "ERROR" : "OKAY", ahb_last_waits, value[7:0]);
      if (value[7:0] != 8'(CAP)) fail($sformatf("QLIMIT0 %0d after a write that met a core reset %0d fabric edges after both resets", value[7:0], edge_count));
    end

    // The same in the wait after a core-reset ERROR: a write that meets one short core reset,
    // then a write of QLIMIT0 gap fabric cycles after its answer that meets a second one.
    for (int gap = 0; gap < 8; gap++) begin
      bit first_error;
      fab_step();
      fab_drive_point();
      transfer_at_core_reset(1, word_address(REG_QLIMIT, 5), 32'h50, first_error, aborted);
      if (gap > 0) begin
        wait_fab(gap);
        fab_drive_point();
      end
      transfer_at_core_reset(1, word_address(REG_QLIMIT, 0), 32'd100, error, aborted);
      if (aborted) fail("write at a second core reset did not complete");
      wait_after_core_reset();
      reg_value(word_address(REG_QLIMIT, 0), value);
      $display("write at a second core reset, %0d fabric cycles after %s: %s after %0d wait states, QLIMIT0 %0d",
               gap, first_error ? "ERROR" : "OKAY", error ? "ERROR" : "OKAY", ahb_last_waits, value[7:0]);
      if (value[7:0] != 8'(CAP)) fail($sformatf("QLIMIT0 %0d after a write that met a core reset %0d fabric cycles after an earlier answer", value[7:0], gap));
    end
    enq_rate = 100;
    wait_cycles(100);

    for (int q = 0; q < 16; q++) reg_write(word_address(REG_QLIMIT, q), 32'h20 + q);

    // A write cut by a fabric reset in the first four edges of its data phase stores its value
    // whole or not at all, whatever the manager drives in its reset. From the second edge on, the
    // request can reach the core side before the synchronized reset acts, so the write may be
    // performed, but only with the data of its data phase. Ingress stops so that a wrongly armed
    // injection stays visible.
    stop_ingress(400);
    for (int cut = 0; cut < 4; cut++) begin
      for (int k = 0; k < 6; k++) begin
        logic [31:0] reset_data;
        reset_data = k % 2 == 0 ? 32'h55 : 32'h0;
        write_cut_by_fabric_reset(word_address(REG_QLIMIT, 2), 32'd102, reset_data, k / 2, cut);
        reg_value(word_address(REG_QLIMIT, 2), value);
        $display("write of QLIMIT2 cut by a fabric reset at data-phase edge %0d, lead %0d, manager data %02h: QLIMIT2 %0d",
                 cut, k / 2, reset_data[7:0], value[7:0]);
        if (value[7:0] != 8'h22 && value[7:0] != 8'd102) fail($sformatf("QLIMIT2 %0d after a write of 102 cut by a fabric reset", value[7:0]));
        reg_write(word_address(REG_QLIMIT, 2), 32'h22);
      end
      for (int lead = 0; lead < 3; lead++) begin
        logic [31:0] previous_inject;
        reg_value(REG_ECC_INJECT, previous_inject);
        write_cut_by_fabric_reset(REG_ECC_INJECT, 32'h03, 32'h55, lead, cut);
        reg_value(REG_ECC_INJECT, value);
        $display("write of ECC_INJECT cut by a fabric reset at data-phase edge %0d, lead %0d, manager data 55: ECC_INJECT %03h",
                 cut, lead, value & 32'h133);
        if (value[8]) fail("injection armed by a write of ECC_INJECT cut by a fabric reset");
        if ((value & 32'h33) != (previous_inject & 32'h33) && (value & 32'h33) != 32'h03) fail($sformatf("ECC_INJECT %03h after a write of 003 cut by a fabric reset", value & 32'h133));
      end
    end
    enq_rate = 100;

    // fabric reset during a write
    fork
      ahb_transfer(1, word_address(REG_QLIMIT, 6), 3'd2, 32'h77, -1, value, error, aborted);
      begin
        wait_fab(2);
        fab_reset_pulse(4);
      end
    join
    if (!aborted) fail("write was not cut by the fabric reset");

    // an address phase while the synchronized fabric reset is still active
    ahb_start_now = 1;
    ahb_transfer(0, word_address(REG_QLIMIT, 6), 3'd2, '0, -1, value, error, aborted);
    if (error || aborted) fail("read in the first cycle after the fabric reset failed");
    else if (value[7:0] != 8'h26 && value[7:0] != 8'h77) fail($sformatf("QLIMIT6 %08h after a cut write", value));
    reg_write(word_address(REG_QLIMIT, 6), 32'h26);

    // A write cut off by a fabric reset, then a write to another register in the first cycle
    // after the pin rises. The first register keeps its old value or takes the cut write's, and
    // the second write, which arms one injection, is performed exactly once, so each round adds
    // exactly one corrected lane to the expected counts.
    for (int k = 1; k <= 6; k++) begin
      int bank;
      int polls;
      bank = k % 4;
      fork
        ahb_transfer(1, word_address(REG_QLIMIT, 6), 3'd2, 32'h77, -1, value, error, aborted);
        begin
          wait_fab(k);
          fab_reset_pulse(4 + k % 2);
        end
      join
      ahb_start_now = 1;
      ahb_transfer(1, REG_ECC_INJECT, 3'd2, 32'(16 | bank), -1, value, error, aborted);
      if (error || aborted) fail($sformatf("write of ECC_INJECT after the fabric reset %0d failed", k));
      else begin
        inject_pending_mode = 1;
        inject_pending_bank = bank;
      end
      polls = 0;
      do begin
        reg_value(REG_ECC_INJECT, value);
        polls++;
      end while (value[8] && polls < 20);
      if (value[8]) fail("injection armed after the fabric reset was never taken");
      reg_value(word_address(REG_QLIMIT, 6), value);
      if (value[7:0] != 8'h26 && value[7:0] != 8'h77) fail($sformatf("QLIMIT6 %08h after a cut write and a write elsewhere", value));
      reg_write(word_address(REG_QLIMIT, 6), 32'h26);
    end

    // short fabric resets during slow reads, each followed by a read of another register
    for (int k = 0; k < 6; k++) begin
      fork
        ahb_transfer(0, word_address(REG_QLIMIT, k), 3'd2, '0, -1, value, error, aborted);
        begin
          wait_fab(1 + k);
          fab_reset_pulse(4);
        end
      join
      ahb_start_now = 1;
      ahb_transfer(0, word_address(REG_QLIMIT, 8 + k), 3'd2, '0, -1, value, error, aborted);
      if (error || aborted) fail($sformatf("read after the short fabric reset %0d failed", k));
      else if (value[7:0] != 8'(32'h28 + k)) fail($sformatf("read after the short fabric reset %0d returned %08h", k, value));
    end

    // fabric reset with the bus idle, then a read behind another subordinate
    fab_reset_pulse(5);
    ahb_start_now = 1;
    ahb_transfer(0, word_address(REG_QLIMIT, 15), 3'd2, '0, 0, value, error, aborted);
    if (error || aborted || value[7:0] != 8'h2f) fail($sformatf("read behind another slave after the fabric reset: %08h", value));
    reg_check(REG_ID, ID_VALUE, '1);

    drain(4000);
    check_counts();
    check_ecc_counters();
    enq_queue_set = '1;
  endtask

  // register map, queue limits with LIMIT_HOLD, ECC injection and counters
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] value2;
    bit error;
    bit aborted;
    longint held_from;
    longint read_start;
    int q;
    int q2;
    int q3;
    power_on_reset();

    reg_check(REG_ID, ID_VALUE, '1);
    reg_check(REG_ID | 12'h3, ID_VALUE, '1);
    reg_check(REG_STATUS, 0, '1);
    reg_check(REG_MBIST_CTRL, 0, '1);
    foreach (unmapped_addresses[i]) reg_check(unmapped_addresses[i], 0, '1);
    reg_write(12'h00c, '1);
    reg_write(12'h7f0, '1);
    reg_check(12'h00c, 0, '1);
    reg_check(12'h7f0, 0, '1);

    // transfers other than words get ERROR and change nothing
    ahb_transfer(0, REG_ID, 3'd0, '0, -1, value, error, aborted);
    if (!error) fail("byte read was not answered with ERROR");
    ahb_transfer(1, word_address(REG_QLIMIT, 0), 3'd1, 32'h5, 1, value, error, aborted);
    if (!error) fail("halfword write was not answered with ERROR");
    ahb_transfer(0, word_address(REG_QLIMIT, 0), 3'd3, '0, -1, value, error, aborted);
    if (!error) fail("doubleword read was not answered with ERROR");
    reg_check(word_address(REG_QLIMIT, 0), CAP, 32'hff);

    // reset values
    for (int i = 0; i < QUEUES; i++) begin
      reg_check(word_address(REG_QLIMIT, i), CAP, 32'hff);
      reg_check(word_address(REG_QCOUNT, i), 0, 32'hff);
    end
    for (int i = 0; i < 4; i++) reg_check(word_address(REG_LIMIT_HOLD, i), 0, '1);
    check_ecc_counters();
    reg_check(REG_ECC_INJECT, 0, 32'h133);
    check_mbist_results(-1, 0);

    // limits clamp at the cap, read-only registers ignore writes
    reg_write(word_address(REG_QLIMIT, 1), 0);
    reg_write(word_address(REG_QLIMIT, 2), 250);
    reg_write(word_address(REG_QLIMIT, 7), 225);
    reg_write(word_address(REG_QLIMIT, 8), 223);
    reg_write(word_address(REG_QLIMIT, 9), 32'hff);
    reg_check(word_address(REG_QLIMIT, 1), 0, 32'hff);
    reg_check(word_address(REG_QLIMIT, 2), CAP, 32'hff);
    reg_check(word_address(REG_QLIMIT, 7), CAP, 32'hff);
    reg_check(word_address(REG_QLIMIT, 8), 223, 32'hff);
    reg_check(word_address(REG_QLIMIT, 9), CAP, 32'hff);
    reg_write(REG_ID, 0);
    reg_check(REG_ID, ID_VALUE, '1);
    reg_write(word_address(REG_QCOUNT, 0), 5);
    reg_check(word_address(REG_QCOUNT, 0), 0, 32'hff);
    for (int i = 1; i < 10; i++) reg_write(word_address(REG_QLIMIT, i), CAP);
    for (int i = 0; i < 4; i++) reg_check(word_address(REG_LIMIT_HOLD, i), 0, '1);

    // queue 3 one entry below its limit: two entries of one set both wait, and both ports count
    reg_write(word_address(REG_QLIMIT, 3), 20);
    for (int i = 0; i < 19; i++) push_item(0, 3);
    stop_ingress(500);
    wait_cycles(20);
    reg_check(word_address(REG_QCOUNT, 3), 19, 32'hff);
    reg_check(word_address(REG_LIMIT_HOLD, 0), 0, '1);
    push_item(0, 3);
    push_item(1, 3);
    stop_ingress(100);
    held_from = cycle;
    wait_cycles(150);
    reg_check(word_address(REG_QCOUNT, 3), 19, 32'hff);
    for (int p = 0; p < 2; p++) begin
      read_start = cycle;
      reg_value(word_address(REG_LIMIT_HOLD, p), value);
      if (longint'(value) + 8 < read_start - held_from || longint'(value) > cycle - held_from + 4) begin
        fail($sformatf("LIMIT_HOLD%0d %0d, expected %0d to %0d", p, value, read_start - held_from - 8, cycle - held_from + 4));
      end
    end
    reg_check(word_address(REG_LIMIT_HOLD, 2), 0, '1);
    reg_check(word_address(REG_LIMIT_HOLD, 3), 0, '1);

    // a write clears the counter, which goes on counting
    reg_write(word_address(REG_LIMIT_HOLD, 1), 0);
    reg_value(word_address(REG_LIMIT_HOLD, 1), value);
    if (value > 80) fail($sformatf("LIMIT_HOLD1 %0d after its clear", value));
    reg_value(word_address(REG_LIMIT_HOLD, 0), value);
    if (value < 150) fail($sformatf("LIMIT_HOLD0 %0d cleared by a write to LIMIT_HOLD1", value));

    // raising the limit lets the held set go ahead, and the counters stop
    reg_write(word_address(REG_QLIMIT, 3), 30);
    wait_cycles(20);
    reg_check(word_address(REG_QCOUNT, 3), 21, 32'hff);
    reg_value(word_address(REG_LIMIT_HOLD, 1), value);
    reg_value(word_address(REG_LIMIT_HOLD, 0), value2);
    wait_cycles(60);
    reg_check(word_address(REG_LIMIT_HOLD, 1), value, '1);
    reg_check(word_address(REG_LIMIT_HOLD, 0), value2, '1);

    // one entry at the limit on port 0
    reg_write(word_address(REG_LIMIT_HOLD, 0), 0);
    reg_write(word_address(REG_QLIMIT, 3), 21);
    push_item(0, 3);
    stop_ingress(100);
    held_from = cycle;
    wait_cycles(100);
    read_start = cycle;
    reg_value(word_address(REG_LIMIT_HOLD, 0), value);
    if (longint'(value) + 8 < read_start - held_from || longint'(value) > cycle - held_from + 4) begin
      fail($sformatf("LIMIT_HOLD0 %0d, expected %0d to %0d", value, read_start - held_from - 8, cycle - held_from + 4));
    end
    reg_write(word_address(REG_QLIMIT, 3), 30);
    wait_cycles(20);
    reg_check(word_address(REG_QCOUNT, 3), 22, 32'hff);

    // lowering the limit below the count drops nothing
    reg_write(word_address(REG_QLIMIT, 3), 10);
    for (int i = 0; i < 3; i++) push_item(2, 3);
    wait_cycles(80);
    reg_check(word_address(REG_QCOUNT, 3), 22, 32'hff);
    reg_value(word_address(REG_LIMIT_HOLD, 2), value);
    if (value == 0) fail("LIMIT_HOLD2 did not count");
    deq_mode = DEQ_FIXED;
    deq_fixed_queue = 3;
    wait_cycles(100);
    drain(1000);
    reg_write(word_address(REG_QLIMIT, 3), CAP);

    // A queue at its limit holds the other ports as well. Only the port whose own queue lacks
    // room counts.
    reg_write(word_address(REG_QLIMIT, 12), 4);
    for (int i = 0; i < 4; i++) push_item(0, 12);
    stop_ingress(200);
    wait_cycles(10);
    for (int p = 0; p < 4; p++) reg_write(word_address(REG_LIMIT_HOLD, p), 0);
    push_item(0, 12);
    push_item(1, 20);
    wait_cycles(100);
    reg_check(word_address(REG_QCOUNT, 12), 4, 32'hff);
    reg_check(word_address(REG_QCOUNT, 20), 0, 32'hff);
    reg_value(word_address(REG_LIMIT_HOLD, 0), value);
    if (value < 100) fail($sformatf("LIMIT_HOLD0 %0d with port 0 held at the limit", value));
    reg_check(word_address(REG_LIMIT_HOLD, 1), 0, '1);
    reg_write(word_address(REG_QLIMIT, 12), CAP);
    stop_ingress(200);
    wait_cycles(20);
    check_counts();
    drain(1000);
    for (int p = 0; p < 4; p++) reg_write(word_address(REG_LIMIT_HOLD, p), 0);

    // A request taken in cycle r makes room for a set held at the limit, which then goes ahead
    // in r + 3 and is returned to the request taken in r + 6, and to none before it.
    reg_write(word_address(REG_QLIMIT, 24), 4);
    for (int p = 0; p < 4; p++) push_item(p, 24);
    stop_ingress(100);
    push_item(2, 24);
    stop_ingress(100);
    wait_cycles(30);
    reg_check(word_address(REG_QCOUNT, 24), 4, 32'hff);
    probe_queue = 24;
    probe_returns.delete();
    for (int i = 0; i < 9; i++) deq_script.push_back(24);
    deq_mode = DEQ_SCRIPT;
    wait_requests_done(100);
    deq_mode = DEQ_OFF;
    if (probe_returns.size() != 2 || probe_returns[1] - probe_returns[0] != 6) begin
      fail($sformatf("held entry of queue 24 returned %0d cycles after the request that made room",
                     probe_returns.size() == 2 ? probe_returns[1] - probe_returns[0] : -1));
    end
    probe_queue = -1;
    reg_write(word_address(REG_QLIMIT, 24), CAP);
    for (int p = 0; p < 4; p++) reg_write(word_address(REG_LIMIT_HOLD, p), 0);

    // A limit of 1 to 3 reads back as 4, the most entries that one set gives a queue, so a set
    // of three entries for an empty queue with limit 2 goes ahead, and so does the next set.
    reg_write(word_address(REG_QLIMIT, 5), 1);
    reg_write(word_address(REG_QLIMIT, 6), 2);
    reg_write(word_address(REG_QLIMIT, 10), 32'h103);
    reg_write(word_address(REG_QLIMIT, 11), 4);
    reg_check(word_address(REG_QLIMIT, 5), 4, 32'hff);
    reg_check(word_address(REG_QLIMIT, 6), 4, 32'hff);
    reg_check(word_address(REG_QLIMIT, 10), 4, 32'hff);
    reg_check(word_address(REG_QLIMIT, 11), 4, 32'hff);
    wait_cycles(140);
    for (int p = 0; p < 3; p++) push_item(p, 6);
    wait_cycles(1);
    push_item(3, 17);
    stop_ingress(200);
    wait_cycles(30);
    reg_check(word_address(REG_QCOUNT, 6), 3, 32'hff);
    reg_check(word_address(REG_QCOUNT, 17), 1, 32'hff);
    drain(500);
    reg_write(word_address(REG_QLIMIT, 5), CAP);
    reg_write(word_address(REG_QLIMIT, 6), CAP);
    reg_write(word_address(REG_QLIMIT, 10), CAP);
    reg_write(word_address(REG_QLIMIT, 11), CAP);
    for (int p = 0; p < 4; p++) reg_write(word_address(REG_LIMIT_HOLD, p), 0);

    // single error in bank 2, read back while still in the write queue
    ecc_arm(2, 1);
    q = queue_with_tail_in(2, -1);
    for (int i = 0; i < 3; i++) push_item(i, q);
    ecc_wait_taken(2, 1);
    deq_script = '{q, q};
    deq_mode = DEQ_SCRIPT;
    wait_requests_done(100);
    check_ecc_counters();

    // double error in bank 1, read from the macro
    ecc_arm(1, 2);
    q = queue_with_tail_in(1, -1);
    for (int i = 0; i < 4; i++) push_item(i, q);
    ecc_wait_taken(1, 2);
    wait_cycles(300);
    drain(500);
    check_ecc_counters();

    // the lowest-numbered port that writes the armed bank takes the flip
    q = queue_with_tail_in(1, -1);
    q2 = queue_with_tail_in(0, -1);
    q3 = queue_with_tail_in(0, q2);
    ecc_arm(0, 2);
    push_item(0, q);
    push_item(1, q2);
    push_item(2, q3);
    push_item(3, q);
    ecc_wait_taken(0, 2);
    drain(500);
    ecc_arm(3, 1);
    q = queue_with_tail_in(3, -1);
    q2 = queue_with_tail_in(2, -1);
    push_item(0, q2);
    push_item(1, q2);
    push_item(2, q);
    push_item(3, q);
    ecc_wait_taken(3, 1);
    wait_cycles(200);
    drain(500);
    check_ecc_counters();

    // the reserved mode does not arm
    reg_write(REG_ECC_INJECT, 32'h33);
    reg_check(REG_ECC_INJECT, 32'h33, 32'h133);
    q = queue_with_tail_in(3, -1);
    push_item(0, q);
    stop_ingress(100);
    drain(500);

    // more corrected errors, spread over every lane
    for (int i = 0; i < 4; i++) begin
      ecc_arm(i, 1);
      q = queue_with_tail_in(i, -1);
      push_item(i, q);
      ecc_wait_taken(i, 1);
    end
    drain(500);
    check_ecc_counters();

    // counters clear on a write
    for (int b = 0; b < 4; b++) begin
      reg_write(word_address(REG_ECC_CORR, b), 0);
      reg_write(word_address(REG_ECC_UNCORR, b), 0);
      ecc_corr_expected[b] = 0;
      ecc_uncorr_expected[b] = 0;
    end
    check_ecc_counters();
    reg_write(REG_ECC_INJECT, 0);

    // traffic with the limits low on some queues
    reg_write(word_address(REG_QLIMIT, 17), 12);
    reg_write(word_address(REG_QLIMIT, 18), 30);
    enq_rate = 60;
    deq_mode = DEQ_RANDOM;
    deq_rate = 70;
    wait_cycles(2000);
    drain(4000);
    check_counts();
  endtask

  // After 128 quiet cycles the next set cannot wait, so its visibility is judged exactly: a set
  // of up to four entries with requests for their queues in the same and the following cycles.
  task automatic visibility_probe();
    int queues [4];
    int ports;
    stop_ingress(2000);
    stop_egress();
    wait_cycles(135);
    ports = 1 + int'(rng.below(4));
    for (int p = 0; p < ports; p++) begin
      queues[p] = rng.chance(50) && p > 0 ? queues[0] : int'(rng.below(QUEUES));
      push_item(p, queues[p]);
    end
    for (int i = 0; i < 7; i++) deq_script.push_back(queues[i % ports]);
    deq_mode = DEQ_SCRIPT;
    wait_requests_done(100);
    deq_mode = DEQ_OFF;
  endtask

  task automatic random_phase(input int cycles);
    enq_rate = 5 + int'(rng.below(95));
    enq_drop_rate = int'(rng.below(20));
    deq_rate = 5 + int'(rng.below(95));
    enq_queue_set = '1;
    if (rng.chance(40)) begin
      enq_queue_set = '0;
      for (int i = 0; i < 1 + int'(rng.below(6)); i++) enq_queue_set[rng.below(QUEUES)] = 1'b1;
    end
    deq_queue_set = rng.chance(50) ? enq_queue_set : '1;
    deq_mode = rng.chance(30) ? DEQ_EGRESS : DEQ_RANDOM;
    wait_cycles(cycles);
  endtask

  task automatic background_reads(input int count);
    for (int i = 0; i < count; i++) begin
      int q;
      q = int'(rng.below(QUEUES));
      reg_check(word_address(REG_QLIMIT, q), 32'(limit_model[q]), 32'hff);
      reg_check(REG_ID, ID_VALUE, '1);
    end
  endtask

  // random phases separated by exact visibility probes
  task automatic test_random();
    power_on_reset();
    wait_cycles(140);
    visibility_probe();
    for (int q = 0; q < QUEUES; q++) begin
      if (rng.chance(20)) reg_write(word_address(REG_QLIMIT, q), 8 + rng.below(60));
    end
    for (int phase = 0; phase < 10; phase++) begin
      fork
        random_phase(600 + int'(rng.below(600)));
        background_reads(4);
      join
      visibility_probe();
      if (phase % 3 == 2) visibility_probe();
    end
    enq_drop_rate = 0;
    enq_queue_set = '1;
    deq_queue_set = '1;
    drain(4000);
    check_counts();
  endtask

  // MBIST: every macro passes, then a stuck bit in a bank macro and in a page-table macro
  task automatic test_mbist();
    power_on_reset();
    enq_rate = 50;
    deq_mode = DEQ_RANDOM;
    deq_rate = 50;
    wait_cycles(600);
    drain(3000);
    reg_write(word_address(REG_QLIMIT, 5), 77);

    // MBIST_CTRL is ignored outside MBIST mode
    reg_write(REG_MBIST_CTRL, 1);
    wait_cycles(50);
    reg_check(REG_STATUS, 0, 32'hf);
    if (mbist_done) fail("mbist_done after MBIST_CTRL outside MBIST mode");

    run_mbist_from_pin();

    leave_mbist();
    reg_check(word_address(REG_QLIMIT, 5), 77, 32'hff);
    reg_check(REG_STATUS, 32'h4, 32'hf);
    check_mbist_results(-1, 0);
    check_counts();
    enq_rate = 50;
    deq_mode = DEQ_RANDOM;
    wait_cycles(800);
    drain(3000);
    check_counts();

    // A core reset with mbist_mode held high. The ports can be ready in the first cycles out of
    // reset, and the block then enters MBIST mode again and runs from the start.
    mbist_set_mode(1'b1);
    wait_cycles(300);
    enq_rate = 100;
    deq_mode = DEQ_RANDOM;
    deq_rate = 100;
    core_reset_pulse(6);
    wait_mbist_done(MBIST_LIMIT + 500);
    wait_cycles(2);
    if (mbist_cycles > longint'(MBIST_LIMIT) || mbist_cycles < longint'(MARCH_CYCLES)) fail($sformatf("MBIST after the core reset took %0d cycles", mbist_cycles));
    enq_rate = 0;
    deq_mode = DEQ_OFF;
    reg_check(REG_STATUS, 32'h5, 32'hf);
    check_mbist_results(-1, 0);
    leave_mbist();
    stop_ingress(200);
    stop_egress();
    check_counts();
    enq_rate = 50;
    deq_mode = DEQ_RANDOM;
    deq_rate = 50;
    wait_cycles(400);
    drain(3000);
    check_counts();
  endtask

  task automatic mbist_restart(input string path, input int address, input int bit_index, input bit value);
    int waited;
    qm_sram_fault_pkg::stuck_path = path;
    qm_sram_fault_pkg::stuck_addr = address;
    qm_sram_fault_pkg::stuck_bit = bit_index;
    qm_sram_fault_pkg::stuck_value = value;
    mbist_restarting = 1;
    reg_write(REG_MBIST_CTRL, 1);
    waited = 0;
    while (mbist_done) begin
      @(posedge core_clk);
      waited++;
      if (waited > 100) begin
        fail("MBIST_CTRL did not restart the run");
        break;
      end
    end
    mbist_restarting = 0;
    mbist_fail_expected = path != "";
    wait_cycles(200);
    reg_check(REG_STATUS, 32'h3, 32'hf);
    // the results of the last run were cleared when this one started
    check_mbist_results(-1, 0);
    // a start while the run is in progress is ignored
    reg_write(REG_MBIST_CTRL, 1);
    wait_mbist_done(MBIST_LIMIT);
    wait_cycles(2);
  endtask

  // A restarted run with a stuck-at-1 bit that is present only from open_after to close_after
  // cycles after the start. A bit stuck at 1 is seen only by the elements that read 0. The window
  // opens after the first of them and closes while the descending r0 w1 element is still running,
  // before the final up r0 element reaches the address, so only the descending element can find
  // it, and an engine that skips addresses there reaches it too late.
  task automatic mbist_restart_window(input string path, input int address, input int bit_index,
                                      input int open_after, input int close_after);
    int waited;
    qm_sram_fault_pkg::stuck_path = "";
    mbist_restarting = 1;
    reg_write(REG_MBIST_CTRL, 1);
    waited = 0;
    while (mbist_done) begin
      @(posedge core_clk);
      waited++;
      if (waited > 100) begin
        fail("MBIST_CTRL did not restart the run");
        break;
      end
    end
    mbist_restarting = 0;
    mbist_fail_expected = 1;
    wait_cycles(open_after);
    qm_sram_fault_pkg::stuck_path = path;
    qm_sram_fault_pkg::stuck_addr = address;
    qm_sram_fault_pkg::stuck_bit = bit_index;
    qm_sram_fault_pkg::stuck_value = 1'b1;
    wait_cycles(close_after - open_after);
    qm_sram_fault_pkg::stuck_path = "";
    wait_mbist_done(MBIST_LIMIT);
    wait_cycles(2);
    if (!mbist_fail) fail($sformatf("stuck bit at %02h present only in the descending elements not found", address));
  endtask

  // instance paths of the macros, as the SRAM models see them with %m
  function automatic string macro_path(input int bank, input int macro);
    return $sformatf("revati_qm_tb.dut.u_bank%0d.gen_column[%0d].u_column.gen_half[%0d].u_sram.u_macro", bank, macro / 2, macro % 2);
  endfunction

  function automatic string page_table_path(input int parity);
    return $sformatf("revati_qm_tb.dut.u_page_table.g_port[%0d].u_sram.u_macro", parity);
  endfunction

  // MBIST with stuck bits set through the SRAM models
  task automatic test_mbist_fault();
    power_on_reset();
    enq_rate = 50;
    deq_mode = DEQ_RANDOM;
    deq_rate = 50;
    wait_cycles(400);
    drain(3000);
    run_mbist_from_pin();

    // bank 2, column 2, half 1: bit 7 of word 0x5a stuck at 1
    mbist_restart(macro_path(2, 5), 'h5a, 7, 1'b1);
    if (!mbist_fail) fail("mbist_fail low with a stuck bit in bank 2 macro 5");
    reg_check(REG_STATUS, 32'hd, 32'hf);
    check_mbist_results(2 * 8 + 5, 'h5a);

    // bank 1, column 1, half 0: bit 29 of word 0xc3 stuck at 0
    mbist_restart(macro_path(1, 2), 'hc3, 29, 1'b0);
    if (!mbist_fail) fail("mbist_fail low with a stuck bit in bank 1 macro 2");
    check_mbist_results(1 * 8 + 2, 'hc3);

    // page-table macro of the odd queues, by the top engine: bit 40 of word 0x4d stuck at 0
    mbist_restart(page_table_path(1), 'h4d, 40, 1'b0);
    if (!mbist_fail) fail("mbist_fail low with a stuck bit in the page-table macro");
    check_mbist_results(33, 'h4d);

    // bank 3, column 0, half 0: bit 0 of word 0 stuck at 1
    mbist_restart(macro_path(3, 0), 0, 0, 1'b1);
    check_mbist_results(3 * 8 + 0, 0);

    // Faults seen only by the descending r0 w1 element. A 256-word engine runs that element
    // from about 1,280 to 1,790 cycles after its start and reads word f0 at about 1,310, a
    // 128-word engine from 640 to 895, reading word 70 at about 670. Each window opens only after
    // the up r1 w0 element has passed the word (at about 1,250 and 610), so an engine that
    // writes and expects the complement of every value misses the fault.
    mbist_restart_window(macro_path(0, 6), 'hf0, 5, 1280, 1400);
    check_mbist_results(6, 'hf0);
    mbist_restart_window(page_table_path(0), 'h70, 40, 640, 720);
    check_mbist_results(32, 'h70);

    // with the fault gone the next run passes
    mbist_restart("", 0, 0, 1'b0);
    if (mbist_fail) fail("mbist_fail after a run with every macro good");
    reg_check(REG_STATUS, 32'h5, 32'hf);
    check_mbist_results(-1, 0);
    mbist_restart(macro_path(0, 7), 'hff, 31, 1'b1);
    check_mbist_results(7, 'hff);
    mbist_restart(macro_path(3, 3), 'h81, 12, 1'b0);
    check_mbist_results(3 * 8 + 3, 'h81);

    // results and STATUS stay readable after exit
    leave_mbist();
    qm_sram_fault_pkg::stuck_path = "";
    mbist_fail_expected = 0;
    reg_check(REG_STATUS, 32'hc, 32'hf);
    check_mbist_results(3 * 8 + 3, 'h81);

    // a core reset clears the results
    core_reset_pulse(6);
    wait_after_core_reset();
    reg_check(REG_STATUS, 32'h0, 32'hf);
    check_mbist_results(-1, 0);
    enq_rate = 50;
    deq_mode = DEQ_RANDOM;
    wait_cycles(600);
    drain(3000);
    check_counts();
  endtask

  // R8: MBIST mode entered in mid-traffic, run, left, and traffic again
  task automatic test_mbist_traffic();
    power_on_reset();
    enq_queue_set = '1;
    enq_rate = 100;
    deq_mode = DEQ_EGRESS;
    wait_cycles(800);

    // a pulse that ends inside the drain returns to traffic with the queues intact
    mbist_set_mode(1'b1);
    wait_cycles(5);
    mbist_set_mode(1'b0);
    wait_cycles(800);

    run_mbist_from_pin();
    enq_rate = 0;
    deq_mode = DEQ_OFF;
    leave_mbist();
    stop_ingress(200);
    stop_egress();
    wait_cycles(30);
    check_counts();
    enq_rate = 100;
    deq_mode = DEQ_EGRESS;
    wait_cycles(1500);
    drain(4000);
    check_counts();
  endtask

  // Page allocation order. A bank takes five cycles for one allocation and serves its pending
  // queues round-robin after the last queue it served. A set that crosses into a slot without a
  // page waits for that allocation, so the time a burst takes shows the queue's place in its
  // bank's order.
  localparam int ALLOCATION_CYCLES = 5;

  // Push count entries for one queue over the four ports and return the cycles from the first
  // entry taken to the last.
  task automatic timed_burst(input int queue, input int count, output longint span);
    int first;
    for (int i = 0; i < count; i++) push_item(i % 4, queue);
    stop_ingress(1000);
    first = model_queue[queue].size() - count;
    span = model_queue[queue][model_queue[queue].size() - 1].accept_cycle - model_queue[queue][first].accept_cycle;
  endtask

  // After a core reset every queue waits for its slot-1 page, and bank (q + 1) mod 4 serves its
  // eight queues in ascending order. The burst crosses into slot 1 with its fourth row, so queue q
  // waits for q div 4 + 1 allocations.
  task automatic allocation_after_reset();
    longint span;
    for (int q = 0; q < QUEUES; q++) begin
      core_reset_pulse(4);
      wait_ports_ready(400);
      timed_burst(q, 24, span);
      if (span > longint'(7 + ALLOCATION_CYCLES * (q / 4))) begin
        fail($sformatf("queue %0d took %0d cycles for its burst after a reset, so its bank served it late", q, span));
      end
      drain(2000);
    end
  endtask

  // Queues a, a + 1 and r become pending for one bank in the same set, while the bank's pointer
  // still rests on the last queue it served after the reset, above all three. The bank serves
  // them in that order, so a + 1 waits for two allocations at most.
  task automatic allocation_round_robin(input int bank);
    int queues [3];
    int slots [3];
    int base;
    longint span;
    core_reset_pulse(4);
    wait_ports_ready(400);
    wait_cycles(60);

    // tail slots whose following slot is in this bank
    base = (bank == 1 || bank == 2) ? 2 : 0;
    queues = '{base, base + 1, base + 5};
    for (int i = 0; i < 3; i++) begin
      slots[i] = ((bank - queues[i] - 1) % 4 + 4) % 4;
      if (slots[i] == 0) slots[i] = 4;
      for (int k = 0; k < 16 * slots[i] - 1; k++) push_item(k % 4, queues[i]);
    end
    stop_ingress(1000);
    wait_cycles(60);

    // one set crosses all three, then a + 1 gets a burst that crosses again
    @(posedge core_clk);
    #(core_period_ns * 0.3);
    for (int i = 0; i < 3; i++) push_item(i, queues[i]);
    @(posedge core_clk);
    #(core_period_ns * 0.3);
    timed_burst(queues[1], 24, span);
    if (span > longint'(9 + ALLOCATION_CYCLES)) begin
      fail($sformatf("queue %0d took %0d cycles for its burst, so bank %0d did not serve it second", queues[1], span, bank));
    end
    drain(3000);
  endtask

  // Queues 4 and 5, the two lowest of the second group of four, become pending for one bank in
  // the same set while the bank's pointer rests on a queue of the first group. The bank must
  // serve both.
  task automatic allocation_group_pair(input int bank);
    int queues [3];
    int slots [3];
    longint target [2];
    int waited;
    core_reset_pulse(4);
    wait_ports_ready(400);
    wait_cycles(60);

    // The first queue enters slot 1 and is served for slot 2 by this bank. Queues 4 and 5 stop one
    // entry short of the slot whose following slot is in this bank.
    queues = '{(bank + 2) % 4, 4, 5};
    for (int i = 0; i < 3; i++) begin
      slots[i] = ((bank - queues[i] - 1) % 4 + 4) % 4;
      if (slots[i] == 0) slots[i] = 4;
      for (int k = 0; k < 16 * slots[i] - (i == 0 ? 0 : 1); k++) push_item(k % 4, queues[i]);
    end
    stop_ingress(1000);
    wait_cycles(60);
    target = '{16 * slots[1] + 16, 16 * slots[2] + 16};

    // One set crosses both. After 128 quiet cycles each queue must hold its next page, so bursts
    // that cross again go ahead at once.
    @(posedge core_clk);
    #(core_period_ns * 0.3);
    push_item(0, 4);
    push_item(1, 5);
    stop_ingress(100);
    wait_cycles(130);
    for (int i = 1; i < 3; i++) begin
      for (int k = 0; k < 16; k++) push_item(k % 4, queues[i]);
    end

    waited = 0;
    while (accepted_total[4] < target[0] || accepted_total[5] < target[1]) begin
      @(posedge core_clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("bursts for queues 4 and 5 held after both asked bank %0d for a page in one set", bank));
        break;
      end
    end
    drain(2000);
  endtask

  // A set whose four queues cross a page goes ahead in the first cycle of the synchronized core
  // reset (lead 0) or in the cycle before it (lead 1). Either way the queues must start again from
  // their reset pages.
  task automatic reset_at_crossing(input int group, input int lead);
    int queues [4];
    core_reset_pulse(4);
    wait_ports_ready(400);
    wait_cycles(60);
    for (int p = 0; p < 4; p++) begin
      queues[p] = 4 * group + p;
      for (int i = 0; i < 15; i++) push_item(p, queues[p]);
    end
    stop_ingress(500);
    wait_cycles(20);

    @(posedge core_clk);
    #(core_period_ns * 0.3);
    if (lead == 1) begin
      for (int p = 0; p < 4; p++) push_item(p, queues[p]);
      @(posedge core_clk);
      #(core_period_ns * 0.3);
    end
    core_rst_n = 1'b0;
    if (lead == 0) begin
      for (int p = 0; p < 4; p++) push_item(p, queues[p]);
    end
    wait_cycles(5);
    #(core_period_ns * 0.4);
    core_rst_n = 1'b1;
    wait_ports_ready(400);

    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 20; i++) push_item(p, queues[p]);
    end
    drain(2000);
  endtask

  // page allocation order, and core resets that meet page crossings
  task automatic test_allocation();
    power_on_reset();
    allocation_after_reset();
    for (int bank = 0; bank < 4; bank++) allocation_round_robin(bank);
    for (int bank = 0; bank < 4; bank++) allocation_group_pair(bank);
    for (int group = 0; group < 8; group++) begin
      reset_at_crossing(group, 0);
      reset_at_crossing(group, 1);
    end
    wait_after_core_reset();
    check_counts();
  endtask

  // Sixteen queues with their tails in one bank, from a core reset: queues q = bank (mod 4) in
  // slot 0, and queues q = bank - 1 (mod 4), which get 16 entries to move into slot 1. All sixteen
  // tails then sit at offset 0 and the bank's write queues at ring index 0.
  task automatic bank_group(input int bank, output int group [16]);
    core_reset_pulse(4);
    wait_after_core_reset();
    for (int i = 0; i < 8; i++) begin
      group[i] = 4 * i + bank;
      group[8 + i] = 4 * i + (bank + 3) % 4;
      for (int k = 0; k < 16; k++) push_item(k % 4, group[8 + i]);
    end
    stop_ingress(1000);
    wait_cycles(40);
  endtask

  // Push rows of four entries to free members of the group until the column's next write-queue
  // index is target. Four consecutive offsets write the column exactly once.
  task automatic pad_column(input int bank, input int column, input int target, input int group [16], input bit reserved [16]);
    for (int round = 0; round < 40 && column_pushes[bank][column] % 16 != target; round++) begin
      int pick;
      pick = -1;
      for (int i = 0; i < 16; i++) begin
        int position;
        position = int'(accepted_total[group[i]] % 256);
        if (pick < 0 && !reserved[i] && position % 16 <= 12 && bank_of(group[i], position) == bank) pick = i;
      end
      if (pick < 0) begin
        fail($sformatf("no queue left to move bank %0d column %0d to index %0d", bank, column, target));
        return;
      end
      for (int p = 0; p < 4; p++) push_item(p, group[pick]);
      stop_ingress(200);
    end
    wait_cycles(40);
  endtask

  // Four sets of four entries for column 3 of one bank in consecutive cycles, while reads of that
  // bank in every cycle keep its write queue from draining. The queue then holds all sixteen
  // entries with head and tail at index 0, and the first queue reads the row of the oldest entry,
  // which must be forwarded although no younger entry matches.
  task automatic write_queue_full(input int bank);
    int group [16];
    bank_group(bank, group);
    for (int i = 0; i < 16; i++) begin
      for (int k = 0; k < 3; k++) push_item(k, group[i]);
    end
    stop_ingress(500);
    wait_cycles(40);
    if (column_pushes[bank][3] % 16 != 0) fail($sformatf("bank %0d column 3 not at index 0", bank));

    // the slot-0 queues hold a row each in this bank, for reads in the cycles before and after
    for (int set = 0; set < 4; set++) begin
      for (int p = 0; p < 4; p++) push_item(p, group[4 * set + p]);
    end
    deq_script.delete();
    for (int i = 1; i < 8; i++) deq_script.push_back(group[i]);
    deq_script.push_back(group[0]);
    for (int i = 1; i < 5; i++) deq_script.push_back(group[i]);
    deq_mode = DEQ_SCRIPT;
    stop_ingress(200);
    wait_requests_done(100);
    deq_mode = DEQ_OFF;
    drain(2000);
  endtask

  // Three sets of four entries for column 1 of one bank, starting at write-queue index 7, so the
  // third set wraps the ring from index 15 while the first set's last entry still waits at 10.
  task automatic write_queue_wrap(input int bank);
    int group [16];
    bit reserved [16];
    bank_group(bank, group);
    for (int i = 0; i < 16; i++) reserved[i] = i < 12;
    for (int i = 0; i < 12; i++) push_item(i % 4, group[i]);
    stop_ingress(200);
    pad_column(bank, 1, 7, group, reserved);
    for (int set = 0; set < 3; set++) begin
      for (int p = 0; p < 4; p++) push_item(p, group[4 * set + p]);
    end
    stop_ingress(200);
    wait_cycles(40);
    drain(2000);
  endtask

  // A set of four column-1 entries from index 5, then one entry at 9 and one at 10, each after the
  // write queue has drained. Twelve more column-1 entries bring the tail to index 7, and a set of
  // four then fills 7 to 10 while the head waits at 7.
  task automatic write_queue_stray(input int bank);
    int group [16];
    bit reserved [16];
    bank_group(bank, group);
    for (int i = 0; i < 16; i++) reserved[i] = i < 10;
    for (int i = 0; i < 10; i++) begin
      if (i != 4 && i != 5) push_item(i % 4, group[i]);
    end
    stop_ingress(200);
    pad_column(bank, 1, 5, group, reserved);
    for (int p = 0; p < 4; p++) push_item(p, group[p]);
    stop_ingress(200);
    wait_cycles(30);
    push_item(0, group[4]);
    push_item(1, group[4]);
    stop_ingress(200);
    wait_cycles(30);
    push_item(0, group[5]);
    push_item(1, group[5]);
    stop_ingress(200);
    wait_cycles(30);
    if (column_pushes[bank][1] % 16 != 11) fail($sformatf("bank %0d column 1 at index %0d, not 11", bank, column_pushes[bank][1] % 16));
    for (int i = 0; i < 4; i++) reserved[i] = 1'b0;
    for (int i = 4; i < 10; i++) reserved[i] = 1'b1;
    pad_column(bank, 1, 7, group, reserved);
    for (int p = 0; p < 4; p++) push_item(p, group[6 + p]);
    stop_ingress(200);
    wait_cycles(40);
    drain(2000);
  endtask

  // Write-queue forwarding. A bank read in nearly every cycle cannot drain its write queues, so
  // reads find their rows still queued. Queues 0, 4, 8 and 12 keep the same slot and offset, so
  // each of their sets writes one column four times. A forwarded word with a flipped bit would
  // still return good data, so the ECC counters are checked as well.
  task automatic test_forwarding();
    power_on_reset();

    // four ports on one column
    deq_queue_set = 32'h0000_1111;
    deq_mode = DEQ_RANDOM;
    deq_rate = 100;
    for (int i = 0; i < 80; i++) begin
      for (int p = 0; p < 4; p++) push_item(p, 4 * p);
    end
    stop_ingress(4000);
    drain(3000);
    check_ecc_counters();

    // Eight queues of one bank, from a reset that puts them all in slot 0. Bursts alternate with
    // sparse writes, so that pops also meet write queues that hold only a few entries.
    for (int bank = 0; bank < 4; bank++) begin
      core_reset_pulse(4);
      wait_after_core_reset();
      enq_queue_set = 32'h1111_1111 << bank;
      deq_queue_set = enq_queue_set;
      deq_mode = DEQ_RANDOM;
      for (int phase = 0; phase < 6; phase++) begin
        enq_rate = phase % 2 == 0 ? 100 : 25;
        deq_rate = phase % 3 == 0 ? 100 : 60;
        wait_cycles(300);
      end
      drain(4000);
      check_counts();
      check_ecc_counters();
    end

    // write-queue rings at their edges
    enq_queue_set = '1;
    deq_queue_set = '1;
    write_queue_full(1);
    write_queue_wrap(2);
    write_queue_stray(3);
    check_counts();
    check_ecc_counters();
  endtask

  task automatic run_test(input string name);
    if (name == "workload") test_workload();
    else if (name == "capacity") test_capacity();
    else if (name == "pages") test_pages();
    else if (name == "resets") test_resets();
    else if (name == "registers") test_registers();
    else if (name == "random") test_random();
    else if (name == "mbist") test_mbist();
    else if (name == "mbist_traffic") test_mbist_traffic();
    else if (name == "mbist_fault") test_mbist_fault();
    else if (name == "allocation") test_allocation();
    else if (name == "forwarding") test_forwarding();
    else fail($sformatf("unknown test %s", name));
  endtask

  // watchdog
  initial begin
    real limit_ns;
    real period;
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    limit_ns = (name == "mbist_fault" ? 70000.0 : 40000.0) * period;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    $display("ERROR: watchdog expired at %0.1f ns in test %s", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // clocks
  initial begin
    core_period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    // fab_clk sits 0.16% off the 2.5 ratio with an odd offset, so its edges sweep every phase of core_clk
    fab_period_ns = core_period_ns * 2.5 + 0.004;
    core_clk = 1'b0;
    fab_clk = 1'b0;
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(0.337);
        forever #(fab_period_ns / 2.0) fab_clk = ~fab_clk;
      end
    join_none
  end

  // main sequence
  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    rng = new(seed);
    errors = 0;
    checks_on = 0;
    cycle = 0;
    far_cycle = 64'h7fff_ffff_ffff;
    enq_valid = 4'b0000;
    for (int p = 0; p < 4; p++) begin
      enq_queue[p] = '0;
      enq_entry[p] = '0;
    end
    deq_req_valid = 1'b0;
    deq_req_queue = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_data_phase = 1'b0;
    other_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    mbist_mode = 1'b0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    enq_rate = 0;
    enq_queue_set = '1;
    deq_mode = DEQ_OFF;
    deq_rate = 0;
    deq_fixed_queue = 0;
    deq_queue_set = '1;
    enq_entries_seen = 0;
    deq_entries_seen = 0;
    deq_requests_seen = 0;
    max_latency = 0;
    sure_entries_seen = 0;
    last_transfer_edge = 0;
    mbist_fail_expected = 0;
    core_reset_cleared = 0;
    enq_drop_rate = 0;
    fab_edges = 0;
    fab_low_edges = 0;
    last_reset_change_fab = 0;
    ahb_relaxed = 1;
    ahb_last_waits = 0;
    okay_waits_most = 0;
    okay_waits_most_relaxed = 0;
    ahb_start_now = 0;
    reset_error_waits = 0;
    probe_queue = -1;
    core_reset_active = 0;
    core_reset_edge = 0;
    core_release_edge = 0;
    deq_ready_expected = 0;
    mbist_level = 0;
    mbist_window = 0;
    mbist_rise_edge = 0;
    mbist_fall_edge = 0;
    mbist_done_last = 0;
    mbist_done_seen = 0;
    mbist_restarting = 0;
    mbist_cycles = -1;
    ne_valid_from = far_cycle;
    reset_registers_model();
    clear_model();

    $display("test %s seed %0d core_clk %0.3f ns fab_clk %0.3f ns", test_name, seed, core_period_ns, fab_period_ns);
    run_test(test_name);

    $display("FIGURE deq_latency_cycles %0d", max_latency);
    $display("AHB wait states before OKAY: at most %0d, at most %0d near a reset or after an ERROR",
             okay_waits_most, okay_waits_most_relaxed);
    $display("entries taken %0d, returned %0d, with exact visibility %0d, requests %0d, errors %0d",
             enq_entries_seen, deq_entries_seen, sure_entries_seen, deq_requests_seen, errors);
    if (errors == 0 && deq_requests_seen > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
