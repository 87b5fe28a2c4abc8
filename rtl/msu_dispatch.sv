// Dispatch register, input gate, memory slot select and table addresses.
module msu_dispatch
  import msu_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // WEST PORT
  input  logic                               disp_valid,
  input  logic [GROUP_W-1:0]                 disp_uop,
  output logic                               disp_ready,

  // INPUT GATE
  input  logic                               hold_ready,
  input  logic                               gate_open,

  // CONFIGURATION
  input  logic [15:0]                        ssit_seed,
  input  logic [15:0]                        sp_seed,
  input  logic [3:0]                         enables,

  // DISPATCH REGISTER
  output logic                               group_valid,
  output logic [GROUP_W-1:0]                 group,

  // CYCLE 1
  output logic [MAP_W-1:0]                   slot_map,
  output logic [MEM_SLOTS-1:0]               ssit_lookup,
  output logic [MEM_SLOTS-1:0][9:0]          ssit_lookup_index,
  output logic [MEM_SLOTS-1:0]               sp_lookup,
  output logic [MEM_SLOTS-1:0][10:0]         sp_lookup_index,

  // CYCLE 2
  input  logic                               stage2_clk,
  input  logic [GROUP_W-1:0]                 stage1_group,
  input  logic [MAP_W-1:0]                   stage1_map,
  output logic [MEM_SLOTS-1:0]               slot_store_q,
  output logic [MEM_SLOTS-1:0]               slot_load_q,
  output logic [MEM_SLOTS-1:0][8:0]          slot_tag_q,
  output logic [MEM_SLOTS-1:0][2:0]          slot_reg_cluster_q
);

  // INPUT GATE AND DISPATCH REGISTER
  logic accept;
  logic group_clk;

  assign accept = disp_valid & disp_ready & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_ready <= 1'b0;
      group_valid <= 1'b0;
    end else begin
      disp_ready <= !hold_ready && gate_open;
      group_valid <= disp_valid && disp_ready;
    end
  end

  msu_clock_gate u_group_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group <= disp_uop;
  end

  // MEMORY SLOT SELECT
  logic [GROUP_SIZE-1:0][UOP_W-1:0]     uop;
  logic [GROUP_SIZE-1:0]                is_memory;
  logic [GROUP_SIZE-1:0]                is_load;
  logic [GROUP_SIZE-1:0][4:0]           ahead;         // [i][j]: at least j memory ops before i
  logic [GROUP_SIZE-1:0]                has_slot;
  logic [MEM_SLOTS-1:0][GROUP_SIZE-1:0] slot_select;

  assign uop = group;
  assign ahead[0] = 5'b00001;

  for (genvar i = 0; i < GROUP_SIZE; i++) begin : g_position
    assign is_load[i] = uop[i][UOP_VALID] && uop[i][UOP_KIND +: 2] == KIND_LOAD;
    assign is_memory[i] = is_load[i] || (uop[i][UOP_VALID] && uop[i][UOP_KIND +: 2] == KIND_STORE);
    if (i < GROUP_SIZE - 1) begin : g_count
      assign ahead[i + 1] = ahead[i] | ({ahead[i][3:0], 1'b0} & {5{is_memory[i]}});
    end
    assign has_slot[i] = is_memory[i] && !ahead[i][4];

    for (genvar k = 0; k < MEM_SLOTS; k++) begin : g_slot
      assign slot_select[k][i] = is_memory[i] && ahead[i][k] && !ahead[i][k + 1];
    end

    assign slot_map[3 * i +: 3] = {has_slot[i], slot_select[3][i] || slot_select[2][i], slot_select[3][i] || slot_select[1][i]};
  end

  // TABLE ADDRESSES
  // Every position is hashed before the slot select, so the select is the last step before the tables.
  logic [GROUP_SIZE-1:0][9:0]   position_ssit_index;
  logic [GROUP_SIZE-1:0][10:0]  position_sp_index;

  always_comb begin
    for (int i = 0; i < GROUP_SIZE; i++) begin
      position_ssit_index[i] = ssit_index(uop[i][UOP_PC +: 14], ssit_seed);
      position_sp_index[i] = sp_index(uop[i][UOP_PC +: 14], sp_seed);
    end
  end

  always_comb begin
    for (int k = 0; k < MEM_SLOTS; k++) begin
      ssit_lookup_index[k] = '0;
      sp_lookup_index[k] = '0;
      for (int i = 0; i < GROUP_SIZE; i++) begin
        ssit_lookup_index[k] = ssit_lookup_index[k] | ({10{slot_select[k][i]}} & position_ssit_index[i]);
        sp_lookup_index[k] = sp_lookup_index[k] | ({11{slot_select[k][i]}} & position_sp_index[i]);
      end
      ssit_lookup[k] = group_valid && enables[ENABLE_PREDICTION] && |slot_select[k];
      sp_lookup[k] = group_valid && enables[ENABLE_SLICE] && |(slot_select[k] & is_load);
    end
  end

  // CYCLE 2 SLOT FIELDS
  logic [GROUP_SIZE-1:0][UOP_W-1:0]     stage1_uop;
  logic [MEM_SLOTS-1:0][GROUP_SIZE-1:0] stage1_select;
  logic [MEM_SLOTS-1:0]                 slot_store;
  logic [MEM_SLOTS-1:0]                 slot_load;
  logic [MEM_SLOTS-1:0][8:0]            slot_tag;
  logic [MEM_SLOTS-1:0][2:0]            slot_reg_cluster;

  assign stage1_uop = stage1_group;

  always_comb begin
    for (int k = 0; k < MEM_SLOTS; k++) begin
      slot_store[k] = 1'b0;
      slot_load[k] = 1'b0;
      slot_tag[k] = '0;
      slot_reg_cluster[k] = '0;
      for (int i = 0; i < GROUP_SIZE; i++) begin
        stage1_select[k][i] = stage1_map[3 * i + 2] && stage1_map[3 * i +: 2] == 2'(k);
        slot_store[k] = slot_store[k] | (stage1_select[k][i] && stage1_uop[i][UOP_KIND +: 2] == KIND_STORE);
        slot_load[k] = slot_load[k] | (stage1_select[k][i] && stage1_uop[i][UOP_KIND +: 2] == KIND_LOAD);
        slot_tag[k] = slot_tag[k] | ({9{stage1_select[k][i]}} & stage1_uop[i][UOP_ROB_TAG +: 9]);
        slot_reg_cluster[k] = slot_reg_cluster[k] | ({3{stage1_select[k][i]}} & stage1_uop[i][UOP_REG_CLUSTER +: 3]);
      end
    end
  end

  always_ff @(posedge stage2_clk) begin
    slot_store_q <= slot_store;
    slot_load_q <= slot_load;
    slot_tag_q <= slot_tag;
    slot_reg_cluster_q <= slot_reg_cluster;
  end

endmodule
