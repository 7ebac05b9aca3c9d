// Page allocator. A queue whose next page is not valid is pending for the slot after its tail
// slot, and that slot's bank picks one pending queue at a time round-robin. Each bank owns one
// holding entry, which is the bank's place in the page-table write queue of either parity: it is
// reserved when alloc_req goes out and released when the row write enters the page table. Only
// then is next-valid set, in the same cycle as the pending request is retired.
module qm_page_alloc (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          test_enable,

  // tail state
  input  logic [127:0]  tail_slot,
  input  logic [223:0]  tail_page,
  input  logic [31:0]   tail_next_valid,

  // banks
  output logic [3:0]    alloc_req,
  input  logic [3:0]    alloc_grant,
  input  logic [27:0]   alloc_page,
  output logic [3:0]    alloc_busy_next,

  // page-table writes
  output logic [1:0]    pt_wr_valid,
  output logic [13:0]   pt_wr_row,
  output logic [127:0]  pt_wr_data,
  input  logic [1:0]    pt_wr_ready,

  // next page to the tail state, one lane per parity
  output logic [1:0]    next_set_valid,
  output logic [9:0]    next_set_queue,
  output logic [13:0]   next_set_page
);

  // lowest set bit, found in groups of four to keep the depth short
  function automatic logic [31:0] first_one(input logic [31:0] request);
    logic [7:0] group_any;
    logic [7:0] group_before;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = request[4*g +: 4] != '0;
    end
    for (int g = 0; g < 8; g++) begin
      group_before[g] = (group_any & ((8'd1 << g) - 8'd1)) != '0;
    end
    for (int i = 0; i < 32; i++) begin
      first_one[i] = request[i] & ~group_before[i/4] & ((request[4*(i/4) +: 4] & ((4'd1 << (i%4)) - 4'd1)) == '0);
    end
  endfunction

  logic [31:0] in_flight_q;
  logic [31:0] pending;
  logic [3:0]  wanted_slot [32];
  logic [1:0]  wanted_bank [32];

  assign pending = ~tail_next_valid & ~in_flight_q;

  // Candidates, requests in flight and the holding entries change only while some queue is
  // pending, a candidate or request is open, or a bank has yet to grant. In steady traffic and
  // when idle every queue holds its next page, and the gate shuts. It opens one cycle into a
  // reset, as the queue rows do.
  logic        reset_hold_q;
  logic        alloc_clk;
  logic        alloc_enable;
  logic [3:0]  requesting_q;
  logic [3:0]  candidate_any;

  always_ff @(posedge core_clk) begin
    reset_hold_q <= ~rst_n;
  end

  assign alloc_enable = (pending != '0) | (candidate_any != '0) | (in_flight_q != '0) | (requesting_q != '0)
                      | reset_hold_q;

  qm_icg u_alloc_gate (
    .clk         (core_clk),
    .enable      (alloc_enable),
    .test_enable (test_enable),
    .gated_clk   (alloc_clk)
  );

  // wanted slot and its bank
  for (genvar q = 0; q < 32; q++) begin : g_queue
    assign wanted_slot[q] = tail_slot[4*q +: 4] + 4'd1;
    assign wanted_bank[q] = q[1:0] + wanted_slot[q][1:0];
  end

  // per-bank request and holding entry
  logic [3:0]  granted_q;
  logic [4:0]  hold_queue_q [4];
  logic [6:0]  hold_page_q [4];
  logic [3:0]  issue;
  logic [31:0] pick [4];
  logic [3:0]  retire;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [31:0] candidate_q;
    logic [31:0] above_mask;
    logic [31:0] above;
    logic [31:0] first_above;
    logic [31:0] first_any;
    logic [4:0]  last_q;
    logic [4:0]  pick_index;

    // The candidates are registered to keep the arbiter off the tail-state paths. A stale
    // vector is safe: a queue leaves it only by being issued here, and this bank issues
    // again only after its grant and page-table write.
    assign candidate_any[b] = candidate_q != '0;

    always_ff @(posedge alloc_clk) begin
      if (!rst_n) begin
        candidate_q <= '0;
      end else begin
        for (int q = 0; q < 32; q++) begin
          candidate_q[q] <= pending[q] & (wanted_bank[q] == b[1:0]);
        end
      end
    end

    // round-robin pick after the last served queue
    assign above_mask[0] = 1'b0;

    for (genvar q = 1; q < 31; q++) begin : g_above
      assign above_mask[q] = 5'(q) > last_q;
    end

    assign above_mask[31] = last_q != 5'd31;
    assign above = candidate_q & above_mask;
    assign first_above = first_one(above);
    assign first_any = first_one(candidate_q);

    assign pick[b] = (above != '0) ? first_above : first_any;
    assign issue[b] = ~requesting_q[b] & ~granted_q[b] & (candidate_q != '0);

    always_comb begin
      pick_index = '0;
      for (int q = 0; q < 32; q++) begin
        pick_index = pick_index | ({5{pick[b][q]}} & 5'(q));
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        requesting_q[b] <= 1'b0;
        granted_q[b] <= 1'b0;
        alloc_req[b] <= 1'b0;
      end else begin
        alloc_req[b] <= issue[b];
        if (issue[b]) begin
          requesting_q[b] <= 1'b1;
        end else if (alloc_grant[b]) begin
          requesting_q[b] <= 1'b0;
          granted_q[b] <= 1'b1;
        end else if (retire[b]) begin
          granted_q[b] <= 1'b0;
        end
      end
    end

    always_ff @(posedge alloc_clk) begin
      if (!rst_n) begin
        last_q <= 5'd31;
      end else if (issue[b]) begin
        last_q <= pick_index;
      end
    end

    always_ff @(posedge alloc_clk) begin
      if (issue[b]) begin
        hold_queue_q[b] <= pick_index;
      end
      if (alloc_grant[b]) begin
        hold_page_q[b] <= alloc_page[7*b +: 7];
      end
    end

    assign alloc_busy_next[b] = requesting_q[b] | issue[b];
  end

  // page-table write per parity, lowest bank first
  logic [3:0] write_select [2];

  for (genvar p = 0; p < 2; p++) begin : g_parity
    logic [3:0]  ready_bank;
    logic [4:0]  write_queue;
    logic [3:0]  write_slot;
    logic [6:0]  write_tail_page;
    logic [6:0]  write_page;

    for (genvar b = 0; b < 4; b++) begin : g_ready
      assign ready_bank[b] = granted_q[b] & (hold_queue_q[b][0] == p[0]);
    end

    assign write_select[p][0] = ready_bank[0];
    assign write_select[p][1] = ready_bank[1] & ~ready_bank[0];
    assign write_select[p][2] = ready_bank[2] & ~(|ready_bank[1:0]);
    assign write_select[p][3] = ready_bank[3] & ~(|ready_bank[2:0]);

    always_comb begin
      write_queue = '0;
      write_page = '0;
      for (int b = 0; b < 4; b++) begin
        write_queue = write_queue | ({5{write_select[p][b]}} & hold_queue_q[b]);
        write_page = write_page | ({7{write_select[p][b]}} & hold_page_q[b]);
      end
    end

    // The tail slot and tail page of a pending queue stay fixed, because the tail cannot leave
    // its slot until next-valid is set.
    assign write_slot = wanted_slot[{write_queue[4:1], p[0]}];
    assign write_tail_page = tail_page[7*{write_queue[4:1], p[0]} +: 7];

    // An odd slot rewrites the whole pair with the tail page of the even slot, so the row is
    // never read back and merged.
    assign pt_wr_valid[p] = ready_bank != '0;
    assign pt_wr_row[7*p +: 7] = {write_queue[4:1], write_slot[3:1]};
    assign pt_wr_data[64*p +: 64] = write_slot[0] ? {25'd0, write_page, 25'd0, write_tail_page} : {57'd0, write_page};

    assign next_set_valid[p] = pt_wr_valid[p] & pt_wr_ready[p];
    assign next_set_queue[5*p +: 5] = write_queue;
    assign next_set_page[7*p +: 7] = write_page;
  end

  for (genvar b = 0; b < 4; b++) begin : g_retire
    assign retire[b] = (write_select[0][b] & next_set_valid[0]) | (write_select[1][b] & next_set_valid[1]);
  end

  // requests in flight
  logic [31:0] in_flight_next;

  always_comb begin
    in_flight_next = in_flight_q;
    for (int b = 0; b < 4; b++) begin
      if (issue[b]) begin
        in_flight_next = in_flight_next | pick[b];
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (next_set_valid[p]) begin
        in_flight_next[next_set_queue[5*p +: 5]] = 1'b0;
      end
    end
  end

  always_ff @(posedge alloc_clk) begin
    if (!rst_n) begin
      in_flight_q <= '0;
    end else begin
      in_flight_q <= in_flight_next;
    end
  end

endmodule
