// Dependence-predicted memory steering unit of a clustered out-of-order core.
module brayer_msu
  import msu_pkg::*;
#(
  parameter int LFST_ENTRIES = 112,
  parameter int CLUSTER_CREDITS = 64
) (
  input  logic          core_clk,
  input  logic          core_rst_n,

  // WEST
  input  logic          disp_valid,
  output logic          disp_ready,
  input  logic [511:0]  disp_uop,
  input  logic [8:0]    rob_head,
  output logic          squash_valid,
  output logic [8:0]    squash_tag,

  // EAST
  output logic          steer_valid,
  output logic [639:0]  steer_uop,

  // NORTH
  input  logic [7:0]    rpt_valid,
  input  logic [255:0]  rpt_data,
  input  logic [23:0]   credit_return,

  // SOUTH
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_in_valid,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [31:0]   ring_out_data,
  input  logic          scan_en,
  input  logic [8:0]    scan_in,
  output logic [8:0]    scan_out
);

  // ELABORATION CHECKS
  if (CLUSTER_CREDITS < 40 || CLUSTER_CREDITS > 120) begin : g_credit_check
    $error("CLUSTER_CREDITS must lie in 40 to 120");
  end

  if (LFST_ENTRIES < 64 || LFST_ENTRIES > 128) begin : g_entries_check
    $error("LFST_ENTRIES must lie in 64 to 128");
  end

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // INPUT REGISTERS
  logic [8:0]   rob_head_q;
  logic [23:0]  credit_return_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rob_head_q <= '0;
      credit_return_q <= '0;
    end else begin
      rob_head_q <= rob_head;
      credit_return_q <= credit_return;
    end
  end

  // CONFIGURATION AND TRAINING SIGNALS
  logic [15:0]  cfg_ssit_seed;
  logic [15:0]  cfg_sp_seed;
  logic [15:0]  cfg_clear_interval;
  logic [3:0]   cfg_enables;
  logic         clear_all;
  logic         clear_periodic;
  logic         hold_ready;
  logic [15:0]  cnt_violations;
  logic [15:0]  cnt_misforwards;
  logic [15:0]  cnt_dropped_full;
  logic [15:0]  cnt_dropped_stale;
  logic         update_started;

  logic         ilt_rd;
  logic [6:0]   ilt_rd_slot;
  logic [44:0]  ilt_rd_entry;
  logic         ilt_rd_entry_valid;

  logic         train_rd;
  logic [7:0]   train_rd_load_ssit_word;
  logic [7:0]   train_rd_store_ssit_word;
  logic [7:0]   train_rd_load_sp_word;
  logic [31:0]  ssit_load_word;
  logic [31:0]  ssit_store_word;
  logic [31:0]  sp_load_word;
  logic         ssit_load_wv;
  logic         ssit_store_wv;
  logic         sp_load_wv;
  logic         train_wr_ssit;
  logic [7:0]   train_wr_ssit_word;
  logic         train_wr_ssit_store;
  logic [31:0]  train_wr_ssit_data;
  logic         train_wr_sp;
  logic [7:0]   train_wr_sp_word;
  logic [31:0]  train_wr_sp_data;
  logic         lfst_inv;
  logic [6:0]   lfst_inv_id;

  // PIPELINE SIGNALS
  logic                             gate_open;
  logic                             group_valid;
  logic [GROUP_W-1:0]               group;
  logic [MAP_W-1:0]                 slot_map;
  logic [MEM_SLOTS-1:0]             ssit_lookup;
  logic [MEM_SLOTS-1:0][9:0]        ssit_lookup_index;
  logic [MEM_SLOTS-1:0]             sp_lookup;
  logic [MEM_SLOTS-1:0][10:0]       sp_lookup_index;

  logic                             stage1_valid;
  logic                             stage2_valid;
  logic                             stage3_valid;
  logic                             stage4_valid;
  logic                             stage1_clk;
  logic                             stage2_clk;
  logic                             stage3_clk;
  logic                             stage4_clk;
  logic [GROUP_W-1:0]               stage1_group;
  logic [GROUP_W-1:0]               stage2_group;
  logic [GROUP_W-1:0]               stage3_group;
  logic [GROUP_W-1:0]               stage4_group;
  logic [MAP_W-1:0]                 stage1_map;
  logic [MAP_W-1:0]                 stage2_map;
  logic [MAP_W-1:0]                 stage3_map;

  logic [MEM_SLOTS-1:0]             slot_store;
  logic [MEM_SLOTS-1:0]             slot_load;
  logic [MEM_SLOTS-1:0][8:0]        slot_tag;
  logic [MEM_SLOTS-1:0][2:0]        slot_reg_cluster;
  logic [MEM_SLOTS-1:0]             ssid_valid;
  logic [MEM_SLOTS-1:0][6:0]        ssid;
  logic [MEM_SLOTS-1:0][15:0]       ssid_low;
  logic [MEM_SLOTS-1:0][7:0]        ssid_high;
  logic [MEM_SLOTS-1:0]             sp_valid;
  logic [MEM_SLOTS-1:0][2:0]        sp_slice;

  logic [MEM_SLOTS-1:0]             lfst_read_live;
  logic [MEM_SLOTS-1:0][8:0]        lfst_read_tag;
  logic [MEM_SLOTS-1:0][2:0]        lfst_read_cluster;
  logic [MEM_SLOTS-1:0]             lfst_write_enable;
  logic [MEM_SLOTS-1:0][8:0]        lfst_write_tag;
  logic [MEM_SLOTS-1:0][2:0]        lfst_write_cluster;

  logic [CLUSTERS-1:0]              open;
  logic [CLUSTERS-1:0][2:0]         answer;

  logic [MEM_SLOTS-1:0][2:0]        slot_final;
  logic [MEM_SLOTS-1:0][1:0]        slot_source;
  logic [MEM_SLOTS-1:0]             slot_pred_valid;
  logic [MEM_SLOTS-1:0][8:0]        slot_pred_tag;
  logic [MEM_SLOTS-1:0][2:0]        slot_pred_cluster;
  logic [MEM_SLOTS-1:0]             slot_ssid_valid;
  logic [MEM_SLOTS-1:0][6:0]        slot_ssid;
  logic [GROUP_SIZE-1:0][2:0]       uop_final;
  logic [GROUP_SIZE-1:0][1:0]       uop_source;

  logic [GROUP_SIZE-1:0]            take_valid;
  logic [GROUP_SIZE-1:0][2:0]       take_cluster;
  logic [MEM_SLOTS-1:0]             ilt_write;
  logic [MEM_SLOTS-1:0][6:0]        ilt_write_slot;
  logic [MEM_SLOTS-1:0][ILT_ENTRY_W-1:0] ilt_write_entry;

  // CYCLE 0 AND 1: DISPATCH
  msu_dispatch u_dispatch (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .disp_valid         (disp_valid),
    .disp_uop           (disp_uop),
    .disp_ready         (disp_ready),
    .hold_ready         (hold_ready),
    .gate_open          (gate_open),
    .ssit_seed          (cfg_ssit_seed),
    .sp_seed            (cfg_sp_seed),
    .enables            (cfg_enables),
    .group_valid        (group_valid),
    .group              (group),
    .slot_map           (slot_map),
    .ssit_lookup        (ssit_lookup),
    .ssit_lookup_index  (ssit_lookup_index),
    .sp_lookup          (sp_lookup),
    .sp_lookup_index    (sp_lookup_index),
    .stage2_clk         (stage2_clk),
    .stage1_group       (stage1_group),
    .stage1_map         (stage1_map),
    .slot_store_q       (slot_store),
    .slot_load_q        (slot_load),
    .slot_tag_q         (slot_tag),
    .slot_reg_cluster_q (slot_reg_cluster)
  );

  // PAYLOAD DELAY LINE
  msu_delay_line #(.WIDTH(GROUP_W + MAP_W)) u_stage1 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .valid_in  (group_valid),
    .data_in   ({slot_map, group}),
    .valid_out (stage1_valid),
    .data_out  ({stage1_map, stage1_group}),
    .stage_clk (stage1_clk)
  );

  msu_delay_line #(.WIDTH(GROUP_W + MAP_W)) u_stage2 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .valid_in  (stage1_valid),
    .data_in   ({stage1_map, stage1_group}),
    .valid_out (stage2_valid),
    .data_out  ({stage2_map, stage2_group}),
    .stage_clk (stage2_clk)
  );

  msu_delay_line #(.WIDTH(GROUP_W + MAP_W)) u_stage3 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .valid_in  (stage2_valid),
    .data_in   ({stage2_map, stage2_group}),
    .valid_out (stage3_valid),
    .data_out  ({stage3_map, stage3_group}),
    .stage_clk (stage3_clk)
  );

  msu_delay_line #(.WIDTH(GROUP_W)) u_stage4 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .valid_in  (stage3_valid),
    .data_in   (stage3_group),
    .valid_out (stage4_valid),
    .data_out  (stage4_group),
    .stage_clk (stage4_clk)
  );

  // CYCLE 2: TABLE LOOKUPS
  msu_store_set_table u_store_set_table (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .stage1_clk          (stage1_clk),
    .stage2_clk          (stage2_clk),
    .lookup              (ssit_lookup),
    .lookup_index        (ssit_lookup_index),
    .ssid_valid_q        (ssid_valid),
    .ssid_q              (ssid),
    .ssid_low_q          (ssid_low),
    .ssid_high_q         (ssid_high),
    .train_rd            (train_rd),
    .train_rd_load_word  (train_rd_load_ssit_word),
    .train_rd_store_word (train_rd_store_ssit_word),
    .load_word           (ssit_load_word),
    .load_wv             (ssit_load_wv),
    .store_word          (ssit_store_word),
    .store_wv            (ssit_store_wv),
    .train_wr            (train_wr_ssit),
    .train_wr_word       (train_wr_ssit_word),
    .train_wr_store      (train_wr_ssit_store),
    .train_wr_data       (train_wr_ssit_data),
    .clear               (clear_periodic | clear_all)
  );

  msu_slice_predictor u_slice_predictor (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .stage1_clk         (stage1_clk),
    .stage2_clk         (stage2_clk),
    .lookup             (sp_lookup),
    .lookup_index       (sp_lookup_index),
    .sp_valid_q         (sp_valid),
    .sp_slice_q         (sp_slice),
    .train_rd           (train_rd),
    .train_rd_load_word (train_rd_load_sp_word),
    .load_word          (sp_load_word),
    .load_wv            (sp_load_wv),
    .train_wr           (train_wr_sp),
    .train_wr_word      (train_wr_sp_word),
    .train_wr_data      (train_wr_sp_data),
    .clear              (clear_all)
  );

  // CYCLE 3: LAST-STORE TABLE, STEERING AND GUARD
  msu_last_store_table #(.ENTRIES(LFST_ENTRIES)) u_last_store_table (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .rob_head      (rob_head),
    .slot_low      (ssid_low),
    .slot_high     (ssid_high),
    .read_live     (lfst_read_live),
    .read_tag      (lfst_read_tag),
    .read_cluster  (lfst_read_cluster),
    .write_enable  (lfst_write_enable),
    .write_tag     (lfst_write_tag),
    .write_cluster (lfst_write_cluster),
    .invalidate    (lfst_inv),
    .invalidate_id (lfst_inv_id),
    .clear         (clear_periodic | clear_all)
  );

  msu_steering u_steering (
    .stage3_clk          (stage3_clk),
    .stage2_valid        (stage2_valid),
    .stage2_group        (stage2_group),
    .slot_store          (slot_store),
    .slot_load           (slot_load),
    .slot_tag            (slot_tag),
    .slot_reg_cluster    (slot_reg_cluster),
    .ssid_valid          (ssid_valid),
    .ssid                (ssid),
    .sp_valid            (sp_valid),
    .sp_slice            (sp_slice),
    .read_live           (lfst_read_live),
    .read_tag            (lfst_read_tag),
    .read_cluster        (lfst_read_cluster),
    .write_enable        (lfst_write_enable),
    .write_tag           (lfst_write_tag),
    .write_cluster       (lfst_write_cluster),
    .open                (open),
    .answer              (answer),
    .slot_final_q        (slot_final),
    .slot_source_q       (slot_source),
    .slot_pred_valid_q   (slot_pred_valid),
    .slot_pred_tag_q     (slot_pred_tag),
    .slot_pred_cluster_q (slot_pred_cluster),
    .slot_ssid_valid_q   (slot_ssid_valid),
    .slot_ssid_q         (slot_ssid),
    .uop_final_q         (uop_final),
    .uop_source_q        (uop_source)
  );

  msu_credit_guard #(.CLUSTER_CREDITS(CLUSTER_CREDITS)) u_credit_guard (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .credit_return_q (credit_return_q),
    .take_valid      (take_valid),
    .take_cluster    (take_cluster),
    .group_valid     (group_valid),
    .stage1_valid    (stage1_valid),
    .stage2_valid    (stage2_valid),
    .open            (open),
    .answer          (answer),
    .gate_open       (gate_open)
  );

  // CYCLE 4 AND 5: RESULT
  msu_result u_result (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .forward_enable     (cfg_enables[ENABLE_FORWARDING]),
    .stage3_valid       (stage3_valid),
    .stage3_group       (stage3_group),
    .stage3_map         (stage3_map),
    .slot_final         (slot_final),
    .slot_source        (slot_source),
    .slot_pred_valid    (slot_pred_valid),
    .slot_pred_tag      (slot_pred_tag),
    .slot_pred_cluster  (slot_pred_cluster),
    .slot_ssid_valid    (slot_ssid_valid),
    .slot_ssid          (slot_ssid),
    .uop_final          (uop_final),
    .uop_source         (uop_source),
    .take_valid         (take_valid),
    .take_cluster       (take_cluster),
    .ilt_write          (ilt_write),
    .ilt_write_slot     (ilt_write_slot),
    .ilt_write_entry    (ilt_write_entry),
    .stage4_clk         (stage4_clk),
    .stage4_valid       (stage4_valid),
    .stage4_group       (stage4_group),
    .steer_valid        (steer_valid),
    .steer_uop          (steer_uop)
  );

  msu_in_flight_table u_in_flight_table (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .clear              (clear_all),
    .write_request      (ilt_write),
    .write_slot         (ilt_write_slot),
    .write_entry        (ilt_write_entry),
    .ilt_rd             (ilt_rd),
    .ilt_rd_slot        (ilt_rd_slot),
    .ilt_rd_entry       (ilt_rd_entry),
    .ilt_rd_entry_valid (ilt_rd_entry_valid)
  );

  // TRAINING
  msu_training #(.LFST_ENTRIES(LFST_ENTRIES)) u_training (
    .clk                      (core_clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .rpt_valid                (rpt_valid),
    .rpt_data                 (rpt_data),
    .rob_head_q               (rob_head_q),
    .squash_valid             (squash_valid),
    .squash_tag               (squash_tag),
    .hold_ready               (hold_ready),
    .ilt_rd                   (ilt_rd),
    .ilt_rd_slot              (ilt_rd_slot),
    .ilt_rd_entry             (ilt_rd_entry),
    .ilt_rd_entry_valid       (ilt_rd_entry_valid),
    .train_rd                 (train_rd),
    .train_rd_load_ssit_word  (train_rd_load_ssit_word),
    .train_rd_store_ssit_word (train_rd_store_ssit_word),
    .train_rd_load_sp_word    (train_rd_load_sp_word),
    .ssit_load_word           (ssit_load_word),
    .ssit_store_word          (ssit_store_word),
    .sp_load_word             (sp_load_word),
    .ssit_load_wv             (ssit_load_wv),
    .ssit_store_wv            (ssit_store_wv),
    .sp_load_wv               (sp_load_wv),
    .train_wr_ssit            (train_wr_ssit),
    .train_wr_ssit_word       (train_wr_ssit_word),
    .train_wr_ssit_store      (train_wr_ssit_store),
    .train_wr_ssit_data       (train_wr_ssit_data),
    .train_wr_sp              (train_wr_sp),
    .train_wr_sp_word         (train_wr_sp_word),
    .train_wr_sp_data         (train_wr_sp_data),
    .lfst_inv                 (lfst_inv),
    .lfst_inv_id              (lfst_inv_id),
    .clear_periodic           (clear_periodic),
    .cfg_ssit_seed            (cfg_ssit_seed),
    .cfg_sp_seed              (cfg_sp_seed),
    .cfg_clear_interval       (cfg_clear_interval),
    .cfg_enables              (cfg_enables),
    .cnt_violations           (cnt_violations),
    .cnt_misforwards          (cnt_misforwards),
    .cnt_dropped_full         (cnt_dropped_full),
    .cnt_dropped_stale        (cnt_dropped_stale),
    .update_started           (update_started)
  );

  // REGISTER RING AND CROSSINGS
  msu_ring u_ring (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .cfg_ssit_seed      (cfg_ssit_seed),
    .cfg_sp_seed        (cfg_sp_seed),
    .cfg_clear_interval (cfg_clear_interval),
    .cfg_enables        (cfg_enables),
    .clear_all          (clear_all),
    .cnt_violations     (cnt_violations),
    .cnt_misforwards    (cnt_misforwards),
    .cnt_dropped_full   (cnt_dropped_full),
    .cnt_dropped_stale  (cnt_dropped_stale)
  );

endmodule
