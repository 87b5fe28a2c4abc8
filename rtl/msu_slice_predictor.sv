// Slice predictor: four SRAM copies, one per memory slot, and shared word-valid flops.
module msu_slice_predictor
  import msu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          stage1_clk,
  input  logic                          stage2_clk,

  // LOOKUP
  input  logic [MEM_SLOTS-1:0]          lookup,
  input  logic [MEM_SLOTS-1:0][10:0]    lookup_index,
  output logic [MEM_SLOTS-1:0]          sp_valid_q,
  output logic [MEM_SLOTS-1:0][2:0]     sp_slice_q,

  // TRAINING ACCESS
  input  logic                          train_rd,
  input  logic [7:0]                    train_rd_load_word,
  output logic [31:0]                   load_word,
  output logic                          load_wv,
  input  logic                          train_wr,
  input  logic [7:0]                    train_wr_word,
  input  logic [31:0]                   train_wr_data,
  input  logic                          clear
);

  // SRAM COPIES
  logic [MEM_SLOTS-1:0]        chip_enable;
  logic [MEM_SLOTS-1:0]        training_access;
  logic [MEM_SLOTS-1:0][7:0]   address;
  logic [MEM_SLOTS-1:0][31:0]  read_word;

  always_comb begin
    for (int k = 0; k < MEM_SLOTS; k++) begin
      training_access[k] = train_wr || (train_rd && k == 0);
      address[k] = training_access[k] ? (train_wr ? train_wr_word : train_rd_load_word) : lookup_index[k][10:3];
      chip_enable[k] = lookup[k] || training_access[k];
    end
  end

  for (genvar k = 0; k < MEM_SLOTS; k++) begin : g_copy
    msu_sram_256x32 u_sram (
      .clk   (clk),
      .ce    (chip_enable[k]),
      .we    (train_wr),
      .addr  (address[k]),
      .wdata (train_wr_data),
      .rdata (read_word[k])
    );
  end

  // WORD-VALID FLOPS
  logic [TABLE_WORDS-1:0]  word_valid;
  logic [MEM_SLOTS-1:0]    word_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      word_valid <= '0;
    end else if (train_wr) begin
      word_valid[train_wr_word] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < MEM_SLOTS; k++) begin
      word_valid_q[k] <= word_valid[address[k]];
    end
  end

  // ENTRY SELECT
  logic [MEM_SLOTS-1:0]                  lookup_q;
  logic [MEM_SLOTS-1:0][2:0]             entry_q;
  logic [MEM_SLOTS-1:0][SP_ENTRY_W-1:0]  entry;

  always_ff @(posedge stage1_clk) begin
    for (int k = 0; k < MEM_SLOTS; k++) begin
      lookup_q[k] <= lookup[k];
      entry_q[k] <= lookup_index[k][2:0];
    end
  end

  always_comb begin
    for (int k = 0; k < MEM_SLOTS; k++) begin
      entry[k] = read_word[k][SP_ENTRY_W * entry_q[k] +: SP_ENTRY_W];
    end
  end

  always_ff @(posedge stage2_clk) begin
    for (int k = 0; k < MEM_SLOTS; k++) begin
      sp_valid_q[k] <= lookup_q[k] && word_valid_q[k] && entry[k][3];
      sp_slice_q[k] <= {3{entry[k][3]}} & entry[k][2:0];
    end
  end

  // TRAINING READ DATA
  assign load_word = read_word[0];
  assign load_wv = word_valid_q[0];

  // Training owns the copies only in input bubbles.
  ap_no_lookup_in_training: assert property (@(posedge clk) disable iff (!rst_n) !(|lookup && (train_rd || train_wr)));

endmodule
