// Crossbar register: lane i carries enqueue port i to whichever bank its entry goes to
module qm_enq_xbar (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [3:0]   lane_load,
  input  logic [15:0]  lane_valid,
  input  logic [7:0]   lane_col,
  input  logic [35:0]  lane_row,
  input  logic [95:0]  lane_data,
  input  logic [7:0]   lane_inject,
  output logic [15:0]  wr_valid,
  output logic [31:0]  wr_col,
  output logic [143:0] wr_row,
  output logic [383:0] wr_data,
  output logic [31:0]  wr_inject
);

  logic [7:0]  col_q;
  logic [35:0] row_q;
  logic [95:0] data_q;
  logic [7:0]  inject_q;

  // The crossbar loads only while a head row offers entries, and the valid bits need one more
  // edge to clear. It opens one cycle into a reset, as the queue rows do.
  logic reset_hold_q;
  logic lane_clk;

  always_ff @(posedge core_clk) begin
    reset_hold_q <= ~rst_n;
  end

  qm_icg u_lane_gate (
    .clk         (core_clk),
    .enable      ((lane_load != '0) | (wr_valid != '0) | reset_hold_q),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  // valid per bank and lane
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      wr_valid <= '0;
    end else begin
      wr_valid <= lane_valid;
    end
  end

  // One register per lane feeds the same lane of all four banks, and only the bank whose
  // valid bit is set takes it. A lane loads while its port holds an entry, so an idle lane
  // does not toggle.
  for (genvar i = 0; i < 4; i++) begin : g_lane
    always_ff @(posedge lane_clk) begin
      if (lane_load[i]) begin
        col_q[2*i +: 2] <= lane_col[2*i +: 2];
        row_q[9*i +: 9] <= lane_row[9*i +: 9];
        data_q[24*i +: 24] <= lane_data[24*i +: 24];
        inject_q[2*i +: 2] <= lane_inject[2*i +: 2];
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign wr_col[8*b +: 8] = col_q;
    assign wr_row[36*b +: 36] = row_q;
    assign wr_data[96*b +: 96] = data_q;
    assign wr_inject[8*b +: 8] = inject_q;
  end

endmodule
