// One entry column of a bank: its write queue, its two macros and its lane of the read pipeline.
// The macro input registers take the row read when rd_valid is high and otherwise the oldest
// queued write, so a pop never meets a read at the macro. Read data is registered at the macro
// pins, merged with the youngest queued write to the same row and corrected into the lane's
// output registers.
module qm_bank_column import qm_pkg::*; #(
  parameter int DEPTH = WQ_DEPTH
) (
  input  logic                           clk,
  input  logic                           read_clk,
  input  logic                           rst_n,
  input  logic                           test_enable,
  input  logic [NUM_PORTS-1:0]           lane_select,
  input  logic [NUM_PORTS*ROW_BITS-1:0]  push_row,
  input  logic [NUM_PORTS*CODE_BITS-1:0] push_code,
  input  logic                           pop_block,
  output logic                           wq_pop,
  input  logic                           rd_valid,
  input  logic [ROW_BITS-1:0]            rd_row,
  input  logic [ROW_BITS-1:0]            lookup_row,
  input  logic                           read_half,
  output logic [ENTRY_BITS-1:0]          rd_data,
  output logic                           rd_corrected,
  output logic                           rd_uncorrectable,
  input  logic                           mbist_en,
  input  logic [1:0]                     mbist_ce,
  input  logic [1:0]                     mbist_we,
  input  logic [15:0]                    mbist_addr,
  input  logic [63:0]                    mbist_wdata,
  output logic [63:0]                    mbist_rdata
);

  localparam int MACRO_ADDR_BITS = ROW_BITS - 1;

  logic                 head_valid;
  logic [ROW_BITS-1:0]  head_row;
  logic [CODE_BITS-1:0] head_code;
  logic                 pop;
  logic                 forward_hit;
  logic [CODE_BITS-1:0] forward_code;

  logic [1:0]                 macro_ce_q;
  logic                       macro_we_q;
  logic [MACRO_ADDR_BITS-1:0] macro_addr_q;
  logic [31:0]                macro_wdata_q;
  logic                       wq_pop_q;
  logic [31:0]                macro_rdata [2];

  logic [CODE_BITS-1:0]  read_code_q;
  logic [CODE_BITS-1:0]  merged_code;
  logic [ENTRY_BITS-1:0] corrected_data;
  logic                  single_error;
  logic                  double_error;
  logic [ENTRY_BITS-1:0] rd_data_q;
  logic                  rd_corrected_q;
  logic                  rd_uncorrectable_q;

  // write queue
  qm_bank_wq #(
    .DEPTH (DEPTH)
  ) u_wq (
    .clk          (clk),
    .read_clk     (read_clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .lane_select  (lane_select),
    .push_row     (push_row),
    .push_code    (push_code),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_row     (head_row),
    .head_code    (head_code),
    .lookup_row   (lookup_row),
    .forward_hit  (forward_hit),
    .forward_code (forward_code)
  );

  assign pop = head_valid & ~pop_block;

  // macro input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce_q <= '0;
      macro_we_q <= 1'b0;
      wq_pop_q <= 1'b0;
    end else begin
      macro_ce_q[0] <= rd_valid ? ~rd_row[ROW_BITS-1] : pop & ~head_row[ROW_BITS-1];
      macro_ce_q[1] <= rd_valid ? rd_row[ROW_BITS-1] : pop & head_row[ROW_BITS-1];
      macro_we_q <= ~rd_valid & pop;
      wq_pop_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    macro_addr_q <= rd_valid ? rd_row[MACRO_ADDR_BITS-1:0] : head_row[MACRO_ADDR_BITS-1:0];
    macro_wdata_q <= {2'b00, head_code};
  end

  assign wq_pop = wq_pop_q;

  // macros, half 0 holds rows 0 to 255
  for (genvar h = 0; h < 2; h++) begin : gen_half
    qm_sram_256x32 u_sram (
      .clk         (clk),
      .mbist_en    (mbist_en),
      .ce          (macro_ce_q[h]),
      .we          (macro_we_q),
      .addr        (macro_addr_q),
      .wdata       (macro_wdata_q),
      .mbist_ce    (mbist_ce[h]),
      .mbist_we    (mbist_we[h]),
      .mbist_addr  (mbist_addr[h*8 +: 8]),
      .mbist_wdata (mbist_wdata[h*32 +: 32]),
      .rdata       (macro_rdata[h])
    );

    assign mbist_rdata[h*32 +: 32] = macro_rdata[h];
  end

  // read data registers
  always_ff @(posedge read_clk) begin
    read_code_q <= read_half ? macro_rdata[1][CODE_BITS-1:0] : macro_rdata[0][CODE_BITS-1:0];
  end

  // merge and correction
  assign merged_code = forward_hit ? forward_code : read_code_q;

  qm_secded_dec u_decoder (
    .codeword      (merged_code),
    .data          (corrected_data),
    .corrected     (single_error),
    .uncorrectable (double_error)
  );

  // output registers
  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      rd_data_q <= '0;
      rd_corrected_q <= 1'b0;
      rd_uncorrectable_q <= 1'b0;
    end else begin
      rd_data_q <= corrected_data;
      rd_corrected_q <= single_error;
      rd_uncorrectable_q <= double_error;
    end
  end

  assign rd_data = rd_data_q;
  assign rd_corrected = rd_corrected_q;
  assign rd_uncorrectable = rd_uncorrectable_q;

endmodule
