// Last-store table in flops with four read ports, four write ports and aging against the ROB head.
module msu_last_store_table
  import msu_pkg::*;
#(
  parameter int ENTRIES = 128
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [8:0]                      rob_head,      // rob_head_q of the next cycle, out of reset

  // SET IDS OF THE CYCLE-2 SLOTS, PREDECODED
  input  logic [MEM_SLOTS-1:0][15:0]      slot_low,
  input  logic [MEM_SLOTS-1:0][7:0]       slot_high,

  // READ PORTS
  output logic [MEM_SLOTS-1:0]            read_live,
  output logic [MEM_SLOTS-1:0][8:0]       read_tag,
  output logic [MEM_SLOTS-1:0][2:0]       read_cluster,

  // WRITE PORTS
  input  logic [MEM_SLOTS-1:0]            write_enable,
  input  logic [MEM_SLOTS-1:0][8:0]       write_tag,
  input  logic [MEM_SLOTS-1:0][2:0]       write_cluster,

  // INVALIDATION AND CLEARS
  input  logic                            invalidate,
  input  logic [6:0]                      invalidate_id,
  input  logic                            clear
);

  localparam int GROUPS = (ENTRIES + 15) / 16;

  logic [ENTRIES-1:0]       live;
  logic [ENTRIES-1:0][8:0]  tag;
  logic [ENTRIES-1:0][2:0]  cluster;

  // WRITE DECODE
  // A set ID names one entry, and the leaders of a group have distinct sets,
  // so each entry takes at most one write port.
  logic [MEM_SLOTS-1:0][ENTRIES-1:0]  port_select;
  logic [ENTRIES-1:0]                 write_hit;
  logic [ENTRIES-1:0]                 invalidate_hit;
  logic [ENTRIES-1:0][8:0]            tag_next;
  logic [ENTRIES-1:0][2:0]            cluster_next;

  always_comb begin
    for (int j = 0; j < MEM_SLOTS; j++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        port_select[j][e] = write_enable[j] && slot_high[j][e / 16] && slot_low[j][e % 16];
      end
    end
  end

  msu_decoder #(.OUTPUTS(ENTRIES)) u_invalidate_decoder (
    .enable (invalidate),
    .index  (invalidate_id),
    .select (invalidate_hit)
  );

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      write_hit[e] = 1'b0;
      tag_next[e] = '0;
      cluster_next[e] = '0;
      for (int j = 0; j < MEM_SLOTS; j++) begin
        write_hit[e] = write_hit[e] | port_select[j][e];
        tag_next[e] = tag_next[e] | ({9{port_select[j][e]}} & write_tag[j]);
        cluster_next[e] = cluster_next[e] | ({3{port_select[j][e]}} & write_cluster[j]);
      end
    end
  end

  // LIVE BITS
  // An entry is live while it holds a store not older than the ROB head.
  // The age test is made against the next cycle's ROB head and flopped, so
  // the subtraction stays out of the cycle-3 loop. A written entry takes the
  // age of its port's tag.
  //
  // The next head comes from the port late in the cycle. The borrow of
  // tag[7:0] - head[7:0] is therefore read from vectors of the head's
  // nibbles, indexed by the tag's nibbles, so that the head meets only the
  // data inputs of multiplexers whose selects are flops.
  logic [15:0] head_high_above;   // [v]: head[7:4] > v
  logic [15:0] head_high_equal;   // [v]: head[7:4] == v
  logic [15:0] head_low_above;    // [v]: head[3:0] > v

  always_comb begin
    for (int v = 0; v < 16; v++) begin
      head_high_above[v] = rob_head[7:4] > 4'(v);
      head_high_equal[v] = rob_head[7:4] == 4'(v);
      head_low_above[v] = rob_head[3:0] > 4'(v);
    end
  end

  function automatic logic young(input logic [8:0] entry_tag, input logic head_sign,
                                 input logic [15:0] high_above, input logic [15:0] high_equal,
                                 input logic [15:0] low_above);
    logic borrow;
    borrow = high_above[entry_tag[7:4]] || (high_equal[entry_tag[7:4]] && low_above[entry_tag[3:0]]);
    return !(entry_tag[8] ^ head_sign ^ borrow);
  endfunction

  logic [MEM_SLOTS-1:0]  write_young;
  logic [ENTRIES-1:0]    keep_young;
  logic [ENTRIES-1:0]    write_live;
  logic [ENTRIES-1:0]    keep;

  always_comb begin
    for (int j = 0; j < MEM_SLOTS; j++) begin
      write_young[j] = young(write_tag[j], rob_head[8], head_high_above, head_high_equal, head_low_above);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      keep_young[e] = young(tag[e], rob_head[8], head_high_above, head_high_equal, head_low_above);
      keep[e] = !write_hit[e] && live[e] && !invalidate_hit[e];
      write_live[e] = 1'b0;
      for (int j = 0; j < MEM_SLOTS; j++) begin
        write_live[e] = write_live[e] | (port_select[j][e] && write_young[j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      live <= '0;
    end else begin
      live <= write_live | (keep & keep_young);
    end
  end

  // TAG AND CLUSTER
  // Each entry has its own clock gate, so the write data needs no hold path.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [8:0]  entry_tag;
    logic [2:0]  entry_cluster;

    msu_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_hit[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_tag <= tag_next[e];
      entry_cluster <= cluster_next[e];
    end

    assign tag[e] = entry_tag;
    assign cluster[e] = entry_cluster;
  end

  // READ PORTS
  // Sixteen entries of a group are selected by the low half of the set ID,
  // then the group by the high half.
  logic [MEM_SLOTS-1:0][GROUPS-1:0]       group_live;
  logic [MEM_SLOTS-1:0][GROUPS-1:0][8:0]  group_tag;
  logic [MEM_SLOTS-1:0][GROUPS-1:0][2:0]  group_cluster;

  always_comb begin
    for (int k = 0; k < MEM_SLOTS; k++) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_live[k][g] = 1'b0;
        group_tag[k][g] = '0;
        group_cluster[k][g] = '0;
        for (int i = 0; i < 16; i++) begin
          if (g * 16 + i < ENTRIES) begin
            group_live[k][g] = group_live[k][g] | (slot_low[k][i] && live[g * 16 + i]);
            group_tag[k][g] = group_tag[k][g] | ({9{slot_low[k][i]}} & tag[g * 16 + i]);
            group_cluster[k][g] = group_cluster[k][g] | ({3{slot_low[k][i]}} & cluster[g * 16 + i]);
          end
        end
      end
      read_live[k] = 1'b0;
      read_tag[k] = '0;
      read_cluster[k] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        read_live[k] = read_live[k] | (slot_high[k][g] && group_live[k][g]);
        read_tag[k] = read_tag[k] | ({9{slot_high[k][g]}} & group_tag[k][g]);
        read_cluster[k] = read_cluster[k] | ({3{slot_high[k][g]}} & group_cluster[k][g]);
      end
    end
  end

  // A training invalidation is placed in an input bubble.
  ap_no_invalidate_on_write: assert property (@(posedge clk) disable iff (!rst_n) !(invalidate && |write_enable));

endmodule
