// Register ring node: frame registers, hop count and local access.
module msu_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        register_write,
  output logic [7:0]  register_address,
  output logic [15:0] register_write_data,
  input  logic [15:0] register_read_data
);

  logic        frame_taken;
  logic [6:0]  hop;
  logic        write;
  logic        local_frame;

  // FRAME DECODE
  // The ring input is decoded straight from the ports, so a frame leaves one ring_clk edge after it is taken.
  assign frame_taken = ring_in_valid && rst_n;
  assign hop = ring_in_data[31:25];
  assign write = ring_in_data[24];
  assign register_address = ring_in_data[23:16];
  assign register_write_data = ring_in_data[15:0];
  assign local_frame = frame_taken && hop == 7'd0;
  assign register_write = local_frame && write;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  // Every frame leaves with its hop count decremented modulo 128, answered or not, so no later node sees it as its own.
  always_ff @(posedge clk) begin
    if (frame_taken) begin
      ring_out_data[31:25] <= hop - 7'd1;
      ring_out_data[24:16] <= ring_in_data[24:16];
      ring_out_data[15:0] <= local_frame && !write ? register_read_data : ring_in_data[15:0];
    end
  end

endmodule
