// Periodic clear timer of the store-set tables.
module msu_clear_timer #(
  parameter logic [15:0] INTERVAL_RESET = 16'h0100
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] interval,
  output logic        clear_periodic
);

  logic [15:0] interval_q;
  logic [23:0] remaining;      // cycles to the next clear edge
  logic        restart;

  // A changed interval restarts the count at the next edge.
  assign restart = interval != interval_q;

  // TIMER
  // The pulse is registered one count early so that it drives its wide fanout straight from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval_q <= INTERVAL_RESET;
      remaining <= {INTERVAL_RESET, 8'h00};
      clear_periodic <= 1'b0;
    end else begin
      interval_q <= interval;
      if (restart || clear_periodic) begin
        remaining <= {interval, 8'h00};
      end else if (remaining != '0) begin
        remaining <= remaining - 1'b1;
      end
      clear_periodic <= !restart && remaining == 24'd2;
    end
  end

endmodule
