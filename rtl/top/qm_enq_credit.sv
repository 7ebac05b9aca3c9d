// Write-queue credits of the sixteen bank columns
module qm_enq_credit import qm_pkg::*; (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        send,
  input  logic [47:0] send_count,
  input  logic [15:0] wq_pop,
  output logic [3:0]  bank_open,
  output logic [3:0]  bank_busy
);

  // WQ_DEPTH is at most 24
  localparam int CREDIT_BITS = 5;
  localparam logic [CREDIT_BITS-1:0] FULL = CREDIT_BITS'(WQ_DEPTH);

  logic [15:0] column_open;
  logic [15:0] column_busy;

  // Index 4b+c is column c of bank b. The writes sent in a cycle are subtracted one cycle
  // later, so send, which is the last signal of the scheduler loop, only loads a register.
  // Until then they are taken off the free count that the scheduler sees, by choosing among
  // registered thresholds of the credit count.
  for (genvar n = 0; n < 16; n++) begin : g_column
    logic [CREDIT_BITS-1:0] credit_q;
    logic [CREDIT_BITS-1:0] credit_next;
    logic [2:0]             sent_q;
    logic [8:4]             at_least_q;

    assign credit_next = credit_q - CREDIT_BITS'(sent_q) + CREDIT_BITS'(wq_pop[n]);

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        credit_q <= FULL;
        sent_q <= '0;
        at_least_q <= '1;
      end else begin
        credit_q <= credit_next;
        sent_q <= send ? send_count[3*n +: 3] : 3'd0;
        for (int k = 4; k <= 8; k++) begin
          at_least_q[k] <= credit_next >= CREDIT_BITS'(k);
        end
      end
    end

    // four places left after the writes not yet counted
    always_comb begin
      case (sent_q)
        3'd0: column_open[n] = at_least_q[4];
        3'd1: column_open[n] = at_least_q[5];
        3'd2: column_open[n] = at_least_q[6];
        3'd3: column_open[n] = at_least_q[7];
        default: column_open[n] = at_least_q[8];
      endcase
    end

    assign column_busy[n] = (credit_q != FULL) | (sent_q != '0);
  end

  // A bank is open to a set while each of its columns can take four more writes.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_open[b] = column_open[4*b +: 4] == 4'hf;
    assign bank_busy[b] = column_busy[4*b +: 4] != '0;
  end

endmodule
