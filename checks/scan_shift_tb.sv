// Scan shift bench for the brayer_msu netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  `include "scan_chains.svh"

  function automatic int longest_chain();
    int longest = 0;
    for (int k = 0; k < CHAINS; k++) longest = chain_length(k) > longest ? chain_length(k) : longest;
    return longest;
  endfunction

  // PATTERN PHASES
  // The random phase fills every chain for the flop order check, the
  // alternating phase shifts it out, and a single one measures each length.
  localparam int LONGEST = longest_chain();
  localparam int RANDOM_END = LONGEST + 8;
  localparam int ALTERNATING_END = RANDOM_END + LONGEST + 8;
  localparam int SHIFTS = ALTERNATING_END + LONGEST + 32;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #5 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  brayer_msu dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .disp_valid    (1'b0),
    .disp_ready    (),
    .disp_uop      ('0),
    .rob_head      ('0),
    .squash_valid  (),
    .squash_tag    (),
    .steer_valid   (),
    .steer_uop     (),
    .rpt_valid     ('0),
    .rpt_data      ('0),
    .credit_return ('0),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .ring_in_valid (1'b0),
    .ring_in_data  ('0),
    .ring_out_valid(),
    .ring_out_data (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  bit stream [CHAINS][SHIFTS];
  int shift_errors [CHAINS];
  int first_error [CHAINS];
  int walking_seen [CHAINS];
  int order_errors [CHAINS];
  int first_order_error [CHAINS];

  function automatic int walking_position(int chain);
    return ALTERNATING_END + 3 * chain + 1;
  endfunction

  // Stream of chain k: an LFSR sequence, alternating bits, then a single one.
  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ 16'(k * 977);
      for (int t = 0; t < SHIFTS; t++) begin
        if (t < RANDOM_END) begin
          stream[k][t] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end else if (t < ALTERNATING_END) stream[k][t] = (t + k) % 2;
        else stream[k][t] = t == walking_position(k);
      end
      shift_errors[k] = 0;
      first_error[k] = -1;
      walking_seen[k] = -1;
      order_errors[k] = 0;
      first_order_error[k] = -1;
    end
  end

  task automatic check_flop(int chain, int position, logic value);
    logic expected;
    expected = stream[chain][RANDOM_END - 1 - position] ^ ((position + 1) % 2);
    if (value !== expected) begin
      if (order_errors[chain] == 0) first_order_error[chain] = position;
      order_errors[chain]++;
    end
  endtask

  // SHIFT AND COMPARE
  // Inputs change at the falling edge, outputs are sampled just before it.
  initial begin
    for (int t = 0; t < SHIFTS; t++) begin
      @(negedge core_clk);
      if (t > 0) begin
        for (int k = 0; k < CHAINS; k++) begin
          int source;
          logic flip;
          source = t - chain_length(k);
          flip = (chain_length(k) + chain_inverter(k)) % 2;
          if (source >= walking_position(k) && walking_seen[k] < 0 && scan_out[k] === !flip)
            walking_seen[k] = t - walking_position(k);
          if (source >= 0 && scan_out[k] !== (stream[k][source] ^ flip)) begin
            if (shift_errors[k] == 0) first_error[k] = t;
            shift_errors[k]++;
          end
        end
      end
      if (t == RANDOM_END) check_flop_states();
      if ($test$plusargs("progress") && t % 64 == 0) $display("shift %0d at %0t", t, $time);
      for (int k = 0; k < CHAINS; k++) scan_in[k] = stream[k][t];
    end

    for (int k = 0; k < CHAINS; k++) begin
      string walking;
      if (walking_seen[k] < 0) walking = "single one not seen at or after the chain length";
      else walking = $sformatf("single one returned after %0d shifts", walking_seen[k]);
      if (shift_errors[k] == 0 && order_errors[k] == 0)
        $display("chain %0d  length %0d  inverter %0d  PASS", k, chain_length(k), chain_inverter(k));
      else
        $display("chain %0d  length %0d  inverter %0d  FAIL  %0d shift mismatches (first after shift %0d), %s, %0d flops off order (first at position %0d)",
                 k, chain_length(k), chain_inverter(k), shift_errors[k], first_error[k], walking,
                 order_errors[k], first_order_error[k]);
    end
    $display("scan shift done: %0d shifts per chain", SHIFTS);
    $finish;
  end

endmodule
