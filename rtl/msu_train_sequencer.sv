// Training sequencer: in-flight check, input bubble and read-modify-write of the tables.
module msu_train_sequencer #(
  parameter int LFST_ENTRIES = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] cfg_ssit_seed,
  input  logic [15:0] cfg_sp_seed,
  // update queue
  input  logic        queue_not_empty,
  input  logic [2:0]  head_slice,
  input  logic        head_misforward,
  input  logic [6:0]  head_slot,
  input  logic [8:0]  head_tag,
  input  logic [13:0] head_store_pc,
  output logic        pop,
  // in-flight load table
  output logic        ilt_rd,
  output logic [6:0]  ilt_rd_slot,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [44:0] ilt_rd_entry,        // only the load tag and pc are needed
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ilt_rd_entry_valid,
  // table training access
  output logic        train_rd,
  output logic [7:0]  train_rd_load_ssit_word,
  output logic [7:0]  train_rd_store_ssit_word,
  output logic [7:0]  train_rd_load_sp_word,
  input  logic [31:0] ssit_load_word,
  input  logic [31:0] ssit_store_word,
  input  logic [31:0] sp_load_word,
  input  logic        ssit_load_wv,
  input  logic        ssit_store_wv,
  input  logic        sp_load_wv,
  output logic        train_wr_ssit,
  output logic [7:0]  train_wr_ssit_word,
  output logic        train_wr_ssit_store,   // train_wr_ssit_word is the store's
  output logic [31:0] train_wr_ssit_data,
  output logic        train_wr_sp,
  output logic [7:0]  train_wr_sp_word,
  output logic [31:0] train_wr_sp_data,
  output logic        lfst_inv,
  output logic [6:0]  lfst_inv_id,
  // status
  output logic        hold_ready,
  output logic        update_started,
  output logic        dropped_stale
);

  localparam int SSID_W = $clog2(LFST_ENTRIES);

  typedef enum logic [2:0] {
    IDLE,
    ENTRY_READ,
    ENTRY_CHECK,
    HOLD_FIRST,
    HOLD_SECOND,
    TABLE_READ,
    TABLE_WRITE,
    INVALIDATE
  } state_t;

  state_t state;
  state_t state_next;

  // current update
  logic              update_clk;
  logic [2:0]        update_slice;
  logic              update_misforward;
  logic [6:0]        update_slot;
  logic [8:0]        update_tag;
  logic [13:0]       update_store_pc;
  logic [13:0]       load_pc;
  logic              entry_match;

  // set IDs
  logic [SSID_W-1:0] set_counter;
  logic              new_set_taken;
  logic              second_pass;

  // table addresses
  logic [9:0]        load_ssit_index_rd;   // hashed with the seeds of the current cycle
  logic [9:0]        store_ssit_index_rd;
  logic [10:0]       load_sp_index_rd;
  logic [9:0]        load_ssit_index;      // hashed with the seeds of the RD cycle
  logic [9:0]        store_ssit_index;
  logic [10:0]       load_sp_index;
  logic              same_word;

  // table write
  logic [31:0]       load_word;
  logic [31:0]       store_word;
  logic [31:0]       sp_word;
  logic [7:0]        load_entry;
  logic [7:0]        store_entry;
  logic              load_set_valid;
  logic              store_set_valid;
  logic [6:0]        load_set;
  logic [6:0]        store_set;
  logic              new_set;
  logic              store_joins;        // store's entry takes the load's set
  logic              load_joins;         // load's entry takes the store's set
  logic              load_cleared;
  logic [31:0]       cleared_word;
  logic [31:0]       new_set_word;
  logic [31:0]       load_joined_word;
  logic [31:0]       store_joined_word;
  logic [31:0]       ssit_data;

  // NEXT STATE
  assign pop = queue_not_empty && (state == IDLE || (state == INVALIDATE && !second_pass));
  assign entry_match = ilt_rd_entry_valid && ilt_rd_entry[msu_pkg::ILT_ROB_TAG +: 9] == update_tag;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (pop) begin
          state_next = ENTRY_READ;
        end
      end
      ENTRY_READ: begin
        state_next = ENTRY_CHECK;
      end
      ENTRY_CHECK: begin
        if (entry_match) begin
          state_next = HOLD_FIRST;
        end else begin
          state_next = IDLE;
        end
      end
      HOLD_FIRST: begin
        state_next = HOLD_SECOND;
      end
      HOLD_SECOND: begin
        state_next = TABLE_READ;
      end
      TABLE_READ: begin
        state_next = TABLE_WRITE;
      end
      TABLE_WRITE: begin
        state_next = INVALIDATE;
      end
      INVALIDATE: begin
        if (second_pass) begin
          state_next = HOLD_FIRST;
        end else if (pop) begin
          state_next = ENTRY_READ;
        end else begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      hold_ready <= 1'b0;
      update_started <= 1'b0;
      dropped_stale <= 1'b0;
    end else begin
      state <= state_next;
      hold_ready <= state_next == HOLD_FIRST || state_next == HOLD_SECOND;
      update_started <= state_next == HOLD_FIRST;
      dropped_stale <= state == ENTRY_CHECK && !entry_match;
    end
  end

  // UPDATE REGISTERS
  msu_clock_gate u_update_clock_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_slice <= head_slice;
    update_misforward <= head_misforward;
    update_slot <= head_slot;
    update_tag <= head_tag;
    update_store_pc <= head_store_pc;
  end

  always_ff @(posedge clk) begin
    if (state == ENTRY_CHECK) begin
      load_pc <= ilt_rd_entry[msu_pkg::ILT_PC +: 14];
    end
  end

  // IN-FLIGHT ENTRY READ
  assign ilt_rd = state == ENTRY_READ;
  assign ilt_rd_slot = update_slot;

  // TABLE ADDRESSES
  // RD hashes the PCs with the seeds of its own cycle. The indexes are kept at the RD edge, and
  // WR takes its entry selects, rule decision, second-pass decision and write words from them,
  // so that a seed change at the RD edge cannot pick entries of other PCs in the word read.
  assign load_ssit_index_rd = msu_pkg::ssit_index(load_pc, cfg_ssit_seed);
  assign store_ssit_index_rd = msu_pkg::ssit_index(update_store_pc, cfg_ssit_seed);
  assign load_sp_index_rd = msu_pkg::sp_index(load_pc, cfg_sp_seed);

  always_ff @(posedge clk) begin
    if (state == TABLE_READ) begin
      load_ssit_index <= load_ssit_index_rd;
      store_ssit_index <= store_ssit_index_rd;
      load_sp_index <= load_sp_index_rd;
    end
  end

  assign same_word = load_ssit_index[9:2] == store_ssit_index[9:2];

  // The read words name the words read in RD, in RD and in WR alike: the tables set their
  // word-valid flops in WR from them.
  assign train_rd = state == TABLE_READ;
  assign train_rd_load_ssit_word = state == TABLE_WRITE ? load_ssit_index[9:2] : load_ssit_index_rd[9:2];
  assign train_rd_store_ssit_word = state == TABLE_WRITE ? store_ssit_index[9:2] : store_ssit_index_rd[9:2];
  assign train_rd_load_sp_word = state == TABLE_WRITE ? load_sp_index[10:3] : load_sp_index_rd[10:3];

  // STORE-SET RULES
  always_comb begin
    load_word = ssit_load_wv ? ssit_load_word : '0;
    store_word = ssit_store_wv ? ssit_store_word : '0;
    load_entry = load_word[8*load_ssit_index[1:0] +: 8];
    store_entry = store_word[8*store_ssit_index[1:0] +: 8];
    load_set_valid = load_entry[7];
    store_set_valid = store_entry[7];
    load_set = load_entry[6:0];
    store_set = store_entry[6:0];
    new_set = !update_misforward && !load_set_valid && !store_set_valid;
    store_joins = !update_misforward && load_set_valid && (!store_set_valid || load_set < store_set);
    load_joins = !update_misforward && store_set_valid && (!load_set_valid || store_set < load_set);
    load_cleared = update_misforward && load_set_valid;
  end

  // CANDIDATE WORDS
  // Every outcome's word is built straight from the read data, and the late rule decision only
  // picks one of them, to keep the compare off the data path back to the macros.
  always_comb begin
    cleared_word = load_word;
    new_set_word = load_word;
    load_joined_word = load_word;
    store_joined_word = store_word;
    for (int e = 0; e < 4; e++) begin
      if (load_ssit_index[1:0] == 2'(e)) begin
        cleared_word[8*e +: 8] = 8'h00;
        new_set_word[8*e +: 8] = {1'b1, 7'(set_counter)};
        load_joined_word[8*e +: 8] = {1'b1, store_set};
      end
      if (same_word && store_ssit_index[1:0] == 2'(e)) begin
        new_set_word[8*e +: 8] = {1'b1, 7'(set_counter)};
      end
      if (store_ssit_index[1:0] == 2'(e)) begin
        store_joined_word[8*e +: 8] = {1'b1, load_set};
      end
    end
    ssit_data = ({32{update_misforward}} & cleared_word)
              | ({32{new_set}} & new_set_word)
              | ({32{load_joins}} & load_joined_word)
              | ({32{store_joins}} & store_joined_word);
  end

  always_comb begin
    sp_word = sp_load_wv ? sp_load_word : '0;
    for (int e = 0; e < 8; e++) begin
      if (load_sp_index[2:0] == 3'(e)) begin
        sp_word[4*e +: 4] = {1'b1, update_slice};
      end
    end
  end

  assign train_wr_ssit = state == TABLE_WRITE && (load_cleared || new_set || load_joins || store_joins);
  assign train_wr_ssit_word = store_joins ? store_ssit_index[9:2] : load_ssit_index[9:2];
  assign train_wr_ssit_store = store_joins;
  assign train_wr_ssit_data = ssit_data;
  assign train_wr_sp = state == TABLE_WRITE;
  assign train_wr_sp_word = load_sp_index[10:3];
  assign train_wr_sp_data = sp_word;

  // NEW SET AND SECOND PASS
  // A new set whose store sits in another word is run again, and the second pass then finds the load's entry valid.
  // The counter still names the new set during the invalidation and steps after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_counter <= '0;
      new_set_taken <= 1'b0;
      second_pass <= 1'b0;
    end else if (state == TABLE_WRITE) begin
      new_set_taken <= new_set;
      second_pass <= new_set && !same_word;
    end else if (state == INVALIDATE && new_set_taken) begin
      set_counter <= set_counter == SSID_W'(LFST_ENTRIES - 1) ? '0 : set_counter + 1'b1;
    end
  end

  // LAST-STORE INVALIDATION
  assign lfst_inv = state == INVALIDATE && new_set_taken;
  assign lfst_inv_id = 7'(set_counter);

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!pop || queue_not_empty);
      assert (32'(set_counter) < LFST_ENTRIES);
    end
  end

endmodule
