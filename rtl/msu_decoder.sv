// Seven-bit index to one-hot decoder with two predecoded halves.
module msu_decoder #(
  parameter int OUTPUTS = 128
) (
  input  logic               enable,
  input  logic [6:0]         index,
  output logic [OUTPUTS-1:0] select
);

  logic [15:0] low;
  logic [7:0]  high;

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      low[l] = index[3:0] == 4'(l);
    end
    for (int h = 0; h < 8; h++) begin
      high[h] = enable && index[6:4] == 3'(h);
    end
    for (int e = 0; e < OUTPUTS; e++) begin
      select[e] = high[e / 16] && low[e % 16];
    end
  end

endmodule
