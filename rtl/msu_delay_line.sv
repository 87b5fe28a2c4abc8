// One pipeline stage of the group valid and payload, with the payload clock gated by the incoming valid.
module msu_delay_line #(
  parameter int WIDTH = 512
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             valid_in,
  input  logic [WIDTH-1:0] data_in,
  output logic             valid_out,
  output logic [WIDTH-1:0] data_out,
  output logic             stage_clk      // gated clock shared by this stage's other payload
);

  msu_clock_gate u_gate (
    .clk       (clk),
    .enable    (valid_in),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

  always_ff @(posedge stage_clk) begin
    data_out <= data_in;
  end

endmodule
