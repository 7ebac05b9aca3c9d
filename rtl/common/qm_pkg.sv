// Shared sizes of the queue manager
package qm_pkg;

  localparam int NUM_QUEUES = 32;
  localparam int NUM_PORTS = 4;
  localparam int NUM_BANKS = 4;
  localparam int NUM_COLUMNS = 4;
  localparam int PAGES_PER_BANK = 128;
  localparam int QUEUE_CAP = 224;

  // write-queue entries per bank column, chosen after the first synthesis (8 to 24)
  localparam int WQ_DEPTH = 16;

  localparam int ENTRY_BITS = 24;
  localparam int CODE_BITS = 30;
  localparam int PAGE_BITS = 7;
  localparam int ROW_BITS = 9;

  localparam int HAMMING_BITS = 5;

  // SEC-DED syndrome of each data bit, data bit i in bits [5i+4:5i]. Codeword bits [23:0] hold
  // the data, [28:24] the Hamming checks (syndrome weight one) and [29] the parity over the whole
  // word. All weight-two and weight-three syndromes are used, and four of the five of weight four,
  // so each check covers 13 or 14 data bits and 5'b11110 and 5'b11111 name no bit. The table is a
  // flat vector because Icarus takes no array parameters.
  localparam logic [ENTRY_BITS*HAMMING_BITS-1:0] SECDED_SYNDROME = {
    5'b11101, 5'b11011, 5'b10111, 5'b01111, 5'b11100, 5'b11010, 5'b11001, 5'b10110,
    5'b10101, 5'b10011, 5'b01110, 5'b01101, 5'b01011, 5'b00111, 5'b11000, 5'b10100,
    5'b10010, 5'b10001, 5'b01100, 5'b01010, 5'b01001, 5'b00110, 5'b00101, 5'b00011
  };

endpackage
