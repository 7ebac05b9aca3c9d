// Constants and shared functions of the revati_qm testbench
package qm_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int QUEUES = 32;
  localparam int CAP = 224;
  localparam int LATENCY = 8;
  localparam int VISIBILITY = 4;
  localparam int MARCH_CYCLES = 2560;
  localparam int MBIST_LIMIT = 8000;
  localparam int RESET_ERROR_WAITS = 16;
  localparam int RESET_ERROR_WAITS_FIRST = 20;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_MBIST_CTRL = 12'h008;
  localparam logic [11:0] REG_ECC_INJECT = 12'h010;
  localparam logic [11:0] REG_LIMIT_HOLD = 12'h020;
  localparam logic [11:0] REG_ECC_CORR = 12'h030;
  localparam logic [11:0] REG_ECC_UNCORR = 12'h040;
  localparam logic [11:0] REG_QLIMIT = 12'h100;
  localparam logic [11:0] REG_QCOUNT = 12'h180;
  localparam logic [11:0] REG_MBIST_MACRO = 12'h200;
  localparam logic [11:0] REG_MBIST_PT = 12'h280;
  localparam logic [31:0] ID_VALUE = 32'h5251_0100;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // bank that holds the entry at a position of a queue
  function automatic int bank_of(int queue, int position);
    return (queue + ((position >> 4) & 15)) % 4;
  endfunction

  function automatic logic [11:0] word_address(logic [11:0] base, int index);
    return base + 12'(index * 4);
  endfunction

  // Seeded xorshift generator. The bench uses it instead of $urandom so that a run repeats
  // exactly whatever the simulator does with its own seed.
  class qm_tb_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h9e37_79b9;
      if (state == 0) state = 32'h1234_5678;
      repeat (4) void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      return next() % limit;
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

endpackage
