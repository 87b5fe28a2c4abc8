// Saturating event counters of the training unit.
module msu_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  violation,
  input  logic [7:0]  misforward,
  input  logic [7:0]  dropped_full,
  input  logic        dropped_stale,
  output logic [15:0] cnt_violations,
  output logic [15:0] cnt_misforwards,
  output logic [15:0] cnt_dropped_full,
  output logic [15:0] cnt_dropped_stale
);

  logic [7:0] dropped_full_q;
  logic [3:0] violation_increment;
  logic [3:0] misforward_increment;
  logic [3:0] dropped_full_increment;
  logic       dropped_stale_increment;

  function automatic logic [3:0] popcount(input logic [7:0] bits);
    logic [3:0] sum;
    sum = '0;
    for (int k = 0; k < 8; k++) begin
      sum = sum + {3'b0, bits[k]};
    end
    return sum;
  endfunction

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [3:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {13'b0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // INCREMENTS
  // Events are counted a cycle or two late, so neither the popcount nor the queue's admission logic
  // sits in front of the adders. Nothing outside sees the delay.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_full_q <= '0;
      violation_increment <= '0;
      misforward_increment <= '0;
      dropped_full_increment <= '0;
      dropped_stale_increment <= 1'b0;
    end else begin
      dropped_full_q <= dropped_full;
      violation_increment <= popcount(violation);
      misforward_increment <= popcount(misforward);
      dropped_full_increment <= popcount(dropped_full_q);
      dropped_stale_increment <= dropped_stale;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_violations <= '0;
      cnt_misforwards <= '0;
      cnt_dropped_full <= '0;
      cnt_dropped_stale <= '0;
    end else begin
      cnt_violations <= saturating_add(cnt_violations, violation_increment);
      cnt_misforwards <= saturating_add(cnt_misforwards, misforward_increment);
      cnt_dropped_full <= saturating_add(cnt_dropped_full, dropped_full_increment);
      cnt_dropped_stale <= saturating_add(cnt_dropped_stale, {3'b0, dropped_stale_increment});
    end
  end

endmodule
