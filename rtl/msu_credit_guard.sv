// Cluster credit counts, guard answers, fallback cluster and the input gate condition.
module msu_credit_guard
  import msu_pkg::*;
#(
  parameter int CLUSTER_CREDITS = 64
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [3*CLUSTERS-1:0]           credit_return_q,

  // TAKES OF THE GROUP IN THE CYCLE-3 REGISTER
  input  logic [GROUP_SIZE-1:0]           take_valid,
  input  logic [GROUP_SIZE-1:0][2:0]      take_cluster,

  // GROUPS AHEAD OF THE GUARD
  input  logic                            group_valid,
  input  logic                            stage1_valid,
  input  logic                            stage2_valid,

  // GUARD
  output logic [CLUSTERS-1:0]             open,
  output logic [CLUSTERS-1:0][2:0]        answer,
  output logic                            gate_open
);

  localparam logic [6:0] CREDITS_RESET = 7'(CLUSTER_CREDITS);

  logic [CLUSTERS-1:0][6:0]  count;
  logic [CLUSTERS-1:0][3:0]  takes;
  logic [CLUSTERS-1:0][7:0]  count_sum;
  logic [CLUSTERS-1:0][6:0]  count_next;

  // TAKES
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      takes[c] = '0;
      for (int i = 0; i < GROUP_SIZE; i++) begin
        takes[c] = takes[c] + {3'd0, take_valid[i] && take_cluster[i] == 3'(c)};
      end
    end
  end

  // COUNTS
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      count_sum[c] = {1'b0, count[c]} + {5'd0, credit_return_q[3 * c +: 3]} - {4'd0, takes[c]};
      count_next[c] = count_sum[c][7] ? 7'd127 : count_sum[c][6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= {CLUSTERS{CREDITS_RESET}};
    end else begin
      count <= count_next;
    end
  end

  // FALLBACK: LARGEST COUNT, LOWEST INDEX ON A TIE
  logic [CLUSTERS-1:0]  is_largest;
  logic [2:0]           fallback;

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      is_largest[c] = 1'b1;
      for (int d = 0; d < CLUSTERS; d++) begin
        if (d < c) begin
          is_largest[c] = is_largest[c] && count[c] > count[d];
        end else if (d > c) begin
          is_largest[c] = is_largest[c] && count[c] >= count[d];
        end
      end
    end
  end

  always_comb begin
    fallback = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      fallback = fallback | ({3{is_largest[c]}} & 3'(c));
    end
  end

  // GUARD ANSWERS
  always_comb begin
    for (int v = 0; v < CLUSTERS; v++) begin
      open[v] = count[v] >= 7'd16;
      answer[v] = open[v] ? 3'(v) : fallback;
    end
  end

  // INPUT GATE CONDITION
  logic [1:0]                groups_ahead;
  logic [CLUSTERS-1:0][7:0]  headroom;
  logic [7:0]                threshold;
  logic [CLUSTERS-1:0]       room;

  assign groups_ahead = {1'b0, group_valid} + {1'b0, stage1_valid} + {1'b0, stage2_valid};
  assign threshold = 8'd16 + {3'd0, groups_ahead, 3'd0};

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      headroom[c] = {1'b0, count[c]} - {4'd0, takes[c]};
      room[c] = $signed(headroom[c]) >= $signed(threshold);
    end
  end

  assign gate_open = |room;

  // GUARD INVARIANTS
  ap_fallback_open: assert property (@(posedge clk) disable iff (!rst_n) !stage2_valid || open[fallback]);

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_check
    ap_no_overrun: assert property (@(posedge clk) disable iff (!rst_n) {4'd0, takes[c]} <= {1'b0, count[c]});
  end

endmodule
