// Skid buffers of the four enqueue ports, two rows deep. A row holds the entries taken in one
// cycle, with an empty place for each port that had none, and only the head row is offered to
// the scheduler, so a port whose buffer ran empty cannot put a newer entry ahead of an older one
// waiting on another port. The head row also carries, for every queue, a one-hot count of its
// entries in the row, decoded while the row moves to the head so that the scheduler's loop
// starts from registers.
module qm_enq_skid (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [3:0]   push,
  input  logic [19:0]  push_queue,
  input  logic [95:0]  push_entry,
  input  logic         pop,
  output logic         head_present,
  output logic [3:0]   head_valid,
  output logic [19:0]  head_queue,
  output logic [95:0]  head_entry,
  output logic [127:0] head_takes,
  output logic         full_next
);

  // bit 4q+k-1 set: the row gives queue q exactly k entries
  // The counts are written as sums of products rather than an adder, because the push row
  // decodes straight from the enqueue pins and an adder maps into a deeper XOR chain.
  function automatic logic [127:0] row_takes(input logic [3:0] valid, input logic [19:0] queue);
    logic [3:0] hit;
    logic       low_one;
    logic       low_two;
    logic       high_one;
    logic       high_two;

    row_takes = '0;
    for (int q = 0; q < 32; q++) begin
      for (int i = 0; i < 4; i++) begin
        hit[i] = valid[i] & (queue[5*i +: 5] == 5'(q));
      end
      low_one = hit[0] ^ hit[1];
      low_two = hit[0] & hit[1];
      high_one = hit[2] ^ hit[3];
      high_two = hit[2] & hit[3];
      row_takes[4*q] = (low_one & ~hit[2] & ~hit[3]) | (high_one & ~hit[0] & ~hit[1]);
      row_takes[4*q + 1] = (low_two & ~hit[2] & ~hit[3]) | (high_two & ~hit[0] & ~hit[1]) | (low_one & high_one);
      row_takes[4*q + 2] = (low_two & high_one) | (high_two & low_one);
      row_takes[4*q + 3] = low_two & high_two;
    end
  endfunction

  logic         head_batch_q;
  logic         spare_batch_q;
  logic         arrival;
  logic         head_from_spare;
  logic         head_load;
  logic         spare_load;
  logic         spare_fill;
  logic         head_batch_next;
  logic         spare_batch_next;
  logic [3:0]   head_valid_q;
  logic [3:0]   spare_valid_q;
  logic [19:0]  head_queue_q;
  logic [19:0]  spare_queue_q;
  logic [95:0]  head_entry_q;
  logic [95:0]  spare_entry_q;
  logic [127:0] head_takes_q;
  logic [127:0] push_takes;
  logic [127:0] spare_takes;

  assign arrival = push != '0;
  assign head_from_spare = pop & spare_batch_q;
  assign head_load = pop | ~head_batch_q;
  assign spare_load = ~pop & head_batch_q & ~spare_batch_q;

  // The spare row takes the enqueue pins in every cycle while it is free, whether or not anything
  // arrives or the head moves, so that neither pop nor the arriving valid bits reach its load
  // enable. It only counts as a row when spare_load is set, and then it holds that cycle's set.
  assign spare_fill = ~spare_batch_q;

  assign push_takes = row_takes(push, push_queue);
  assign spare_takes = row_takes(spare_valid_q, spare_queue_q);

  always_comb begin
    head_batch_next = head_batch_q;
    spare_batch_next = spare_batch_q;
    if (head_load) begin
      head_batch_next = head_from_spare | arrival;
    end
    if (pop) begin
      spare_batch_next = 1'b0;
    end else if (spare_load) begin
      spare_batch_next = arrival;
    end
  end

  // Only the spare row is gated. Its content counts only once spare_load has set spare_batch_q,
  // and that needs a head row, so the gate opens on registered flags alone. The head row takes an
  // arrival in the same cycle when it is empty, and a gate enable from the enqueue pins would
  // have to reach an early gate clock within the input budget, so the head row stays on the
  // free-running clock.
  logic reset_hold_q;
  logic spare_clk;

  always_ff @(posedge core_clk) begin
    reset_hold_q <= ~rst_n;
  end

  qm_icg u_spare_gate (
    .clk         (core_clk),
    .enable      (head_batch_q | spare_batch_q | reset_hold_q),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  // row flags
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_batch_q <= 1'b0;
      spare_batch_q <= 1'b0;
      head_valid_q <= '0;
      head_takes_q <= '0;
    end else begin
      head_batch_q <= head_batch_next;
      spare_batch_q <= spare_batch_next;
      if (head_from_spare) begin
        head_valid_q <= spare_valid_q;
        head_takes_q <= spare_takes;
      end else if (head_load) begin
        head_valid_q <= push;
        head_takes_q <= push_takes;
      end
    end
  end

  always_ff @(posedge spare_clk) begin
    if (!rst_n) begin
      spare_valid_q <= '0;
    end else if (spare_fill) begin
      spare_valid_q <= push;
    end
  end

  // row contents
  always_ff @(posedge core_clk) begin
    if (head_from_spare) begin
      head_queue_q <= spare_queue_q;
      head_entry_q <= spare_entry_q;
    end else if (head_load) begin
      head_queue_q <= push_queue;
      head_entry_q <= push_entry;
    end
  end

  always_ff @(posedge spare_clk) begin
    if (spare_fill) begin
      spare_queue_q <= push_queue;
      spare_entry_q <= push_entry;
    end
  end

  assign head_present = head_batch_q;
  assign head_valid = head_valid_q;
  assign head_queue = head_queue_q;
  assign head_entry = head_entry_q;
  assign head_takes = head_takes_q;
  assign full_next = spare_batch_next;

endmodule
