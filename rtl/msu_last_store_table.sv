// Last-store table in flops with four read ports, four write ports and aging against the ROB head.
module msu_last_store_table
  import msu_pkg::*;
#(
  parameter int ENTRIES = 128
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [8:0]                      rob_head_q,

  // READ PORTS
  input  logic [MEM_SLOTS-1:0][6:0]       read_id,
  output logic [MEM_SLOTS-1:0]            read_live,
  output logic [MEM_SLOTS-1:0][8:0]       read_tag,
  output logic [MEM_SLOTS-1:0][2:0]       read_cluster,

  // WRITE PORTS
  input  logic [MEM_SLOTS-1:0]            write_enable,
  input  logic [MEM_SLOTS-1:0][6:0]       write_id,
  input  logic [MEM_SLOTS-1:0][8:0]       write_tag,
  input  logic [MEM_SLOTS-1:0][2:0]       write_cluster,

  // INVALIDATION AND CLEARS
  input  logic                            invalidate,
  input  logic [6:0]                      invalidate_id,
  input  logic                            clear
);

  localparam int ID_W = $clog2(ENTRIES);

  logic [ENTRIES-1:0]       valid;
  logic [ENTRIES-1:0][8:0]  tag;
  logic [ENTRIES-1:0][2:0]  cluster;

  // AGING
  logic [ENTRIES-1:0][8:0]  age;
  logic [ENTRIES-1:0]       live;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      age[e] = tag[e] - rob_head_q;
      live[e] = valid[e] && !age[e][8];
    end
  end

  // WRITE DECODE
  logic [MEM_SLOTS-1:0][ENTRIES-1:0]  port_select;
  logic [ENTRIES-1:0]                 write_hit;
  logic [ENTRIES-1:0]                 invalidate_hit;
  logic [ENTRIES-1:0][8:0]            tag_next;
  logic [ENTRIES-1:0][2:0]            cluster_next;

  for (genvar j = 0; j < MEM_SLOTS; j++) begin : g_write_port
    msu_decoder #(.OUTPUTS(ENTRIES)) u_decoder (
      .enable (write_enable[j]),
      .index  (write_id[j]),
      .select (port_select[j])
    );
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

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid <= '0;
    end else begin
      valid <= write_hit | (live & ~invalidate_hit);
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
  always_comb begin
    for (int k = 0; k < MEM_SLOTS; k++) begin
      read_live[k] = live[read_id[k][ID_W-1:0]];
      read_tag[k] = tag[read_id[k][ID_W-1:0]];
      read_cluster[k] = cluster[read_id[k][ID_W-1:0]];
    end
  end

  // A training invalidation is placed in an input bubble.
  ap_no_invalidate_on_write: assert property (@(posedge clk) disable iff (!rst_n) !(invalidate && |write_enable));

endmodule
