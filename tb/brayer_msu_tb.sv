`timescale 1ns/1ps

module brayer_msu_tb;
  import msu_model_pkg::*;

  // PORTS
  logic         core_clk = 0;
  logic         core_rst_n = 0;
  logic         disp_valid = 0;
  wire          disp_ready;
  logic [511:0] disp_uop = '0;
  logic [8:0]   rob_head = '0;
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
  localparam real RING_PHASE = 0.3;   // keeps ring edges off core edges
  localparam real LANDING_BOUND = 16 * RING_PERIOD;
  localparam real COUNTER_WINDOW = 17 * RING_PERIOD;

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
  string       test_name = "basic";
  int unsigned seed = 1;
  int unsigned random_state;
  longint      core_cycle = 0;
  longint      ring_cycle = 0;
  bit          checking = 0;
  bit          ring_checking = 0;
  bit          finished = 0;
  bit          steer_known = 0;
  bit          trace = 0;
  bit          ring_known = 0;
  bit [15:0]   counter_answer = 0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int range);
    return int'(next_random() % int'(range));
  endfunction

  function automatic bit chance(int percent);
    return pick(100) < percent;
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    finished = 1;
    $display("BENCH FAIL %s: core cycle %0d, %0.3f ns: %s", test_name, core_cycle, $realtime, message);
    $finish;
  endfunction

  // MODEL CANDIDATES
  // Each candidate assumes another core_clk edge for the arrival of a configuration change. The
  // crossing is only bounded by the specification, so every landing edge within the bound is kept
  // until the outputs rule it out.
  msu_model  candidates [$];
  ring_model ring;
  config_t   bundle_value [$];
  realtime   bundle_time [$];
  realtime   landing_deadline = 0;
  realtime   core_reset_start = -1.0e9;
  realtime   core_reset_end = -1.0e9;
  realtime   ring_reset_end = -1.0e9;
  bit        core_reset_previous = 1;
  realtime   counter_time [4][$];
  bit [15:0] counter_value [4][$];
  bit [15:0] counter_last [4];

  function automatic config_t bundle_at(realtime moment);
    config_t value;
    value = bundle_value[0];
    foreach (bundle_time[i])
      if (bundle_time[i] < moment) value = bundle_value[i];
    return value;
  endfunction

  // ENVIRONMENT
  localparam int PAIRS = 24;
  bit [13:0] load_pc [PAIRS];
  bit [13:0] store_pc [PAIRS];

  typedef enum int {GEN_IDLE, GEN_RANDOM, GEN_DIRECTED} gen_mode_t;
  typedef enum int {ROB_FOLLOW, ROB_FIXED} rob_mode_t;
  typedef enum int {RETURN_NORMAL, RETURN_WITHHOLD, RETURN_DRIP, RETURN_QUOTA, RETURN_EXCESS} return_mode_t;

  gen_mode_t    gen_mode = GEN_IDLE;
  int           offer_percent = 100;
  int           valid_percent = 90;
  int           load_percent = 30;
  int           store_percent = 20;
  int           reserved_percent = 0;
  int           max_memory = 4;
  int           hint_cluster = -1;
  int           hot_pairs = PAIRS;
  bit [511:0]   directed_groups [$];
  longint       directed_accepted = 0;
  longint       groups_accepted = 0;
  bit           offer_valid = 0;
  bit           offer_from_directed = 0;
  bit [511:0]   offer_group = '0;
  bit           accept_pending = 0;
  bit [8:0]     next_tag = 0;
  bit [6:0]     next_load_slot = 0;
  bit [6:0]     next_store_slot = 0;

  rob_mode_t    rob_mode = ROB_FOLLOW;
  int           rob_lag = 96;
  bit [8:0]     rob_fixed = 0;

  return_mode_t return_mode = RETURN_NORMAL;
  int           return_delay [8];
  int           drip_period = 4;
  int           return_quota [8];
  bit           expect_closed = 0;
  longint       arrivals [8][$];
  bit [8:0]     arrival_tag [8][$];
  int           owed [8];             // credits of flushed and discarded micro-ops not yet returned

  // squashes taken by the reorder buffer
  bit           rob_squash_enable = 0;
  longint       rob_squashes = 0;
  longint       discard_until = -1;   // last arrival edge of a group dispatched before the squash
  bit [8:0]     discard_from;
  bit [8:0]     discard_span;
  int           discarded = 0;
  int           flushed_most = 0;     // most entries flushed by one cluster at one squash

  int           report_rate = 0;      // reports per thousand cycles
  int           misforward_percent = 15;
  bit           report_junk = 0;
  bit           report_burst = 0;
  bit           report_flood = 0;     // every slice every cycle
  bit [7:0]     report_queue_valid [$];
  bit [255:0]   report_queue_data [$];
  bit [8:0]     recent_tag [$];
  bit [6:0]     recent_slot [$];
  bit [13:0]    recent_pc [$];

  bit           core_reset_request = 1;
  bit           junk_in_reset = 0;

  longint       expect_edge [$];
  bit [511:0]   expect_group [$];
  bit [79:0]    steered_uop [512];
  longint       steered_cycle [512];
  longint       squash_cycle [$];
  bit [8:0]     squash_seen [$];

  // ring controller
  bit           ring_reset_request = 1;
  bit           ring_loop = 0;
  bit [31:0]    ring_send [$];
  bit [31:0]    ring_received [$];
  bit           ring_junk = 0;

  // MICRO-OP HELPERS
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

  function automatic bit [511:0] random_group();
    bit [511:0] group;
    int         memory;
    memory = 0;
    for (int i = 0; i < 8; i++) begin
      bit [1:0]  kind;
      bit [6:0]  slot;
      bit [13:0] pc;
      bit [2:0]  cluster;
      int        roll;
      int        pair;
      if (!chance(valid_percent)) begin
        group[64*i +: 64] = empty_uop();
        continue;
      end
      roll = pick(100);
      if (roll < load_percent) kind = 2'd1;
      else if (roll < load_percent + store_percent) kind = 2'd2;
      else if (roll < load_percent + store_percent + reserved_percent) kind = 2'd3;
      else kind = 2'd0;
      if ((kind == 2'd1 || kind == 2'd2) && memory >= max_memory) kind = 2'd0;
      pair = pick(hot_pairs);
      slot = 7'(next_random());
      pc = 14'(next_random());
      if (kind == 2'd1) begin
        slot = next_load_slot;
        next_load_slot++;
        pc = load_pc[pair];
        memory++;
      end else if (kind == 2'd2) begin
        slot = next_store_slot;
        next_store_slot++;
        pc = store_pc[pair];
        memory++;
      end
      cluster = hint_cluster >= 0 ? 3'(hint_cluster) : 3'(pick(8));
      group[64*i +: 64] = make_uop(kind, next_tag, slot, cluster, pc);
      next_tag++;
    end
    return group;
  endfunction

  function automatic bit [31:0] make_report(bit [1:0] kind, bit [6:0] slot, bit [8:0] tag, bit [13:0] pc);
    return {pc, tag, slot, kind};
  endfunction

  function automatic bit [13:0] pair_store(bit [13:0] pc);
    foreach (load_pc[i])
      if (load_pc[i] == pc) return store_pc[i];
    return pc ^ 14'h0001;
  endfunction

  // COUNTER WINDOW
  function automatic bit counter_acceptable(int index, bit [15:0] value, realtime answered);
    realtime start;
    bit [15:0] held_before;
    start = answered - COUNTER_WINDOW;
    if (core_reset_start > core_reset_end || answered < core_reset_end + COUNTER_WINDOW)
      start = core_reset_start - COUNTER_WINDOW;
    if (value == 16'h0 && answered - ring_reset_end < 24 * RING_PERIOD) return 1;
    held_before = 16'h0;
    foreach (counter_time[index][i]) begin
      if (counter_time[index][i] <= start) held_before = counter_value[index][i];
      else if (counter_time[index][i] <= answered && counter_value[index][i] == value) return 1;
    end
    return held_before == value;
  endfunction

  // CORE CYCLE
  always @(negedge core_clk) core_negedge();

  task automatic core_negedge();
    if (finished) return;
    core_cycle++;
    check_core();
    observe_core();
    drive_core();
    step_models();
  endtask

  task automatic check_core();
    string first;
    msu_model survivors [$];
    if (trace)
      $display("TRACE %0d rst %0b ready %0b/%0b valid %0b steer %0b/%0b squash %0b:%03h/%0b:%03h rpt %02h cand %0d seq %0d q %0d",
               core_cycle, core_rst_n, disp_ready, candidates[0].s.disp_ready, disp_valid, steer_valid,
               candidates[0].s.steer_valid, squash_valid, squash_tag, candidates[0].s.squash_valid,
               candidates[0].s.squash_tag, rpt_valid, candidates.size(), candidates[0].s.seq_state,
               candidates[0].s.queue_count);
    if (!checking) return;
    first = "";
    foreach (candidates[i]) begin
      string message;
      message = candidates[i].compare(disp_ready, steer_valid, steer_uop, squash_valid, squash_tag, steer_known);
      if (message == "") survivors.push_back(candidates[i]);
      else if (first == "") first = message;
    end
    if (survivors.size() == 0) fail({"model mismatch: ", first});
    candidates = survivors;
    if (expect_closed && (disp_ready || steer_valid))
      fail($sformatf("disp_ready %0b steer_valid %0b with seven credits in every cluster", disp_ready, steer_valid));

    // five-cycle latency, payload carried unchanged
    if (expect_edge.size() > 0 && expect_edge[0] < core_cycle)
      fail($sformatf("steer_valid missing for the group accepted at edge %0d", expect_edge[0] - 5));
    if (expect_edge.size() > 0 && expect_edge[0] == core_cycle) begin
      if (!steer_valid) fail("steer_valid low five cycles after acceptance");
      for (int i = 0; i < 8; i++)
        if (steer_uop[80*i +: 64] !== expect_group[0][64*i +: 64])
          fail($sformatf("steer_uop[%0d] bits 63:0 differ from the dispatched micro-op", i));
      void'(expect_edge.pop_front());
      void'(expect_group.pop_front());
    end else if (steer_valid) begin
      fail("steer_valid without a group accepted five cycles earlier");
    end
  endtask

  task automatic observe_core();
    // acceptance at the edge just passed
    if (accept_pending) begin
      expect_edge.push_back(core_cycle + 5);
      expect_group.push_back(offer_group);
      groups_accepted++;
      if (offer_from_directed) directed_accepted++;
      offer_valid = 0;
      accept_pending = 0;
    end
    if (!checking) return;

    // clusters take the steered micro-ops
    if (steer_valid) begin
      for (int i = 0; i < 8; i++) begin
        bit [79:0] uop;
        int        cluster;
        uop = steer_uop[80*i +: 80];
        if (!uop[0]) continue;
        cluster = int'(uop[66:64]);
        if (core_cycle <= discard_until && 9'(uop[11:3] - discard_from) < discard_span) begin
          owed[cluster]++;
          discarded++;
        end else begin
          arrivals[cluster].push_back(core_cycle);
          arrival_tag[cluster].push_back(uop[11:3]);
          if (arrivals[cluster].size() > CLUSTER_CREDITS)
            fail($sformatf("cluster %0d overrun: %0d micro-ops in a %0d-entry issue queue", cluster,
                           arrivals[cluster].size(), CLUSTER_CREDITS));
        end
        steered_uop[uop[11:3]] = uop;
        steered_cycle[uop[11:3]] = core_cycle;
        if (uop[2:1] == 2'd1) begin
          recent_tag.push_back(uop[11:3]);
          recent_slot.push_back(uop[18:12]);
          recent_pc.push_back(uop[35:22]);
          if (recent_tag.size() > 24) begin
            void'(recent_tag.pop_front());
            void'(recent_slot.pop_front());
            void'(recent_pc.pop_front());
          end
        end
      end
    end
    if (steer_valid) steer_known = 1;
    if (squash_valid) begin
      squash_cycle.push_back(core_cycle);
      squash_seen.push_back(squash_tag);
      if (rob_squash_enable) rob_squash(squash_tag);
    end
  endtask

  // The request is taken at the next edge. Rename withdraws its offer and restarts at the tag, so
  // every group dispatched before the squash has already been accepted.
  function automatic void rob_squash(bit [8:0] tag);
    bit [8:0] span;
    span = next_tag - tag;
    if (9'(tag - rob_head) >= 9'(next_tag - rob_head)) return;
    rob_squashes++;

    // clusters flush at once
    for (int c = 0; c < 8; c++) begin
      longint   kept_cycle [$];
      bit [8:0] kept_tag [$];
      int       flushed;
      flushed = 0;
      foreach (arrivals[c][i])
        if (9'(arrival_tag[c][i] - tag) < span) begin
          flushed++;
        end else begin
          kept_cycle.push_back(arrivals[c][i]);
          kept_tag.push_back(arrival_tag[c][i]);
        end
      arrivals[c] = kept_cycle;
      arrival_tag[c] = kept_tag;
      owed[c] += flushed;
      if (flushed > flushed_most) flushed_most = flushed;
    end

    // receivers discard the groups still in the unit
    discard_until = core_cycle + 5;
    discard_from = tag;
    discard_span = span;

    // rename refetches
    next_tag = tag;
    directed_groups.delete();
    offer_valid = 0;
  endfunction

  function automatic void issue_oldest(int c);
    void'(arrivals[c].pop_front());
    void'(arrival_tag[c].pop_front());
  endfunction

  function automatic int held_credits();
    int total;
    total = 0;
    for (int c = 0; c < 8; c++) total += arrivals[c].size() + owed[c];
    return total;
  endfunction

  task automatic drive_core();
    bit [8:0] distance;

    // reset
    core_rst_n = !core_reset_request;
    if (core_reset_request) begin
      for (int c = 0; c < 8; c++) begin
        arrivals[c].delete();
        arrival_tag[c].delete();
        owed[c] = 0;
      end
      discard_until = -1;
      expect_edge.delete();
      expect_group.delete();
    end

    // rename
    if (!offer_valid) begin
      offer_from_directed = 0;
      if (directed_groups.size() > 0) begin
        offer_group = directed_groups.pop_front();
        offer_valid = 1;
        offer_from_directed = 1;
      end else if (gen_mode == GEN_RANDOM && chance(offer_percent)) begin
        distance = next_tag - rob_head;
        if (distance < 9'd200) begin
          offer_group = random_group();
          offer_valid = 1;
        end
      end
    end
    disp_valid = offer_valid;
    disp_uop = offer_valid ? offer_group : {16{next_random()}};
    accept_pending = offer_valid && disp_ready && !core_reset_request;

    // reorder buffer head
    if (rob_mode == ROB_FIXED) begin
      rob_head = rob_fixed;
    end else begin
      distance = next_tag - rob_head;
      if (distance > 9'(rob_lag)) rob_head = rob_head + 9'((int'(distance) - rob_lag) > 12 ? 12 :
                                                               (int'(distance) - rob_lag));
    end

    // reports
    if (core_reset_request) begin
      rpt_valid = junk_in_reset ? 8'(next_random()) : 8'h00;
      rpt_data = {8{next_random()}};
    end else if (report_queue_valid.size() > 0) begin
      rpt_valid = report_queue_valid.pop_front();
      rpt_data = report_queue_data.pop_front();
    end else begin
      bit [7:0]   valid;
      bit [255:0] data;
      valid = 0;
      data = {8{next_random()}};
      if (report_flood && recent_tag.size() > 0) begin
        for (int slice = 0; slice < 8; slice++) begin
          int which;
          which = pick(recent_tag.size());
          valid[slice] = 1;
          data[32*slice +: 32] = make_report(slice < 4 ? 2'd1 : 2'd2, recent_slot[which], recent_tag[which],
                                             pair_store(recent_pc[which]));
        end
      end else if (report_rate > 0 && recent_tag.size() > 0 && (report_burst || pick(1000) < report_rate)) begin
        int which;
        int slice;
        int reports;
        reports = report_burst ? 1 + pick(8) : chance(10) ? 2 : 1;
        for (int r = 0; r < reports; r++) begin
          bit [1:0] kind;
          which = pick(recent_tag.size());
          slice = pick(8);
          kind = chance(misforward_percent) ? 2'd2 : 2'd1;
          if (report_junk && chance(10)) kind = chance(50) ? 2'd0 : 2'd3;
          valid[slice] = 1;
          data[32*slice +: 32] = make_report(kind, recent_slot[which], recent_tag[which],
                                             pair_store(recent_pc[which]));
        end
      end
      rpt_valid = valid;
      rpt_data = data;
    end

    // credit returns
    begin
      bit [23:0] returns;
      returns = 0;
      if (core_reset_request) begin
        if (junk_in_reset) returns = 24'(next_random());
      end else begin
        for (int c = 0; c < 8; c++) begin
          int freed;
          freed = 0;
          case (return_mode)
            RETURN_NORMAL: begin
              // owed credits first, the excess over seven carried
              freed = owed[c] < 7 ? owed[c] : 7;
              owed[c] -= freed;
              while (freed < 7 && arrivals[c].size() > 0 && arrivals[c][0] + return_delay[c] <= core_cycle) begin
                issue_oldest(c);
                freed++;
              end
            end
            RETURN_DRIP:
              if (arrivals[c].size() > 0 && core_cycle % drip_period == 0) begin
                issue_oldest(c);
                freed++;
              end
            RETURN_EXCESS: freed = 7;
            RETURN_QUOTA:
              while (freed < 7 && return_quota[c] > 0 && arrivals[c].size() > 0) begin
                issue_oldest(c);
                return_quota[c]--;
                freed++;
              end
            default: ;
          endcase
          returns[3*c +: 3] = 3'(freed);
        end
      end
      credit_return = returns;
    end
  endtask

  // Inputs change at the falling edge; the model takes the values that the next rising edge samples.
  task automatic step_models();
    core_inputs_t inputs;
    realtime      edge_time;
    config_t      bundle;
    int           count;
    msu_model     kept [$];

    inputs.rst_n = core_rst_n;
    inputs.disp_valid = disp_valid;
    inputs.disp_uop = disp_uop;
    inputs.rob_head = rob_head;
    inputs.rpt_valid = rpt_valid;
    inputs.rpt_data = rpt_data;
    inputs.credit_return = credit_return;
    edge_time = $realtime + core_half;
    bundle = bundle_at(edge_time);

    if (!inputs.rst_n) begin
      candidates[0].step(inputs, 0, bundle);
      while (candidates.size() > 1) void'(candidates.pop_back());
      if (core_reset_previous) core_reset_start = edge_time;
      core_reset_previous = 0;
      checking = 1;
    end else begin
      if (!core_reset_previous) begin
        core_reset_end = edge_time;
        if (landing_deadline < edge_time + LANDING_BOUND) landing_deadline = edge_time + LANDING_BOUND;
      end
      core_reset_previous = 1;
      count = candidates.size();
      for (int i = 0; i < count; i++) begin
        if (candidates[i].s.cfg != bundle && edge_time <= landing_deadline) begin
          msu_model landed;
          landed = candidates[i].clone();
          landed.step(inputs, 1, bundle);
          candidates.push_back(landed);
        end
        candidates[i].step(inputs, 0, bundle);
      end
      if (edge_time > landing_deadline) begin
        foreach (candidates[i])
          if (candidates[i].s.cfg == bundle) kept.push_back(candidates[i]);
        if (kept.size() == 0) fail("configuration change did not reach the core copy within 16 ring_clk cycles");
        candidates = kept;
      end
      if (core_cycle % 4 == 0 && candidates.size() > 1) begin
        kept.delete();
        foreach (candidates[i]) begin
          bit duplicate;
          duplicate = 0;
          for (int j = kept.size() - 1; j >= 0 && !duplicate; j--) duplicate = candidates[i].same(kept[j]);
          if (!duplicate) kept.push_back(candidates[i]);
        end
        candidates = kept;
      end
      if (candidates.size() > 600) fail("bench: too many model candidates");
    end

    // counter history for ring reads
    for (int index = 0; index < 4; index++)
      foreach (candidates[i])
        if (candidates[i].s.counters[index] != counter_last[index]) begin
          counter_last[index] = candidates[i].s.counters[index];
          counter_time[index].push_back(edge_time);
          counter_value[index].push_back(counter_last[index]);
        end
    for (int index = 0; index < 4; index++)
      while (counter_time[index].size() > 2 && counter_time[index][1] < edge_time - 4000.0) begin
        void'(counter_time[index].pop_front());
        void'(counter_value[index].pop_front());
      end
  endtask

  // RING CYCLE
  always @(negedge ring_clk) ring_negedge();

  task automatic ring_negedge();
    config_t held_before;
    realtime edge_time;
    if (finished) return;
    ring_cycle++;

    if (trace)
      $display("RTRACE %0t rst %0b in %0b:%08h out %0b:%08h model %0b:%08h", $time, ring_rst_n, ring_in_valid,
               ring_in_data, ring_out_valid, ring_out_data, ring.out_valid, ring.out_data);
    if (ring_checking) begin
      if (ring_out_valid !== ring.out_valid)
        fail($sformatf("ring_out_valid %0b, model %0b", ring_out_valid, ring.out_valid));
      if (ring.out_valid) ring_known = 1;
      if (ring_known) begin
        if (ring.counter_read >= 0) begin
          if (ring_out_data[31:16] !== ring.out_data[31:16])
            fail($sformatf("ring_out_data %08h, model %08h", ring_out_data, ring.out_data));
          if (ring.out_valid) begin
            if (!counter_acceptable(ring.counter_read, ring_out_data[15:0], $realtime - RING_PERIOD / 2.0))
              fail($sformatf("counter %02h read %04h, not held within the last 16 ring_clk cycles",
                             ring.out_data[23:16], ring_out_data[15:0]));
            counter_answer = ring_out_data[15:0];
          end else if (ring_out_data[15:0] !== counter_answer) begin
            fail("ring_out_data changed while ring_out_valid was 0");
          end
        end else if (ring_out_data !== ring.out_data) begin
          fail($sformatf("ring_out_data %08h, model %08h", ring_out_data, ring.out_data));
        end
      end
    end
    if (ring_out_valid && ring_checking) ring_received.push_back(ring_out_data);

    // controller
    ring_rst_n = !ring_reset_request;
    if (ring_loop) begin
      ring_in_valid = ring_out_valid;
      ring_in_data = ring_out_data;
    end else if (ring_send.size() > 0 && (!ring_reset_request || ring_junk)) begin
      ring_in_valid = 1;
      ring_in_data = ring_send.pop_front();
    end else begin
      ring_in_valid = ring_junk && ring_reset_request;
      ring_in_data = next_random();
    end

    held_before = ring.bundle();
    edge_time = $realtime + RING_PERIOD / 2.0;
    ring.step(ring_rst_n, ring_in_valid, ring_in_data);
    if (!ring_rst_n) begin
      ring_checking = 1;
      ring_reset_end = edge_time + RING_PERIOD;
      if (landing_deadline < ring_reset_end + LANDING_BOUND) landing_deadline = ring_reset_end + LANDING_BOUND;
    end
    if (ring.bundle() != held_before) begin
      bundle_time.push_back(edge_time);
      bundle_value.push_back(ring.bundle());
      if (landing_deadline < edge_time + LANDING_BOUND) landing_deadline = edge_time + LANDING_BOUND;
    end
    while (bundle_time.size() > 2 && bundle_time[1] < edge_time - 1000.0) begin
      void'(bundle_time.pop_front());
      void'(bundle_value.pop_front());
    end
  endtask

  // TEST HELPERS
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic send(bit [511:0] group);
    longint target;
    target = directed_accepted + directed_groups.size() + 1;
    directed_groups.push_back(group);
    while (directed_accepted < target) @(posedge core_clk);
  endtask

  function automatic bit [511:0] group_of(bit [63:0] uops [8]);
    bit [511:0] group;
    for (int i = 0; i < 8; i++) group[64*i +: 64] = uops[i];
    return group;
  endfunction

  function automatic bit [511:0] single(bit [63:0] uop);
    bit [63:0] uops [8];
    uops[0] = uop;
    for (int i = 1; i < 8; i++) uops[i] = empty_uop();
    return group_of(uops);
  endfunction

  function automatic bit [8:0] take_tag();
    bit [8:0] tag;
    tag = next_tag;
    next_tag++;
    return tag;
  endfunction

  function automatic bit [6:0] take_load_slot();
    bit [6:0] slot;
    slot = next_load_slot;
    next_load_slot++;
    return slot;
  endfunction

  task automatic report(int slice, bit [31:0] data);
    bit [7:0]   valid;
    bit [255:0] all;
    valid = 0;
    all = {8{next_random()}};
    valid[slice] = 1;
    all[32*slice +: 32] = data;
    report_queue_valid.push_back(valid);
    report_queue_data.push_back(all);
  endtask

  task automatic report_gap(int count);
    repeat (count) begin
      report_queue_valid.push_back(8'h00);
      report_queue_data.push_back({8{next_random()}});
    end
  endtask

  task automatic wait_reports();
    while (report_queue_valid.size() > 0) @(posedge core_clk);
  endtask

  // waits until the steered micro-op with this tag has left, and returns it
  task automatic steered(bit [8:0] tag, longint after, output bit [79:0] uop);
    int guard;
    guard = 0;
    while (steered_cycle[tag] <= after) begin
      @(posedge core_clk);
      guard++;
      if (guard > 2000) fail($sformatf("micro-op with tag %03h never left", tag));
    end
    uop = steered_uop[tag];
  endtask

  function automatic bit training_idle();
    return candidates[0].s.queue_count == 0 && candidates[0].s.seq_state == SEQ_IDLE &&
           candidates[0].s.report_valid_q == 0 && report_queue_valid.size() == 0;
  endfunction

  task automatic quiesce();
    int guard;
    gen_mode = GEN_IDLE;
    report_rate = 0;
    guard = 0;
    while (offer_valid || directed_groups.size() > 0 || expect_edge.size() > 0 || !training_idle()) begin
      @(posedge core_clk);
      guard++;
      if (guard > 5000) fail("bench: unit did not go idle");
    end
    cycles(4);
  endtask

  task automatic ring_frame(bit [6:0] hop, bit write, bit [7:0] address, bit [15:0] data);
    ring_send.push_back({hop, write, address, data});
  endtask

  task automatic ring_wait();
    while (ring_send.size() > 0) @(posedge ring_clk);
    repeat (3) @(posedge ring_clk);
  endtask

  task automatic ring_write(bit [7:0] address, bit [15:0] data);
    ring_frame(7'd0, 1'b1, address, data);
    ring_wait();
  endtask

  task automatic ring_read(bit [7:0] address, output bit [15:0] data);
    ring_received.delete();
    ring_frame(7'd0, 1'b0, address, 16'h0);
    ring_wait();
    data = 16'h0;
    foreach (ring_received[i])
      if (ring_received[i][23:16] == address && !ring_received[i][24]) data = ring_received[i][15:0];
  endtask

  // lets a configuration change cross and go past the landing bound
  task automatic settle();
    repeat (24) @(posedge ring_clk);
  endtask

  task automatic read_counters();
    bit [15:0] value;
    for (int address = 8'h10; address <= 8'h13; address++) ring_read(8'(address), value);
  endtask

  // trains one store set: the load and the store of a pair meet in a violation
  task automatic train_pair(bit [13:0] load, bit [13:0] store, int slice);
    bit [8:0]  tag;
    bit [6:0]  slot;
    bit [79:0] uop;
    longint    now;
    now = core_cycle;
    tag = take_tag();
    slot = take_load_slot();
    send(single(make_uop(2'd1, tag, slot, 3'(pick(8)), load)));
    steered(tag, now, uop);
    report(slice, make_report(2'd1, slot, tag, store));
    wait_reports();
    while (!training_idle()) @(posedge core_clk);
  endtask

  function automatic void expect_field(string what, int got, int want);
    if (got != want) fail($sformatf("%s: %0d, expected %0d", what, got, want));
  endfunction

  // waits until a configuration written on the ring has landed in every candidate
  task automatic wait_landing();
    cycles(2);
    while ($realtime <= landing_deadline) @(posedge core_clk);
    cycles(2);
  endtask

  // LAST-STORE SWEEP
  localparam int WRAP_BATCHES = LFST_ENTRIES / 4 + 2;
  localparam int SWEEP_GROUPS = (LFST_ENTRIES + 3) / 4;

  // load PC of the n-th new set of the bulk allocation, alone in its store-set ID word
  function automatic bit [13:0] batch_pc(int n);
    return 14'h2000 + 14'(n / 4 * 16 + n % 4 * 4);
  endfunction

  // one violation for each of the first count bulk pairs, each making a new set
  task automatic new_sets(int count, bit [13:0] offset);
    bit [63:0] uops [8];
    bit [79:0] uop;
    for (int first = 0; first < count; first += 4) begin
      bit [8:0]  tags [4];
      bit [6:0]  slots [4];
      bit [13:0] pcs [4];
      int        size;
      longint    now;
      now = core_cycle;
      size = count - first < 4 ? count - first : 4;
      for (int i = 0; i < 8; i++) uops[i] = empty_uop();
      for (int i = 0; i < size; i++) begin
        tags[i] = take_tag();
        slots[i] = take_load_slot();
        pcs[i] = batch_pc(first + i) | offset;
        uops[i] = make_uop(2'd1, tags[i], slots[i], 3'(i), pcs[i]);
      end
      send(group_of(uops));
      steered(tags[size - 1], now, uop);
      for (int i = 0; i < size; i++) begin
        report(i, make_report(2'd1, slots[i], tags[i], pcs[i] ^ 14'h0001));
        report_gap(1);
      end
      wait_reports();
      while (!training_idle()) @(posedge core_clk);
    end
  endtask

  // Every tag is outside the window of one of the two heads, so this empties the last-store table.
  task automatic age_out(bit [8:0] head);
    rob_mode = ROB_FIXED;
    rob_fixed = 9'd0;
    cycles(3);
    rob_fixed = 9'd256;
    cycles(3);
    rob_fixed = head;
    cycles(3);
  endtask

  // Every set ID is written from every memory slot and read back from another one. Over the four
  // rounds each entry holds tags and clusters in both polarities of every bit.
  task automatic sweep_last_store(bit [13:0] set_load [LFST_ENTRIES], bit [13:0] set_store [LFST_ENTRIES]);
    bit [8:0] store_tag [4 * SWEEP_GROUPS];
    bit [2:0] hint [4 * SWEEP_GROUPS];
    for (int round = 0; round < 4; round++) begin
      bit [8:0]  base;
      bit [8:0]  mask;
      bit [8:0]  head;
      bit [63:0] uops [8];
      longint    start;
      base = round < 2 ? 9'h010 : 9'h0BA;
      mask = round % 2 ? 9'h1FF : 9'h000;
      head = round % 2 ? ~(base + 9'(8 * SWEEP_GROUPS - 2)) : base;
      for (int index = 0; index < 4 * SWEEP_GROUPS; index++) begin
        store_tag[index] = (base + 9'(2 * index)) ^ mask;
        hint[index] = round < 2 ? 3'(index % 8) : 3'((3 * index + 1) % 8);
        if (round % 2) hint[index] = ~hint[index];
      end
      quiesce();
      age_out(head);
      start = core_cycle;

      // two store groups, then their two load groups
      for (int pair = 0; pair < SWEEP_GROUPS; pair += 2) begin
        for (int group = pair; group < pair + 2 && group < SWEEP_GROUPS; group++) begin
          for (int position = 0; position < 4; position++) begin
            int index;
            index = 4 * group + (position + 4 - round) % 4;
            uops[position] = make_uop(2'd2, store_tag[index], 7'(index), hint[index],
                                      set_store[index % LFST_ENTRIES]);
          end
          for (int position = 4; position < 8; position++) uops[position] = empty_uop();
          directed_groups.push_back(group_of(uops));
        end
        for (int group = pair; group < pair + 2 && group < SWEEP_GROUPS; group++) begin
          for (int position = 0; position < 4; position++) begin
            int index;
            index = 4 * group + (position + 7 - round) % 4;
            uops[position] = make_uop(2'd1, store_tag[index] + 9'd1, take_load_slot(), 3'(pick(8)),
                                      set_load[index % LFST_ENTRIES]);
          end
          for (int position = 4; position < 8; position++) uops[position] = empty_uop();
          directed_groups.push_back(group_of(uops));
        end
      end
      quiesce();

      for (int index = 0; index < 4 * SWEEP_GROUPS; index++) begin
        bit [79:0] store;
        bit [79:0] load;
        string     what;
        what = $sformatf("last-store sweep round %0d set %0d", round, index % LFST_ENTRIES);
        if (steered_cycle[store_tag[index]] <= start || steered_cycle[store_tag[index] + 9'd1] <= start)
          fail({"bench: micro-op missing in ", what});
        store = steered_uop[store_tag[index]];
        load = steered_uop[store_tag[index] + 9'd1];
        if (index < LFST_ENTRIES) expect_field({what, " store cluster"}, store[66:64], hint[index]);
        expect_field({what, " load pred_valid"}, load[67], 1);
        expect_field({what, " load pred_tag"}, load[76:68], store_tag[index]);
        expect_field({what, " load cluster"}, load[66:64], store[66:64]);
        expect_field({what, " load source"}, load[79:78], 1);
      end
    end

    // A new set for every ID while the last round's entries are live. Each new set's invalidation
    // must hide the old store from the new set's load.
    new_sets(LFST_ENTRIES, 14'h0002);
    for (int first = 0; first < LFST_ENTRIES; first += 4) begin
      bit [63:0] uops [8];
      bit [8:0]  tags [4];
      longint    now;
      now = core_cycle;
      for (int i = 0; i < 8; i++) uops[i] = empty_uop();
      for (int i = 0; i < 4 && first + i < LFST_ENTRIES; i++) begin
        tags[i] = take_tag();
        uops[i] = make_uop(2'd1, tags[i], take_load_slot(), 3'(i), batch_pc(first + i) | 14'h0002);
      end
      directed_groups.push_back(group_of(uops));
      quiesce();
      for (int i = 0; i < 4 && first + i < LFST_ENTRIES; i++) begin
        if (steered_cycle[tags[i]] <= now) fail("bench: load of a new set missing");
        expect_field($sformatf("load of new set %0d after the invalidation pred_valid",
                               (candidates[0].s.set_counter + first + i) % LFST_ENTRIES),
                     steered_uop[tags[i]][67], 0);
      end
    end
    age_out(next_tag - 9'd8);
  endtask

  // PERIODIC CLEAR
  // Streams one load a cycle behind a live store of the set and returns the acceptance edge of the
  // first load that lost its prediction. The set is trained again when a clear came too early.
  task automatic clear_edge(int pair, int interval, output longint at);
    bit [8:0] store_tag;
    bit [8:0] tags [$];
    longint   offered [$];
    bit       seen;
    bit       early;
    int       count;
    at = -1;
    for (int attempt = 0; attempt < 4 && at < 0; attempt++) begin
      train_pair(load_pc[pair], store_pc[pair], 1 + attempt);
      store_tag = take_tag();
      rob_mode = ROB_FIXED;
      rob_fixed = store_tag;
      send(single(make_uop(2'd2, store_tag, 7'd8, 3'd3, store_pc[pair])));
      seen = 0;
      early = 0;
      count = 0;
      tags.delete();
      offered.delete();
      while (at < 0 && !early) begin
        if (directed_groups.size() == 0) begin
          bit [8:0] tag;
          tag = store_tag + 9'd1 + 9'(count % 200);
          directed_groups.push_back(single(make_uop(2'd1, tag, take_load_slot(), 3'd0, load_pc[pair])));
          tags.push_back(tag);
          offered.push_back(core_cycle);
          count++;
          if (count > 256 * interval + 400) fail($sformatf("no periodic clear with clear_interval %0d", interval));
        end
        @(posedge core_clk);
        while (tags.size() > 0 && at < 0 && steered_cycle[tags[0]] > offered[0]) begin
          if (steered_uop[tags[0]][67]) seen = 1;
          else if (seen) at = steered_cycle[tags[0]] - 5;
          else early = 1;
          void'(tags.pop_front());
          void'(offered.pop_front());
        end
      end
      quiesce();
      next_tag = store_tag + 9'd202;
    end
    if (at < 0) fail("bench: the set never held a prediction up to a periodic clear");
  endtask

  // two clears one interval apart
  task automatic check_clear_period(bit [15:0] interval);
    longint first;
    longint second;
    ring_write(8'h02, interval);
    settle();
    clear_edge(0, int'(interval), first);
    clear_edge(0, int'(interval), second);
    expect_field($sformatf("cycles between periodic clears with clear_interval %0d", interval),
                 int'(second - first), 256 * int'(interval));
  endtask

  // SEED CHANGES
  // Each seed bit is changed on its own. The change must clear the in-flight table, so a report for a
  // load dispatched before it is dropped as stale.
  task automatic seed_step(bit [7:0] address, bit [15:0] seed);
    bit [8:0]  tag;
    bit [6:0]  slot;
    bit [79:0] uop;
    longint    now;
    now = core_cycle;
    tag = take_tag();
    slot = take_load_slot();
    send(single(make_uop(2'd1, tag, slot, 3'd0, load_pc[3])));
    steered(tag, now, uop);
    ring_write(address, seed);
    wait_landing();
    report(2, make_report(2'd1, slot, tag, store_pc[3]));
    wait_reports();
    while (!training_idle()) @(posedge core_clk);
    cycles(4);
  endtask

  task automatic seed_walk();
    bit [15:0] seed;
    bit [15:0] stale_start;
    bit [15:0] stale_end;
    settle();
    ring_read(8'h13, stale_start);
    for (int address = 0; address < 2; address++) begin
      seed = 16'h0000;
      for (int b = 0; b < 16; b++) begin
        seed[b] = 1'b1;
        seed_step(8'(address), seed);
      end
      ring_write(8'(address), 16'h0000);
      wait_landing();
    end
    settle();
    ring_read(8'h13, stale_end);
    expect_field("stale drops after single-bit seed changes", stale_end - stale_start, 32);
  endtask

  // TESTS
  task automatic test_basic();
    bit [63:0] uops [8];
    bit [79:0] uop;
    bit [8:0]  store_tag;
    bit [8:0]  load_tag;
    longint    now;

    // register hints and reserved kinds
    for (int i = 0; i < 8; i++) uops[i] = make_uop(2'(i % 4 == 3 ? 3 : 0), take_tag(), 7'(i), 3'(i), 14'(i * 77));
    uops[5][0] = 0;
    send(group_of(uops));

    // five or more memory operations, the fifth gets no slot
    for (int i = 0; i < 8; i++)
      uops[i] = make_uop(i % 2 ? 2'd2 : 2'd1, take_tag(), i % 2 ? 7'(i) : take_load_slot(), 3'(7 - i),
                         i % 2 ? store_pc[i] : load_pc[i]);
    send(group_of(uops));
    send({8{empty_uop()}});
    cycles(10);

    // one set, store and load in one group and then apart
    train_pair(load_pc[0], store_pc[0], 3);
    now = core_cycle;
    store_tag = take_tag();
    load_tag = take_tag();
    uops[0] = make_uop(2'd2, store_tag, 7'd9, 3'd5, store_pc[0]);
    uops[1] = make_uop(2'd1, load_tag, take_load_slot(), 3'd1, load_pc[0]);
    for (int i = 2; i < 8; i++) uops[i] = make_uop(2'd0, take_tag(), 7'd0, 3'(i), 14'(i));
    send(group_of(uops));
    steered(load_tag, now, uop);
    expect_field("load source", uop[79:78], 1);
    expect_field("load pred_valid", uop[67], 1);
    expect_field("load pred_tag", uop[76:68], store_tag);
    expect_field("load fwd", uop[77], 1);
    now = core_cycle;
    load_tag = take_tag();
    send(single(make_uop(2'd1, load_tag, take_load_slot(), 3'd6, load_pc[0])));
    steered(load_tag, now, uop);
    expect_field("load pred_tag from the last-store table", uop[76:68], store_tag);

    // random traffic with reports
    gen_mode = GEN_RANDOM;
    report_rate = 60;
    cycles(900);
    quiesce();
  endtask

  task automatic test_workload();
    candidates[0].s.measuring = 0;
    ring_write(8'h02, 16'h0001);
    gen_mode = GEN_RANDOM;
    offer_percent = 100;
    valid_percent = 95;
    load_percent = 30;
    store_percent = 20;
    report_rate = 60;
    misforward_percent = 10;
    for (int c = 0; c < 8; c++) return_delay[c] = 3 + c % 3;
    settle();
    cycles(200);
    while (!(training_idle() && candidates[0].s.disp_ready)) @(posedge core_clk);
    foreach (candidates[i]) candidates[i].s.measuring = 1;
    cycles(2400);
    foreach (candidates[i]) candidates[i].s.measuring = 0;
    $display("FIGURE workload_cycles %0d", candidates[0].s.cycles);
    $display("FIGURE workload_groups %0d", candidates[0].s.groups);
    $display("FIGURE workload_updates %0d", candidates[0].s.updates);
    if (candidates[0].s.groups + 2 * candidates[0].s.updates < candidates[0].s.cycles)
      fail("throughput below one group a cycle less two cycles per update");
    quiesce();
    ring_write(8'h02, 16'h0100);
    settle();
  endtask

  // waits until disp_ready has been low for this many cycles with the pipeline empty
  task automatic wait_closed(int span, string what);
    int stopped;
    stopped = 0;
    for (int i = 0; i < 2000 && stopped < span; i++) begin
      @(negedge core_clk);
      if (!disp_ready && expect_edge.size() == 0) stopped++;
      else stopped = 0;
    end
    if (stopped < span) fail({"input did not stop ", what});
  endtask

  task automatic test_credit_exhaustion();
    bit [63:0] uops [8];
    longint    accepted;
    int        stopped;

    // drain every cluster to zero, eight full groups each
    return_mode = RETURN_WITHHOLD;
    for (int c = 0; c < 8; c++)
      repeat (8) begin
        for (int i = 0; i < 8; i++) uops[i] = make_uop(2'd0, take_tag(), 7'd0, 3'(c), 14'(next_random()));
        directed_groups.push_back(group_of(uops));
      end
    wait_closed(40, "with every credit withheld");
    directed_groups.delete();

    // seven credits in every cluster, 56 in all, with every micro-op hinted to cluster 2
    for (int c = 0; c < 8; c++) begin
      int count;
      count = CLUSTER_CREDITS - arrivals[c].size();
      if (count > 7) fail($sformatf("cluster %0d kept %0d credits after the drain", c, count));
      return_quota[c] = 7 - count;
    end
    expect_closed = 1;
    return_mode = RETURN_QUOTA;
    gen_mode = GEN_RANDOM;
    offer_percent = 100;
    valid_percent = 100;
    load_percent = 0;
    store_percent = 0;
    hint_cluster = 2;
    cycles(300);
    for (int c = 0; c < 8; c++) begin
      expect_field($sformatf("cluster %0d credits held back", c), CLUSTER_CREDITS - arrivals[c].size(), 7);
      expect_field($sformatf("cluster %0d model count", c), candidates[0].s.count[c], 7);
    end
    if (!offer_valid) fail("bench: no group offered against seven credits a cluster");

    // the rest comes back and the flow resumes
    @(negedge core_clk);
    expect_closed = 0;
    accepted = groups_accepted;
    return_mode = RETURN_NORMAL;
    cycles(200);
    if (groups_accepted < accepted + 20) fail("flow did not resume after the credits came back");
    gen_mode = GEN_IDLE;
    quiesce();
    while (arrivals[0].size() + arrivals[1].size() + arrivals[2].size() + arrivals[3].size() +
           arrivals[4].size() + arrivals[5].size() + arrivals[6].size() + arrivals[7].size() > 0)
      @(posedge core_clk);
    cycles(4);

    gen_mode = GEN_RANDOM;
    return_mode = RETURN_WITHHOLD;

    // each cluster hinted in turn until every count is low
    for (int c = 0; c < 8; c++) begin
      hint_cluster = c;
      cycles(2);
    end
    hint_cluster = 2;
    stopped = 0;
    for (int i = 0; i < 200 && stopped < 40; i++) begin
      @(posedge core_clk);
      if (!candidates[0].s.disp_ready) stopped++;
      else stopped = 0;
    end
    if (stopped < 40) fail("input did not stop with every credit withheld");
    for (int c = 0; c < 8; c++)
      $display("cluster %0d: %0d micro-ops held, count %0d", c, arrivals[c].size(), candidates[0].s.count[c]);

    // credits come back one at a time, every micro-op hinted to one cluster
    return_mode = RETURN_DRIP;
    drip_period = 3;
    cycles(300);

    // withheld again until the input stops
    return_mode = RETURN_WITHHOLD;
    hint_cluster = 6;
    load_percent = 30;
    store_percent = 20;
    stopped = 0;
    for (int i = 0; i < 400 && stopped < 40; i++) begin
      @(posedge core_clk);
      if (!candidates[0].s.disp_ready) stopped++;
      else stopped = 0;
    end
    if (stopped < 40) fail("input did not stop the second time");
    return_mode = RETURN_NORMAL;
    hint_cluster = -1;
    cycles(200);
    quiesce();
  endtask

  task automatic test_core_reset();
    bit [8:0]  tag;
    bit [15:0] value;
    ring_write(8'h00, 16'h0155);
    settle();

    // credits returned beyond the reset value stop at 127
    return_mode = RETURN_EXCESS;
    cycles(12);
    return_mode = RETURN_NORMAL;
    for (int c = 0; c < 8; c++) expect_field($sformatf("cluster %0d model count", c), candidates[0].s.count[c], 127);

    // reports on every slice in every cycle, read while they count, until the queue-full count saturates
    gen_mode = GEN_RANDOM;
    cycles(40);
    gen_mode = GEN_IDLE;
    report_flood = 1;
    for (int i = 0; i < 48 || candidates[0].s.counters[COUNT_DROPPED_FULL] != 16'hFFFF; i++) begin
      read_counters();
      if (i > 200) fail("bench: queue-full count did not saturate");
    end
    report_flood = 0;
    quiesce();
    settle();
    ring_read(8'h12, value);
    expect_field("saturated queue-full count", value, 16'hFFFF);
    read_counters();
    gen_mode = GEN_RANDOM;
    report_rate = 80;
    cycles(300);

    // reset alone in mid-traffic, inputs active throughout
    junk_in_reset = 1;
    core_reset_request = 1;
    cycles(6);
    core_reset_request = 0;
    junk_in_reset = 0;
    next_load_slot = 0;
    report_rate = 0;
    report_queue_valid.delete();
    report_queue_data.delete();
    // a report at the first edge after reset and one a cycle later
    tag = next_tag - 9'd40;
    report(1, make_report(2'd1, 7'd3, tag, store_pc[1]));
    report(4, make_report(2'd2, 7'd4, tag + 9'd1, store_pc[2]));
    read_counters();
    cycles(100);
    report_rate = 80;
    cycles(400);
    read_counters();
    quiesce();
    read_counters();

    // A core reset over several ring_clk edges leaves the ring side waiting with its request up.
    // The reset ends at every core_clk phase of a ring_clk period, and a seed change must land after it.
    for (int phase = 0; phase < 8; phase++) begin
      core_reset_request = 1;
      cycles(24);
      @(posedge ring_clk);
      cycles(phase);
      core_reset_request = 0;
      next_load_slot = 0;
      wait_landing();
      seed_step(8'h00, 16'h0155 ^ 16'(phase + 1));
    end
    read_counters();
  endtask

  task automatic test_ring_reset();
    bit [63:0] uops [8];
    bit [79:0] uop;
    bit [8:0]  store_tag;
    bit [8:0]  load_tag;
    longint    now;

    ring_write(8'h00, 16'h02A5);
    settle();
    ring_write(8'h01, 16'h0013);
    settle();
    train_pair(load_pc[0], store_pc[0], 2);
    gen_mode = GEN_RANDOM;
    report_rate = 60;
    cycles(200);
    report_rate = 0;
    cycles(20);

    // ring reset alone, frames in flight
    for (int i = 0; i < 6; i++) ring_frame(7'(i % 3), 1'b0, 8'(i % 4), 16'h0);
    repeat (2) @(posedge ring_clk);
    ring_junk = 1;
    ring_reset_request = 1;
    repeat (3) @(posedge ring_clk);
    ring_reset_request = 0;
    ring_junk = 0;
    settle();
    quiesce();

    // the seeds went back to the defaults, so the set is gone
    now = core_cycle;
    store_tag = take_tag();
    load_tag = take_tag();
    uops[0] = make_uop(2'd2, store_tag, 7'd1, 3'd5, store_pc[0]);
    uops[1] = make_uop(2'd1, load_tag, take_load_slot(), 3'd1, load_pc[0]);
    for (int i = 2; i < 8; i++) uops[i] = empty_uop();
    send(group_of(uops));
    steered(load_tag, now, uop);
    expect_field("load pred_valid after the ring reset", uop[67], 0);

    // seed written in mid-traffic
    train_pair(load_pc[1], store_pc[1], 4);
    gen_mode = GEN_RANDOM;
    cycles(100);
    ring_write(8'h00, 16'h03C3);
    cycles(400);
    quiesce();
    now = core_cycle;
    store_tag = take_tag();
    load_tag = take_tag();
    uops[0] = make_uop(2'd2, store_tag, 7'd2, 3'd5, store_pc[1]);
    uops[1] = make_uop(2'd1, load_tag, take_load_slot(), 3'd1, load_pc[1]);
    send(group_of(uops));
    steered(load_tag, now, uop);
    expect_field("load pred_valid after the seed write", uop[67], 0);
    read_counters();
  endtask

  task automatic test_squash_refetch();
    bit [63:0] uops [8];
    bit [79:0] uop;
    bit [8:0]  base;
    bit [8:0]  store_tag;
    longint    now;
    int        first;

    train_pair(load_pc[0], store_pc[0], 5);
    quiesce();

    // a store of the set enters two tags after the load that is later squashed
    base = next_tag;
    rob_mode = ROB_FIXED;
    rob_fixed = base - 9'd4;
    store_tag = base + 9'd2;
    uops[0] = make_uop(2'd0, base, 7'd0, 3'd0, 14'h0100);
    uops[1] = make_uop(2'd1, base + 9'd1, take_load_slot(), 3'd1, load_pc[3]);
    uops[2] = make_uop(2'd2, store_tag, 7'd5, 3'd2, store_pc[0]);
    for (int i = 3; i < 8; i++) uops[i] = make_uop(2'd0, base + 9'(i), 7'd0, 3'(i), 14'h0200);
    next_tag = base + 9'd8;
    send(group_of(uops));
    cycles(8);

    // squash from the first micro-op, refetch puts the set's load at that tag
    now = core_cycle;
    report(0, make_report(2'd1, uops[1][18:12], base + 9'd1, store_pc[3]));
    wait_reports();
    cycles(4);
    if (squash_seen.size() == 0 || squash_seen[squash_seen.size() - 1] != base + 9'd1)
      fail("squash request for the reported load missing");
    uops[0] = make_uop(2'd1, base + 9'd1, take_load_slot(), 3'd4, load_pc[0]);
    for (int i = 1; i < 8; i++) uops[i] = make_uop(2'd0, base + 9'd1 + 9'(i), 7'd0, 3'(i), 14'h0300);
    next_tag = base + 9'd9;
    send(group_of(uops));
    steered(base + 9'd1, now, uop);
    expect_field("refetched load source", uop[79:78], 1);
    expect_field("refetched load pred_valid", uop[67], 0);
    expect_field("refetched load pred_tag", uop[76:68], 0);
    expect_field("refetched load fwd", uop[77], 0);
    while (!training_idle()) @(posedge core_clk);

    // reports one cycle apart, younger second, both requested
    rob_fixed = base + 9'd5;
    cycles(3);
    squash_seen.delete();
    squash_cycle.delete();
    report(0, make_report(2'd1, 7'd10, base + 9'd10, store_pc[4]));
    report(1, make_report(2'd1, 7'd30, base + 9'd30, store_pc[5]));
    wait_reports();
    cycles(4);
    first = -1;
    foreach (squash_seen[i]) if (squash_seen[i] == base + 9'd10) first = i;
    if (first < 0 || first + 1 >= squash_seen.size() || squash_seen[first + 1] != base + 9'd30 ||
        squash_cycle[first + 1] != squash_cycle[first] + 1)
      fail("two squash requests in successive cycles expected");

    // squashed path refetched, traffic with squashes
    rob_mode = ROB_FOLLOW;
    next_tag = base + 9'd40;
    gen_mode = GEN_RANDOM;
    report_rate = 100;
    cycles(400);
    quiesce();

    squash_in_flight();
  endtask

  // waits until every cluster has returned every credit and the last return has reached the count
  task automatic drain_clusters();
    int guard;
    guard = 0;
    while (expect_edge.size() > 0 || held_credits() > 0 || !training_idle()) begin
      @(posedge core_clk);
      guard++;
      if (guard > 3000) fail("bench: clusters did not drain");
    end
    cycles(3);
  endtask

  task automatic expect_credits(string when);
    string short;
    short = "";
    foreach (candidates[i])
      for (int c = 0; c < 8; c++)
        if (candidates[i].s.count[c] != CLUSTER_CREDITS)
          short = {short, $sformatf(" cluster %0d %0d", c, candidates[i].s.count[c])};
    if (short != "") fail($sformatf("credit counts %s, expected %0d:%s", when, CLUSTER_CREDITS, short));
  endtask

  // groups with one micro-op for every cluster
  function automatic void spread_groups(int count);
    bit [63:0] uops [8];
    repeat (count) begin
      for (int i = 0; i < 8; i++) uops[i] = make_uop(2'd0, take_tag(), 7'd0, 3'(i), 14'h0640);
      directed_groups.push_back(group_of(uops));
    end
  endfunction

  // SQUASH WITH GROUPS IN FLIGHT
  // Cluster 5 fills to its 64 entries while nothing is returned, and a load of the second group is
  // reported. At the squash the cluster holds 53 micro-ops from the load on, and five groups are still
  // in the unit.
  task automatic squash_in_flight();
    bit [63:0] uops [8];
    bit [79:0] uop;
    bit [8:0]  base;
    bit [8:0]  load_tag;
    bit [6:0]  slot;
    longint    now;
    longint    start;
    longint    target;
    int        guard;

    drain_clusters();
    expect_credits("before the squash");

    // one stream, every micro-op hinted to cluster 5
    base = next_tag;
    rob_mode = ROB_FIXED;
    rob_fixed = base - 9'd4;
    for (int c = 0; c < 8; c++) return_delay[c] = 1000;
    rob_squash_enable = 1;
    flushed_most = 0;
    discarded = 0;
    now = core_cycle;
    for (int group = 0; group < 20; group++) begin
      for (int i = 0; i < 8; i++) begin
        bit [8:0] tag;
        tag = take_tag();
        if (group == 1 && i == 3) begin
          load_tag = tag;
          slot = take_load_slot();
          uops[i] = make_uop(2'd1, tag, slot, 3'd5, 14'h1A40);
        end else begin
          uops[i] = make_uop(2'd0, tag, 7'd0, 3'd5, 14'h0600);
        end
      end
      directed_groups.push_back(group_of(uops));
    end

    // reported once the fifth group has left
    steered(base + 9'd39, now, uop);
    report(5, make_report(2'd1, slot, load_tag, 14'h1A41));
    guard = 0;
    while (rob_squashes == 0) begin
      @(posedge core_clk);
      guard++;
      if (guard > 40) fail("squash request for the reported load missing");
    end
    if (squash_seen[squash_seen.size() - 1] != load_tag) fail("squash request names another tag");
    if (flushed_most < 20)
      fail($sformatf("bench: %0d entries flushed by one cluster, 20 or more expected", flushed_most));

    // refetch at once, then every credit home
    for (int c = 0; c < 8; c++) return_delay[c] = 4;
    spread_groups(16);
    drain_clusters();
    if (discarded < 16) fail($sformatf("bench: %0d micro-ops discarded, two groups or more expected", discarded));
    $display("squash from %03h: %0d entries flushed by one cluster, %0d micro-ops discarded", load_tag,
             flushed_most, discarded);
    expect_credits("after the squash");

    // Every group puts one micro-op in each cluster. A credit leaves the count at edge a+4 and is back
    // at a+11, so at most seven are out, and with the group in takes_q the gate sees 56 or more in
    // every cluster. That is above the 40 it needs with three groups ahead, so each group is taken at
    // the edge after it is offered: 30 groups in 30 edges, and one cycle more until the first offer.
    rob_fixed = next_tag - 9'd4;
    start = core_cycle;
    target = directed_accepted + 30;
    spread_groups(30);
    while (directed_accepted < target) begin
      @(posedge core_clk);
      if (core_cycle - start > 31)
        fail($sformatf("dispatch below full rate after the squash: %0d of 30 groups in %0d cycles",
                       30 - (target - directed_accepted), core_cycle - start));
    end

    rob_squash_enable = 0;
    rob_mode = ROB_FOLLOW;
    quiesce();
  endtask

  task automatic test_training();
    bit [63:0] uops [8];
    bit [79:0] uop;
    bit [8:0]  tag_a;
    bit [8:0]  tag_b;
    bit [8:0]  store_tag;
    bit [8:0]  tag_c;
    bit [6:0]  slot;
    longint    now;
    bit [15:0] value;
    bit [15:0] stale;
    bit [8:0]  sweep_tag [64];
    bit [6:0]  sweep_slot [64];
    int        bubbles;
    int        first_set;
    bit [13:0] set_load [LFST_ENTRIES];
    bit [13:0] set_store [LFST_ENTRIES];

    // slot reuse, the delayed report is stale
    now = core_cycle;
    slot = 7'd77;
    tag_a = take_tag();
    send(single(make_uop(2'd1, tag_a, slot, 3'd2, load_pc[6])));
    tag_b = take_tag();
    send(single(make_uop(2'd1, tag_b, slot, 3'd2, load_pc[7])));
    steered(tag_b, now, uop);
    report(2, make_report(2'd1, slot, tag_a, store_pc[6]));
    wait_reports();
    while (!training_idle()) @(posedge core_clk);
    if (candidates[0].s.counters[COUNT_DROPPED_STALE] != 1) fail("reused slot not counted as stale");
    settle();
    ring_read(8'h13, value);
    expect_field("dropped stale counter", value, 1);

    // two sets, merge while a store of the kept set is in flight
    train_pair(load_pc[8], store_pc[8], 1);
    train_pair(load_pc[9], store_pc[9], 2);
    rob_mode = ROB_FIXED;
    rob_fixed = next_tag - 9'd8;
    now = core_cycle;
    store_tag = take_tag();
    send(single(make_uop(2'd2, store_tag, 7'd3, 3'd4, store_pc[8])));
    tag_a = take_tag();
    slot = take_load_slot();
    send(single(make_uop(2'd1, tag_a, slot, 3'd0, load_pc[9])));
    steered(tag_a, now, uop);
    report(6, make_report(2'd1, slot, tag_a, store_pc[8]));
    wait_reports();
    while (!training_idle()) @(posedge core_clk);
    now = core_cycle;
    tag_a = take_tag();
    tag_b = take_tag();
    uops[0] = make_uop(2'd1, tag_a, take_load_slot(), 3'd0, load_pc[8]);
    uops[1] = make_uop(2'd1, tag_b, take_load_slot(), 3'd0, load_pc[9]);
    for (int i = 2; i < 8; i++) uops[i] = empty_uop();
    send(group_of(uops));
    steered(tag_b, now, uop);
    expect_field("merged set load pred_tag", uop[76:68], store_tag);
    expect_field("kept set load pred_tag", steered_uop[tag_a][76:68], store_tag);

    // a store at the reorder buffer head stays predicted
    rob_fixed = store_tag;
    cycles(300);
    now = core_cycle;
    tag_a = take_tag();
    send(single(make_uop(2'd1, tag_a, take_load_slot(), 3'd0, load_pc[8])));
    steered(tag_a, now, uop);
    expect_field("load behind a store at the head pred_valid", uop[67], 1);
    rob_fixed = store_tag + 9'd1;
    cycles(3);
    now = core_cycle;
    tag_a = take_tag();
    send(single(make_uop(2'd1, tag_a, take_load_slot(), 3'd0, load_pc[8])));
    steered(tag_a, now, uop);
    expect_field("load after the store retired pred_valid", uop[67], 0);

    // misforward clears the load's entry
    rob_fixed = next_tag - 9'd8;
    now = core_cycle;
    store_tag = take_tag();
    send(single(make_uop(2'd2, store_tag, 7'd4, 3'd4, store_pc[8])));
    tag_a = take_tag();
    slot = take_load_slot();
    send(single(make_uop(2'd1, tag_a, slot, 3'd0, load_pc[8])));
    steered(tag_a, now, uop);
    report(5, make_report(2'd2, slot, tag_a, store_pc[8]));
    wait_reports();
    while (!training_idle()) @(posedge core_clk);
    now = core_cycle;
    tag_a = take_tag();
    send(single(make_uop(2'd1, tag_a, take_load_slot(), 3'd0, load_pc[8])));
    steered(tag_a, now, uop);
    expect_field("load after misforward pred_valid", uop[67], 0);
    expect_field("load after misforward source", uop[79:78], 2);
    expect_field("load after misforward cluster", uop[66:64], 5);

    // two reports for one load in one cycle
    now = core_cycle;
    tag_a = take_tag();
    slot = take_load_slot();
    send(single(make_uop(2'd1, tag_a, slot, 3'd0, load_pc[10])));
    steered(tag_a, now, uop);
    begin
      bit [7:0]   valid;
      bit [255:0] data;
      valid = 8'b0010_0100;
      data = {8{next_random()}};
      data[32*2 +: 32] = make_report(2'd1, slot, tag_a, store_pc[10]);
      data[32*5 +: 32] = make_report(2'd1, slot, tag_a, store_pc[11]);
      report_queue_valid.push_back(valid);
      report_queue_data.push_back(data);
    end
    wait_reports();
    while (!training_idle()) @(posedge core_clk);
    rob_mode = ROB_FOLLOW;
    cycles(4);

    // two loads of one group on one lsq_slot, the first one is written and stays valid
    now = core_cycle;
    slot = take_load_slot();
    tag_a = take_tag();
    tag_b = take_tag();
    uops[0] = make_uop(2'd1, tag_a, slot, 3'd0, load_pc[12]);
    uops[1] = make_uop(2'd1, tag_b, slot, 3'd1, load_pc[13]);
    for (int i = 2; i < 8; i++) uops[i] = empty_uop();
    send(group_of(uops));
    steered(tag_b, now, uop);
    stale = candidates[0].s.counters[COUNT_DROPPED_STALE];
    report(3, make_report(2'd1, slot, tag_a, store_pc[12]));
    report_gap(12);
    report(4, make_report(2'd1, slot, tag_b, store_pc[13]));
    wait_reports();
    while (!training_idle()) @(posedge core_clk);
    expect_field("stale drops after two loads on one slot", candidates[0].s.counters[COUNT_DROPPED_STALE],
                 stale + 1);

    // two loads of one group in one bank, the second one's slot loses an older entry
    now = core_cycle;
    tag_c = take_tag();
    slot = take_load_slot();
    send(single(make_uop(2'd1, tag_c, slot + 7'd4, 3'd2, load_pc[14])));
    tag_a = take_tag();
    tag_b = take_tag();
    uops[0] = make_uop(2'd1, tag_a, slot, 3'd0, load_pc[15]);
    uops[1] = make_uop(2'd1, tag_b, slot + 7'd4, 3'd1, load_pc[16]);
    send(group_of(uops));
    steered(tag_b, now, uop);
    stale = candidates[0].s.counters[COUNT_DROPPED_STALE];
    report(2, make_report(2'd1, slot + 7'd4, tag_c, store_pc[14]));
    report(5, make_report(2'd1, slot + 7'd4, tag_b, store_pc[16]));
    report(6, make_report(2'd1, slot, tag_a, store_pc[15]));
    wait_reports();
    while (!training_idle()) @(posedge core_clk);
    expect_field("stale drops after two loads in one bank", candidates[0].s.counters[COUNT_DROPPED_STALE],
                 stale + 2);

    // more new sets than last-store entries
    first_set = candidates[0].s.set_counter;
    new_sets(4 * WRAP_BATCHES, 14'h0000);

    // the first load of the first batch and the load LFST_ENTRIES new sets later share a set
    rob_fixed = next_tag - 9'd8;
    rob_mode = ROB_FIXED;
    now = core_cycle;
    store_tag = take_tag();
    tag_a = take_tag();
    uops[0] = make_uop(2'd2, store_tag, 7'd6, 3'd2, batch_pc(0) ^ 14'h0001);
    uops[1] = make_uop(2'd1, tag_a, take_load_slot(), 3'd0, batch_pc(LFST_ENTRIES));
    for (int i = 2; i < 8; i++) uops[i] = empty_uop();
    send(group_of(uops));
    steered(tag_a, now, uop);
    expect_field("load of a set named again after the wrap pred_valid", uop[67], 1);
    expect_field("load of a set named again after the wrap pred_tag", uop[76:68], store_tag);

    // the newest pair of every set ID, then every entry through every port
    for (int n = 0; n < 4 * WRAP_BATCHES; n++) begin
      set_load[(first_set + n) % LFST_ENTRIES] = batch_pc(n);
      set_store[(first_set + n) % LFST_ENTRIES] = batch_pc(n) ^ 14'h0001;
    end
    sweep_last_store(set_load, set_store);
    rob_mode = ROB_FOLLOW;

    // new sets against a clear every 256 cycles, one report every 12 cycles, so that some clear
    // falls between the first and the second pass whatever the timer phase
    ring_write(8'h02, 16'h0001);
    settle();
    cycles(300);
    for (int group = 0; group < 16; group++) begin
      for (int i = 0; i < 4; i++) begin
        sweep_tag[4 * group + i] = take_tag();
        sweep_slot[4 * group + i] = take_load_slot();
        uops[i] = make_uop(2'd1, sweep_tag[4 * group + i], sweep_slot[4 * group + i], 3'(i),
                           14'h0400 + 14'(4 * (4 * group + i)));
      end
      for (int i = 4; i < 8; i++) uops[i] = make_uop(2'd0, take_tag(), 7'd0, 3'(i), 14'h0300);
      directed_groups.push_back(group_of(uops));
    end
    now = core_cycle;
    steered(sweep_tag[63], now, uop);
    rob_mode = ROB_FIXED;
    rob_fixed = sweep_tag[0] - 9'd4;
    bubbles = candidates[0].s.bubbles;
    for (int i = 0; i < 64; i++) begin
      report(i % 8, make_report(2'd1, sweep_slot[i], sweep_tag[i], 14'h0500 + 14'(4 * i)));
      report_gap(11);
    end
    while (report_queue_valid.size() > 0 || !training_idle()) @(posedge core_clk);
    cycles(4);
    bubbles = int'(candidates[0].s.bubbles) - bubbles;
    if (bubbles <= 128) fail($sformatf("bench: no clear between two passes, %0d bubbles", bubbles));
    $display("%0d bubbles for 64 new sets in two words", bubbles);
    rob_mode = ROB_FOLLOW;
    check_clear_period(16'h0001);
    check_clear_period(16'h0002);
    rob_mode = ROB_FOLLOW;

    // without clears the landing edge of the interval leaves no trace, so one model candidate is left
    ring_write(8'h02, 16'h0000);
    settle();

    gen_mode = GEN_RANDOM;
    hot_pairs = 8;
    report_rate = 100;
    cycles(300);
    quiesce();
    settle();
    read_counters();
  endtask

  localparam bit [15:0] PATTERNS [4] = '{16'hFFFF, 16'h0000, 16'hAAAA, 16'h5555};

  task automatic test_ring();
    bit [15:0] value;
    bit [6:0]  slot;
    bit [63:0] uops [8];
    bit [79:0] uop;
    bit [8:0]  store_tag;
    bit [8:0]  load_tag;
    longint    now;
    int        passes;

    // defaults
    ring_read(8'h00, value);
    expect_field("ssit_seed default", value, 16'h0000);
    ring_read(8'h02, value);
    expect_field("clear_interval default", value, 16'h0100);
    ring_read(8'h03, value);
    expect_field("enables default", value, 16'h000F);
    read_counters();
    ring_read(8'h20, value);
    expect_field("unknown address", value, 0);

    // writes, read-only and unknown addresses
    ring_write(8'h01, 16'hA5A5);
    ring_write(8'h03, 16'hFFF7);
    ring_write(8'h10, 16'h1234);
    ring_write(8'h7F, 16'h1234);
    ring_read(8'h01, value);
    expect_field("sp_seed", value, 16'hA5A5);
    ring_read(8'h03, value);
    expect_field("enables", value, 16'h0007);
    ring_read(8'h10, value);

    // frames for later units, back to back
    ring_received.delete();
    ring_frame(7'd5, 1'b1, 8'h00, 16'h0333);
    ring_frame(7'd1, 1'b0, 8'h01, 16'h5555);
    ring_frame(7'd0, 1'b0, 8'h01, 16'h5555);
    ring_frame(7'd127, 1'b1, 8'h01, 16'h0000);
    ring_wait();
    ring_read(8'h00, value);
    expect_field("ssit_seed after a frame for a later unit", value, 16'h0000);

    // loop: the output is the next unit's input
    ring_write(8'h02, 16'h0000);
    ring_frame(7'd1, 1'b1, 8'h00, 16'h0123);
    @(posedge ring_clk);
    ring_loop = 1;
    repeat (3) @(posedge ring_clk);
    ring_loop = 0;
    repeat (3) @(posedge ring_clk);
    ring_read(8'h00, value);
    expect_field("ssit_seed written on the second pass", value, 16'h0123);
    ring_received.delete();
    ring_frame(7'd0, 1'b0, 8'h03, 16'h0);
    @(posedge ring_clk);
    ring_loop = 1;
    repeat (2) @(posedge ring_clk);
    ring_loop = 0;
    repeat (3) @(posedge ring_clk);
    passes = 0;
    foreach (ring_received[i]) begin
      if (ring_received[i][23:16] == 8'h03 && ring_received[i][31:25] == 7'd127) passes++;
      if (ring_received[i][23:16] == 8'h03 && ring_received[i][31:25] == 7'd126) begin
        passes++;
        expect_field("answered frame passing again keeps its data", ring_received[i][15:0], 16'h0007);
      end
    end
    expect_field("loop passes", passes, 2);

    // configuration effects: prediction off and on
    ring_write(8'h03, 16'h000F);
    ring_write(8'h00, 16'h0000);
    ring_write(8'h01, 16'h0000);
    settle();
    train_pair(load_pc[2], store_pc[2], 7);
    ring_write(8'h03, 16'h000E);
    settle();
    now = core_cycle;
    store_tag = take_tag();
    load_tag = take_tag();
    uops[0] = make_uop(2'd2, store_tag, 7'd1, 3'd3, store_pc[2]);
    uops[1] = make_uop(2'd1, load_tag, take_load_slot(), 3'd1, load_pc[2]);
    for (int i = 2; i < 8; i++) uops[i] = empty_uop();
    send(group_of(uops));
    steered(load_tag, now, uop);
    expect_field("load pred_valid with prediction disabled", uop[67], 0);
    ring_write(8'h03, 16'h000D);
    settle();
    now = core_cycle;
    store_tag = take_tag();
    load_tag = take_tag();
    uops[0] = make_uop(2'd2, store_tag, 7'd1, 3'd3, store_pc[2]);
    uops[1] = make_uop(2'd1, load_tag, take_load_slot(), 3'd1, load_pc[2]);
    send(group_of(uops));
    steered(load_tag, now, uop);
    expect_field("load pred_valid with prediction enabled", uop[67], 1);
    expect_field("load fwd with forwarding disabled", uop[77], 0);
    ring_write(8'h03, 16'h000F);
    settle();
    read_counters();

    // every bit of every writable register set and cleared
    // The interval goes back to 0 after each pattern, because the timer phase of a landing that the
    // outputs cannot show would keep one model candidate per landing edge.
    foreach (PATTERNS[i])
      for (int address = 0; address < 4; address++) begin
        ring_write(8'(address), PATTERNS[i]);
        ring_read(8'(address), value);
        expect_field($sformatf("register %02h read after writing %04h", address, PATTERNS[i]), value,
                     address == 3 ? PATTERNS[i] & 16'h000F : PATTERNS[i]);
        if (address == 2) begin
          ring_write(8'h02, 16'h0000);
          settle();
        end
      end
    ring_write(8'h00, 16'h0000);
    ring_write(8'h01, 16'h0000);
    ring_write(8'h03, 16'h000F);

    seed_walk();

    // training disabled: a violation is counted and squashed, and trains nothing
    ring_write(8'h03, 16'h0007);
    settle();
    now = core_cycle;
    load_tag = take_tag();
    slot = take_load_slot();
    send(single(make_uop(2'd1, load_tag, slot, 3'd0, load_pc[5])));
    steered(load_tag, now, uop);
    report(3, make_report(2'd1, slot, load_tag, store_pc[5]));
    wait_reports();
    cycles(12);
    ring_write(8'h03, 16'h000F);
    settle();
    now = core_cycle;
    store_tag = take_tag();
    load_tag = take_tag();
    uops[0] = make_uop(2'd2, store_tag, 7'd1, 3'd3, store_pc[5]);
    uops[1] = make_uop(2'd1, load_tag, take_load_slot(), 3'd1, load_pc[5]);
    for (int i = 2; i < 8; i++) uops[i] = empty_uop();
    send(group_of(uops));
    steered(load_tag, now, uop);
    expect_field("load pred_valid after a report with training disabled", uop[67], 0);
    ring_write(8'h02, 16'h0100);
    settle();
    read_counters();

    // every other address, back to back with the core in reset: writes are ignored and reads
    // answer 0 (the reset leaves one model candidate)
    core_reset_request = 1;
    ring_write(8'h00, 16'hA5C3);
    ring_write(8'h01, 16'h3C5A);
    for (int address = 4; address < 256; address++) ring_frame(7'd0, 1'b1, 8'(address), 16'hFFFF);
    for (int address = 0; address < 256; address++) ring_frame(7'd0, 1'b0, 8'(address), 16'h0000);
    ring_wait();
    core_reset_request = 0;
    next_load_slot = 0;
    settle();
  endtask

  task automatic test_random();
    bit [15:0] value;
    gen_mode = GEN_RANDOM;
    offer_percent = 80 + pick(21);
    valid_percent = 85;
    load_percent = 35;
    store_percent = 25;
    reserved_percent = 5;
    max_memory = 8;
    hot_pairs = 6 + pick(12);
    report_rate = 80;
    report_junk = 1;
    for (int c = 0; c < 8; c++) return_delay[c] = 1 + pick(12);
    for (int phase = 0; phase < 6; phase++) begin
      hint_cluster = chance(30) ? pick(8) : -1;
      return_mode = chance(20) ? RETURN_DRIP : RETURN_NORMAL;
      rob_lag = 40 + pick(150);
      if (phase == 2) begin
        report_rate = 0;
        cycles(30);
        ring_write(8'h01, 16'(next_random()));
        settle();
        report_rate = 80;
      end
      if (phase == 1) ring_write(8'h03, 16'h0008 | 16'(pick(8)));
      if (phase == 3) begin
        report_burst = 1;
        cycles(60);
        report_burst = 0;
        ring_write(8'h03, 16'h000F);
      end
      if (phase == 4) ring_write(8'h02, 16'h0001);
      ring_read(8'(8'h10 + pick(4)), value);
      cycles(350);
    end
    return_mode = RETURN_NORMAL;
    quiesce();
    read_counters();
  endtask

  // MAIN
  msu_model first_model;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'h1;
    if (random_state == 0) random_state = 1;
    first_model = new();
    candidates.push_back(first_model);
    ring = new();
    bundle_time.push_back(0.0);
    bundle_value.push_back(CONFIG_DEFAULT);
    for (int c = 0; c < 8; c++) return_delay[c] = 4;
    for (int i = 0; i < PAIRS; i++) begin
      // pool PCs index the upper quarter of the store-set ID table, away from the sets that
      // the training run allocates in bulk
      load_pc[i] = {4'b0000, 2'b11, 8'(next_random())};
      store_pc[i] = load_pc[i] ^ (i % 2 ? 14'h0004 : 14'h0001);
    end
    for (int index = 0; index < 4; index++) begin
      counter_time[index].push_back(0.0);
      counter_value[index].push_back(16'h0);
      counter_last[index] = 16'h0;
    end

    // both resets, ring first
    core_reset_request = 1;
    ring_reset_request = 1;
    repeat (4) @(posedge ring_clk);
    ring_reset_request = 0;
    repeat (4) @(posedge core_clk);
    core_reset_request = 0;
    cycles(4);

    case (test_name)
      "basic": test_basic();
      "workload": test_workload();
      "credit_exhaustion": test_credit_exhaustion();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "squash_refetch": test_squash_refetch();
      "training": test_training();
      "ring": test_ring();
      "random": test_random();
      default: fail({"unknown test ", test_name});
    endcase

    cycles(10);
    $display("%s: %0d core cycles, %0d groups, %0d squash requests, %0d candidates", test_name, core_cycle,
             groups_accepted, squash_seen.size(), candidates.size());
    $display("counters: %0d violations, %0d misforwards, %0d dropped full, %0d dropped stale, %0d bubbles",
             candidates[0].s.counters[COUNT_VIOLATIONS], candidates[0].s.counters[COUNT_MISFORWARDS],
             candidates[0].s.counters[COUNT_DROPPED_FULL], candidates[0].s.counters[COUNT_DROPPED_STALE],
             candidates[0].s.bubbles);
    finished = 1;
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(200000.0);
    fail("watchdog");
  end

endmodule
