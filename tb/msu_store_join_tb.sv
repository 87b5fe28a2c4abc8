`timescale 1ns/1ps

module msu_store_join_tb;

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

  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 0.3;      // keeps ring edges off core edges
  localparam real LANDING_WAIT = 20 * RING_PERIOD;
  localparam int  STEER_DELAY = 6;       // falling edges from the offer to the steered group
  localparam int  SQUASH_DELAY = 2;      // falling edges from the report to its request
  localparam int  TRAIN_WAIT = 30;
  localparam int  CYCLE_LIMIT = 20000;

  // CLOCKS
  real core_period = 1.25;
  real core_half = 0.625;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_half = core_period / 2.0;
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // RUN STATE
  string       test_name = "store_join";
  bit [15:0]   ssit_seed = 16'h0000;
  int unsigned random_state = 32'h6d2b79f5;
  longint      core_cycle = 0;
  bit          checking = 0;
  bit          finished = 0;
  bit [8:0]    next_tag = 9'h1F4;
  bit [6:0]    next_load_slot = 7'd0;
  bit [6:0]    next_store_slot = 7'd0;
  bit          word_trained [256] = '{default: 0};
  bit [7:0]    base_word = 8'h00;
  int          joins = 0;
  bit [79:0]   steered_uop [512];
  bit          steered_seen [512] = '{default: 0};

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
  function automatic bit [9:0] ssit_index(bit [13:0] pc);
    return pc[9:0] ^ {6'b0, pc[13:10]} ^ ssit_seed[9:0];
  endfunction

  // sp_seed stays at its default of 0
  function automatic bit [10:0] sp_index(bit [13:0] pc);
    return pc[10:0] ^ {8'b0, pc[13:11]};
  endfunction

  // PC whose store-set ID index under the current seed is index
  function automatic bit [13:0] pc_at(bit [9:0] index, bit [3:0] high);
    return {high, index ^ {6'b0, high} ^ ssit_seed[9:0]};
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

  function automatic bit [511:0] group_of(bit [63:0] first, bit [63:0] second);
    bit [511:0] group;
    group[63:0] = first;
    group[127:64] = second;
    for (int i = 2; i < 8; i++) group[64*i +: 64] = empty_uop();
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
  int         ready_low = 0;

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
  // Inputs change only between calls, just after the falling edge.
  task automatic step();
    @(negedge core_clk);
    core_cycle++;
    if (core_cycle > CYCLE_LIMIT) fail("cycle limit");
    if (!checking) return;
    if (disp_ready !== 1'b1) ready_low++;
    check_steer();
    check_squash();
    return_credits();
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

  // One violation report, then the training bubbles: two cycles of disp_ready low for each pass.
  task automatic violation(int slice, bit [6:0] slot, bit [8:0] tag, bit [13:0] store_pc, int passes);
    int low;
    step();
    rpt_valid = 8'h01 << slice;
    rpt_data = {8{next_random()}};
    rpt_data[32*slice +: 32] = {store_pc, tag, slot, 2'd1};
    squash_cycle.push_back(core_cycle + SQUASH_DELAY);
    squash_expect.push_back(tag);
    low = ready_low;
    step();
    rpt_valid = 8'h00;
    rpt_data = {8{next_random()}};
    repeat (TRAIN_WAIT) step();
    if (ready_low - low != 2 * passes)
      fail($sformatf("%0d cycles of disp_ready low after the violation of load %03h, expected %0d", ready_low - low,
                     tag, 2 * passes));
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

  // RING
  bit [31:0] ring_send [$];
  bit [31:0] ring_received [$];

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) ring_received.push_back(ring_out_data);
    if (ring_send.size() > 0 && ring_rst_n) begin
      ring_in_valid = 1;
      ring_in_data = ring_send.pop_front();
    end else begin
      ring_in_valid = 0;
      ring_in_data = next_random();
    end
  end

  // The write must come back unchanged with hop 127 and reach the core copy within the crossing bound.
  task automatic write_seed(bit [15:0] seed);
    bit [31:0] frame;
    realtime   seen;
    longint    start;
    start = core_cycle;
    frame = {7'd0, 1'b1, 8'h00, seed};
    ring_received.delete();
    ring_send.push_back(frame);
    while (ring_received.size() == 0) begin
      if (core_cycle > start + 400) fail("ring write never came back");
      step();
    end
    if (ring_received[0] !== {7'd127, frame[24:0]})
      fail($sformatf("ring write came back as %08h, expected %08h", ring_received[0], {7'd127, frame[24:0]}));
    seen = $realtime;
    while ($realtime < seen + LANDING_WAIT) step();
  endtask

  // STORE JOIN
  typedef struct packed {
    bit       two_pass;
    bit [9:0] load_index;
    bit [9:0] partner_index;    // store in the load's word that opens the set
    bit [9:0] store_index;      // store that joins, alone in a fresh word
    bit [3:0] high;
    bit [2:0] first_slice;
    bit [2:0] second_slice;
    bit [2:0] store_cluster;
    bit [2:0] moved_cluster;
    bit [2:0] load_cluster;
  } join_case_t;

  localparam int CASES = 4;
  localparam join_case_t JOIN_CASES [CASES] = '{
    '{1'b0, 10'h100, 10'h103, 10'h241, 4'h3, 3'd3, 3'd6, 3'd5, 3'd2, 3'd7},
    '{1'b0, 10'h306, 10'h304, 10'h073, 4'hA, 3'd1, 3'd4, 3'd0, 3'd6, 3'd3},
    '{1'b1, 10'h0A2, 10'h000, 10'h3EC, 4'h6, 3'd2, 3'd2, 3'd7, 3'd1, 3'd4},
    '{1'b1, 10'h1D1, 10'h000, 10'h2C6, 4'hD, 3'd5, 3'd5, 3'd3, 3'd0, 3'd6}
  };

  task automatic store_join(int number, join_case_t c);
    bit [13:0] load_pc;
    bit [13:0] partner_pc;
    bit [13:0] store_pc;
    bit [8:0]  load_tag;
    bit [8:0]  store_tag;
    bit [6:0]  slot;
    bit [79:0] uop;
    string     name;

    name = $sformatf("join %0d (store word %02h)", number, c.store_index[9:2]);
    load_pc = pc_at(c.load_index, c.high);
    partner_pc = pc_at(c.partner_index, c.high ^ 4'h5);
    store_pc = pc_at(c.store_index, ~c.high);
    if (ssit_index(store_pc) != c.store_index) fail("bench: store PC off its index");
    if (word_trained[c.load_index[9:2]] || word_trained[c.store_index[9:2]] ||
        c.load_index[9:2] == c.store_index[9:2])
      fail($sformatf("bench: %s does not start from untrained words", name));
    if (!c.two_pass && c.partner_index[9:2] != c.load_index[9:2])
      fail($sformatf("bench: %s partner outside the load's word", name));

    // untrained load
    load_tag = take_tag();
    slot = take_load_slot();
    dispatch(group_of(make_uop(2'd1, load_tag, slot, c.load_cluster, load_pc), empty_uop()));
    wait_steered(load_tag, uop);
    expect_uop({name, " untrained load"}, uop, c.load_cluster, 2'd0, 0, 9'h0, 0);

    // load gets a set
    if (c.two_pass) begin
      // Neither entry is valid and the store lies in another word, so the second pass does the join.
      violation(c.first_slice, slot, load_tag, store_pc, 2);
    end else begin
      violation(c.first_slice, slot, load_tag, partner_pc, 1);

      // set without a live store, slice predictor steers
      load_tag = take_tag();
      slot = take_load_slot();
      dispatch(group_of(make_uop(2'd1, load_tag, slot, c.load_cluster, load_pc), empty_uop()));
      wait_steered(load_tag, uop);
      expect_uop({name, " load with a set and no store"}, uop, c.first_slice, 2'd2, 0, 9'h0, 0);

      // only the load is valid, the store joins
      violation(c.second_slice, slot, load_tag, store_pc, 1);
    end
    word_trained[c.load_index[9:2]] = 1;
    word_trained[c.store_index[9:2]] = 1;
    joins++;

    // first store of the set keeps its hint
    store_tag = take_tag();
    dispatch(group_of(make_uop(2'd2, store_tag, take_store_slot(), c.store_cluster, store_pc), empty_uop()));
    wait_steered(store_tag, uop);
    expect_uop({name, " first store of the set"}, uop, c.store_cluster, 2'd0, 0, 9'h0, 0);

    // store follows the live last-store entry, load follows the store
    store_tag = take_tag();
    load_tag = take_tag();
    dispatch(group_of(make_uop(2'd2, store_tag, take_store_slot(), c.moved_cluster, store_pc),
                      make_uop(2'd1, load_tag, take_load_slot(), c.load_cluster, load_pc)));
    wait_steered(load_tag, uop);
    expect_uop({name, " second store of the set"}, steered_uop[store_tag], c.store_cluster, 2'd1, 0, 9'h0, 0);
    expect_uop({name, " load behind the store in its group"}, uop, c.store_cluster, 2'd1, 1, store_tag, 1);

    // load alone reads the last-store entry
    load_tag = take_tag();
    dispatch(group_of(make_uop(2'd1, load_tag, take_load_slot(), c.load_cluster, load_pc), empty_uop()));
    wait_steered(load_tag, uop);
    expect_uop({name, " load after the store"}, uop, c.store_cluster, 2'd1, 1, store_tag, 1);
  endtask

  // WORD SWEEPS
  // Every word but the base word is trained once while fresh, so each word's valid flop must be set by its own
  // training write. rob_head moves to the next tag before each word, so that only the store sent for that word
  // is live. A sweep takes about 14000 cycles, well inside the periodic clear at the default interval of 65536.
  task automatic dispatch_alone(bit [1:0] kind, bit [8:0] tag, bit [6:0] slot, bit [2:0] cluster, bit [13:0] pc,
                                output bit [79:0] uop);
    dispatch(group_of(make_uop(kind, tag, slot, cluster, pc), empty_uop()));
    wait_steered(tag, uop);
  endtask

  function automatic bit [9:0] word_index(bit [7:0] word);
    return {word, word[1:0]};
  endfunction

  // TESTS
  task automatic test_store_join();
    if (ssit_seed != 16'h0000) write_seed(ssit_seed);

    for (int i = 0; i < CASES; i++)
      for (int j = 0; j < i; j++)
        if (sp_index(pc_at(JOIN_CASES[i].load_index, JOIN_CASES[i].high)) ==
            sp_index(pc_at(JOIN_CASES[j].load_index, JOIN_CASES[j].high)))
          fail("bench: two loads share a slice predictor entry");

    for (int i = 0; i < CASES; i++) store_join(i, JOIN_CASES[i]);
    repeat (20) step();
  endtask

  task automatic test_store_words();
    bit [13:0] load_pc;
    bit [13:0] store_pc;
    bit [8:0]  load_tag;
    bit [8:0]  store_tag;
    bit [6:0]  slot;
    bit [2:0]  slice;
    bit [2:0]  load_cluster;
    bit [2:0]  store_cluster;
    bit [79:0] uop;
    string     name;

    if (ssit_seed != 16'h0000) write_seed(ssit_seed);
    load_pc = pc_at({base_word, 2'd1}, 4'h9);
    store_pc = pc_at({base_word, 2'd2}, 4'h4);

    // load and partner open a set in the base word
    load_tag = take_tag();
    slot = take_load_slot();
    dispatch_alone(2'd1, load_tag, slot, 3'd6, load_pc, uop);
    expect_uop("untrained load", uop, 3'd6, 2'd0, 0, 9'h0, 0);
    slice = 3'd2;
    violation(slice, slot, load_tag, store_pc, 1);
    word_trained[base_word] = 1;

    for (int w = 0; w < 256; w++) begin
      if (word_trained[w]) continue;
      name = $sformatf("store word %02h", w);
      store_pc = pc_at(word_index(8'(w)), 4'hC);
      load_cluster = 3'(w + 4);
      store_cluster = 3'(w);
      rob_head = next_tag;

      // set without a live store, slice predictor steers
      load_tag = take_tag();
      slot = take_load_slot();
      dispatch_alone(2'd1, load_tag, slot, load_cluster, load_pc, uop);
      expect_uop({name, " load with a set and no live store"}, uop, slice, 2'd2, 0, 9'h0, 0);

      // only the load is valid, the store joins
      slice = 3'(w + 1);
      violation(slice, slot, load_tag, store_pc, 1);
      word_trained[w] = 1;
      joins++;

      // first store of the set keeps its hint
      store_tag = take_tag();
      dispatch_alone(2'd2, store_tag, take_store_slot(), store_cluster, store_pc, uop);
      expect_uop({name, " first store of the set"}, uop, store_cluster, 2'd0, 0, 9'h0, 0);

      // load alone reads the last-store entry
      load_tag = take_tag();
      dispatch_alone(2'd1, load_tag, take_load_slot(), load_cluster, load_pc, uop);
      expect_uop({name, " load after the store"}, uop, store_cluster, 2'd1, 1, store_tag, 1);
    end
    repeat (20) step();
  endtask

  task automatic test_load_words();
    bit [13:0] load_pc;
    bit [13:0] store_pc;
    bit [8:0]  load_tag;
    bit [8:0]  store_tag;
    bit [6:0]  slot;
    bit [2:0]  slice;
    bit [2:0]  load_cluster;
    bit [2:0]  store_cluster;
    bit [79:0] uop;
    string     name;

    if (ssit_seed != 16'h0000) write_seed(ssit_seed);
    load_pc = pc_at({base_word, 2'd1}, 4'h9);
    store_pc = pc_at({base_word, 2'd2}, 4'h4);

    // store and a load open a set in the base word
    load_tag = take_tag();
    slot = take_load_slot();
    dispatch_alone(2'd1, load_tag, slot, 3'd6, load_pc, uop);
    expect_uop("untrained load", uop, 3'd6, 2'd0, 0, 9'h0, 0);
    violation(3'd2, slot, load_tag, store_pc, 1);
    word_trained[base_word] = 1;

    // Loads keep the base load's high PC bits, so no two share a slice predictor entry.
    for (int w = 0; w < 256; w++) begin
      if (word_trained[w]) continue;
      name = $sformatf("load word %02h", w);
      load_pc = pc_at(word_index(8'(w)), 4'h9);
      load_cluster = 3'(w);
      store_cluster = 3'(w + 3);
      slice = 3'(w + 1);
      rob_head = next_tag;

      // untrained load
      load_tag = take_tag();
      slot = take_load_slot();
      dispatch_alone(2'd1, load_tag, slot, load_cluster, load_pc, uop);
      expect_uop({name, " untrained load"}, uop, load_cluster, 2'd0, 0, 9'h0, 0);

      // only the store is valid, the load joins
      violation(slice, slot, load_tag, store_pc, 1);
      word_trained[w] = 1;
      joins++;

      // first store of the set keeps its hint
      store_tag = take_tag();
      dispatch_alone(2'd2, store_tag, take_store_slot(), store_cluster, store_pc, uop);
      expect_uop({name, " first store of the set"}, uop, store_cluster, 2'd0, 0, 9'h0, 0);

      // load alone reads the last-store entry
      load_tag = take_tag();
      dispatch_alone(2'd1, load_tag, take_load_slot(), load_cluster, load_pc, uop);
      expect_uop({name, " load after the store"}, uop, store_cluster, 2'd1, 1, store_tag, 1);
    end
    repeat (20) step();
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("ssit_seed=%h", ssit_seed));
    void'($value$plusargs("base_word=%h", base_word));
    disp_uop = {16{next_random()}};
    rpt_data = {8{next_random()}};

    // both resets, ring first
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (4) step();
    checking = 1;
    core_rst_n = 1;
    repeat (4) step();

    case (test_name)
      "store_join": test_store_join();
      "store_words": test_store_words();
      "load_words": test_load_words();
      default: fail({"unknown test ", test_name});
    endcase

    if (!finished) begin
      $display("%s: seed %04h, %0d joins, %0d core cycles", test_name, ssit_seed, joins, core_cycle);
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
