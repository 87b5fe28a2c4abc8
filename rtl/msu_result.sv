// Cycle-4 assembly with the prediction age check, in-flight load writes and the east output register.
module msu_result
  import msu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            forward_enable,

  // CYCLE 3
  input  logic                            stage3_valid,
  input  logic [GROUP_W-1:0]              stage3_group,
  input  logic [MAP_W-1:0]                stage3_map,
  input  logic [MEM_SLOTS-1:0][2:0]       slot_final,
  input  logic [MEM_SLOTS-1:0][1:0]       slot_source,
  input  logic [MEM_SLOTS-1:0]            slot_pred_valid,
  input  logic [MEM_SLOTS-1:0][8:0]       slot_pred_tag,
  input  logic [MEM_SLOTS-1:0][2:0]       slot_pred_cluster,
  input  logic [MEM_SLOTS-1:0]            slot_ssid_valid,
  input  logic [MEM_SLOTS-1:0][6:0]       slot_ssid,
  input  logic [GROUP_SIZE-1:0][2:0]      uop_final,
  input  logic [GROUP_SIZE-1:0][1:0]      uop_source,

  // CREDIT TAKES
  output logic [GROUP_SIZE-1:0]           take_valid,
  output logic [GROUP_SIZE-1:0][2:0]      take_cluster,

  // IN-FLIGHT LOAD WRITES
  output logic [MEM_SLOTS-1:0]            ilt_write,
  output logic [MEM_SLOTS-1:0][6:0]       ilt_write_slot,
  output logic [MEM_SLOTS-1:0][ILT_ENTRY_W-1:0] ilt_write_entry,

  // CYCLE 4
  input  logic                            stage4_clk,
  input  logic                            stage4_valid,
  input  logic [GROUP_W-1:0]              stage4_group,

  // EAST PORT
  output logic                            steer_valid,
  output logic [GROUP_SIZE*STEER_W-1:0]   steer_uop
);

  // SLOT FIELDS FROM THE GROUP
  logic [GROUP_SIZE-1:0][UOP_W-1:0]     uop;
  logic [GROUP_SIZE-1:0]                has_slot;
  logic [GROUP_SIZE-1:0][1:0]           slot;
  logic [MEM_SLOTS-1:0][GROUP_SIZE-1:0] slot_select;
  logic [MEM_SLOTS-1:0]                 slot_is_load;
  logic [MEM_SLOTS-1:0][8:0]            slot_rob_tag;
  logic [MEM_SLOTS-1:0][13:0]           slot_pc;
  logic [MEM_SLOTS-1:0][6:0]            slot_lsq;

  assign uop = stage3_group;

  always_comb begin
    for (int i = 0; i < GROUP_SIZE; i++) begin
      has_slot[i] = stage3_map[3 * i + 2];
      slot[i] = stage3_map[3 * i +: 2];
    end
    for (int k = 0; k < MEM_SLOTS; k++) begin
      slot_is_load[k] = 1'b0;
      slot_rob_tag[k] = '0;
      slot_pc[k] = '0;
      slot_lsq[k] = '0;
      for (int i = 0; i < GROUP_SIZE; i++) begin
        slot_select[k][i] = has_slot[i] && slot[i] == 2'(k);
        slot_is_load[k] = slot_is_load[k] | (slot_select[k][i] && uop[i][UOP_KIND +: 2] == KIND_LOAD);
        slot_rob_tag[k] = slot_rob_tag[k] | ({9{slot_select[k][i]}} & uop[i][UOP_ROB_TAG +: 9]);
        slot_pc[k] = slot_pc[k] | ({14{slot_select[k][i]}} & uop[i][UOP_PC +: 14]);
        slot_lsq[k] = slot_lsq[k] | ({7{slot_select[k][i]}} & uop[i][UOP_LSQ_SLOT +: 7]);
      end
    end
  end

  // AGE CHECK
  logic [MEM_SLOTS-1:0][8:0]            distance;
  logic [MEM_SLOTS-1:0]                 kept;
  logic [MEM_SLOTS-1:0][8:0]            kept_tag;
  logic [MEM_SLOTS-1:0]                 forward;
  logic [MEM_SLOTS-1:0][FIELDS_W-1:0]   slot_fields;

  always_comb begin
    for (int k = 0; k < MEM_SLOTS; k++) begin
      distance[k] = slot_rob_tag[k] - slot_pred_tag[k];
      kept[k] = slot_pred_valid[k] && distance[k] != 9'd0 && !distance[k][8];
      kept_tag[k] = {9{kept[k]}} & slot_pred_tag[k];
      forward[k] = forward_enable && kept[k] && slot_final[k] == slot_pred_cluster[k];
      slot_fields[k] = '0;
      slot_fields[k][FIELD_CLUSTER +: 3] = slot_final[k];
      slot_fields[k][FIELD_PRED_VALID] = kept[k];
      slot_fields[k][FIELD_PRED_TAG +: 9] = kept_tag[k];
      slot_fields[k][FIELD_FWD] = forward[k];
      slot_fields[k][FIELD_SOURCE +: 2] = slot_source[k];
    end
  end

  // ASSEMBLY
  logic [GROUP_SIZE-1:0][FIELDS_W-1:0]  fields;

  always_comb begin
    for (int i = 0; i < GROUP_SIZE; i++) begin
      fields[i] = '0;
      if (uop[i][UOP_VALID] && has_slot[i]) begin
        fields[i] = slot_fields[slot[i]];
      end else if (uop[i][UOP_VALID]) begin
        fields[i][FIELD_CLUSTER +: 3] = uop_final[i];
        fields[i][FIELD_SOURCE +: 2] = uop_source[i];
      end
      take_valid[i] = stage3_valid && uop[i][UOP_VALID];
      take_cluster[i] = has_slot[i] ? slot_final[slot[i]] : uop_final[i];
    end
  end

  // IN-FLIGHT LOAD WRITE REQUESTS
  always_comb begin
    for (int k = 0; k < MEM_SLOTS; k++) begin
      ilt_write[k] = stage3_valid && slot_is_load[k];
      ilt_write_slot[k] = slot_lsq[k];
      ilt_write_entry[k][ILT_ROB_TAG +: 9] = slot_rob_tag[k];
      ilt_write_entry[k][ILT_PC +: 14] = slot_pc[k];
      ilt_write_entry[k][ILT_PRED_TAG +: 9] = kept_tag[k];
      ilt_write_entry[k][ILT_PRED_VALID] = kept[k];
      ilt_write_entry[k][ILT_SSID_VALID] = slot_ssid_valid[k];
      ilt_write_entry[k][ILT_SSID +: 7] = slot_ssid[k];
      ilt_write_entry[k][ILT_CLUSTER +: 3] = slot_final[k];
      ilt_write_entry[k][ILT_FWD] = forward[k];
    end
  end

  // CYCLE-4 REGISTER
  logic [GROUP_SIZE-1:0][FIELDS_W-1:0]  fields_q;

  always_ff @(posedge stage4_clk) begin
    fields_q <= fields;
  end

  // EAST OUTPUT REGISTER
  logic east_clk;
  logic east_load;

  // The east register holds its last group through a core reset.
  assign east_load = stage4_valid && rst_n;

  msu_clock_gate u_east_gate (
    .clk       (clk),
    .enable    (east_load),
    .scan_en   (scan_en),
    .gated_clk (east_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_valid <= 1'b0;
    end else begin
      steer_valid <= stage4_valid;
    end
  end

  always_ff @(posedge east_clk) begin
    for (int i = 0; i < GROUP_SIZE; i++) begin
      steer_uop[STEER_W * i +: STEER_W] <= {fields_q[i], stage4_group[UOP_W * i +: UOP_W]};
    end
  end

endmodule
