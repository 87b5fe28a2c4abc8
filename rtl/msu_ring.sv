// Register ring unit: ring node, configuration registers and both clock-domain crossings.
module msu_ring (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  // core domain
  output logic [15:0] cfg_ssit_seed,
  output logic [15:0] cfg_sp_seed,
  output logic [15:0] cfg_clear_interval,
  output logic [3:0]  cfg_enables,
  output logic        clear_all,
  input  logic [15:0] cnt_violations,
  input  logic [15:0] cnt_misforwards,
  input  logic [15:0] cnt_dropped_full,
  input  logic [15:0] cnt_dropped_stale
);

  // RESET VALUES
  localparam logic [15:0] SSIT_SEED_RESET      = 16'h0000;
  localparam logic [15:0] SP_SEED_RESET        = 16'h0000;
  localparam logic [15:0] CLEAR_INTERVAL_RESET = 16'h0100;
  localparam logic [3:0]  ENABLES_RESET        = 4'hF;

  logic        register_write;
  logic [7:0]  register_address;
  logic [15:0] register_write_data;
  logic [15:0] register_read_data;

  logic [15:0] ssit_seed;
  logic [15:0] sp_seed;
  logic [15:0] clear_interval;
  logic [3:0]  enables;
  logic [63:0] ring_counters;

  // RING NODE
  msu_ring_node u_ring_node (
    .clk                 (ring_clk),
    .rst_n               (ring_rst_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data)
  );

  // REGISTERS
  msu_ring_registers #(
    .SSIT_SEED_RESET      (SSIT_SEED_RESET),
    .SP_SEED_RESET        (SP_SEED_RESET),
    .CLEAR_INTERVAL_RESET (CLEAR_INTERVAL_RESET),
    .ENABLES_RESET        (ENABLES_RESET)
  ) u_ring_registers (
    .clk                    (ring_clk),
    .rst_n                  (ring_rst_n),
    .write                  (register_write),
    .address                (register_address),
    .write_data             (register_write_data),
    .read_data              (register_read_data),
    .snapshot_violations    (ring_counters[15:0]),
    .snapshot_misforwards   (ring_counters[31:16]),
    .snapshot_dropped_full  (ring_counters[47:32]),
    .snapshot_dropped_stale (ring_counters[63:48]),
    .ssit_seed              (ssit_seed),
    .sp_seed                (sp_seed),
    .clear_interval         (clear_interval),
    .enables                (enables)
  );

  // CONFIGURATION CROSSING
  msu_config_crossing #(
    .CONFIG_RESET ({ENABLES_RESET, CLEAR_INTERVAL_RESET, SP_SEED_RESET, SSIT_SEED_RESET})
  ) u_config_crossing (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .ring_config ({enables, clear_interval, sp_seed, ssit_seed}),
    .core_config ({cfg_enables, cfg_clear_interval, cfg_sp_seed, cfg_ssit_seed}),
    .clear_all   (clear_all)
  );

  // COUNTER CROSSING
  msu_counter_crossing u_counter_crossing (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .core_counters ({cnt_dropped_stale, cnt_dropped_full, cnt_misforwards, cnt_violations}),
    .ring_counters (ring_counters)
  );

endmodule
