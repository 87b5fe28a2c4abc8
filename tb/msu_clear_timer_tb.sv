`timescale 1ns/1ps

module msu_clear_timer_tb;

  // PORTS
  logic        clk = 0;
  logic        rst_n = 0;
  logic [15:0] interval = 16'h0100;
  wire         clear_periodic;

  msu_clear_timer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .interval      (interval),
    .clear_periodic(clear_periodic)
  );

  localparam logic [15:0] INTERVAL_DEFAULT = 16'h0100;   // reset value of clear_interval
  localparam longint      WRAP_CYCLES = 64'd1 << 24;       // a 24-bit count passes through every value once
  localparam longint      CYCLE_LIMIT = WRAP_CYCLES + 200_000;

  // RUN STATE
  string       test_name = "intervals";
  real         period = 1.25;
  longint      cycle = 0;
  longint      pulses = 0;
  bit          finished = 0;
  int unsigned random_state = 32'h2545f491;

  function automatic void fail(string message);
    if (finished) return;
    finished = 1;
    $display("BENCH FAIL %s: cycle %0d, %0.3f ns, interval 0x%04h: %s", test_name, cycle, $realtime, interval, message);
    $finish;
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // REFERENCE MODEL
  // The count of cycles starts again at every reset edge, at the first edge that sees a new interval
  // and at every clear edge. The clear edge falls {interval, 8'h00} edges after the start, and the
  // pulse is high in the cycle before it. An interval of 0 never clears.
  bit          model_known = 0;
  logic [15:0] model_interval;
  longint      model_elapsed;
  bit          model_clear;

  function automatic void model_edge();
    longint length = longint'({interval, 8'h00});

    if (!rst_n) begin
      model_known = 1;
      model_interval = INTERVAL_DEFAULT;
      model_elapsed = 0;
      model_clear = 0;
    end else if (interval != model_interval) begin
      model_interval = interval;
      model_elapsed = 0;
      model_clear = 0;
    end else if (model_clear) begin
      model_elapsed = 0;
      model_clear = 0;
    end else begin
      model_elapsed++;
      model_clear = length != 0 && model_elapsed == length - 1;
    end
  endfunction

  // CLOCK
  // The clock pulse takes no time: the cycle loop raises clk, and the bench lowers it in the same time
  // step once the timer has taken the edge. Up to BURST cycles share one time step. The simulator spends
  // most of its effort on time steps, so the run past the 24-bit wrap takes seconds, not minutes.
  localparam int BURST = 16;
  int burst_left = 0;

  always @(posedge clk) begin
    model_edge();
    clk <= 1'b0;
  end

  always @(negedge clk) begin
    cycle++;
    if (model_known) begin
      if (clear_periodic !== model_clear)
        fail($sformatf("clear_periodic %b, model %b (%0d cycles since the count started)", clear_periodic, model_clear,
                       model_elapsed));
      if (clear_periodic === 1'b1) pulses++;
    end
    if (cycle > CYCLE_LIMIT) fail("cycle limit");

    if (burst_left > 0) begin
      burst_left--;
      clk <= 1'b1;
    end
  end

  // Inputs change only between bursts, so the model and the timer see the same values.
  task automatic cycles(longint count);
    while (count > 0) begin
      longint step = count < BURST ? count : BURST;

      burst_left = int'(step) - 1;
      clk = 1;
      #(period);
      count -= step;
    end
  endtask

  // Exactly count pulses in count periods of a new interval
  task automatic pulses_at(logic [15:0] value, int count);
    longint start = pulses;

    interval = value;
    cycles(longint'(count) * longint'({value, 8'h00}) + 4);
    if (pulses - start != count)
      fail($sformatf("%0d pulses at interval 0x%04h, expected %0d", pulses - start, value, count));
  endtask

  task automatic reset(int length);
    rst_n = 0;
    cycles(length);
    rst_n = 1;
  endtask

  // TESTS
  task automatic test_intervals();
    longint start;

    reset(3);
    cycles(3 * 65536);
    if (pulses != 3) fail($sformatf("%0d pulses after reset at the default interval, expected 3", pulses));

    pulses_at(16'h0001, 5);
    pulses_at(16'h0003, 3);
    pulses_at(16'h0010, 2);
    pulses_at(16'h0002, 4);

    // Change in the middle of a count
    interval = 16'h0004;
    cycles(700);
    interval = 16'h0001;
    cycles(200);
    interval = 16'h0004;
    cycles(3000);

    // Change in the pulse cycle
    interval = 16'h0001;
    while (clear_periodic !== 1'b1 && cycle < CYCLE_LIMIT) cycles(1);
    interval = 16'h0002;
    cycles(1200);

    // Change for one cycle only
    interval = 16'h0003;
    cycles(1);
    interval = 16'h0002;
    cycles(1200);

    // Off and on again
    start = pulses;
    interval = 16'h0000;
    cycles(70000);
    if (pulses != start) fail("pulse with the interval at 0");
    pulses_at(16'h0001, 3);

    // Reset in the middle of a count
    cycles(100);
    reset(2);
    cycles(65536 + 10);
    interval = 16'h0005;
    reset(1);
    cycles(1300);

    // Random changes
    repeat (200) begin
      interval = 16'(next_random() % 4);
      cycles(next_random() % 1500);
    end

    if (pulses < 30) fail($sformatf("only %0d pulses", pulses));
  endtask

  task automatic test_off();
    reset(3);
    cycles(100);

    interval = 16'h0000;
    cycles(WRAP_CYCLES + 1024);
    if (pulses != 0) fail($sformatf("%0d pulses with the interval at 0", pulses));

    pulses_at(16'h0001, 2);
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period));

    case (test_name)
      "intervals": test_intervals();
      "off": test_off();
      default: fail({"unknown test ", test_name});
    endcase

    if (!finished) begin
      $display("%s: %0d cycles, %0d pulses", test_name, cycle, pulses);
      finished = 1;
      $display("BENCH PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(1.0);
    #(period * (CYCLE_LIMIT + 1000));
    fail("watchdog");
  end

endmodule
