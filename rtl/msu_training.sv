// Training unit: report capture, squash requests, update queue, sequencer, clear timer and counters.
module msu_training #(
  parameter int LFST_ENTRIES = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   rpt_valid,
  input  logic [255:0] rpt_data,
  input  logic [8:0]   rob_head_q,
  output logic         squash_valid,
  output logic [8:0]   squash_tag,
  output logic         hold_ready,
  // in-flight load table read
  output logic         ilt_rd,
  output logic [6:0]   ilt_rd_slot,
  input  logic [44:0]  ilt_rd_entry,
  input  logic         ilt_rd_entry_valid,
  // table training access
  output logic         train_rd,
  output logic [7:0]   train_rd_load_ssit_word,
  output logic [7:0]   train_rd_store_ssit_word,
  output logic [7:0]   train_rd_load_sp_word,
  input  logic [31:0]  ssit_load_word,
  input  logic [31:0]  ssit_store_word,
  input  logic [31:0]  sp_load_word,
  input  logic         ssit_load_wv,
  input  logic         ssit_store_wv,
  input  logic         sp_load_wv,
  output logic         train_wr_ssit,
  output logic [7:0]   train_wr_ssit_word,
  output logic         train_wr_ssit_store,
  output logic [31:0]  train_wr_ssit_data,
  output logic         train_wr_sp,
  output logic [7:0]   train_wr_sp_word,
  output logic [31:0]  train_wr_sp_data,
  output logic         lfst_inv,
  output logic [6:0]   lfst_inv_id,
  output logic         clear_periodic,
  // configuration (core copy)
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  cfg_ssit_seed,
  input  logic [15:0]  cfg_sp_seed,
  input  logic [15:0]  cfg_clear_interval,
  input  logic [3:0]   cfg_enables,         // only the training enable is used here
  // verilator lint_on UNUSEDSIGNAL
  // counters
  output logic [15:0]  cnt_violations,
  output logic [15:0]  cnt_misforwards,
  output logic [15:0]  cnt_dropped_full,
  output logic [15:0]  cnt_dropped_stale,
  output logic         update_started
);

  logic [7:0]   violation;
  logic [7:0]   misforward;
  logic [255:0] report_data;

  logic         queue_not_empty;
  logic         pop;
  logic [2:0]   head_slice;
  logic         head_misforward;
  logic [6:0]   head_slot;
  logic [8:0]   head_tag;
  logic [13:0]  head_store_pc;
  logic [7:0]   dropped_full;
  logic         dropped_stale;

  // REPORTS
  msu_report_capture u_report_capture (
    .clk         (clk),
    .rst_n       (rst_n),
    .rpt_valid   (rpt_valid),
    .rpt_data    (rpt_data),
    .violation   (violation),
    .misforward  (misforward),
    .report_data (report_data)
  );

  // SQUASH
  msu_squash_merge u_squash_merge (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (violation | misforward),
    .report_data  (report_data),
    .rob_head_q   (rob_head_q),
    .squash_valid (squash_valid),
    .squash_tag   (squash_tag)
  );

  // UPDATE QUEUE
  msu_update_queue u_update_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .enable          (cfg_enables[msu_pkg::ENABLE_TRAINING]),
    .violation       (violation),
    .misforward      (misforward),
    .report_data     (report_data),
    .pop             (pop),
    .not_empty       (queue_not_empty),
    .head_slice      (head_slice),
    .head_misforward (head_misforward),
    .head_slot       (head_slot),
    .head_tag        (head_tag),
    .head_store_pc   (head_store_pc),
    .dropped         (dropped_full)
  );

  // SEQUENCER
  msu_train_sequencer #(
    .LFST_ENTRIES (LFST_ENTRIES)
  ) u_train_sequencer (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .cfg_ssit_seed            (cfg_ssit_seed),
    .cfg_sp_seed              (cfg_sp_seed),
    .queue_not_empty          (queue_not_empty),
    .head_slice               (head_slice),
    .head_misforward          (head_misforward),
    .head_slot                (head_slot),
    .head_tag                 (head_tag),
    .head_store_pc            (head_store_pc),
    .pop                      (pop),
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
    .hold_ready               (hold_ready),
    .update_started           (update_started),
    .dropped_stale            (dropped_stale)
  );

  // PERIODIC CLEAR
  msu_clear_timer u_clear_timer (
    .clk            (clk),
    .rst_n          (rst_n),
    .interval       (cfg_clear_interval),
    .clear_periodic (clear_periodic)
  );

  // COUNTERS
  msu_counters u_counters (
    .clk               (clk),
    .rst_n             (rst_n),
    .violation         (violation),
    .misforward        (misforward),
    .dropped_full      (dropped_full),
    .dropped_stale     (dropped_stale),
    .cnt_violations    (cnt_violations),
    .cnt_misforwards   (cnt_misforwards),
    .cnt_dropped_full  (cnt_dropped_full),
    .cnt_dropped_stale (cnt_dropped_stale)
  );

endmodule
