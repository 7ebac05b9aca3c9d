// Write-queue credits of the sixteen bank columns, and the open flag of each bank for the next cycle
module qm_enq_credit import qm_pkg::*; (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        set_waiting,
  input  logic        send,
  input  logic [47:0] send_count,
  input  logic [15:0] wq_pop,
  output logic [3:0]  bank_open_next,
  output logic [3:0]  bank_busy,
  output logic        credit_change
);

  // WQ_DEPTH is at most 24
  localparam int CREDIT_BITS = 5;
  localparam logic [CREDIT_BITS-1:0] FULL = CREDIT_BITS'(WQ_DEPTH);

  // A bank opens for the next cycle with eight free places in every column, counted before the
  // set of this cycle. That set takes at most four places of a column, so the next set still
  // finds the four it can need, and the check never waits for this cycle's go-ahead.
  localparam logic [CREDIT_BITS-1:0] OPEN_CREDITS = 5'd8;

  logic        send_q;
  logic [47:0] count_q;
  logic [15:0] pop_q;
  logic [15:0] column_open;
  logic [15:0] column_busy;

  // The credit return is registered at the top, so the pop pulses cross from the bank pins in a
  // cycle of their own and the credit add starts from a register. A credit comes back one cycle
  // later, which only makes the count more cautious.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      send_q <= 1'b0;
      pop_q <= '0;
    end else begin
      send_q <= send;
      pop_q <= wq_pop;
    end
  end

  // The gates open one cycle into a reset from this register, as the queue rows do.
  logic reset_hold_q;

  always_ff @(posedge core_clk) begin
    reset_hold_q <= ~rst_n;
  end

  // The counts are read only after a send, and a send needs a set waiting in the skid buffers.
  logic count_clk;

  qm_icg u_count_gate (
    .clk         (core_clk),
    .enable      (set_waiting),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    count_q <= send_count;
  end

  // A credit moves only with a send or a pop.
  logic credit_clk;

  assign credit_change = send_q | (pop_q != '0);

  qm_icg u_credit_gate (
    .clk         (core_clk),
    .enable      (credit_change | reset_hold_q),
    .test_enable (test_enable),
    .gated_clk   (credit_clk)
  );

  // index 4b+c is column c of bank b
  for (genvar n = 0; n < 16; n++) begin : g_column
    logic [CREDIT_BITS-1:0] credit_q;
    logic [CREDIT_BITS-1:0] credit_next;
    logic [2:0]             sent;

    assign sent = send_q ? count_q[3*n +: 3] : 3'd0;
    assign credit_next = credit_q - CREDIT_BITS'(sent) + CREDIT_BITS'(pop_q[n]);

    always_ff @(posedge credit_clk) begin
      if (!rst_n) begin
        credit_q <= FULL;
      end else begin
        credit_q <= credit_next;
      end
    end

    assign column_open[n] = credit_next >= OPEN_CREDITS;
    assign column_busy[n] = (credit_q != FULL) | (sent != '0);
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_open_next[b] = column_open[4*b +: 4] == 4'hf;
    assign bank_busy[b] = column_busy[4*b +: 4] != '0;
  end

endmodule
