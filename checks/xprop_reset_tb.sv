// Reset X-propagation bench for brayer_msu.
`timescale 1ps / 1ps

module xprop_reset_tb;

  localparam int CORE_PERIOD = 1250;
  localparam int RING_PERIOD = 10000;
  localparam int CORE_CYCLES = 400;
  localparam int GROUPS = 4;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         disp_valid = 1'b0;
  logic [511:0] disp_uop = '0;
  logic [8:0]   rob_head = '0;
  logic [7:0]   rpt_valid = '0;
  logic [255:0] rpt_data = '0;
  logic [23:0]  credit_return = '0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         disp_ready;
  logic         squash_valid;
  logic [8:0]   squash_tag;
  logic         steer_valid;
  logic [639:0] steer_uop;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [8:0]   scan_out;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  brayer_msu dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .disp_valid    (disp_valid),
    .disp_ready    (disp_ready),
    .disp_uop      (disp_uop),
    .rob_head      (rob_head),
    .squash_valid  (squash_valid),
    .squash_tag    (squash_tag),
    .steer_valid   (steer_valid),
    .steer_uop     (steer_uop),
    .rpt_valid     (rpt_valid),
    .rpt_data      (rpt_data),
    .credit_return (credit_return),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // OUTPUT CHECKS
  // A port is checked from the falling edge after the first clock edge that
  // sampled its reset low. Data ports are checked only while qualified.
  localparam int SIGNALS = 8;
  string signal_name [SIGNALS] = '{"disp_ready", "squash_valid", "steer_valid", "ring_out_valid", "scan_out",
                                   "squash_tag", "steer_uop (steer_valid)", "ring_out_data (ring_out_valid)"};
  int unknown_cycles [SIGNALS];
  int first_unknown [SIGNALS];
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  int steered = 0;
  int squashes = 0;
  int frames_out = 0;

  initial for (int s = 0; s < SIGNALS; s++) begin
    unknown_cycles[s] = 0;
    first_unknown[s] = -1;
  end

  task automatic note(int signal, bit unknown);
    if (unknown) begin
      if (unknown_cycles[signal] == 0) first_unknown[signal] = $time;
      unknown_cycles[signal]++;
    end
  endtask

  always @(posedge core_clk) if (core_rst_n === 1'b0) core_checked <= 1'b1;
  always @(posedge ring_clk) if (ring_rst_n === 1'b0) ring_checked <= 1'b1;

  always @(negedge core_clk) if (core_checked) begin
    note(0, $isunknown(disp_ready));
    note(1, $isunknown(squash_valid));
    note(2, $isunknown(steer_valid));
    note(4, $isunknown(scan_out));
    note(5, $isunknown(squash_tag));
    note(6, steer_valid !== 1'b0 && $isunknown(steer_uop));
    steered += steer_valid === 1'b1;
    squashes += squash_valid === 1'b1;
  end

  always @(negedge ring_clk) if (ring_checked) begin
    note(3, $isunknown(ring_out_valid));
    note(7, ring_out_valid !== 1'b0 && $isunknown(ring_out_data));
    frames_out += ring_out_valid === 1'b1;
  end

  // CORE TRAFFIC
  function automatic logic [63:0] micro_op(int group, int position);
    logic [1:0] kind = position % 3 == 0 ? 2'd2 : position % 3 == 1 ? 2'd1 : 2'd0;
    logic [8:0] tag = 9'(8 * group + position);
    return {28'(group * 8 + position), 14'(16'h100 + 4 * position), 3'(position), 7'(tag), tag, kind, 1'b1};
  endfunction

  task automatic send_group(int group);
    @(negedge core_clk);
    disp_valid = 1'b1;
    for (int i = 0; i < 8; i++) disp_uop[64 * i +: 64] = micro_op(group, i);
    while (disp_ready !== 1'b1) @(negedge core_clk);
    @(negedge core_clk);
    disp_valid = 1'b0;
  endtask

  // Violation of the first group's load at position 1 against its store at position 0.
  task automatic send_report();
    @(negedge core_clk);
    rpt_valid[2] = 1'b1;
    rpt_data[64 +: 32] = {14'h100, 9'd1, 7'd1, 2'd1};
    @(negedge core_clk);
    rpt_valid = '0;
    rpt_data = '0;
  endtask

  always @(negedge core_clk) if (core_rst_n) credit_return <= {8{3'(steered % 2)}};

  // RING TRAFFIC
  task automatic send_frame(logic [31:0] frame);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = frame;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  initial begin
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    send_frame({7'd0, 1'b1, 8'h00, 16'h005A});
    send_frame({7'd0, 1'b0, 8'h10, 16'h0000});
    send_frame({7'd5, 1'b0, 8'h03, 16'h1234});
  end

  initial begin
    #(CORE_PERIOD * (CORE_CYCLES + 2000));
    $display("timeout FAIL  traffic did not complete");
    $finish;
  end

  initial begin
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    send_group(0);
    send_group(1);
    repeat (6) @(negedge core_clk);
    send_report();
    for (int group = 2; group < GROUPS; group++) send_group(group);
    repeat (CORE_CYCLES) @(negedge core_clk);

    // RESULTS
    for (int s = 0; s < SIGNALS; s++)
      if (unknown_cycles[s] == 0) $display("%-32s PASS", signal_name[s]);
      else $display("%-32s FAIL  X or Z in %0d cycles, first at %0t ps", signal_name[s], unknown_cycles[s],
                    first_unknown[s]);
    $display("traffic: %0d groups sent, %0d steered cycles, %0d squashes, %0d ring frames out",
             GROUPS, steered, squashes, frames_out);
    if (steered < GROUPS || frames_out < 3) $display("traffic FAIL  fewer outputs than inputs");
    else $display("traffic PASS");
    $finish;
  end

endmodule
