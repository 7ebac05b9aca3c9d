// Storage partition: four entry columns of 512 rows in eight 256x32 macros, with their write
// queues, the free-page bitmap and a March C- engine.
// Writes are registered, encoded and queued by column, and a queue drains into its macros in
// cycles without a row read. A row read reaches the macros one cycle after rd_valid and returns
// corrected data, merged with the youngest queued write to that row, four cycles after rd_valid.
module qm_bank #(
  parameter int WQ_DEPTH = qm_pkg::WQ_DEPTH
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  // test_mode and scan_in are used only by the chains that the flow stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out,
  // write lanes
  input  logic [3:0]  wr_valid,
  input  logic [7:0]  wr_col,
  input  logic [35:0] wr_row,
  input  logic [95:0] wr_data,
  input  logic [7:0]  wr_inject,
  output logic [3:0]  wq_pop,
  // row read
  input  logic        rd_valid,
  input  logic [8:0]  rd_row,
  output logic        rd_data_valid,
  output logic [95:0] rd_data,
  output logic [3:0]  rd_corrected,
  output logic [3:0]  rd_uncorrectable,
  // pages
  input  logic        alloc_req,
  output logic        alloc_grant,
  output logic [6:0]  alloc_page,
  input  logic        free_valid,
  input  logic [6:0]  free_page,
  // memory BIST
  input  logic        mbist_en,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail,
  input  logic [2:0]  mbist_sel,
  output logic [8:0]  mbist_result
);

  import qm_pkg::*;

  localparam int NUM_MACROS = 2 * NUM_COLUMNS;
  localparam int MACRO_ADDR_BITS = 8;
  localparam int MACRO_DATA_BITS = 32;

  logic reset_n_q;

  logic [NUM_PORTS*ROW_BITS-1:0]   wr_row_q;
  logic [NUM_PORTS*ENTRY_BITS-1:0] wr_data_q;
  logic [2*NUM_PORTS-1:0]          wr_inject_q;
  logic [NUM_PORTS*CODE_BITS-1:0]  lane_code;
  logic [NUM_PORTS-1:0]            lane_select [NUM_COLUMNS];

  logic                read_valid1_q;
  logic                read_valid2_q;
  logic                read_valid3_q;
  logic                rd_data_valid_q;
  logic [ROW_BITS-1:0] read_row1_q;
  logic                read_half2_q;
  logic                read_clk;
  logic                pop_block;

  logic                                  mbist_en_q;
  logic                                  mbist_clk;
  logic                                  march_done;
  logic [NUM_MACROS-1:0]                 march_ce;
  logic [NUM_MACROS-1:0]                 march_we;
  logic [NUM_MACROS*MACRO_ADDR_BITS-1:0] march_addr;
  logic [NUM_MACROS*MACRO_DATA_BITS-1:0] march_wdata;
  logic [NUM_MACROS*MACRO_DATA_BITS-1:0] march_rdata;
  logic [NUM_MACROS-1:0]                 march_fail;
  logic [NUM_MACROS*MACRO_ADDR_BITS-1:0] march_fail_addr;
  logic                                  mbist_done_q;
  logic                                  mbist_fail_q;
  logic [8:0]                            mbist_result_q;

  // reset register
  always_ff @(posedge core_clk) begin
    reset_n_q <= core_rst_n;
  end

  // write lane registers, with the valid and column kept as push ranks in the write queues
  always_ff @(posedge core_clk) begin
    wr_row_q <= wr_row;
    wr_data_q <= wr_data;
    wr_inject_q <= wr_inject;
  end

  // encoders and error injection
  for (genvar l = 0; l < NUM_PORTS; l++) begin : gen_lane
    logic [CODE_BITS-1:0] clean_code;
    logic [1:0]           inject;
    logic [CODE_BITS-1:0] flip;

    qm_secded_enc u_encoder (
      .data     (wr_data_q[l*ENTRY_BITS +: ENTRY_BITS]),
      .codeword (clean_code)
    );

    assign inject = wr_inject_q[2*l +: 2];
    assign flip = {{(CODE_BITS-2){1'b0}}, inject == 2'd2, (inject == 2'd1) | (inject == 2'd2)};
    assign lane_code[l*CODE_BITS +: CODE_BITS] = clean_code ^ flip;

    for (genvar c = 0; c < NUM_COLUMNS; c++) begin : gen_target
      assign lane_select[c][l] = wr_valid[l] & (wr_col[2*l +: 2] == 2'(c));
    end
  end

  // read pipeline control
  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      read_valid1_q <= 1'b0;
      read_valid2_q <= 1'b0;
      read_valid3_q <= 1'b0;
      rd_data_valid_q <= 1'b0;
    end else begin
      read_valid1_q <= rd_valid;
      read_valid2_q <= read_valid1_q;
      read_valid3_q <= read_valid2_q;
      rd_data_valid_q <= read_valid3_q;
    end
  end

  always_ff @(posedge core_clk) begin
    read_row1_q <= rd_row;
  end

  qm_icg u_read_gate (
    .clk         (core_clk),
    .enable      (read_valid1_q | read_valid2_q | read_valid3_q | ~reset_n_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_half2_q <= read_row1_q[ROW_BITS-1];
  end

  assign rd_data_valid = rd_data_valid_q;

  // Pops also stop in the cycle mbist_en rises, because the test mux switches one cycle later
  // and would drop a write already in the macro input registers.
  assign pop_block = rd_valid | mbist_en | mbist_en_q;

  // columns
  for (genvar c = 0; c < NUM_COLUMNS; c++) begin : gen_column
    qm_bank_column #(
      .DEPTH (WQ_DEPTH)
    ) u_column (
      .clk              (core_clk),
      .read_clk         (read_clk),
      .rst_n            (reset_n_q),
      .test_enable      (scan_en),
      .lane_select      (lane_select[c]),
      .push_row         (wr_row_q),
      .push_code        (lane_code),
      .pop_block        (pop_block),
      .wq_pop           (wq_pop[c]),
      .rd_valid         (rd_valid),
      .rd_row           (rd_row),
      .lookup_row       (read_row1_q),
      .read_half        (read_half2_q),
      .rd_data          (rd_data[c*ENTRY_BITS +: ENTRY_BITS]),
      .rd_corrected     (rd_corrected[c]),
      .rd_uncorrectable (rd_uncorrectable[c]),
      .mbist_en         (mbist_en_q),
      .mbist_ce         (march_ce[2*c +: 2]),
      .mbist_we         (march_we[2*c +: 2]),
      .mbist_addr       (march_addr[2*c*MACRO_ADDR_BITS +: 2*MACRO_ADDR_BITS]),
      .mbist_wdata      (march_wdata[2*c*MACRO_DATA_BITS +: 2*MACRO_DATA_BITS]),
      .mbist_rdata      (march_rdata[2*c*MACRO_DATA_BITS +: 2*MACRO_DATA_BITS])
    );
  end

  // free pages
  qm_bank_bitmap u_bitmap (
    .clk         (core_clk),
    .rst_n       (reset_n_q),
    .alloc_req   (alloc_req),
    .alloc_grant (alloc_grant),
    .alloc_page  (alloc_page),
    .free_valid  (free_valid),
    .free_page   (free_page)
  );

  // memory BIST
  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      mbist_en_q <= 1'b0;
    end else begin
      mbist_en_q <= mbist_en;
    end
  end

  qm_icg u_mbist_gate (
    .clk         (core_clk),
    .enable      (mbist_en | mbist_en_q | mbist_start | ~reset_n_q),
    .test_enable (scan_en),
    .gated_clk   (mbist_clk)
  );

  qm_march #(
    .NUM_MACROS (NUM_MACROS),
    .ADDR_BITS  (MACRO_ADDR_BITS),
    .DATA_BITS  (MACRO_DATA_BITS)
  ) u_march (
    .clk       (mbist_clk),
    .rst_n     (reset_n_q),
    .start     (mbist_start),
    .done      (march_done),
    .ce        (march_ce),
    .we        (march_we),
    .addr      (march_addr),
    .wdata     (march_wdata),
    .rdata     (march_rdata),
    .fail      (march_fail),
    .fail_addr (march_fail_addr)
  );

  // result port
  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      mbist_done_q <= 1'b0;
      mbist_fail_q <= 1'b0;
      mbist_result_q <= '0;
    end else begin
      mbist_done_q <= march_done & ~mbist_start;
      mbist_fail_q <= (|march_fail) & ~mbist_start;
      mbist_result_q <= {march_fail[mbist_sel], march_fail_addr[mbist_sel*MACRO_ADDR_BITS +: MACRO_ADDR_BITS]};
    end
  end

  assign mbist_done = mbist_done_q;
  assign mbist_fail = mbist_fail_q;
  assign mbist_result = mbist_result_q;

  assign scan_out = '0;

endmodule
