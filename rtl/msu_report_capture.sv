// Input register of the eight slice report ports.
module msu_report_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   rpt_valid,
  input  logic [255:0] rpt_data,
  output logic [7:0]   violation,
  output logic [7:0]   misforward,
  output logic [255:0] report_data
);

  // PORT REGISTERS
  // The kind is decoded ahead of the register, where the port budget leaves
  // room, so that the training queue's admission starts from the flops.
  // Kinds 0 (none) and 3 (reserved) are dropped here, so no later stage sees them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      violation <= '0;
      misforward <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        violation[k] <= rpt_valid[k] && rpt_data[32*k+msu_pkg::RPT_KIND +: 2] == msu_pkg::RPT_VIOLATION;
        misforward[k] <= rpt_valid[k] && rpt_data[32*k+msu_pkg::RPT_KIND +: 2] == msu_pkg::RPT_MISFORWARD;
      end
    end
  end

  always_ff @(posedge clk) begin
    report_data <= rpt_data;
  end

endmodule
