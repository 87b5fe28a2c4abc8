`timescale 1ns/1ps

module msu_seed_rd_tb;

  // PORTS
  logic         core_clk = 0;
  logic         core_rst_n = 0;
  logic         disp_valid = 0;
  wire          disp_ready;
  logic [511:0] disp_uop = '0;
  logic [8:0]   rob_head = 9'h1F0;
  wire          squash_valid;
  wire  [8:0]   squash_tag;
  wire          steer_valid;
  wire  [639:0] steer_uop;
  logic [7:0]   rpt_valid = '0;
  logic [255:0] rpt_data = '0;
  logic [23:0]  credit_return = '0;
  logic         ring_clk = 0;
  logic         ring_rst_n = 0;
  logic         ring_in_valid = 0;
  logic [31:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;
  logic         scan_en = 0;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;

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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  localparam real       RING_PERIOD = 10.0;
  localparam int        RING_STEPS = 8;            // core cycles in a ring cycle at 800 MHz
  localparam int        CROSSING_BOUND = 16;       // ring cycles from the frame to the core copy
  localparam int        STEER_DELAY = 6;           // falling edges from the offer to the steered group
  localparam int        SQUASH_DELAY = 2;          // falling edges from the report to its request
  localparam int        TRAIN_WAIT = 20;
  localparam int        CYCLE_LIMIT = 60000;

  localparam bit [13:0] LOAD_PC = 14'h0120;        // word 48, entry 0 under seed 0, entry 1 under seed 1
  localparam bit [13:0] STORE_PC = 14'h0200;       // word 80, entry 0 under seed 0, entry 1 under seed 1
  localparam bit [15:0] NEW_SEED = 16'h0001;
  localparam int        REPORT_SLICE = 2;
  localparam bit [2:0]  FIRST_CLUSTER = 3'd6;
  localparam bit [2:0]  STORE_CLUSTER = 3'd3;
  localparam bit [2:0]  STREAM_CLUSTER = 3'd5;
  localparam bit [8:0]  FIRST_TAG = 9'h1F4;

  // CLOCKS
  real core_period = 1.25;
  real core_half = 0.625;
  real ring_phase = 0.3;                           // keeps ring edges off core edges

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_half = core_period / 2.0;
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    void'($value$plusargs("ring_phase=%f", ring_phase));
    #(ring_phase);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // RUN STATE
  string       test_name = "seed_rd";
  int unsigned random_state = 32'h1b873593;
  longint      core_cycle = 0;
  bit          checking = 0;
  bit          finished = 0;
  bit [8:0]    next_tag = FIRST_TAG;
  bit [6:0]    next_load_slot = 7'd0;
  bit [6:0]    next_store_slot = 7'd0;
  bit [79:0]   steered_uop [512];
  bit          steered_seen [512] = '{default: 0};
  int          first_write_edge = 0;
  int          last_write_edge = 7;
  int          lowest_offset = -6;               // c - t
  int          highest_offset = 6;
  int          trials = 0;
  int          offset_trials [int];              // trials by c - t

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    finished = 1;
    $display("BENCH FAIL %s: core cycle %0d, %0.3f ns: %s", test_name, core_cycle, $realtime, message);
    $error("%s", message);
    $finish;
  endfunction

  // HASHES
  function automatic bit [9:0] ssit_index(bit [13:0] pc, bit [15:0] seed);
    return pc[9:0] ^ {6'b0, pc[13:10]} ^ seed[9:0];
  endfunction

  // MICRO-OPS
  function automatic bit [63:0] make_uop(bit [1:0] kind, bit [8:0] tag, bit [6:0] slot, bit [2:0] cluster,
                                         bit [13:0] pc);
    bit [63:0] uop;
    uop[0] = 1;
    uop[2:1] = kind;
    uop[11:3] = tag;
    uop[18:12] = slot;
    uop[21:19] = cluster;
    uop[35:22] = pc;
    uop[63:36] = 28'(next_random());
    return uop;
  endfunction

  function automatic bit [63:0] empty_uop();
    bit [63:0] uop;
    uop = {next_random(), next_random()};
    uop[0] = 0;
    return uop;
  endfunction

  function automatic bit [511:0] group_of(bit [63:0] first);
    bit [511:0] group;
    group[63:0] = first;
    for (int i = 1; i < 8; i++) group[64*i +: 64] = empty_uop();
    return group;
  endfunction

  function automatic bit [8:0] take_tag();
    bit [8:0] tag;
    tag = next_tag;
    next_tag++;
    steered_seen[tag] = 0;
    return tag;
  endfunction

  function automatic bit [6:0] take_load_slot();
    bit [6:0] slot;
    slot = next_load_slot;
    next_load_slot++;
    return slot;
  endfunction

  function automatic bit [6:0] take_store_slot();
    bit [6:0] slot;
    slot = next_store_slot;
    next_store_slot++;
    return slot;
  endfunction

  // OUTPUT CHECKS
  longint     group_cycle [$];
  bit [511:0] group_sent [$];
  longint     squash_cycle [$];
  bit [8:0]   squash_expect [$];
  int         owed [8] = '{default: 0};
  bit         ready_low [longint];               // cycles in which disp_ready reads 0
  realtime    edge_time [longint];

  task automatic check_steer();
    if (group_cycle.size() > 0 && group_cycle[0] < core_cycle) fail("steered group missing");
    if (group_cycle.size() > 0 && group_cycle[0] == core_cycle) begin
      if (steer_valid !== 1'b1) fail("steer_valid low five cycles after acceptance");
      for (int i = 0; i < 8; i++) begin
        bit [79:0] uop;
        uop = steer_uop[80*i +: 80];
        if (uop[63:0] !== group_sent[0][64*i +: 64])
          fail($sformatf("steer_uop[%0d] bits 63:0 differ from the dispatched micro-op", i));
        if (!uop[0]) begin
          if (uop[79:64] !== 16'h0) fail($sformatf("empty micro-op %0d leaves with bits 79:64 %04h", i, uop[79:64]));
          continue;
        end
        if (^uop[79:64] === 1'bx) fail($sformatf("micro-op %0d leaves with unknown steering bits", i));
        if (uop[2:1] != 2'd1 && uop[77:67] != 11'h0)
          fail($sformatf("non-load micro-op %0d leaves with a prediction", i));
        owed[uop[66:64]]++;
        steered_uop[uop[11:3]] = uop;
        steered_seen[uop[11:3]] = 1;
      end
      void'(group_cycle.pop_front());
      void'(group_sent.pop_front());
    end else if (steer_valid !== 1'b0) begin
      fail("steer_valid without a group accepted five cycles earlier");
    end
  endtask

  task automatic check_squash();
    if (squash_cycle.size() > 0 && squash_cycle[0] < core_cycle)
      fail($sformatf("no squash request for the report of load %03h", squash_expect[0]));
    if (squash_cycle.size() > 0 && squash_cycle[0] == core_cycle) begin
      if (squash_valid !== 1'b1 || squash_tag !== squash_expect[0])
        fail($sformatf("squash %b:%03h, expected 1:%03h", squash_valid, squash_tag, squash_expect[0]));
      void'(squash_cycle.pop_front());
      void'(squash_expect.pop_front());
    end else if (squash_valid !== 1'b0) begin
      fail("squash_valid without a report");
    end
  endtask

  // Each cluster gives back what it was sent, at most seven credits a cycle.
  task automatic return_credits();
    bit [23:0] returns;
    returns = 0;
    for (int c = 0; c < 8; c++) begin
      int freed;
      freed = owed[c] < 7 ? owed[c] : 7;
      owed[c] -= freed;
      returns[3*c +: 3] = 3'(freed);
    end
    credit_return = returns;
  endtask

  // CORE CYCLE
  // Inputs change only between calls, just after the falling edge. Edge k is the rising edge that follows the
  // falling edge at which core_cycle becomes k: an input set in cycle k is taken at edge k, and a register
  // written at edge k is read in cycle k+1.
  task automatic step();
    @(negedge core_clk);
    core_cycle++;
    edge_time[core_cycle] = $realtime + core_half;
    if (core_cycle > CYCLE_LIMIT) fail("cycle limit");
    if (!checking) return;
    if (disp_ready !== 1'b1) ready_low[core_cycle] = 1;
    check_steer();
    check_squash();
    if (core_rst_n) return_credits();
  endtask

  task automatic dispatch(bit [511:0] group);
    int guard;
    guard = 0;
    step();
    while (disp_ready !== 1'b1) begin
      guard++;
      if (guard > 100) fail("disp_ready stayed low");
      step();
    end
    disp_valid = 1;
    disp_uop = group;
    group_cycle.push_back(core_cycle + STEER_DELAY);
    group_sent.push_back(group);
    step();
    disp_valid = 0;
    disp_uop = {16{next_random()}};
  endtask

  task automatic wait_steered(bit [8:0] tag, output bit [79:0] uop);
    int guard;
    guard = 0;
    while (!steered_seen[tag]) begin
      guard++;
      if (guard > 100) fail($sformatf("micro-op %03h never left", tag));
      step();
    end
    uop = steered_uop[tag];
  endtask

  task automatic present_report(bit [6:0] slot, bit [8:0] tag, bit [13:0] store_pc);
    rpt_valid = 8'h01 << REPORT_SLICE;
    rpt_data = {8{next_random()}};
    rpt_data[32*REPORT_SLICE +: 32] = {store_pc, tag, slot, 2'd1};
    squash_cycle.push_back(core_cycle + SQUASH_DELAY);
    squash_expect.push_back(tag);
  endtask

  task automatic withdraw_report();
    rpt_valid = 8'h00;
    rpt_data = {8{next_random()}};
  endtask

  function automatic void expect_uop(string what, bit [79:0] uop, bit [2:0] cluster, bit [1:0] source,
                                     bit pred_valid, bit [8:0] pred_tag, bit fwd);
    if (uop[66:64] !== cluster || uop[79:78] !== source || uop[67] !== pred_valid ||
        uop[76:68] !== (pred_valid ? pred_tag : 9'h0) || uop[77] !== fwd)
      fail({$sformatf("%s: cluster %0d source %0d pred_valid %0b pred_tag %03h fwd %0b", what, uop[66:64],
                      uop[79:78], uop[67], uop[76:68], uop[77]),
            $sformatf(", expected cluster %0d source %0d pred_valid %0b pred_tag %03h fwd %0b", cluster, source,
                      pred_valid, pred_valid ? pred_tag : 9'h0, fwd)});
  endfunction

  // Training bubbles of the report taken at edge r: disp_ready written 0 at r+5 and r+6 for the first pass and
  // at r+10 and r+11 for the second.
  function automatic bit bubble_at(longint cycle, longint report_edge, int passes);
    longint t;
    t = report_edge + 5;
    if (passes >= 1 && (cycle == t + 1 || cycle == t + 2)) return 1;
    if (passes >= 2 && (cycle == t + 6 || cycle == t + 7)) return 1;
    return 0;
  endfunction

  function automatic string relative(longint e, longint t);
    if (e == t) return "t";
    if (e > t) return $sformatf("t+%0d", e - t);
    return $sformatf("t-%0d", t - e);
  endfunction

  function automatic string low_edges(longint from, longint to, longint t);
    string text;
    text = "";
    for (longint k = from; k <= to; k++)
      if (ready_low.exists(k)) text = {text, " ", relative(k - 1, t)};
    return text == "" ? " none" : text;
  endfunction

  // RING
  bit [31:0] ring_send [$];
  bit [31:0] ring_received [$];
  int        ring_edges = 0;
  realtime   frame_taken = 0;

  always @(negedge ring_clk) begin
    ring_edges++;
    if (ring_out_valid === 1'b1) ring_received.push_back(ring_out_data);
    if (ring_send.size() > 0 && ring_rst_n) begin
      ring_in_valid = 1;
      ring_in_data = ring_send.pop_front();
      frame_taken = $realtime + RING_PERIOD / 2.0;
    end else begin
      ring_in_valid = 0;
      ring_in_data = next_random();
    end
  end

  task automatic align_ring();
    int edges;
    edges = ring_edges;
    while (ring_edges == edges) step();
  endtask

  // TRIAL STATE
  typedef enum {STORE_SET, SLICE, HINT, UNKNOWN} lookup_t;

  longint    stream_edge [$];                    // acceptance edge of each stream group
  bit [8:0]  stream_tag [$];
  lookup_t   stream_lookup [$];
  bit [8:0]  load_tag;
  bit [6:0]  load_slot;
  bit [8:0]  store_tag;

  function automatic string lookup_name(lookup_t lookup);
    case (lookup)
      STORE_SET: return "store set";
      SLICE: return "slice predictor";
      HINT: return "register hint";
      default: return "unknown";
    endcase
  endfunction

  function automatic lookup_t lookup_of(bit [79:0] uop);
    if (uop[66:64] == STORE_CLUSTER && uop[79:78] == 2'd1 && uop[67] && uop[76:68] == store_tag && uop[77])
      return STORE_SET;
    if (uop[66:64] == 3'(REPORT_SLICE) && uop[79:78] == 2'd2 && uop[77:67] == 11'h0) return SLICE;
    if (uop[66:64] == STREAM_CLUSTER && uop[79:78] == 2'd0 && uop[77:67] == 11'h0) return HINT;
    return UNKNOWN;
  endfunction

  // A stream load taken at edge a looks up with the seed and the tables of its SRAM edge a+1 and reads the
  // last-store entry in the cycle after a+2. Against a seed change at edge c, whose clear lands at c+1:
  // up to a = c-2 it finds its set and the live store, at a = c-1 the last-store entry is cleared, at a = c the
  // new seed misses its entry in the old word, and from a = c+1 on every table is clear. The slice predictor
  // keeps its seed, so the two middle loads fall back to its slice.
  function automatic lookup_t lookup_at(longint a, longint c);
    if (c >= a + 2) return STORE_SET;
    if (c >= a) return SLICE;
    return HINT;
  endfunction

  // A clear before the entry read at t-2 drops the update as stale. A clear from there up to the RD edge leaves
  // both entries invalid under the new seed, so the update takes a new set for the load and runs a second pass.
  // From c = t+2 on RD reads with seed 0 and finds both entries valid with set 0.
  function automatic int passes_for(longint c, longint t);
    if (c >= t + 2) return 1;
    if (c >= t - 3) return 2;
    return 0;
  endfunction

  // After a new set for the load, the loads taken from t+3 on find it under the new seed, without a live store,
  // and take the slice written by the same update.
  function automatic lookup_t expected_lookup(longint a, longint c, longint t);
    if (a >= t + 3 && passes_for(c, t) == 2) return SLICE;
    return lookup_at(a, c);
  endfunction

  // SCENARIO STEPS
  task automatic reset_both();
    core_rst_n = 0;
    ring_rst_n = 0;
    disp_valid = 0;
    withdraw_report();
    ring_send.delete();
    repeat (3 * RING_STEPS) step();
    for (int c = 0; c < 8; c++) owed[c] = 0;
    credit_return = '0;
    if (group_cycle.size() > 0 || squash_cycle.size() > 0) fail("bench: outputs still due at a reset");
    align_ring();
    ring_rst_n = 1;
    repeat (4) step();
    core_rst_n = 1;
    repeat (3 * RING_STEPS) step();
    next_tag = FIRST_TAG;
    next_load_slot = 7'd0;
    next_store_slot = 7'd0;
    rob_head = FIRST_TAG - 9'd4;
  endtask

  // Neither entry is valid and the store lies in another word, so the update runs two passes and leaves
  // set 0 in both entries.
  task automatic train_first_set();
    bit [79:0] uop;
    longint    report_edge;

    load_tag = take_tag();
    load_slot = take_load_slot();
    dispatch(group_of(make_uop(2'd1, load_tag, load_slot, FIRST_CLUSTER, LOAD_PC)));
    wait_steered(load_tag, uop);
    expect_uop("untrained load", uop, FIRST_CLUSTER, 2'd0, 0, 9'h0, 0);

    step();
    present_report(load_slot, load_tag, STORE_PC);
    report_edge = core_cycle;
    step();
    withdraw_report();
    repeat (TRAIN_WAIT) step();
    for (longint k = report_edge + 1; k <= core_cycle; k++)
      if (ready_low.exists(k) != bubble_at(k, report_edge, 2))
        fail($sformatf("first violation of the load: disp_ready 0 after edges%s, expected t t+1 t+5 t+6",
                       low_edges(report_edge + 1, core_cycle, report_edge + 5)));
  endtask

  // The store finds set 0 without a live entry, keeps its hint and writes last-store entry 0.
  task automatic send_store();
    store_tag = take_tag();
    dispatch(group_of(make_uop(2'd2, store_tag, take_store_slot(), STORE_CLUSTER, STORE_PC)));
  endtask

  // Groups with one load of LOAD_PC are offered in every cycle. The seed write goes out at step 1, and the
  // report of the first load at report_step (negative for none). The stream runs for at least length cycles and
  // two ring cycles past the first load that misses the store set, or to the crossing bound.
  task automatic run_stream(int length, int report_step, output longint start, output longint report_edge);
    bit [511:0] group;
    bit [8:0]   tag;
    bit         taken;
    int         left;
    int         missed;

    stream_edge.delete();
    stream_tag.delete();
    ring_received.delete();
    taken = 1;
    report_edge = -1;
    start = core_cycle + 1;
    left = 0;
    missed = -1;
    for (int k = 0; k < length || missed < 0 || k < missed + 2 * RING_STEPS; k++) begin
      if (k >= length + RING_STEPS * (CROSSING_BOUND + 2)) break;
      step();
      for (; left < stream_tag.size() && steered_seen[stream_tag[left]]; left++)
        if (missed < 0 && lookup_of(steered_uop[stream_tag[left]]) != STORE_SET) missed = k;
      if (k == 1) ring_send.push_back({7'd0, 1'b1, 8'h00, NEW_SEED});
      if (k == report_step) begin
        present_report(load_slot, load_tag, STORE_PC);
        report_edge = core_cycle;
      end else begin
        withdraw_report();
      end
      if (taken) begin
        tag = take_tag();
        group = group_of(make_uop(2'd1, tag, take_load_slot(), STREAM_CLUSTER, LOAD_PC));
      end
      disp_valid = 1;
      disp_uop = group;
      taken = disp_ready === 1'b1;
      if (taken) begin
        stream_edge.push_back(core_cycle);
        stream_tag.push_back(tag);
        group_cycle.push_back(core_cycle + STEER_DELAY);
        group_sent.push_back(group);
      end
    end
    step();
    disp_valid = 0;
    disp_uop = {16{next_random()}};
    withdraw_report();
    repeat (STEER_DELAY + 2) step();

    if (missed < 0) fail($sformatf("seed %04h never reached the core copy during the stream", NEW_SEED));
    stream_lookup.delete();
    foreach (stream_tag[i]) begin
      if (!steered_seen[stream_tag[i]]) fail($sformatf("stream load %03h never left", stream_tag[i]));
      stream_lookup.push_back(lookup_of(steered_uop[stream_tag[i]]));
      if (stream_lookup[i] == UNKNOWN)
        expect_uop($sformatf("stream load taken at edge %0d", stream_edge[i]), steered_uop[stream_tag[i]],
                   STREAM_CLUSTER, 2'd0, 0, 9'h0, 0);
    end
    if (ring_received.size() == 0) fail("seed write never came back");
    if (ring_received[0] !== {7'd127, 1'b1, 8'h00, NEW_SEED})
      fail($sformatf("seed write came back as %08h", ring_received[0]));
  endtask

  // Edge of the seed change from the loads in stream_lookup[0:last]; -1 unless exactly one edge fits.
  function automatic longint change_edge(int last, longint from, longint to);
    longint found;
    int     fits;
    fits = 0;
    found = -1;
    for (longint c = from; c <= to; c++) begin
      bit ok;
      ok = 1;
      for (int i = 0; i <= last && ok; i++) ok = stream_lookup[i] == lookup_at(stream_edge[i], c);
      if (ok) begin
        fits++;
        found = c;
      end
    end
    return fits == 1 ? found : -1;
  endfunction

  task automatic prepare(int write_edge);
    bit [79:0] uop;
    reset_both();
    train_first_set();
    repeat (RING_STEPS * write_edge) step();
    send_store();
    wait_steered(store_tag, uop);
    expect_uop("first store of the set", uop, STORE_CLUSTER, 2'd0, 0, 9'h0, 0);
  endtask

  // The loads of a stream without a report place the seed change. The landing must fall inside the crossing
  // bound.
  task automatic find_landing(int write_edge, output int landing);
    longint start;
    longint report_edge;
    longint c;

    prepare(write_edge);
    run_stream(0, -1, start, report_edge);
    c = change_edge(stream_lookup.size() - 1, start - 2, core_cycle);
    if (c < 0) fail($sformatf("write edge %0d: the stream loads fit no single seed change edge", write_edge));
    for (longint k = start; k <= core_cycle; k++)
      if (ready_low.exists(k)) fail($sformatf("write edge %0d: disp_ready 0 without a report", write_edge));
    if (edge_time[c] - frame_taken > CROSSING_BOUND * RING_PERIOD)
      fail($sformatf("write edge %0d: seed reached the core copy %0.3f ns after the frame", write_edge,
                     edge_time[c] - frame_taken));
    landing = int'(c - start);
  endtask

  // RD reads both entries with the seeds of its own cycle, and WR acts on what RD read. With the seed change at
  // t+2 the update finds set 0 in both entries, writes no store-set entry and runs one pass, and the clear at t+3
  // wins over its write. Judged on disp_ready and on the steering of the stream loads: one pass when the seed
  // changes at t+2 or later, two from t-3 to t+1, none when the clear comes before the entry read.
  task automatic run_trial(int write_edge, int landing, int offset);
    longint start;
    longint report_edge;
    longint t;
    longint c;
    int     report_step;
    int     last;
    int     passes;
    string  name;
    string  bubbles;

    report_step = landing - offset - 5;
    if (report_step < 2 || report_step + 3 >= 127)
      fail("bench: report outside the stream, or after the stream reuses the load's lsq_slot");
    prepare(write_edge);
    run_stream((landing > report_step + 5 ? landing : report_step + 5) + 3 * RING_STEPS, report_step, start,
               report_edge);
    t = report_edge + 5;

    // The change edge is taken only from loads that no write of this update can reach: those up to t, and when
    // they all found the store set, those from t+3 up to the first that finds the cleared tables.
    last = -1;
    foreach (stream_edge[i]) if (stream_edge[i] <= t) last = i;
    if (last < 0 || stream_edge[last] != t) fail("bench: no stream load taken at edge t");
    if (stream_lookup[last] == STORE_SET)
      while (last + 1 < stream_lookup.size() && stream_lookup[last] != HINT) last++;
    c = change_edge(last, start - 2, core_cycle);
    name = $sformatf("write edge %0d, report %0d cycles before the landing", write_edge, landing - report_step);
    if (c < 0) fail($sformatf("%s: the stream loads fit no single seed change edge", name));
    name = {name, ", seed change at ", relative(c, t)};
    passes = passes_for(c, t);
    if (passes == 0) bubbles = "none";
    else if (passes == 1) bubbles = "t t+1 (one pass)";
    else bubbles = "t t+1 t+5 t+6 (two passes)";
    trials++;
    offset_trials[int'(c - t)] = offset_trials.exists(int'(c - t)) ? offset_trials[int'(c - t)] + 1 : 1;

    for (longint k = start; k <= core_cycle; k++)
      if (ready_low.exists(k) != bubble_at(k, report_edge, passes))
        fail($sformatf("%s: disp_ready 0 after edges%s, expected %s", name, low_edges(start, core_cycle, t),
                       bubbles));

    foreach (stream_edge[i])
      if (stream_lookup[i] != expected_lookup(stream_edge[i], c, t))
        fail($sformatf("%s: load taken at edge %s steered by %s, expected %s", name, relative(stream_edge[i], t),
                       lookup_name(stream_lookup[i]), lookup_name(expected_lookup(stream_edge[i], c, t))));
  endtask

  // TESTS
  // The report moves against a fixed seed write, so that the seed change sweeps the update's states one core
  // cycle at a time. The write goes out at eight successive ring edges to meet the handshake in each phase.
  task automatic test_seed_rd();
    int    landing;
    int    offsets [$];
    string seen;

    if (ssit_index(LOAD_PC, 16'h0) != 10'h120 || ssit_index(STORE_PC, 16'h0) != 10'h200 ||
        ssit_index(LOAD_PC, NEW_SEED) != 10'h121 || ssit_index(STORE_PC, NEW_SEED) != 10'h201)
      fail("bench: PCs off their entries");

    for (int w = first_write_edge; w <= last_write_edge; w++) begin
      find_landing(w, landing);
      for (int offset = lowest_offset; offset <= highest_offset; offset++) run_trial(w, landing, offset);
      $display("write edge %0d: seed lands %0d cycles into the stream", w, landing);
    end
    foreach (offset_trials[d]) offsets.push_back(d);
    offsets.sort();
    seen = "";
    foreach (offsets[i]) seen = {seen, $sformatf(" %0d:%0d", offsets[i], offset_trials[offsets[i]])};
    $display("trials by c - t:%s", seen);
    if (!offset_trials.exists(2)) fail("no trial placed the seed change at edge t+2");
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("first_write_edge=%d", first_write_edge));
    void'($value$plusargs("last_write_edge=%d", last_write_edge));
    void'($value$plusargs("lowest_offset=%d", lowest_offset));
    void'($value$plusargs("highest_offset=%d", highest_offset));
    disp_uop = {16{next_random()}};
    rpt_data = {8{next_random()}};

    // both resets, ring first
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (4) step();
    checking = 1;

    case (test_name)
      "seed_rd": test_seed_rd();
      default: fail({"unknown test ", test_name});
    endcase

    if (!finished) begin
      $display("%s: %0d trials, %0d with the seed change at t+2, %0d core cycles", test_name, trials,
               offset_trials[2], core_cycle);
      finished = 1;
      $display("BENCH PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(1.0);
    #(core_period * (CYCLE_LIMIT + 1000));
    fail("watchdog");
  end

endmodule
