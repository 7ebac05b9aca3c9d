// Enqueue scheduler. Each cycle the oldest row in the skid buffers forms one set, which goes
// ahead whole or waits whole: every bank that the set writes must be open (eight free
// write-queue places in each column before the previous set), every queue that crosses a page
// needs its next page, and every queue must stay within its limit. Ports naming the same queue
// take consecutive positions in port order, and the tail state is read and written back in the
// same cycle. Each queue keeps registered flags that already combine all three checks for one to
// four more entries, and the head row carries each queue's entry count, so the loop is an AND
// tree from registers to go and go's distribution.
module qm_enq_sched import qm_pkg::*; (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic          quiesce,

  // enqueue ports, port i in slice i
  input  logic [3:0]    enq_valid,
  input  logic [19:0]   enq_queue,
  input  logic [95:0]   enq_entry,
  output logic          enq_ready,

  // tail state and its updates
  output logic [255:0]  tail_pos,
  output logic [223:0]  tail_page,
  output logic [223:0]  tail_next_page,
  output logic [31:0]   tail_next_valid,
  output logic [3:0]    tail_upd_valid,
  output logic [19:0]   tail_upd_queue,
  output logic [31:0]   tail_upd_pos,
  input  logic [255:0]  head_pos,
  input  logic          head_moving,

  // register file
  input  logic [255:0]  queue_limit,
  input  logic          inject_arm,
  input  logic [1:0]    inject_bank,
  input  logic [1:0]    inject_mode,
  output logic          inject_taken,
  output logic [3:0]    limit_hold,
  input  logic          limit_write,

  // next pages from the allocator
  input  logic [1:0]    next_set_request,
  input  logic [1:0]    next_set_valid,
  input  logic [9:0]    next_set_queue,
  input  logic [13:0]   next_set_page,

  // bank write lanes, bank b in slice b
  output logic [15:0]   bank_wr_valid,
  output logic [31:0]   bank_wr_col,
  output logic [143:0]  bank_wr_row,
  output logic [383:0]  bank_wr_data,
  output logic [31:0]   bank_wr_inject,
  input  logic [15:0]   bank_wq_pop,
  output logic [3:0]    enq_busy_next
);

  logic [3:0]  bank_open_next;
  logic [47:0] column_need;
  logic [3:0]  credit_busy;
  logic        credit_change;

  logic        go;

  // skid buffers
  logic          head_present;
  logic [127:0]  head_takes;
  logic [3:0]  port_valid;
  logic [4:0]  port_queue [4];
  logic [23:0] port_entry [4];
  logic [19:0] head_queue;
  logic [95:0] head_entry;
  logic        full_next;
  logic        ready_q;

  assign enq_ready = ready_q & rst_n;

  qm_enq_skid u_skid (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .push         (enq_valid & {4{enq_ready}}),
    .push_queue   (enq_queue),
    .push_entry   (enq_entry),
    .pop          (go),
    .head_present (head_present),
    .head_valid   (port_valid),
    .head_queue   (head_queue),
    .head_entry   (head_entry),
    .head_takes   (head_takes),
    .full_next    (full_next)
  );

  for (genvar i = 0; i < 4; i++) begin : g_head
    assign port_queue[i] = head_queue[5*i +: 5];
    assign port_entry[i] = head_entry[24*i +: 24];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= ~quiesce & ~full_next;
    end
  end

  // ranking of ports that name the same queue
  logic [3:0] match [4];
  logic [1:0] port_rank [4];
  logic [3:0] port_last;

  for (genvar i = 0; i < 4; i++) begin : g_match
    for (genvar j = 0; j < 4; j++) begin : g_pair
      if (i == j) begin : g_self
        assign match[i][j] = 1'b0;
      end else begin : g_other
        assign match[i][j] = port_valid[i] & port_valid[j] & (port_queue[i] == port_queue[j]);
      end
    end
  end

  assign port_rank[0] = 2'd0;
  assign port_rank[1] = 2'(match[1][0]);
  assign port_rank[2] = 2'(match[2][0]) + 2'(match[2][1]);
  assign port_rank[3] = 2'(match[3][0]) + 2'(match[3][1]) + 2'(match[3][2]);

  assign port_last[0] = ~(match[0][1] | match[0][2] | match[0][3]);
  assign port_last[1] = ~(match[1][2] | match[1][3]);
  assign port_last[2] = ~match[2][3];
  assign port_last[3] = 1'b1;

  // tail state and the flags prepared for the next cycle
  (* keep *) logic [31:0] queue_ok;
  (* keep *) logic [7:0] group_ok;
  (* keep *) logic [1:0] half_ok;
  logic [3:0] hit [32];
  logic [31:0] queue_room;
  logic [31:0] step;
  logic [7:0] tail_pos_q [32];
  logic [6:0] tail_page_q [32];
  logic [6:0] next_page_q [32];
  logic [31:0] next_valid_q;
  logic [1:0] tail_bank_q [32];
  logic [3:0] room_q [32];
  logic [3:0] good_q [32];

  // The gates open one cycle into a reset from this register rather than from the reset itself,
  // which reaches them too late through the whole reset tree. A reset or re-initialisation lasts
  // at least three cycles, so the rows still see two edges in it.
  logic reset_hold_q;

  always_ff @(posedge core_clk) begin
    reset_hold_q <= ~rst_n;
  end

  // The flags below are computed for the next cycle, so they hold their value until an input
  // moves: a head row in the skid buffers, a next page set, a credit, a dequeue that moves a
  // head, a limit write, or the reset. The last two are seen one cycle after they are written.
  // The flags share one gate on these events. A next page is set only while the allocator
  // requests a page-table write, and the request comes from registers where the set waits for
  // the page table's read port, so the enable takes the request.
  logic head_moved_q;
  logic limit_moved_q;
  logic flag_enable;
  logic flag_clk;

  always_ff @(posedge core_clk) begin
    head_moved_q <= head_moving;
    limit_moved_q <= limit_write;
  end

  assign flag_enable = head_present | (next_set_request != '0) | credit_change | head_moved_q
                     | limit_moved_q | reset_hold_q;

  qm_icg u_flag_gate (
    .clk         (core_clk),
    .enable      (flag_enable),
    .test_enable (test_enable),
    .gated_clk   (flag_clk)
  );

  // The gate is checked in simulation of the RTL: whenever it is shut, the flags would have
  // loaded their own value.
  logic check_armed;

  initial check_armed = 1'b0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      check_armed <= 1'b1;
    end
  end

  // room_q[q][k-1] is set when k more entries keep queue q within its limit, and good_q[q][k-1]
  // when in addition k entries would not cross into a slot without a valid next page and every
  // bank they write is open. Both are computed from the head position of the current cycle, so a
  // dequeue frees room for the scheduler one cycle later than the registered head shows it.
  for (genvar q = 0; q < 32; q++) begin : g_queue
    logic [4:1] takes;
    logic [2:0] increment;
    logic [7:0] advanced;
    logic       crossed;
    logic [1:0] bank_go;
    logic       set_here;
    logic [6:0] set_page;
    logic [7:0] limit;
    logic [7:0] used;
    logic [8:0] spare;
    logic [8:1] spare_at_least;
    logic       valid_after_hold;
    logic       valid_after_go;
    logic [3:0] room_hold;
    logic [3:0] room_go;
    logic [3:0] good_hold;
    logic [3:0] good_go;

    for (genvar i = 0; i < 4; i++) begin : g_hit
      assign hit[q][i] = port_valid[i] & (port_queue[i] == 5'(q));
    end

    // takes[k]: the set gives this queue exactly k entries
    assign takes = head_takes[4*q +: 4];
    assign increment = {takes[4], takes[2] | takes[3], takes[1] | takes[3]};

    // checks of this cycle for the entries that the set gives this queue
    assign queue_ok[q] = ~((takes[1] & ~good_q[q][0]) | (takes[2] & ~good_q[q][1]) | (takes[3] & ~good_q[q][2]) | (takes[4] & ~good_q[q][3]));
    assign queue_room[q] = ~((takes[1] & ~room_q[q][0]) | (takes[2] & ~room_q[q][1]) | (takes[3] & ~room_q[q][2]) | (takes[4] & ~room_q[q][3]));

    // Each queue has its own copy of the last AND of go, qualified by the queue being in the set,
    // so that go does not fan out to every tail register and a queue outside the set holds.
    assign step[q] = head_present & half_ok[0] & half_ok[1] & (takes != '0);

    assign crossed = ({1'b0, tail_pos_q[q][3:0]} + {2'b0, increment}) > 5'd15;
    assign advanced = tail_pos_q[q] + {5'd0, increment};
    assign bank_go = 2'(q) + advanced[5:4];

    // the allocator lane of the queue's parity
    assign set_here = next_set_valid[q%2] & (next_set_queue[5*(q%2) +: 5] == 5'(q));
    assign set_page = next_set_page[7*(q%2) +: 7];

    // The queue's tail row has its own clock gate. The enable covers every cycle in which a
    // register of the row loads: a head row that gives the queue entries (a superset of step,
    // which also needs go), an allocator request on the queue's lane (a superset of set_here,
    // which also waits for the page table), and the reset. The flags below follow the head
    // position and the banks every cycle and stay on the free clock.
    logic row_enable;
    logic row_clk;
    logic [7:0] pos_q;
    logic [6:0] page_q;
    logic [1:0] bank_q;
    logic [6:0] next_page_row_q;
    logic       next_valid_row_q;

    assign row_enable = (head_present & (takes != '0)) | next_set_request[q%2] | reset_hold_q;

    qm_icg u_row_gate (
      .clk         (core_clk),
      .enable      (row_enable),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    assign tail_pos_q[q] = pos_q;
    assign tail_page_q[q] = page_q;
    assign tail_bank_q[q] = bank_q;
    assign next_page_q[q] = next_page_row_q;
    assign next_valid_q[q] = next_valid_row_q;

    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        pos_q <= '0;
        page_q <= 7'(q / 4);
        bank_q <= 2'(q);
        next_page_row_q <= '0;
        next_valid_row_q <= 1'b0;
      end else begin
        if (step[q]) begin
          pos_q <= advanced;
          bank_q <= bank_go;
        end
        if (step[q] && crossed) begin
          page_q <= next_page_q[q];
        end
        if (set_here) begin
          next_page_row_q <= set_page;
        end
        if (set_here) begin
          next_valid_row_q <= 1'b1;
        end else if (step[q] && crossed) begin
          next_valid_row_q <= 1'b0;
        end
      end
    end

    // room left under the limit, negative when the limit was lowered below the count
    assign limit = (queue_limit[8*q +: 8] > 8'(QUEUE_CAP)) ? 8'(QUEUE_CAP) : queue_limit[8*q +: 8];
    assign used = tail_pos_q[q] - head_pos[8*q +: 8];
    assign spare = {1'b0, limit} - {1'b0, used};

    for (genvar j = 1; j <= 8; j++) begin : g_spare
      assign spare_at_least[j] = ~spare[8] & (spare[7:0] >= 8'(j));
    end

    assign valid_after_hold = next_valid_q[q] | set_here;
    assign valid_after_go = (next_valid_q[q] & ~crossed) | set_here;

    // Entries past the page end go to the next bank, which must be open as well.
    for (genvar k = 1; k <= 4; k++) begin : g_flag
      logic fits_hold;
      logic fits_go;

      assign room_hold[k-1] = spare_at_least[k];
      assign room_go[k-1] = spare_at_least[32'(increment) + k];
      if (k == 1) begin : g_one
        assign fits_hold = 1'b1;
        assign fits_go = 1'b1;
      end else begin : g_more
        assign fits_hold = tail_pos_q[q][3:0] <= 4'(16 - k);
        assign fits_go = advanced[3:0] <= 4'(16 - k);
      end
      assign good_hold[k-1] = room_hold[k-1]
                            & (valid_after_hold | (tail_pos_q[q][3:0] <= 4'(15 - k)))
                            & bank_open_next[tail_bank_q[q]]
                            & (bank_open_next[tail_bank_q[q] + 2'd1] | fits_hold);
      assign good_go[k-1] = room_go[k-1]
                          & (valid_after_go | (advanced[3:0] <= 4'(15 - k)))
                          & bank_open_next[bank_go]
                          & (bank_open_next[bank_go + 2'd1] | fits_go);
    end

    logic [3:0] room_next;
    logic [3:0] good_next;

    assign room_next = step[q] ? room_go : room_hold;
    assign good_next = step[q] ? good_go : good_hold;

    always_ff @(posedge flag_clk) begin
      if (!rst_n) begin
        room_q[q] <= '0;
        good_q[q] <= '0;
      end else begin
        room_q[q] <= room_next;
        good_q[q] <= good_next;
      end
    end

    always @(posedge core_clk) begin
      if (rst_n && check_armed && !test_enable) begin
        assert (flag_enable || (room_next == room_q[q] && good_next == good_q[q]));
      end
    end

    assign tail_pos[8*q +: 8] = tail_pos_q[q];
    assign tail_page[7*q +: 7] = tail_page_q[q];
    assign tail_next_page[7*q +: 7] = next_page_q[q];
    assign tail_next_valid[q] = next_valid_q[q];
  end

  // positions of the set, read through the one-hot queue match of each port
  logic [1:0] port_bank [4];
  logic [1:0] port_col [4];
  logic [8:0] port_row [4];
  logic [7:0] port_new_tail [4];
  logic [3:0] port_room;

  for (genvar i = 0; i < 4; i++) begin : g_port
    logic [7:0] position;
    logic [6:0] page_now;
    logic [6:0] page_next;
    logic [1:0] bank_now;
    logic       room;
    logic [4:0] offset_sum;
    logic       carry;

    always_comb begin
      position = '0;
      page_now = '0;
      page_next = '0;
      bank_now = '0;
      room = 1'b0;
      for (int q = 0; q < 32; q++) begin
        position = position | ({8{hit[q][i]}} & tail_pos_q[q]);
        page_now = page_now | ({7{hit[q][i]}} & tail_page_q[q]);
        page_next = page_next | ({7{hit[q][i]}} & next_page_q[q]);
        bank_now = bank_now | ({2{hit[q][i]}} & tail_bank_q[q]);
        room = room | (hit[q][i] & queue_room[q]);
      end
    end

    assign offset_sum = {1'b0, position[3:0]} + {3'b0, port_rank[i]};
    assign carry = offset_sum[4];

    assign port_col[i] = offset_sum[1:0];
    assign port_bank[i] = bank_now + {1'b0, carry};
    assign port_row[i] = {carry ? page_next : page_now, offset_sum[3:2]};
    assign port_new_tail[i] = position + {6'd0, port_rank[i]} + 8'd1;
    assign port_room[i] = room;
  end

  // writes per column, for the credit counters
  for (genvar n = 0; n < 16; n++) begin : g_column
    logic [3:0] column_hit;

    for (genvar i = 0; i < 4; i++) begin : g_hit
      assign column_hit[i] = port_valid[i] & ({port_bank[i], port_col[i]} == 4'(n));
    end

    assign column_need[3*n +: 3] = 3'(column_hit[0]) + 3'(column_hit[1]) + 3'(column_hit[2]) + 3'(column_hit[3]);
  end

  // Go-ahead, an AND tree in groups of four. The group signals are kept through synthesis so
  // that the tree is not remapped into a chain, which it would be under the loop's slack
  // without wires.
  for (genvar g = 0; g < 8; g++) begin : g_group
    assign group_ok[g] = &queue_ok[4*g +: 4];
  end

  assign half_ok[0] = &group_ok[3:0];
  assign half_ok[1] = &group_ok[7:4];

  assign go = head_present & half_ok[0] & half_ok[1];

  // credits
  qm_enq_credit u_credit (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .set_waiting     (head_present),
    .send            (go),
    .send_count      (column_need),
    .wq_pop          (bank_wq_pop),
    .bank_open_next  (bank_open_next),
    .bank_busy       (credit_busy),
    .credit_change   (credit_change)
  );

  // ECC injection on the lowest lane that writes the chosen bank
  logic       inject_taken_q;
  logic       inject_open;
  logic [3:0] inject_here;
  logic [3:0] inject_lower;

  // The register file clears its armed bit one cycle after inject_taken, so the cycle after a
  // flip is blocked here to avoid a second one.
  assign inject_open = inject_arm & ~inject_taken_q;

  for (genvar i = 0; i < 4; i++) begin : g_inject
    assign inject_here[i] = port_valid[i] & (port_bank[i] == inject_bank);
  end

  assign inject_lower[0] = 1'b0;
  assign inject_lower[1] = inject_here[0];
  assign inject_lower[2] = inject_here[0] | inject_here[1];
  assign inject_lower[3] = inject_here[0] | inject_here[1] | inject_here[2];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      inject_taken_q <= 1'b0;
    end else begin
      inject_taken_q <= go & inject_open & (inject_here != '0);
    end
  end

  assign inject_taken = inject_taken_q;

  // crossbar register
  logic [7:0]  lane_col;
  logic [35:0] lane_row;
  logic [95:0] lane_data;
  logic [7:0]  lane_inject;
  logic [15:0] lane_valid;

  for (genvar i = 0; i < 4; i++) begin : g_lane
    assign lane_col[2*i +: 2] = port_col[i];
    assign lane_row[9*i +: 9] = port_row[i];
    assign lane_data[24*i +: 24] = port_entry[i];
    assign lane_inject[2*i +: 2] = (inject_open & inject_here[i] & ~inject_lower[i]) ? inject_mode : 2'd0;

    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign lane_valid[4*b+i] = go & port_valid[i] & (port_bank[i] == b[1:0]);
    end
  end

  qm_enq_xbar u_xbar (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .lane_load   (port_valid),
    .lane_valid  (lane_valid),
    .lane_col    (lane_col),
    .lane_row    (lane_row),
    .lane_data   (lane_data),
    .lane_inject (lane_inject),
    .wr_valid    (bank_wr_valid),
    .wr_col      (bank_wr_col),
    .wr_row      (bank_wr_row),
    .wr_data     (bank_wr_data),
    .wr_inject   (bank_wr_inject)
  );

  // A bank can take writes next cycle only while a set waits in the skid buffers, and it
  // still holds writes next cycle only if it holds or takes some now.
  for (genvar b = 0; b < 4; b++) begin : g_busy
    assign enq_busy_next[b] = head_present | credit_busy[b];
  end

  // tail updates to the dequeue side, one lane per queue written
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tail_upd_valid <= '0;
      limit_hold <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        tail_upd_valid[i] <= go & port_valid[i] & port_last[i];
        limit_hold[i] <= port_valid[i] & ~port_room[i];
      end
    end
  end

  // The queue and position of an update are read only with its valid bit, which needs go, so
  // they load behind a gate that opens while a head row is present.
  logic upd_clk;

  qm_icg u_upd_gate (
    .clk         (core_clk),
    .enable      (head_present),
    .test_enable (test_enable),
    .gated_clk   (upd_clk)
  );

  always_ff @(posedge upd_clk) begin
    for (int i = 0; i < 4; i++) begin
      tail_upd_queue[5*i +: 5] <= port_queue[i];
      tail_upd_pos[8*i +: 8] <= port_new_tail[i];
    end
  end

endmodule
