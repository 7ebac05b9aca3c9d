// AHB-Lite slave and the fabric side of the register bridge. Every transfer is held with
// hreadyout low while it is passed to the core domain by a four-phase req/ack handshake through
// two-flop synchronizers, with req raised SETTLE_CYCLES after the write data is taken. After a
// fabric reset, and after a transfer ended by a core reset, the side waits WAIT_CYCLES with req
// low and then for ack low, so a handshake left over from before can never be taken for a new one.
module qm_ahb_slave (
  input  logic          fab_clk,
  input  logic          rst_n,

  // AHB-Lite
  // Word registers with at most eight writable bits need neither the byte address bits nor the
  // upper write data, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  // bridge, fabric side
  output logic          bridge_req,
  output logic          bridge_write,
  output logic [11:2]   bridge_addr,
  output logic [7:0]    bridge_wdata,
  input  logic          bridge_ack,
  input  logic [31:0]   bridge_rdata,
  input  logic          bridge_core_reset
);

  localparam logic [4:0] WAIT_CYCLES = 5'd16;
  localparam logic [4:0] SETTLE_CYCLES = 5'd2;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  typedef enum logic [2:0] {
    WAIT,
    WAIT_ACK,
    IDLE,
    SETTLE,
    REQUEST,
    ACK_LOW
  } fabric_state_t;

  fabric_state_t state;
  logic [4:0]    timer;
  logic          ack_sync;
  logic          core_reset_sync;

  // synchronizers
  qm_sync2 #(.WIDTH(1)) u_ack_sync (
    .clk   (fab_clk),
    .rst_n (rst_n),
    .d     (bridge_ack),
    .q     (ack_sync)
  );

  qm_sync2 #(.WIDTH(1)) u_core_reset_sync (
    .clk   (fab_clk),
    .rst_n (rst_n),
    .d     (bridge_core_reset),
    .q     (core_reset_sync)
  );

  // address phase
  logic        capture;
  logic        captured_q;
  logic        held;
  logic        held_next;
  logic        held_write;
  logic [11:2] held_addr;
  logic        held_word;
  logic        finishing;
  logic        waiting;
  logic        reset_seen;
  logic        reset_seen_next;
  logic        core_reset_hit;

  assign capture = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign finishing = held & ahb_hreadyout;
  assign waiting = held & ~ahb_hreadyout & ~ahb_hresp;

  // An address phase is taken even while the synchronized reset is still active, because the
  // manager may start in the first cycle after the pin is released. Such a transfer can only
  // arrive in the last two reset cycles, so one cycle of memory (captured_q) is enough to keep
  // it, and a longer reset still clears a held flag left over from power-up.
  always_comb begin
    if (capture) begin
      held_next = 1'b1;
    end else if (!rst_n) begin
      held_next = held & captured_q;
    end else begin
      held_next = held & ~finishing;
    end
  end

  // The stretched core-reset flag can rise and fall while a transfer sits in WAIT, WAIT_ACK or
  // ACK_LOW, and the core side would then serve it after its reset. The flag is therefore
  // remembered for the held transfer until it ends, and such a transfer always gets ERROR.
  assign reset_seen_next = held_next & ((reset_seen & ~finishing) | core_reset_sync);
  assign core_reset_hit = core_reset_sync | reset_seen;

  always_ff @(posedge fab_clk) begin
    captured_q <= capture;
    held <= held_next;
    reset_seen <= reset_seen_next;
  end

  always_ff @(posedge fab_clk) begin
    if (capture) begin
      held_write <= ahb_hwrite;
      held_addr <= ahb_haddr[11:2];
      held_word <= ahb_hsize == SIZE_WORD;
    end
  end

  // handshake
  logic answer_okay;
  logic answer_error;

  always_comb begin
    answer_okay = 1'b0;
    answer_error = 1'b0;
    case (state)
      IDLE: begin
        answer_error = waiting & (~held_word | core_reset_hit);
      end
      SETTLE: begin
        answer_error = core_reset_hit;
      end
      REQUEST: begin
        answer_error = core_reset_hit;
        answer_okay = ~core_reset_hit & ack_sync;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      state <= WAIT;
      timer <= WAIT_CYCLES - 5'd1;
      bridge_req <= 1'b0;
    end else begin
      case (state)
        WAIT: begin
          timer <= timer - 5'd1;
          if (timer == '0) begin
            state <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (waiting && held_word && core_reset_hit) begin
            state <= WAIT;
            timer <= WAIT_CYCLES - 5'd1;
          end else if (waiting && held_word) begin
            state <= SETTLE;
            timer <= SETTLE_CYCLES - 5'd1;
          end
        end

        // The manager shares fab_rst_n and may stop driving ahb_hwdata as soon as the pin falls,
        // but the synchronized reset acts here only two edges after the pin is sampled low. Req
        // therefore rises two edges after the write data was taken, so that a pin already low at
        // that sample resets the state before the core side can see the request.
        SETTLE: begin
          if (core_reset_hit) begin
            state <= WAIT;
            timer <= WAIT_CYCLES - 5'd1;
          end else if (timer == '0) begin
            state <= REQUEST;
            bridge_req <= 1'b1;
          end else begin
            timer <= timer - 5'd1;
          end
        end

        REQUEST: begin
          if (core_reset_hit) begin
            state <= WAIT;
            timer <= WAIT_CYCLES - 5'd1;
            bridge_req <= 1'b0;
          end else if (ack_sync) begin
            state <= ACK_LOW;
            bridge_req <= 1'b0;
          end
        end

        ACK_LOW: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= WAIT;
          timer <= WAIT_CYCLES - 5'd1;
        end
      endcase
    end
  end

  // The holding registers load only on the way from IDLE to SETTLE, never in the wait after a
  // reset. A core access cut off by a fabric reset may still be running then, and it must
  // finish with its own address and data.
  always_ff @(posedge fab_clk) begin
    if (state == IDLE && waiting && held_word && !core_reset_hit) begin
      bridge_write <= held_write;
      bridge_addr <= held_addr;
      bridge_wdata <= ahb_hwdata[7:0];
    end
  end

  // response, ERROR takes two cycles
  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      ahb_hresp <= 1'b0;
    end else begin
      ahb_hresp <= answer_error | (ahb_hresp & ~ahb_hreadyout);
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      ahb_hreadyout <= ~held_next;
    end else begin
      ahb_hreadyout <= answer_okay | (ahb_hresp & ~ahb_hreadyout) | ~held_next;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (answer_okay) begin
      ahb_hrdata <= bridge_rdata;
    end
  end

endmodule
