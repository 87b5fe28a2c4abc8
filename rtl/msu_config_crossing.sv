// Configuration crossing from ring_clk to core_clk under a request and acknowledge handshake.
module msu_config_crossing #(
  parameter logic [51:0] CONFIG_RESET = '0
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [51:0] ring_config,
  output logic [51:0] core_config,
  output logic        clear_all
);

  // ring side
  logic        ring_request;
  logic        acknowledge_sync;
  logic        bundle_load;
  logic        bundle_clk;
  logic [51:0] bundle;

  // core side
  logic        request_sync;
  logic        core_acknowledge;
  logic        capture;
  logic        copy_enable;
  logic        copy_clk;
  logic        seed_change;

  // RING SIDE
  msu_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_acknowledge),
    .q     (acknowledge_sync)
  );

  // The bundle is loaded only while the handshake is idle, so it never moves under a core capture.
  // It has no reset for the same reason.
  assign bundle_load = ring_rst_n && !ring_request && !acknowledge_sync;

  msu_clock_gate u_bundle_clock_gate (
    .clk       (ring_clk),
    .enable    (bundle_load),
    .scan_en   (scan_en),
    .gated_clk (bundle_clk)
  );

  always_ff @(posedge bundle_clk) begin
    bundle <= ring_config;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_request <= 1'b0;
    end else if (bundle_load) begin
      ring_request <= 1'b1;
    end else if (acknowledge_sync) begin
      ring_request <= 1'b0;
    end
  end

  // CORE SIDE
  msu_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ring_request),
    .q     (request_sync)
  );

  assign capture = request_sync && !core_acknowledge;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_acknowledge <= 1'b0;
    end else begin
      core_acknowledge <= request_sync;
    end
  end

  // CORE COPY
  assign copy_enable = capture || !core_rst_n;

  msu_clock_gate u_copy_clock_gate (
    .clk       (core_clk),
    .enable    (copy_enable),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!core_rst_n) begin
      core_config <= CONFIG_RESET;
    end else begin
      core_config <= bundle;
    end
  end

  // SEED CHANGE
  // Both seeds sit in the low half of the bundle. The pulse is set at the capture edge,
  // so it is high in the first cycle with the new seeds.
  assign seed_change = bundle[31:0] != core_config[31:0];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_all <= 1'b0;
    end else begin
      clear_all <= capture && seed_change;
    end
  end

endmodule
