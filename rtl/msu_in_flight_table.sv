// In-flight load table: four register-file banks by load-queue slot and their entry-valid flops.
module msu_in_flight_table
  import msu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  clear,

  // WRITE REQUESTS, ONE PER MEMORY SLOT
  input  logic [MEM_SLOTS-1:0]                  write_request,
  input  logic [MEM_SLOTS-1:0][6:0]             write_slot,
  input  logic [MEM_SLOTS-1:0][ILT_ENTRY_W-1:0] write_entry,

  // TRAINING READ
  input  logic                                  ilt_rd,
  input  logic [6:0]                            ilt_rd_slot,
  output logic [ILT_ENTRY_W-1:0]                ilt_rd_entry,
  output logic                                  ilt_rd_entry_valid
);

  localparam int BANKS = 4;
  localparam int SLOTS = 128;

  // BANK ARBITRATION
  logic [MEM_SLOTS-1:0]                  first_in_bank;
  logic [BANKS-1:0]                      bank_write;
  logic [BANKS-1:0][4:0]                 bank_row;
  logic [BANKS-1:0][ILT_ROW_W-1:0]       bank_data;

  // The lowest slot wins a bank. A later load in the same bank is not written and its
  // entry-valid flop is cleared, so a report for it is dropped as stale.
  always_comb begin
    for (int k = 0; k < MEM_SLOTS; k++) begin
      first_in_bank[k] = write_request[k];
      for (int j = 0; j < k; j++) begin
        if (write_request[j] && write_slot[j][1:0] == write_slot[k][1:0]) begin
          first_in_bank[k] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write[b] = 1'b0;
      bank_row[b] = '0;
      bank_data[b] = '0;
      for (int k = 0; k < MEM_SLOTS; k++) begin
        if (first_in_bank[k] && write_slot[k][1:0] == 2'(b)) begin
          bank_write[b] = 1'b1;
          bank_row[b] = write_slot[k][6:2];
          bank_data[b] = {1'b0, write_entry[k]};
        end
      end
    end
  end

  // REGISTER-FILE BANKS
  logic [BANKS-1:0]                  bank_read;
  logic [BANKS-1:0][ILT_ROW_W-1:0]   read_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_read[b] = ilt_rd && ilt_rd_slot[1:0] == 2'(b);

    msu_regfile_32x46 u_regfile (
      .clk   (clk),
      .ren   (bank_read[b]),
      .raddr (ilt_rd_slot[6:2]),
      .rdata (read_data[b]),
      .wen   (bank_write[b]),
      .waddr (bank_row[b]),
      .wdata (bank_data[b]),
      .wmask ({1'b0, {ILT_ENTRY_W{1'b1}}})
    );
  end

  // ENTRY-VALID FLOPS
  logic [SLOTS-1:0]                  entry_valid;
  logic [MEM_SLOTS-1:0][SLOTS-1:0]   slot_select;
  logic [SLOTS-1:0]                  entry_set;
  logic [SLOTS-1:0]                  entry_drop;

  for (genvar k = 0; k < MEM_SLOTS; k++) begin : g_request
    msu_decoder #(.OUTPUTS(SLOTS)) u_decoder (
      .enable (write_request[k]),
      .index  (write_slot[k]),
      .select (slot_select[k])
    );
  end

  always_comb begin
    entry_set = '0;
    entry_drop = '0;
    for (int k = 0; k < MEM_SLOTS; k++) begin
      if (first_in_bank[k]) begin
        entry_set = entry_set | slot_select[k];
      end else begin
        entry_drop = entry_drop | slot_select[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_set | (entry_valid & ~entry_drop);
    end
  end

  // READ RETURN
  logic [1:0]  read_bank_q;

  always_ff @(posedge clk) begin
    read_bank_q <= ilt_rd_slot[1:0];
    ilt_rd_entry_valid <= ilt_rd && entry_valid[ilt_rd_slot];
  end

  assign ilt_rd_entry = read_data[read_bank_q][ILT_ENTRY_W-1:0];

endmodule
