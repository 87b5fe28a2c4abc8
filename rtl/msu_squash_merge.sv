// Oldest-first merge of the reports of one cycle into one squash request.
module msu_squash_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   request,
  input  logic [255:0] report_data,
  input  logic [8:0]   rob_head_q,
  output logic         squash_valid,
  output logic [8:0]   squash_tag
);

  logic [8:0] load_tag [8];
  logic [7:0] wrapped;         // tag below the head, so its age is the larger one
  logic [7:0] oldest;          // one-hot
  logic [8:0] oldest_tag;

  // Age order of two tags against the ROB head, true when a is not younger than b.
  // Comparing the tags directly and correcting for the wrap keeps a subtractor out of the path.
  function automatic logic not_younger(
    input logic [8:0] tag_a,
    input logic       wrapped_a,
    input logic [8:0] tag_b,
    input logic       wrapped_b
  );
    if (wrapped_a == wrapped_b) begin
      return tag_a <= tag_b;
    end
    return wrapped_b;
  endfunction

  // TAGS AND WRAP
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      load_tag[k] = report_data[32*k+msu_pkg::RPT_ROB_TAG +: 9];
      wrapped[k] = load_tag[k] < rob_head_q;
    end
  end

  // OLDEST REQUEST
  // Every pair is compared at once, and a tie goes to the lower slice.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      oldest[k] = request[k];
      for (int j = 0; j < 8; j++) begin
        if (j < k) begin
          oldest[k] = oldest[k] && !(request[j] && not_younger(load_tag[j], wrapped[j], load_tag[k], wrapped[k]));
        end
        if (j > k) begin
          oldest[k] = oldest[k] && !(request[j] && !not_younger(load_tag[k], wrapped[k], load_tag[j], wrapped[j]));
        end
      end
    end
  end

  always_comb begin
    oldest_tag = '0;
    for (int k = 0; k < 8; k++) begin
      oldest_tag = oldest_tag | ({9{oldest[k]}} & load_tag[k]);
    end
  end

  // SQUASH REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      squash_valid <= 1'b0;
    end else begin
      squash_valid <= |request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      squash_tag <= '0;
    end else if (|request) begin
      squash_tag <= oldest_tag;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((oldest & (oldest - 8'd1)) == 8'd0);
      assert ((|oldest) == (|request));
    end
  end

endmodule
