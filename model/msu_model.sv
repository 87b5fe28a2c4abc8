`timescale 1ns/1ps

package msu_model_pkg;

  localparam int LFST_ENTRIES    = 112;
  localparam int CLUSTER_CREDITS = 64;
  localparam int QUEUE_DEPTH     = 16;

  // COUNTER INDEXES
  localparam int COUNT_VIOLATIONS = 0;
  localparam int COUNT_MISFORWARDS = 1;
  localparam int COUNT_DROPPED_FULL = 2;
  localparam int COUNT_DROPPED_STALE = 3;

  typedef struct packed {
    bit [15:0] ssit_seed;
    bit [15:0] sp_seed;
    bit [15:0] clear_interval;
    bit [3:0]  enables;
  } config_t;

  localparam config_t CONFIG_DEFAULT = '{ssit_seed: 16'h0000, sp_seed: 16'h0000,
                                         clear_interval: 16'h0100, enables: 4'hF};

  typedef struct {
    bit         rst_n;
    bit         disp_valid;
    bit [511:0] disp_uop;
    bit [8:0]   rob_head;
    bit [7:0]   rpt_valid;
    bit [255:0] rpt_data;
    bit [23:0]  credit_return;
  } core_inputs_t;

  typedef struct packed {
    bit        present;
    bit [2:0]  position;
    bit        ssid_valid;
    bit [6:0]  ssid;
    bit        sp_valid;
    bit [2:0]  sp_slice;
  } slot_t;

  typedef struct packed {
    bit        has_slot;
    bit [2:0]  cluster;
    bit [1:0]  source;
    bit        pred_valid;
    bit [8:0]  pred_tag;
    bit [2:0]  pred_cluster;
  } steer_t;

  typedef struct packed {
    bit [2:0]  slice;
    bit        kind;       // 0 violation, 1 misforward
    bit [6:0]  slot;
    bit [8:0]  tag;
    bit [13:0] store_pc;
  } update_t;

  typedef enum int {SEQ_IDLE, SEQ_ENTRY_READ, SEQ_ENTRY_CHECK, SEQ_H1, SEQ_H2, SEQ_RD, SEQ_WR, SEQ_INV}
    seq_state_t;

  // HASHES
  function automatic bit [9:0] ssit_index(bit [13:0] pc, bit [15:0] seed);
    return pc[9:0] ^ {6'b0, pc[13:10]} ^ seed[9:0];
  endfunction

  function automatic bit [10:0] sp_index(bit [13:0] pc, bit [15:0] seed);
    return pc[10:0] ^ {7'b0, pc[13:11]} ^ seed[10:0];
  endfunction

  function automatic bit live_tag(bit [8:0] tag, bit [8:0] head);
    bit [8:0] distance;
    distance = tag - head;
    return distance < 9'd256;
  endfunction

  typedef struct {
    // configuration, core copy
    config_t    cfg;
    bit         clear_all_pending;
    bit         timer_restart_pending;
    int         timer;

    // input registers
    bit [8:0]   rob_head_q;
    bit [7:0]   report_valid_q;
    bit [255:0] report_data_q;
    bit [23:0]  return_q;

    // pipeline
    bit         dispatch_valid;
    bit [511:0] dispatch_uop;
    bit         stage1_valid;
    bit [511:0] stage1_uop;
    slot_t      stage1_slot [4];
    bit         stage2_valid;
    bit [511:0] stage2_uop;
    slot_t      stage2_slot [4];
    bit         stage3_valid;
    bit [511:0] stage3_uop;
    steer_t     stage3_steer [8];
    bit         stage4_valid;
    bit [639:0] stage4_uop;
    bit         steer_valid;
    bit [639:0] steer_uop;

    // credits and gate
    int         count [8];
    int         takes_q [8];
    bit         disp_ready;

    // tables
    bit [31:0]  ssit [256];
    bit [255:0] ssit_wv;
    bit [31:0]  sp [256];
    bit [255:0] sp_wv;
    bit [127:0] ilt_valid;
    bit [8:0]   ilt_tag [128];
    bit [13:0]  ilt_pc [128];
    bit [LFST_ENTRIES-1:0] lfst_valid;
    bit [8:0]   lfst_tag [LFST_ENTRIES];
    bit [2:0]   lfst_cluster [LFST_ENTRIES];

    // training
    bit         squash_valid;
    bit [8:0]   squash_tag;
    update_t    queue [QUEUE_DEPTH];
    int         queue_head;
    int         queue_count;
    seq_state_t seq_state;
    update_t    current;
    bit         ilt_read_valid;
    bit [8:0]   ilt_read_tag;
    bit [13:0]  ilt_read_pc;
    bit [9:0]   read_load_index;
    bit [9:0]   read_store_index;
    bit [10:0]  read_sp_index;
    bit [31:0]  read_load_word;
    bit [31:0]  read_store_word;
    bit [31:0]  read_sp_word;
    bit         new_set_pending;
    bit [6:0]   new_set_id;
    bit         repeat_update;
    int         set_counter;
    bit [15:0]  counters [4];
    longint     bubbles;

    // workload figures
    bit         measuring;
    longint     cycles;
    longint     groups;
    longint     updates;
  } model_state_t;

  class msu_model;
    model_state_t s;

    function new();
      reset_state();
      s.measuring = 0;
      s.cycles = 0;
      s.groups = 0;
      s.updates = 0;
    endfunction

    function msu_model clone();
      msu_model copy = new();
      copy.s = s;
      return copy;
    endfunction

    // RESET
    function void reset_state();
      s.cfg = CONFIG_DEFAULT;
      s.clear_all_pending = 0;
      s.timer_restart_pending = 0;
      s.timer = 0;
      s.report_valid_q = 0;
      s.return_q = 0;
      s.dispatch_valid = 0;
      s.stage1_valid = 0;
      s.stage2_valid = 0;
      s.stage3_valid = 0;
      s.stage4_valid = 0;
      s.steer_valid = 0;
      for (int c = 0; c < 8; c++) begin
        s.count[c] = CLUSTER_CREDITS;
        s.takes_q[c] = 0;
      end
      s.disp_ready = 0;
      s.ssit_wv = 0;
      s.sp_wv = 0;
      s.ilt_valid = 0;
      s.lfst_valid = 0;
      s.squash_valid = 0;
      s.squash_tag = 0;
      s.queue_head = 0;
      s.queue_count = 0;
      s.seq_state = SEQ_IDLE;
      s.new_set_pending = 0;
      s.repeat_update = 0;
      s.set_counter = 0;
      for (int i = 0; i < 4; i++) s.counters[i] = 0;
      s.bubbles = 0;
    endfunction

    // Compares the state that can still reach an output, so that candidates which differ only in
    // the landing time of a configuration change can be merged.
    function bit same(msu_model other);
      if (s.cfg != other.s.cfg || s.clear_all_pending != other.s.clear_all_pending) return 0;
      if (s.timer_restart_pending != other.s.timer_restart_pending) return 0;
      if (s.cfg.clear_interval != 0 && s.timer != other.s.timer) return 0;
      if (s.disp_ready != other.s.disp_ready || s.steer_valid != other.s.steer_valid) return 0;
      if (s.dispatch_valid != other.s.dispatch_valid || s.stage1_valid != other.s.stage1_valid) return 0;
      if (s.stage2_valid != other.s.stage2_valid || s.stage3_valid != other.s.stage3_valid) return 0;
      if (s.stage4_valid != other.s.stage4_valid) return 0;
      if (s.stage1_valid && s.stage1_slot != other.s.stage1_slot) return 0;
      if (s.stage2_valid && s.stage2_slot != other.s.stage2_slot) return 0;
      if (s.stage3_valid && s.stage3_steer != other.s.stage3_steer) return 0;
      if (s.stage4_valid && s.stage4_uop != other.s.stage4_uop) return 0;
      if (s.steer_valid && s.steer_uop != other.s.steer_uop) return 0;
      if (s.count != other.s.count || s.takes_q != other.s.takes_q) return 0;
      if (s.ssit_wv != other.s.ssit_wv || s.sp_wv != other.s.sp_wv || s.ilt_valid != other.s.ilt_valid) return 0;
      if (s.lfst_valid != other.s.lfst_valid) return 0;
      if (s.seq_state != other.s.seq_state || s.queue_count != other.s.queue_count) return 0;
      if (s.queue_head != other.s.queue_head || s.queue != other.s.queue || s.current != other.s.current) return 0;
      if (s.repeat_update != other.s.repeat_update || s.new_set_pending != other.s.new_set_pending) return 0;
      if (s.new_set_id != other.s.new_set_id || s.read_load_index != other.s.read_load_index) return 0;
      if (s.read_store_index != other.s.read_store_index || s.read_sp_index != other.s.read_sp_index) return 0;
      if (s.read_load_word != other.s.read_load_word || s.read_store_word != other.s.read_store_word) return 0;
      if (s.read_sp_word != other.s.read_sp_word || s.ilt_read_pc != other.s.ilt_read_pc) return 0;
      if (s.set_counter != other.s.set_counter || s.counters != other.s.counters) return 0;
      if (s.squash_valid != other.s.squash_valid || s.squash_tag != other.s.squash_tag) return 0;
      if (s.groups != other.s.groups || s.updates != other.s.updates || s.bubbles != other.s.bubbles) return 0;
      for (int w = 0; w < 256; w++) begin
        if (s.ssit_wv[w] && s.ssit[w] != other.s.ssit[w]) return 0;
        if (s.sp_wv[w] && s.sp[w] != other.s.sp[w]) return 0;
      end
      for (int e = 0; e < LFST_ENTRIES; e++)
        if (s.lfst_valid[e] && (s.lfst_tag[e] != other.s.lfst_tag[e] || s.lfst_cluster[e] != other.s.lfst_cluster[e]))
          return 0;
      return 1;
    endfunction

    // SLOT SELECT AND TABLE LOOKUP
    function void lookup(bit [511:0] group, output slot_t slots [4]);
      int taken;
      taken = 0;
      for (int k = 0; k < 4; k++) slots[k] = '0;
      for (int i = 0; i < 8; i++) begin
        bit [63:0] uop;
        uop = group[64*i +: 64];
        if (uop[0] && (uop[2:1] == 2'd1 || uop[2:1] == 2'd2) && taken < 4) begin
          bit [13:0] pc;
          bit [9:0]  ssit_at;
          bit [10:0] sp_at;
          bit [31:0] word;
          bit [7:0]  ssit_entry;
          bit [3:0]  sp_entry;
          pc = uop[35:22];
          ssit_at = ssit_index(pc, s.cfg.ssit_seed);
          word = s.ssit_wv[ssit_at[9:2]] ? s.ssit[ssit_at[9:2]] : 32'h0;
          ssit_entry = word[8*ssit_at[1:0] +: 8];
          sp_at = sp_index(pc, s.cfg.sp_seed);
          word = s.sp_wv[sp_at[10:3]] ? s.sp[sp_at[10:3]] : 32'h0;
          sp_entry = word[4*sp_at[2:0] +: 4];
          slots[taken].present = 1;
          slots[taken].position = 3'(i);
          slots[taken].ssid_valid = ssit_entry[7] && (int'(ssit_entry[6:0]) < LFST_ENTRIES) &&
                                    s.cfg.enables[0];
          slots[taken].ssid = slots[taken].ssid_valid ? ssit_entry[6:0] : 7'd0;
          slots[taken].sp_valid = sp_entry[3] && s.cfg.enables[2];
          slots[taken].sp_slice = slots[taken].sp_valid ? sp_entry[2:0] : 3'd0;
          taken++;
        end
      end
    endfunction

    // CYCLE 3 STEERING
    function void steer(ref model_state_t n, output steer_t result [8], output int takes [8]);
      bit       open_cluster [8];
      int       fallback;
      int       best;
      bit       is_store [4];
      bit       is_load [4];
      bit       set_valid [4];
      bit [6:0] set_id [4];
      bit [8:0] slot_tag [4];
      bit [2:0] slot_final [4];

      best = -1;
      fallback = 0;
      for (int c = 0; c < 8; c++) begin
        open_cluster[c] = s.count[c] >= 16;
        if (s.count[c] > best) begin
          best = s.count[c];
          fallback = c;
        end
        takes[c] = 0;
      end

      for (int i = 0; i < 8; i++) result[i] = '0;
      for (int i = 0; i < 8; i++) begin
        bit [63:0] uop;
        uop = s.stage2_uop[64*i +: 64];
        if (uop[0]) result[i].cluster = uop[21:19];
      end

      // memory slots in order
      for (int k = 0; k < 4; k++) begin
        slot_t     slot;
        bit [63:0] uop;
        bit [2:0]  chosen;
        bit [1:0]  source;
        int        first_store;
        int        last_store;
        slot = s.stage2_slot[k];
        is_store[k] = 0;
        is_load[k] = 0;
        set_valid[k] = 0;
        if (!slot.present) continue;
        uop = s.stage2_uop[64*slot.position +: 64];
        is_load[k] = uop[2:1] == 2'd1;
        is_store[k] = uop[2:1] == 2'd2;
        set_valid[k] = slot.ssid_valid;
        set_id[k] = slot.ssid;
        slot_tag[k] = uop[11:3];
        chosen = uop[21:19];
        source = 2'd0;
        result[slot.position].has_slot = 1;

        first_store = -1;
        last_store = -1;
        if (set_valid[k])
          for (int j = 0; j < k; j++)
            if (is_store[j] && set_valid[j] && set_id[j] == set_id[k]) begin
              if (first_store < 0) first_store = j;
              last_store = j;
            end

        if (is_store[k] && set_valid[k]) begin
          if (first_store >= 0) begin
            chosen = slot_final[first_store];
            source = 2'd1;
          end else if (s.lfst_valid[set_id[k]] && live_tag(s.lfst_tag[set_id[k]], s.rob_head_q)) begin
            chosen = s.lfst_cluster[set_id[k]];
            source = 2'd1;
          end
        end

        if (is_load[k]) begin
          if (set_valid[k] && last_store >= 0) begin
            result[slot.position].pred_valid = 1;
            result[slot.position].pred_tag = slot_tag[last_store];
            result[slot.position].pred_cluster = slot_final[last_store];
            chosen = slot_final[last_store];
            source = 2'd1;
          end else if (set_valid[k] && s.lfst_valid[set_id[k]] &&
                       live_tag(s.lfst_tag[set_id[k]], s.rob_head_q)) begin
            result[slot.position].pred_valid = 1;
            result[slot.position].pred_tag = s.lfst_tag[set_id[k]];
            result[slot.position].pred_cluster = s.lfst_cluster[set_id[k]];
            chosen = s.lfst_cluster[set_id[k]];
            source = 2'd1;
          end else if (slot.sp_valid) begin
            chosen = slot.sp_slice;
            source = 2'd2;
          end
        end

        result[slot.position].cluster = chosen;
        result[slot.position].source = source;
        if (!open_cluster[chosen]) begin
          result[slot.position].cluster = 3'(fallback);
          result[slot.position].source = 2'd3;
        end
        slot_final[k] = result[slot.position].cluster;
      end

      // guard for the rest
      for (int i = 0; i < 8; i++) begin
        bit [63:0] uop;
        uop = s.stage2_uop[64*i +: 64];
        if (!uop[0]) continue;
        if (!result[i].has_slot && !open_cluster[result[i].cluster]) begin
          result[i].cluster = 3'(fallback);
          result[i].source = 2'd3;
        end
        takes[result[i].cluster]++;
      end

      // last-store table write, last store of each set
      for (int k = 0; k < 4; k++) begin
        bit later;
        if (!(is_store[k] && set_valid[k])) continue;
        later = 0;
        for (int j = k + 1; j < 4; j++)
          if (is_store[j] && set_valid[j] && set_id[j] == set_id[k]) later = 1;
        if (later) continue;
        n.lfst_valid[set_id[k]] = 1;
        n.lfst_tag[set_id[k]] = slot_tag[k];
        n.lfst_cluster[set_id[k]] = slot_final[k];
      end
    endfunction

    // CYCLE 4 ASSEMBLY
    function bit [639:0] assemble(bit [511:0] group, steer_t result [8]);
      bit [639:0] out;
      for (int i = 0; i < 8; i++) begin
        bit [63:0] uop;
        bit        keep;
        bit        forward;
        bit [8:0]  distance;
        uop = group[64*i +: 64];
        out[80*i +: 64] = uop;
        out[80*i + 64 +: 16] = 16'h0;
        if (!uop[0]) continue;
        keep = result[i].pred_valid;
        if (keep) begin
          distance = uop[11:3] - result[i].pred_tag;
          keep = distance >= 9'd1 && distance <= 9'd255;
        end
        forward = s.cfg.enables[1] && keep && result[i].cluster == result[i].pred_cluster;
        out[80*i + 64 +: 3] = result[i].cluster;
        out[80*i + 67] = keep;
        out[80*i + 68 +: 9] = keep ? result[i].pred_tag : 9'd0;
        out[80*i + 77] = forward;
        out[80*i + 78 +: 2] = result[i].source;
      end
      return out;
    endfunction

    // TRAINING WRITE, WR cycle
    function void write_tables(ref model_state_t n);
      bit [7:0]  load_word;
      bit [7:0]  store_word;
      bit [1:0]  load_at;
      bit [1:0]  store_at;
      bit [7:0]  load_entry;
      bit [7:0]  store_entry;
      bit [31:0] data;
      load_word = s.read_load_index[9:2];
      store_word = s.read_store_index[9:2];
      load_at = s.read_load_index[1:0];
      store_at = s.read_store_index[1:0];
      load_entry = s.read_load_word[8*load_at +: 8];
      store_entry = s.read_store_word[8*store_at +: 8];
      n.new_set_pending = 0;
      n.repeat_update = 0;

      // store-set ID table
      if (!s.current.kind) begin
        if (!load_entry[7] && !store_entry[7]) begin
          bit [6:0] id;
          id = 7'(s.set_counter);
          data = s.read_load_word;
          data[8*load_at +: 8] = {1'b1, id};
          if (store_word == load_word) data[8*store_at +: 8] = {1'b1, id};
          else n.repeat_update = 1;
          n.ssit[load_word] = data;
          n.ssit_wv[load_word] = 1;
          n.new_set_pending = 1;
          n.new_set_id = id;
        end else if (load_entry[7] && (!store_entry[7] || load_entry[6:0] < store_entry[6:0])) begin
          data = s.read_store_word;
          data[8*store_at +: 8] = {1'b1, load_entry[6:0]};
          n.ssit[store_word] = data;
          n.ssit_wv[store_word] = 1;
        end else if (store_entry[7] && (!load_entry[7] || store_entry[6:0] < load_entry[6:0])) begin
          data = s.read_load_word;
          data[8*load_at +: 8] = {1'b1, store_entry[6:0]};
          n.ssit[load_word] = data;
          n.ssit_wv[load_word] = 1;
        end
      end else if (load_entry[7]) begin
        data = s.read_load_word;
        data[8*load_at +: 8] = 8'h00;
        n.ssit[load_word] = data;
        n.ssit_wv[load_word] = 1;
      end

      // slice predictor
      data = s.read_sp_word;
      data[4*s.read_sp_index[2:0] +: 4] = {1'b1, s.current.slice};
      n.sp[s.read_sp_index[10:3]] = data;
      n.sp_wv[s.read_sp_index[10:3]] = 1;
    endfunction

    // ONE CORE_CLK EDGE
    // land: the core copy of the configuration captures bundle at this edge.
    function void step(core_inputs_t in, bit land, config_t bundle);
      model_state_t n;
      bit           clear_periodic;
      bit           clear_all;
      bit           hold_ready;
      bit           accept;
      int           takes [8];
      steer_t       result [8];
      int           best;
      int           in_flight;
      bit [31:0]    limit;

      if (!in.rst_n) begin
        bit measuring;
        longint cycles;
        longint groups;
        longint updates;
        measuring = s.measuring;
        cycles = s.cycles;
        groups = s.groups;
        updates = s.updates;
        reset_state();
        if (measuring) cycles++;
        s.measuring = measuring;
        s.cycles = cycles;
        s.groups = groups;
        s.updates = updates;
        return;
      end

      n = s;
      if (s.measuring) n.cycles++;

      // CONFIGURATION AND CLEARS
      limit = {8'h00, s.cfg.clear_interval, 8'h00} - 1;
      clear_periodic = s.cfg.clear_interval != 0 && 32'(s.timer) == limit;
      clear_all = s.clear_all_pending;
      n.timer = (s.timer_restart_pending || clear_periodic) ? 0 : s.timer + 1;
      n.clear_all_pending = 0;
      n.timer_restart_pending = 0;
      if (land) begin
        n.cfg = bundle;
        n.clear_all_pending = bundle.ssit_seed != s.cfg.ssit_seed || bundle.sp_seed != s.cfg.sp_seed;
        n.timer_restart_pending = bundle.clear_interval != s.cfg.clear_interval;
      end

      // INPUT REGISTERS
      n.rob_head_q = in.rob_head;
      n.report_valid_q = in.rpt_valid;
      n.report_data_q = in.rpt_data;
      n.return_q = in.credit_return;

      // DISPATCH
      accept = in.disp_valid && s.disp_ready;
      n.dispatch_valid = accept;
      if (accept) n.dispatch_uop = in.disp_uop;
      if (accept && s.measuring) n.groups++;

      // CYCLE 1
      n.stage1_valid = s.dispatch_valid;
      if (s.dispatch_valid) begin
        n.stage1_uop = s.dispatch_uop;
        lookup(s.dispatch_uop, n.stage1_slot);
      end

      // CYCLE 2
      n.stage2_valid = s.stage1_valid;
      if (s.stage1_valid) begin
        n.stage2_uop = s.stage1_uop;
        n.stage2_slot = s.stage1_slot;
      end

      // LAST-STORE AGING
      for (int e = 0; e < LFST_ENTRIES; e++)
        if (s.lfst_valid[e] && !live_tag(s.lfst_tag[e], s.rob_head_q)) n.lfst_valid[e] = 0;

      // CYCLE 3
      for (int c = 0; c < 8; c++) takes[c] = 0;
      n.stage3_valid = s.stage2_valid;
      if (s.stage2_valid) begin
        steer(n, result, takes);
        n.stage3_uop = s.stage2_uop;
        n.stage3_steer = result;
      end
      if (s.seq_state == SEQ_INV && s.new_set_pending) n.lfst_valid[s.new_set_id] = 0;

      // CREDITS AND INPUT GATE
      hold_ready = s.seq_state == SEQ_H1 || s.seq_state == SEQ_H2;
      best = 0;
      for (int c = 0; c < 8; c++) begin
        int value;
        value = s.count[c] - s.takes_q[c];
        if (value > best) best = value;
        value = value + int'(s.return_q[3*c +: 3]);
        if (value < 0) value = 0;
        if (value > 127) value = 127;
        n.count[c] = value;
        n.takes_q[c] = takes[c];
      end
      in_flight = int'(s.dispatch_valid) + int'(s.stage1_valid) + int'(s.stage2_valid);
      n.disp_ready = !hold_ready && best >= 16 + 8 * in_flight;

      // CYCLE 4 AND IN-FLIGHT TABLE
      n.stage4_valid = s.stage3_valid;
      if (s.stage3_valid) begin
        bit         bank_used [4];
        bit [127:0] written;
        bit [127:0] dropped;
        n.stage4_uop = assemble(s.stage3_uop, s.stage3_steer);
        for (int b = 0; b < 4; b++) bank_used[b] = 0;
        written = 0;
        dropped = 0;
        for (int i = 0; i < 8; i++) begin
          bit [63:0] uop;
          bit [6:0]  slot;
          uop = s.stage3_uop[64*i +: 64];
          if (!(uop[0] && uop[2:1] == 2'd1 && s.stage3_steer[i].has_slot)) continue;
          slot = uop[18:12];
          if (!bank_used[slot[1:0]]) begin
            bank_used[slot[1:0]] = 1;
            written[slot] = 1;
            n.ilt_tag[slot] = uop[11:3];
            n.ilt_pc[slot] = uop[35:22];
          end else begin
            dropped[slot] = 1;
          end
        end
        // a written slot stays valid when a later load of the group names it again
        n.ilt_valid = (n.ilt_valid & ~dropped) | written;
      end

      // OUTPUT REGISTER
      n.steer_valid = s.stage4_valid;
      if (s.stage4_valid) n.steer_uop = s.stage4_uop;

      // REPORTS, SQUASH AND QUEUE
      begin
        int       free;
        int       pushed;
        bit [8:0] oldest_age;
        n.squash_valid = 0;
        free = QUEUE_DEPTH - s.queue_count;
        pushed = 0;
        oldest_age = 0;
        for (int k = 0; k < 8; k++) begin
          bit [31:0] report;
          bit [8:0]  age;
          report = s.report_data_q[32*k +: 32];
          if (!s.report_valid_q[k] || !(report[1:0] == 2'd1 || report[1:0] == 2'd2)) continue;
          age = report[17:9] - s.rob_head_q;
          if (!n.squash_valid || age < oldest_age) begin
            n.squash_valid = 1;
            n.squash_tag = report[17:9];
            oldest_age = age;
          end
          if (report[1:0] == 2'd1) begin
            if (n.counters[COUNT_VIOLATIONS] != 16'hFFFF) n.counters[COUNT_VIOLATIONS]++;
          end else begin
            if (n.counters[COUNT_MISFORWARDS] != 16'hFFFF) n.counters[COUNT_MISFORWARDS]++;
          end
          if (s.cfg.enables[3]) begin
            if (pushed < free) begin
              update_t update;
              update.slice = 3'(k);
              update.kind = report[1:0] == 2'd2;
              update.slot = report[8:2];
              update.tag = report[17:9];
              update.store_pc = report[31:18];
              n.queue[(s.queue_head + s.queue_count + pushed) % QUEUE_DEPTH] = update;
              pushed++;
            end else if (n.counters[COUNT_DROPPED_FULL] != 16'hFFFF) begin
              n.counters[COUNT_DROPPED_FULL]++;
            end
          end
        end
        n.queue_count = s.queue_count + pushed;
      end

      // SEQUENCER
      begin
        bit pop;
        pop = s.queue_count > 0 && (s.seq_state == SEQ_IDLE || (s.seq_state == SEQ_INV && !s.repeat_update));
        case (s.seq_state)
          SEQ_IDLE: n.seq_state = SEQ_IDLE;
          SEQ_ENTRY_READ: begin
            n.ilt_read_valid = s.ilt_valid[s.current.slot];
            n.ilt_read_tag = s.ilt_tag[s.current.slot];
            n.ilt_read_pc = s.ilt_pc[s.current.slot];
            n.seq_state = SEQ_ENTRY_CHECK;
          end
          SEQ_ENTRY_CHECK: begin
            if (!s.ilt_read_valid || s.ilt_read_tag != s.current.tag) begin
              if (n.counters[COUNT_DROPPED_STALE] != 16'hFFFF) n.counters[COUNT_DROPPED_STALE]++;
              n.seq_state = SEQ_IDLE;
            end else begin
              n.seq_state = SEQ_H1;
              n.bubbles++;
              if (s.measuring) n.updates++;
            end
          end
          SEQ_H1: n.seq_state = SEQ_H2;
          SEQ_H2: n.seq_state = SEQ_RD;
          SEQ_RD: begin
            n.read_load_index = ssit_index(s.ilt_read_pc, s.cfg.ssit_seed);
            n.read_store_index = ssit_index(s.current.store_pc, s.cfg.ssit_seed);
            n.read_sp_index = sp_index(s.ilt_read_pc, s.cfg.sp_seed);
            n.read_load_word = s.ssit_wv[n.read_load_index[9:2]] ? s.ssit[n.read_load_index[9:2]] : 32'h0;
            n.read_store_word = s.ssit_wv[n.read_store_index[9:2]] ? s.ssit[n.read_store_index[9:2]] : 32'h0;
            n.read_sp_word = s.sp_wv[n.read_sp_index[10:3]] ? s.sp[n.read_sp_index[10:3]] : 32'h0;
            n.seq_state = SEQ_WR;
          end
          SEQ_WR: begin
            write_tables(n);
            n.seq_state = SEQ_INV;
          end
          SEQ_INV: begin
            // the counter named the new set during the invalidation and steps after it
            if (s.new_set_pending) n.set_counter = (s.set_counter + 1) % LFST_ENTRIES;
            n.new_set_pending = 0;
            n.repeat_update = 0;
            if (s.repeat_update) begin
              n.seq_state = SEQ_H1;
              n.bubbles++;
              if (s.measuring) n.updates++;
            end else begin
              n.seq_state = SEQ_IDLE;
            end
          end
          default: n.seq_state = SEQ_IDLE;
        endcase
        if (pop) begin
          n.current = s.queue[s.queue_head];
          n.queue_head = (s.queue_head + 1) % QUEUE_DEPTH;
          n.queue_count = n.queue_count - 1;
          n.seq_state = SEQ_ENTRY_READ;
        end
      end

      // CLEARS WIN OVER WRITES
      if (clear_periodic || clear_all) begin
        n.ssit_wv = 0;
        n.lfst_valid = 0;
      end
      if (clear_all) begin
        n.sp_wv = 0;
        n.ilt_valid = 0;
      end

      s = n;
    endfunction

    // OUTPUTS
    // steer_uop holds the last group sent, so it is compared once a group has left
    function string compare(bit disp_ready, bit steer_valid, bit [639:0] steer_uop, bit squash_valid,
                            bit [8:0] squash_tag, bit steer_known);
      if (disp_ready !== s.disp_ready)
        return $sformatf("disp_ready %0b, model %0b", disp_ready, s.disp_ready);
      if (steer_valid !== s.steer_valid)
        return $sformatf("steer_valid %0b, model %0b", steer_valid, s.steer_valid);
      if (steer_known)
        for (int i = 0; i < 8; i++)
          if (steer_uop[80*i +: 80] !== s.steer_uop[80*i +: 80])
            return $sformatf("steer_uop[%0d] %020h, model %020h (%s)", i, steer_uop[80*i +: 80],
                             s.steer_uop[80*i +: 80], describe(steer_uop[80*i +: 80], s.steer_uop[80*i +: 80]));
      if (squash_valid !== s.squash_valid)
        return $sformatf("squash_valid %0b, model %0b", squash_valid, s.squash_valid);
      if (squash_tag !== s.squash_tag)
        return $sformatf("squash_tag %03h, model %03h", squash_tag, s.squash_tag);
      return "";
    endfunction

    function string describe(bit [79:0] got, bit [79:0] want);
      return $sformatf("tag %03h kind %0d: cluster %0d/%0d source %0d/%0d pred %0b:%03h/%0b:%03h fwd %0b/%0b",
                       want[11:3], want[2:1], got[66:64], want[66:64], got[79:78], want[79:78], got[67],
                       got[76:68], want[67], want[76:68], got[77], want[77]);
    endfunction

  endclass

  // REGISTER RING, ring_clk domain
  class ring_model;
    bit [15:0] ssit_seed;
    bit [15:0] sp_seed;
    bit [15:0] clear_interval;
    bit [3:0]  enables;
    bit        out_valid;
    bit [31:0] out_data;
    int        counter_read;   // counter index answered in out_data, else -1

    function new();
      reset_state();
      counter_read = -1;
    endfunction

    function void reset_state();
      ssit_seed = CONFIG_DEFAULT.ssit_seed;
      sp_seed = CONFIG_DEFAULT.sp_seed;
      clear_interval = CONFIG_DEFAULT.clear_interval;
      enables = CONFIG_DEFAULT.enables;
      out_valid = 0;
    endfunction

    function config_t bundle();
      config_t value;
      value.ssit_seed = ssit_seed;
      value.sp_seed = sp_seed;
      value.clear_interval = clear_interval;
      value.enables = enables;
      return value;
    endfunction

    function void step(bit rst_n, bit in_valid, bit [31:0] in_data);
      bit [31:0] frame;
      if (!rst_n) begin
        reset_state();
        return;
      end
      out_valid = in_valid;
      if (!in_valid) return;
      counter_read = -1;
      frame = in_data;
      if (frame[31:25] == 7'd0) begin
        if (frame[24]) begin
          case (frame[23:16])
            8'h00: ssit_seed = frame[15:0];
            8'h01: sp_seed = frame[15:0];
            8'h02: clear_interval = frame[15:0];
            8'h03: enables = frame[3:0];
            default: ;
          endcase
        end else begin
          case (frame[23:16])
            8'h00: frame[15:0] = ssit_seed;
            8'h01: frame[15:0] = sp_seed;
            8'h02: frame[15:0] = clear_interval;
            8'h03: frame[15:0] = {12'h000, enables};
            8'h10, 8'h11, 8'h12, 8'h13: begin
              frame[15:0] = 16'h0;
              counter_read = int'(frame[17:16]);
            end
            default: frame[15:0] = 16'h0;
          endcase
        end
      end
      frame[31:25] = frame[31:25] - 7'd1;
      out_data = frame;
    endfunction
  endclass

endpackage
