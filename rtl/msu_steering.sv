// Cycle-3 steering: intra-group set match, cluster choice through the guard answers and last-store writes.
module msu_steering
  import msu_pkg::*;
(
  input  logic                            stage3_clk,
  input  logic                            stage2_valid,
  input  logic [GROUP_W-1:0]              stage2_group,

  // CYCLE-2 SLOT FIELDS
  input  logic [MEM_SLOTS-1:0]            slot_store,
  input  logic [MEM_SLOTS-1:0]            slot_load,
  input  logic [MEM_SLOTS-1:0][8:0]       slot_tag,
  input  logic [MEM_SLOTS-1:0][2:0]       slot_reg_cluster,
  input  logic [MEM_SLOTS-1:0]            ssid_valid,
  input  logic [MEM_SLOTS-1:0][6:0]       ssid,
  input  logic [MEM_SLOTS-1:0]            sp_valid,
  input  logic [MEM_SLOTS-1:0][2:0]       sp_slice,

  // LAST-STORE TABLE
  input  logic [MEM_SLOTS-1:0]            read_live,
  input  logic [MEM_SLOTS-1:0][8:0]       read_tag,
  input  logic [MEM_SLOTS-1:0][2:0]       read_cluster,
  output logic [MEM_SLOTS-1:0]            write_enable,
  output logic [MEM_SLOTS-1:0][8:0]       write_tag,
  output logic [MEM_SLOTS-1:0][2:0]       write_cluster,

  // GUARD
  input  logic [CLUSTERS-1:0]             open,
  input  logic [CLUSTERS-1:0][2:0]        answer,

  // CYCLE-3 REGISTER
  output logic [MEM_SLOTS-1:0][2:0]       slot_final_q,
  output logic [MEM_SLOTS-1:0][1:0]       slot_source_q,
  output logic [MEM_SLOTS-1:0]            slot_pred_valid_q,
  output logic [MEM_SLOTS-1:0][8:0]       slot_pred_tag_q,
  output logic [MEM_SLOTS-1:0][2:0]       slot_pred_cluster_q,
  output logic [MEM_SLOTS-1:0]            slot_ssid_valid_q,
  output logic [MEM_SLOTS-1:0][6:0]       slot_ssid_q,
  output logic [GROUP_SIZE-1:0][2:0]      uop_final_q,
  output logic [GROUP_SIZE-1:0][1:0]      uop_source_q
);

  // SET MATCH
  logic [MEM_SLOTS-1:0][MEM_SLOTS-1:0]  same_set;       // [k][j]: store j before k in k's set
  logic [MEM_SLOTS-1:0]                 earlier;
  logic [MEM_SLOTS-1:0][MEM_SLOTS-1:0]  first_select;
  logic [MEM_SLOTS-1:0][8:0]            latest_tag;
  logic [MEM_SLOTS-1:0]                 leader;

  always_comb begin
    for (int k = 0; k < MEM_SLOTS; k++) begin
      for (int j = 0; j < MEM_SLOTS; j++) begin
        same_set[k][j] = j < k && slot_store[j] && ssid_valid[j] && ssid_valid[k] && ssid[j] == ssid[k];
      end
      earlier[k] = |same_set[k];
      leader[k] = slot_store[k] && ssid_valid[k] && !earlier[k];
    end
  end

  always_comb begin
    for (int k = 0; k < MEM_SLOTS; k++) begin
      first_select[k] = '0;
      latest_tag[k] = '0;
      for (int j = MEM_SLOTS - 1; j >= 0; j--) begin
        if (same_set[k][j]) begin
          first_select[k] = MEM_SLOTS'(1) << j;
        end
      end
      for (int j = 0; j < MEM_SLOTS; j++) begin
        if (same_set[k][j]) begin
          latest_tag[k] = slot_tag[j];
        end
      end
    end
  end

  // LAST-STORE WRITE PORTS, ONE PER SET LEADER
  always_comb begin
    for (int j = 0; j < MEM_SLOTS; j++) begin
      write_enable[j] = stage2_valid && leader[j];
      write_tag[j] = slot_tag[j];
      for (int i = j + 1; i < MEM_SLOTS; i++) begin
        if (slot_store[i] && same_set[i][j]) begin
          write_tag[j] = slot_tag[i];
        end
      end
    end
  end

  // CHOICE WITHOUT A LIVE STORE
  logic [MEM_SLOTS-1:0][2:0]  other_choice;
  logic [MEM_SLOTS-1:0][1:0]  other_source;
  logic [MEM_SLOTS-1:0][2:0]  other_final;
  logic [MEM_SLOTS-1:0]       other_open;

  always_comb begin
    for (int k = 0; k < MEM_SLOTS; k++) begin
      other_choice[k] = (slot_load[k] && sp_valid[k]) ? sp_slice[k] : slot_reg_cluster[k];
      other_source[k] = (slot_load[k] && sp_valid[k]) ? SOURCE_SLICE : SOURCE_REGISTER;
      other_final[k] = answer[other_choice[k]];
      other_open[k] = open[other_choice[k]];
    end
  end

  // LOOP: LAST-STORE CLUSTER THROUGH THE GUARD
  logic [MEM_SLOTS-1:0]       hit;
  logic [MEM_SLOTS-1:0][2:0]  own_final;

  always_comb begin
    for (int k = 0; k < MEM_SLOTS; k++) begin
      hit[k] = ssid_valid[k] && read_live[k];
      own_final[k] = hit[k] ? answer[read_cluster[k]] : other_final[k];
      write_cluster[k] = own_final[k];
    end
  end

  // SLOT RESULTS
  logic [MEM_SLOTS-1:0][2:0]  leader_final;
  logic [MEM_SLOTS-1:0][2:0]  slot_final;
  logic [MEM_SLOTS-1:0][1:0]  slot_source;
  logic [MEM_SLOTS-1:0]       slot_pred_valid;
  logic [MEM_SLOTS-1:0][8:0]  slot_pred_tag;
  logic [MEM_SLOTS-1:0][2:0]  slot_pred_cluster;
  logic [MEM_SLOTS-1:0]       own_open;

  // A later store or load of a set takes its leader's final cluster, which the guard has already
  // placed in an open cluster, so it keeps source 1 without a second guard lookup.
  always_comb begin
    for (int k = 0; k < MEM_SLOTS; k++) begin
      leader_final[k] = '0;
      for (int j = 0; j < MEM_SLOTS; j++) begin
        leader_final[k] = leader_final[k] | ({3{first_select[k][j]}} & own_final[j]);
      end
      own_open[k] = hit[k] ? open[read_cluster[k]] : other_open[k];
      if (earlier[k]) begin
        slot_final[k] = leader_final[k];
        slot_source[k] = SOURCE_STORE_SET;
        slot_pred_valid[k] = slot_load[k];
        slot_pred_tag[k] = latest_tag[k];
        slot_pred_cluster[k] = leader_final[k];
      end else begin
        slot_final[k] = own_final[k];
        slot_source[k] = !own_open[k] ? SOURCE_FALLBACK : (hit[k] ? SOURCE_STORE_SET : other_source[k]);
        slot_pred_valid[k] = slot_load[k] && hit[k];
        slot_pred_tag[k] = read_tag[k];
        slot_pred_cluster[k] = read_cluster[k];
      end
    end
  end

  // MICRO-OPS WITHOUT A SLOT
  logic [GROUP_SIZE-1:0][UOP_W-1:0]  uop;
  logic [GROUP_SIZE-1:0][2:0]        uop_final;
  logic [GROUP_SIZE-1:0][1:0]        uop_source;

  assign uop = stage2_group;

  always_comb begin
    for (int i = 0; i < GROUP_SIZE; i++) begin
      uop_final[i] = answer[uop[i][UOP_REG_CLUSTER +: 3]];
      uop_source[i] = open[uop[i][UOP_REG_CLUSTER +: 3]] ? SOURCE_REGISTER : SOURCE_FALLBACK;
    end
  end

  // CYCLE-3 REGISTER
  always_ff @(posedge stage3_clk) begin
    slot_final_q <= slot_final;
    slot_source_q <= slot_source;
    slot_pred_valid_q <= slot_pred_valid;
    slot_pred_tag_q <= slot_pred_tag;
    slot_pred_cluster_q <= slot_pred_cluster;
    slot_ssid_valid_q <= ssid_valid;
    slot_ssid_q <= ssid;
    uop_final_q <= uop_final;
    uop_source_q <= uop_source;
  end

endmodule
