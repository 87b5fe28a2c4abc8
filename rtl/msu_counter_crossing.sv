// Counter snapshot crossing from core_clk to ring_clk under a request and acknowledge handshake.
module msu_counter_crossing (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic [63:0] core_counters,
  output logic [63:0] ring_counters
);

  // core side
  logic [5:0]  holdoff;           // cycles since core reset, stops at 32
  logic        core_request;
  logic        acknowledge_sync;
  logic        snapshot_load;
  logic        snapshot_clk;
  logic [63:0] snapshot;

  // ring side
  logic        request_sync;
  logic        ring_acknowledge;
  logic        capture;
  logic        copy_enable;
  logic        copy_clk;

  // CORE SIDE
  // After core reset the snapshot stays frozen for 32 cycles (four ring periods), so a ring capture
  // that was already under way when the reset cleared the request still sees stable data.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      holdoff <= '0;
    end else if (!holdoff[5]) begin
      holdoff <= holdoff + 1'b1;
    end
  end

  msu_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ring_acknowledge),
    .q     (acknowledge_sync)
  );

  assign snapshot_load = core_rst_n && holdoff[5] && !core_request && !acknowledge_sync;

  msu_clock_gate u_snapshot_clock_gate (
    .clk       (core_clk),
    .enable    (snapshot_load),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= core_counters;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_request <= 1'b0;
    end else if (snapshot_load) begin
      core_request <= 1'b1;
    end else if (acknowledge_sync) begin
      core_request <= 1'b0;
    end
  end

  // RING SIDE
  msu_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_request),
    .q     (request_sync)
  );

  assign capture = request_sync && !ring_acknowledge;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_acknowledge <= 1'b0;
    end else begin
      ring_acknowledge <= request_sync;
    end
  end

  // RING COPY
  assign copy_enable = capture || !ring_rst_n;

  msu_clock_gate u_copy_clock_gate (
    .clk       (ring_clk),
    .enable    (copy_enable),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!ring_rst_n) begin
      ring_counters <= '0;
    end else begin
      ring_counters <= snapshot;
    end
  end

endmodule
