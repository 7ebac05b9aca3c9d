// Behavioural model of the 256x32 SRAM macro, with an optional stuck bit
module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [31:0] wd_in,
  input             clk,
  input             ce_in
);

  import qm_sram_fault_pkg::count_bank_edge;
  import qm_sram_fault_pkg::count_access;

  logic [31:0] memory [256];
  string       path;
  string       matched_path;
  bit          stuck;

  // The stuck-bit path is compared again only when the bench changes it.
  initial begin
    path = qm_sram_fault_pkg::bare_path($sformatf("%m"));
    matched_path = "";
    stuck = 1'b0;
  end

  // A write replaces the word, and the read port returns the old word in the same cycle. The
  // stuck bit is applied to the word read, as a cell stuck at one value would be.
  always @(posedge clk) begin
    count_bank_edge();
  end

  always @(posedge clk) begin : access
    logic [31:0] word;
    if (ce_in) begin
      count_access();
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      word = memory[addr_in];
      if (qm_sram_fault_pkg::stuck_path != matched_path) begin
        matched_path = qm_sram_fault_pkg::stuck_path;
        stuck = qm_sram_fault_pkg::path_matches(path, matched_path);
      end
      if (stuck && int'(addr_in) == qm_sram_fault_pkg::stuck_addr) begin
        for (int b = 0; b < 32; b++) begin
          if (b == qm_sram_fault_pkg::stuck_bit) begin
            word[b] = qm_sram_fault_pkg::stuck_value;
          end
        end
      end
      rd_out <= word;
    end
  end

endmodule
