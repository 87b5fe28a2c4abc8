// Sixteen-entry training queue with up to eight writes a cycle in slice order.
module msu_update_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [7:0]   violation,
  input  logic [7:0]   misforward,
  input  logic [255:0] report_data,
  input  logic         pop,
  output logic         not_empty,
  output logic [2:0]   head_slice,
  output logic         head_misforward,
  output logic [6:0]   head_slot,
  output logic [8:0]   head_tag,
  output logic [13:0]  head_store_pc,
  output logic [7:0]   dropped
);

  // entry fields
  localparam int ENTRY_W = 34;
  localparam int SLICE = 31;         // [33:31]
  localparam int MISFORWARD = 30;
  localparam int SLOT = 23;          // [29:23]
  localparam int TAG = 14;           // [22:14]
  localparam int STORE_PC = 0;       // [13:0]

  logic [3:0]         write_pointer;
  logic [3:0]         read_pointer;
  logic [4:0]         free_count;

  logic [7:0]         request;
  logic [ENTRY_W-1:0] report_entry [8];
  logic [2:0]         rank [8];             // requests of lower slices
  logic [7:0]         accepted;
  logic [3:0]         request_count;
  logic               queue_overflow;
  logic [3:0]         write_pointer_next;
  logic [4:0]         free_count_next;

  logic [2:0]         bank_offset [8];
  logic [7:0]         bank_select [8];
  logic [ENTRY_W-1:0] bank_data [8];
  logic [7:0]         bank_write;
  logic [7:0]         bank_row;
  logic [15:0]        entry_write;
  logic [15:0]        entry_clk;
  logic [ENTRY_W-1:0] entry [16];
  logic [ENTRY_W-1:0] head;

  // REQUESTS
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      request[k] = enable && (violation[k] || misforward[k]);
      report_entry[k][SLICE +: 3] = k[2:0];
      report_entry[k][MISFORWARD] = misforward[k];
      report_entry[k][SLOT +: 7] = report_data[32*k+msu_pkg::RPT_LSQ_SLOT +: 7];
      report_entry[k][TAG +: 9] = report_data[32*k+msu_pkg::RPT_ROB_TAG +: 9];
      report_entry[k][STORE_PC +: 14] = report_data[32*k+msu_pkg::RPT_STORE_PC +: 14];
    end
  end

  // ADMISSION
  // Room is taken from the count at the start of the cycle, so a pop at the same edge frees nothing yet.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      rank[k] = '0;
      for (int j = 0; j < 8; j++) begin
        if (j < k) begin
          rank[k] = rank[k] + {2'b0, request[j]};
        end
      end
    end
    request_count = '0;
    for (int k = 0; k < 8; k++) begin
      request_count = request_count + {3'b0, request[k]};
    end
    queue_overflow = {1'b0, request_count} > free_count;
    for (int k = 0; k < 8; k++) begin
      accepted[k] = request[k] && {2'b0, rank[k]} < free_count;
    end
    dropped = request & ~accepted;
  end

  // BANK SELECT
  // Request r of the cycle goes to queue position write_pointer + r, whose bank is its low three bits.
  // The bank offsets come from the pointer alone, so the ranks meet only an equality compare.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_offset[b] = 3'(b) - write_pointer[2:0];
      bank_data[b] = '0;
      for (int k = 0; k < 8; k++) begin
        bank_select[b][k] = request[k] && rank[k] == bank_offset[b];
        bank_data[b] = bank_data[b] | ({ENTRY_W{bank_select[b][k]}} & report_entry[k]);
      end
    end
  end

  // ENTRY WRITE
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_write[b] = |(bank_select[b] & accepted);
      bank_row[b] = write_pointer[3] ^ (3'(b) < write_pointer[2:0]);
    end
    for (int e = 0; e < 16; e++) begin
      entry_write[e] = bank_write[e%8] && bank_row[e%8] == (e >= 8);
    end
  end

  for (genvar e = 0; e < 16; e++) begin : g_entry
    msu_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (entry_write[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    logic [ENTRY_W-1:0] stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= bank_data[e%8];
    end

    assign entry[e] = stored;
  end

  // POINTERS
  // Both outcomes of an overflow are formed beside the popcount and picked at the end.
  always_comb begin
    if (queue_overflow) begin
      write_pointer_next = write_pointer + free_count[3:0];
      free_count_next = {4'b0, pop};
    end else begin
      write_pointer_next = write_pointer + request_count;
      free_count_next = free_count - {1'b0, request_count} + {4'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      free_count <= 5'd16;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer + {3'b0, pop};
      free_count <= free_count_next;
    end
  end

  // HEAD
  assign head = entry[read_pointer];
  assign not_empty = free_count != 5'd16;
  assign head_slice = head[SLICE +: 3];
  assign head_misforward = head[MISFORWARD];
  assign head_slot = head[SLOT +: 7];
  assign head_tag = head[TAG +: 9];
  assign head_store_pc = head[STORE_PC +: 14];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!pop || not_empty);
      assert (free_count <= 5'd16);
    end
  end

endmodule
