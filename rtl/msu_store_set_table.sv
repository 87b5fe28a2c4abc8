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
  output logic [MEM_SLOTS-1:0][15:0]    ssid_low_q,    // one-hot ssid_q[3:0]
  output logic [MEM_SLOTS-1:0][7:0]     ssid_high_q,   // one-hot ssid_q[6:4]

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
  input  logic                          train_wr_store,   // train_wr_word is train_rd_store_word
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

  // A training write and its word follow from the SRAM read in the same
  // cycle. The flops are set and read through both candidate words, which
  // come from registers, and the late choice is made at the end.
  logic [TABLE_WORDS-1:0]  load_hit;
  logic [TABLE_WORDS-1:0]  store_hit;
  logic                    write_word_valid;
  logic [MEM_SLOTS-1:0]    other_word_valid;

  always_comb begin
    for (int w = 0; w < TABLE_WORDS; w++) begin
      load_hit[w] = train_rd_load_word == 8'(w);
      store_hit[w] = train_rd_store_word == 8'(w);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      word_valid <= '0;
    end else if (train_wr) begin
      word_valid <= word_valid | (train_wr_store ? store_hit : load_hit);
    end
  end

  always_comb begin
    write_word_valid = train_wr_store ? word_valid[train_rd_store_word] : word_valid[train_rd_load_word];
    for (int k = 0; k < MEM_SLOTS; k++) begin
      if (train_rd && k < 2) begin
        other_word_valid[k] = word_valid[k == 0 ? train_rd_load_word : train_rd_store_word];
      end else begin
        other_word_valid[k] = word_valid[lookup_index[k][9:2]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < MEM_SLOTS; k++) begin
      word_valid_q[k] <= train_wr ? write_word_valid : other_word_valid[k];
    end
  end

  ap_write_word: assert property (@(posedge clk) disable iff (!rst_n)
    !train_wr || train_wr_word == (train_wr_store ? train_rd_store_word : train_rd_load_word));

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

  logic [MEM_SLOTS-1:0][6:0]  ssid;

  always_comb begin
    for (int k = 0; k < MEM_SLOTS; k++) begin
      ssid[k] = {7{entry[k][7]}} & entry[k][6:0];
    end
  end

  // The last-store table takes the set ID predecoded, so that its read
  // multiplexers and write selects start from flops with a small fanout
  // rather than from a buffer tree on seven bits in the cycle-3 loop.
  always_ff @(posedge stage2_clk) begin
    for (int k = 0; k < MEM_SLOTS; k++) begin
      ssid_valid_q[k] <= lookup_q[k] && word_valid_q[k] && entry[k][7];
      ssid_q[k] <= ssid[k];
      ssid_low_q[k] <= 16'(1) << ssid[k][3:0];
      ssid_high_q[k] <= 8'(1) << ssid[k][6:4];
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
