// 128x64 SRAM macro with its MBIST input mux
module qm_sram_128x64 (
  input  logic        clk,
  input  logic        mbist_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  input  logic        mbist_ce,
  input  logic        mbist_we,
  input  logic [6:0]  mbist_addr,
  input  logic [63:0] mbist_wdata,
  output logic [63:0] rdata
);

  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wdata;

  // test mux
  assign macro_ce = mbist_en ? mbist_ce : ce;
  assign macro_we = mbist_en ? mbist_we : we;
  assign macro_addr = mbist_en ? mbist_addr : addr;
  assign macro_wdata = mbist_en ? mbist_wdata : wdata;

  fakeram7_128x64 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule
