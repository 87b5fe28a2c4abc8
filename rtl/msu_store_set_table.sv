// Store-set ID table: four SRAM copies, one per memory slot, and shared word-valid flops.
module msu_store_set_table
  import msu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          stage1_clk,
  input  logic                          stage2_clk,

  // LOOKUP
  input  logic [MEM_SLOTS-1:0]          lookup,
  input  logic [MEM_SLOTS-1:0][9:0]     lookup_index,
  output logic [MEM_SLOTS-1:0]          ssid_valid_q,
  output logic [MEM_SLOTS-1:0][6:0]     ssid_q,

  // TRAINING ACCESS
  input  logic                          train_rd,
  input  logic [7:0]                    train_rd_load_word,
  input  logic [7:0]                    train_rd_store_word,
  output logic [31:0]                   load_word,
  output logic                          load_wv,
  output logic [31:0]                   store_word,
  output logic                          store_wv,
  input  logic                          train_wr,
  input  logic [7:0]                    train_wr_word,
  input  logic [31:0]                   train_wr_data,
  input  logic                          clear
);

  // SRAM COPIES
  logic [MEM_SLOTS-1:0]        chip_enable;
  logic [MEM_SLOTS-1:0]        training_access;
  logic [MEM_SLOTS-1:0][7:0]   training_word;
  logic [MEM_SLOTS-1:0][7:0]   address;
  logic [MEM_SLOTS-1:0][31:0]  read_word;

  always_comb begin
    for (int k = 0; k < MEM_SLOTS; k++) begin
      training_access[k] = train_wr || (train_rd && k < 2);
      training_word[k] = train_wr ? train_wr_word : (k == 0 ? train_rd_load_word : train_rd_store_word);
      address[k] = training_access[k] ? training_word[k] : lookup_index[k][9:2];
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
  logic [MEM_SLOTS-1:0]                    lookup_q;
  logic [MEM_SLOTS-1:0][1:0]               entry_q;
  logic [MEM_SLOTS-1:0][SSIT_ENTRY_W-1:0]  entry;

  always_ff @(posedge stage1_clk) begin
    for (int k = 0; k < MEM_SLOTS; k++) begin
      lookup_q[k] <= lookup[k];
      entry_q[k] <= lookup_index[k][1:0];
    end
  end

  always_comb begin
    for (int k = 0; k < MEM_SLOTS; k++) begin
      entry[k] = read_word[k][SSIT_ENTRY_W * entry_q[k] +: SSIT_ENTRY_W];
    end
  end

  always_ff @(posedge stage2_clk) begin
    for (int k = 0; k < MEM_SLOTS; k++) begin
      ssid_valid_q[k] <= lookup_q[k] && word_valid_q[k] && entry[k][7];
      ssid_q[k] <= {7{entry[k][7]}} & entry[k][6:0];
    end
  end

  // TRAINING READ DATA
  assign load_word = read_word[0];
  assign load_wv = word_valid_q[0];
  assign store_word = read_word[1];
  assign store_wv = word_valid_q[1];

  // Training owns the copies only in input bubbles.
  ap_no_lookup_in_training: assert property (@(posedge clk) disable iff (!rst_n) !(|lookup && (train_rd || train_wr)));

endmodule
