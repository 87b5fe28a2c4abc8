// Ring-side configuration registers and the register read map.
module msu_ring_registers #(
  parameter logic [15:0] SSIT_SEED_RESET      = 16'h0000,
  parameter logic [15:0] SP_SEED_RESET        = 16'h0000,
  parameter logic [15:0] CLEAR_INTERVAL_RESET = 16'h0100,
  parameter logic [3:0]  ENABLES_RESET        = 4'hF
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [15:0] write_data,
  output logic [15:0] read_data,
  input  logic [15:0] snapshot_violations,
  input  logic [15:0] snapshot_misforwards,
  input  logic [15:0] snapshot_dropped_full,
  input  logic [15:0] snapshot_dropped_stale,
  output logic [15:0] ssit_seed,
  output logic [15:0] sp_seed,
  output logic [15:0] clear_interval,
  output logic [3:0]  enables
);

  localparam logic [7:0] ADDRESS_SSIT_SEED      = 8'h00;
  localparam logic [7:0] ADDRESS_SP_SEED        = 8'h01;
  localparam logic [7:0] ADDRESS_CLEAR_INTERVAL = 8'h02;
  localparam logic [7:0] ADDRESS_ENABLES        = 8'h03;
  localparam logic [7:0] ADDRESS_VIOLATIONS     = 8'h10;
  localparam logic [7:0] ADDRESS_MISFORWARDS    = 8'h11;
  localparam logic [7:0] ADDRESS_DROPPED_FULL   = 8'h12;
  localparam logic [7:0] ADDRESS_DROPPED_STALE  = 8'h13;

  // WRITABLE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ssit_seed <= SSIT_SEED_RESET;
      sp_seed <= SP_SEED_RESET;
      clear_interval <= CLEAR_INTERVAL_RESET;
      enables <= ENABLES_RESET;
    end else if (write) begin
      case (address)
        ADDRESS_SSIT_SEED: ssit_seed <= write_data;
        ADDRESS_SP_SEED: sp_seed <= write_data;
        ADDRESS_CLEAR_INTERVAL: clear_interval <= write_data;
        ADDRESS_ENABLES: enables <= write_data[3:0];
        default: ;
      endcase
    end
  end

  // READ MAP
  always_comb begin
    case (address)
      ADDRESS_SSIT_SEED: read_data = ssit_seed;
      ADDRESS_SP_SEED: read_data = sp_seed;
      ADDRESS_CLEAR_INTERVAL: read_data = clear_interval;
      ADDRESS_ENABLES: read_data = {12'h000, enables};
      ADDRESS_VIOLATIONS: read_data = snapshot_violations;
      ADDRESS_MISFORWARDS: read_data = snapshot_misforwards;
      ADDRESS_DROPPED_FULL: read_data = snapshot_dropped_full;
      ADDRESS_DROPPED_STALE: read_data = snapshot_dropped_stale;
      default: read_data = 16'h0000;
    endcase
  end

endmodule
