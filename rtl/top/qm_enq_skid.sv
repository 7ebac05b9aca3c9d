// Skid buffers of the four enqueue ports, two entries deep, advancing together
module qm_enq_skid (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [3:0]  push,
  input  logic [19:0] push_queue,
  input  logic [95:0] push_entry,
  input  logic        pop,
  output logic [3:0]  head_valid,
  output logic [19:0] head_queue,
  output logic [95:0] head_entry,
  output logic        full_next
);

  // The entries accepted in one cycle stay together as one batch, with an empty slot for each
  // port that had none, so a port whose buffer ran empty cannot put a newer entry ahead of an
  // older one waiting on another port.
  logic        head_batch_q;
  logic        spare_batch_q;
  logic        arrival;
  logic        head_from_spare;
  logic        head_load;
  logic        spare_load;
  logic        head_batch_next;
  logic        spare_batch_next;
  logic [3:0]  head_valid_q;
  logic [3:0]  spare_valid_q;
  logic [19:0] head_queue_q;
  logic [19:0] spare_queue_q;
  logic [95:0] head_entry_q;
  logic [95:0] spare_entry_q;

  assign arrival = push != '0;
  assign head_from_spare = pop & spare_batch_q;
  assign head_load = pop | ~head_batch_q;
  assign spare_load = ~pop & head_batch_q & ~spare_batch_q;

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

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_batch_q <= 1'b0;
      spare_batch_q <= 1'b0;
      head_valid_q <= '0;
      spare_valid_q <= '0;
    end else begin
      head_batch_q <= head_batch_next;
      spare_batch_q <= spare_batch_next;
      if (head_from_spare) begin
        head_valid_q <= spare_valid_q;
      end else if (head_load) begin
        head_valid_q <= push;
      end
      if (spare_load) begin
        spare_valid_q <= push;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_from_spare) begin
      head_queue_q <= spare_queue_q;
      head_entry_q <= spare_entry_q;
    end else if (head_load) begin
      head_queue_q <= push_queue;
      head_entry_q <= push_entry;
    end
    if (spare_load) begin
      spare_queue_q <= push_queue;
      spare_entry_q <= push_entry;
    end
  end

  assign head_valid = head_valid_q;
  assign head_queue = head_queue_q;
  assign head_entry = head_entry_q;
  assign full_next = spare_batch_next;

endmodule
