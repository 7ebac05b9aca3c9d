// Write-queue credits of the sixteen bank columns, and the open flag of each bank for the next cycle
module qm_enq_credit import qm_pkg::*; (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        send,
  input  logic [47:0] send_count,
  input  logic [15:0] wq_pop,
  output logic [3:0]  bank_open_next,
  output logic [3:0]  bank_busy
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
  logic [15:0] column_open;
  logic [15:0] column_busy;

  // The writes of a set are subtracted one cycle later, so send only loads one register.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      send_q <= 1'b0;
    end else begin
      send_q <= send;
    end
  end

  always_ff @(posedge core_clk) begin
    count_q <= send_count;
  end

  // index 4b+c is column c of bank b
  for (genvar n = 0; n < 16; n++) begin : g_column
    logic [CREDIT_BITS-1:0] credit_q;
    logic [CREDIT_BITS-1:0] credit_next;
    logic [2:0]             sent;

    assign sent = send_q ? count_q[3*n +: 3] : 3'd0;
    assign credit_next = credit_q - CREDIT_BITS'(sent) + CREDIT_BITS'(wq_pop[n]);

    always_ff @(posedge core_clk) begin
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
