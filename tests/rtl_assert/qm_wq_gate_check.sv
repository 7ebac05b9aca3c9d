// Clock edges of a write queue's group gates against the cycles that call for them
module qm_wq_gate_check import qm_pkg::*; #(
  parameter int DEPTH = WQ_DEPTH
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 test_enable,
  input logic [NUM_PORTS-1:0] lane_select
);

  localparam int GROUP_SIZE = 4;
  localparam int NUM_GROUPS = (DEPTH + GROUP_SIZE - 1) / GROUP_SIZE;

  bit                    armed;
  int                    tail;
  int                    pushes;
  logic [NUM_GROUPS-1:0] landing;
  logic [NUM_GROUPS-1:0] reach;
  logic [NUM_GROUPS-1:0] landing_q;
  logic [NUM_GROUPS-1:0] allowed_q;
  logic [NUM_GROUPS-1:0] passed;
  string                 own_path;
  string                 queue_path;

  initial begin
    own_path = $sformatf("%m");
    queue_path = own_path;
    for (int i = own_path.len() - 1; i > 0; i--) begin
      if (own_path[i] == ".") begin
        queue_path = own_path.substr(0, i - 1);
        break;
      end
    end
    armed = 1'b0;
    passed = '0;
  end

  // landing and reachable groups
  always_comb begin
    landing = '0;
    reach = '0;
    for (int k = 0; k < GROUP_SIZE; k++) begin
      if (k < pushes) landing[((tail + k) % DEPTH) / GROUP_SIZE] = 1'b1;
      if (pushes != 0) reach[((tail + k) % DEPTH) / GROUP_SIZE] = 1'b1;
    end
  end

  // A write on the lanes in one cycle is pushed at the end of the next.
  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
      tail <= 0;
      pushes <= 0;
    end else begin
      tail <= (tail + pushes) % DEPTH;
      pushes <= $countones(lane_select);
    end
    landing_q <= (rst_n && !test_enable) ? landing : '0;
    allowed_q <= (rst_n && !test_enable) ? reach : '1;
  end

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : gen_group
    always @(posedge qm_bank_wq.gen_group[g].group_clk) begin
      passed[g] = 1'b1;
    end
  end

  // Judge each edge at the falling clock, once both the gated edge and the cycle's verdict are in.
  always @(negedge clk) begin
    if (armed && ((passed & ~allowed_q) | (landing_q & ~passed)) != '0) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (passed[g] && !allowed_q[g]) begin
          revati_qm_tb.fail($sformatf("write-queue group gate passed an edge in a cycle whose pushes cannot reach its group (%s.gen_group[%0d].u_gate)",
                                      queue_path, g));
        end
        if (!passed[g] && landing_q[g]) begin
          revati_qm_tb.fail($sformatf("write-queue group gate held shut over a push into its group (%s.gen_group[%0d].u_gate)",
                                      queue_path, g));
        end
      end
    end
    passed = '0;
  end

endmodule

bind qm_bank_wq qm_wq_gate_check #(.DEPTH(DEPTH)) u_gate_check (.*);
