// March C- engine for a group of equal SRAM macros.
// All macros take the same operation from one address sequence: up(w0), up(r0,w1), up(r1,w0),
// down(r0,w1), down(r1,w0), up(r0), which is 10 operations per address. A read is checked two
// cycles after it is issued, once the macro has returned the word and the mismatch is registered.
// Each macro keeps a sticky fail flag and the address of its first failing read.
module qm_march #(
  parameter int NUM_MACROS = 8,
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 32
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            start,
  output logic                            done,
  output logic [NUM_MACROS-1:0]           ce,
  output logic [NUM_MACROS-1:0]           we,
  output logic [NUM_MACROS*ADDR_BITS-1:0] addr,
  output logic [NUM_MACROS*DATA_BITS-1:0] wdata,
  input  logic [NUM_MACROS*DATA_BITS-1:0] rdata,
  output logic [NUM_MACROS-1:0]           fail,
  output logic [NUM_MACROS*ADDR_BITS-1:0] fail_addr
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                 running_q;
  logic                 draining_q;
  logic                 done_q;
  logic [2:0]           element_q;
  logic                 second_q;
  logic [ADDR_BITS-1:0] address_q;

  logic                 two_ops;
  logic                 descending;
  logic                 last_address;
  logic                 op_write;
  logic                 op_value;
  logic [2:0]           next_element;
  logic                 next_descending;

  logic                 op_ce_q;
  logic                 op_we_q;
  logic                 op_value_q;
  logic [ADDR_BITS-1:0] op_addr_q;

  logic                 check1_q;
  logic                 expect1_q;
  logic [ADDR_BITS-1:0] addr1_q;
  logic                 check2_q;
  logic [ADDR_BITS-1:0] addr2_q;
  logic [NUM_MACROS-1:0] mismatch;
  logic [NUM_MACROS-1:0] mismatch_q;
  logic [NUM_MACROS-1:0] fail_q;
  logic [ADDR_BITS-1:0]  fail_addr_q [NUM_MACROS];

  // element decode
  assign two_ops = (element_q != 3'd0) & (element_q != LAST_ELEMENT);
  assign descending = (element_q == 3'd3) | (element_q == 3'd4);
  assign last_address = descending ? (address_q == '0) : (address_q == '1);
  assign next_element = element_q + 3'd1;
  assign next_descending = (next_element == 3'd3) | (next_element == 3'd4);

  // Elements 1 to 4 read the complement of bit 0 of their number and write that bit, and element
  // 0 writes zeros, so one bit gives both the write value and the expected read value.
  assign op_write = (element_q == 3'd0) | second_q;
  assign op_value = op_write ? element_q[0] : ~element_q[0];

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      draining_q <= 1'b0;
      element_q <= '0;
      second_q <= 1'b0;
      address_q <= '0;
    end else if (start) begin
      running_q <= 1'b1;
      draining_q <= 1'b0;
      element_q <= '0;
      second_q <= 1'b0;
      address_q <= '0;
    end else if (running_q) begin
      if (two_ops & ~second_q) begin
        second_q <= 1'b1;
      end else begin
        second_q <= 1'b0;
        if (last_address) begin
          element_q <= next_element;
          address_q <= next_descending ? '1 : '0;
          if (element_q == LAST_ELEMENT) begin
            running_q <= 1'b0;
            draining_q <= 1'b1;
          end
        end else if (descending) begin
          address_q <= address_q - ADDR_BITS'(1);
        end else begin
          address_q <= address_q + ADDR_BITS'(1);
        end
      end
    end else if (done_q) begin
      draining_q <= 1'b0;
    end
  end

  // operation registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_ce_q <= 1'b0;
      op_we_q <= 1'b0;
      op_value_q <= 1'b0;
      op_addr_q <= '0;
    end else begin
      op_ce_q <= running_q & ~start;
      op_we_q <= running_q & op_write;
      op_value_q <= op_value;
      op_addr_q <= address_q;
    end
  end

  for (genvar m = 0; m < NUM_MACROS; m++) begin : gen_port
    assign ce[m] = op_ce_q;
    assign we[m] = op_we_q;
    assign addr[m*ADDR_BITS +: ADDR_BITS] = op_addr_q;
    assign wdata[m*DATA_BITS +: DATA_BITS] = {DATA_BITS{op_value_q}};
  end

  // read check
  for (genvar m = 0; m < NUM_MACROS; m++) begin : gen_compare
    assign mismatch[m] = |(rdata[m*DATA_BITS +: DATA_BITS] ^ {DATA_BITS{expect1_q}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check1_q <= 1'b0;
      expect1_q <= 1'b0;
      addr1_q <= '0;
      check2_q <= 1'b0;
      addr2_q <= '0;
      mismatch_q <= '0;
    end else begin
      check1_q <= op_ce_q & ~op_we_q & ~start;
      expect1_q <= op_value_q;
      addr1_q <= op_addr_q;
      check2_q <= check1_q & ~start;
      addr2_q <= addr1_q;
      mismatch_q <= mismatch;
    end
  end

  // results
  for (genvar m = 0; m < NUM_MACROS; m++) begin : gen_result
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fail_q[m] <= 1'b0;
        fail_addr_q[m] <= '0;
      end else if (start) begin
        fail_q[m] <= 1'b0;
        fail_addr_q[m] <= '0;
      end else if (check2_q & mismatch_q[m] & ~fail_q[m]) begin
        fail_q[m] <= 1'b1;
        fail_addr_q[m] <= addr2_q;
      end
    end

    assign fail_addr[m*ADDR_BITS +: ADDR_BITS] = fail_addr_q[m];
  end

  assign fail = fail_q;

  // done once the last read has been checked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else if (start) begin
      done_q <= 1'b0;
    end else if (draining_q & ~op_ce_q & ~check1_q) begin
      done_q <= 1'b1;
    end
  end

  assign done = done_q;

endmodule
