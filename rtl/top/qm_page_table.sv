// Page table: the slot-to-page map of every queue, one 128x64 macro per queue parity. Row
// {queue[4:1], slot[3:1]} of the parity's macro holds the slot pair 2k, 2k+1, with the even slot's
// page in bits [6:0] and the odd slot's page in bits [38:32]. Each macro takes one access a cycle
// from a registered input stage, and a read wins over a write of the same parity, so a read
// request in cycle k returns its page in cycle k+3.
module qm_page_table (
  input  logic          core_clk,
  input  logic          rst_n,

  // reads from the dequeue controller
  input  logic          pt_rd_valid,
  input  logic [4:0]    pt_rd_queue,
  input  logic [3:0]    pt_rd_slot,
  output logic          pt_rd_data_valid,
  output logic [6:0]    pt_rd_page,

  // row writes from the page allocator, one per parity
  input  logic [1:0]    pt_wr_valid,
  input  logic [13:0]   pt_wr_row,
  input  logic [127:0]  pt_wr_data,
  output logic [1:0]    pt_wr_ready,

  // memory BIST
  input  logic          pt_mbist_en,
  input  logic [1:0]    pt_mbist_ce,
  input  logic [1:0]    pt_mbist_we,
  input  logic [13:0]   pt_mbist_addr,
  input  logic [127:0]  pt_mbist_wdata,
  output logic [127:0]  pt_mbist_rdata
);

  logic [6:0]   read_row;
  logic [1:0]   macro_ce_q;
  logic [1:0]   macro_we_q;
  logic [13:0]  macro_addr_q;
  logic [127:0] macro_wdata_q;
  logic [127:0] macro_rdata;

  assign read_row = {pt_rd_queue[4:1], pt_rd_slot[3:1]};

  // macro input stage
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic read_here;

    assign read_here = pt_rd_valid & (pt_rd_queue[0] == p[0]);
    assign pt_wr_ready[p] = ~read_here;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        macro_ce_q[p] <= 1'b0;
        macro_we_q[p] <= 1'b0;
      end else begin
        macro_ce_q[p] <= read_here | pt_wr_valid[p];
        macro_we_q[p] <= ~read_here & pt_wr_valid[p];
      end
    end

    always_ff @(posedge core_clk) begin
      if (read_here) begin
        macro_addr_q[7*p +: 7] <= read_row;
      end else if (pt_wr_valid[p]) begin
        macro_addr_q[7*p +: 7] <= pt_wr_row[7*p +: 7];
        macro_wdata_q[64*p +: 64] <= pt_wr_data[64*p +: 64];
      end
    end

    qm_sram_128x64 u_sram (
      .clk         (core_clk),
      .mbist_en    (pt_mbist_en),
      .ce          (macro_ce_q[p]),
      .we          (macro_we_q[p]),
      .addr        (macro_addr_q[7*p +: 7]),
      .wdata       (macro_wdata_q[64*p +: 64]),
      .mbist_ce    (pt_mbist_ce[p]),
      .mbist_we    (pt_mbist_we[p]),
      .mbist_addr  (pt_mbist_addr[7*p +: 7]),
      .mbist_wdata (pt_mbist_wdata[64*p +: 64]),
      .rdata       (macro_rdata[64*p +: 64])
    );
  end

  assign pt_mbist_rdata = macro_rdata;

  // read tracking
  logic       access_valid_q;
  logic       access_parity_q;
  logic       access_odd_q;
  logic       data_valid_q;
  logic       data_parity_q;
  logic       data_odd_q;
  logic [6:0] even_page;
  logic [6:0] odd_page;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      access_valid_q <= 1'b0;
      data_valid_q <= 1'b0;
      pt_rd_data_valid <= 1'b0;
    end else begin
      access_valid_q <= pt_rd_valid;
      data_valid_q <= access_valid_q;
      pt_rd_data_valid <= data_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    access_parity_q <= pt_rd_queue[0];
    access_odd_q <= pt_rd_slot[0];
    data_parity_q <= access_parity_q;
    data_odd_q <= access_odd_q;
  end

  // output register
  assign even_page = data_parity_q ? macro_rdata[70:64] : macro_rdata[6:0];
  assign odd_page = data_parity_q ? macro_rdata[102:96] : macro_rdata[38:32];

  always_ff @(posedge core_clk) begin
    if (data_valid_q) begin
      pt_rd_page <= data_odd_q ? odd_page : even_page;
    end
  end

endmodule
