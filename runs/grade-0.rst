grade-0: release 1.1 read at 900 MHz
====================================

Before any change for the 900 MHz grade we read the release-1.1 build
(commit 7da6cb3, run release-1.1) with the func constraints at
``MSU_GRADE=900``: core_clk at 1111 ps and the crossings' bound at 1111 ps,
the port budgets unchanged. Two readings agree.

- ``signoff run signoff/brayer_msu.toml -D grade=900 --only timing`` on the
  release database: setup slack -105.22 ps, hold +8.2 ps, the ten timing
  checks other than slack pass.
- ``make grade-paths`` (``checks/grade_paths.tcl`` in OpenROAD on sign-off's
  final database and slow extraction, then ``checks/grade_paths.py``):
  WNS -105.2 ps, TNS -36.8 ns, 724 failing endpoints.

Failing endpoints by unit
-------------------------

The script's table, as printed (WNS and TNS per pair of start and end unit)::

    group                        start                  end                    count   WNS ps   TNS ns  main start -> end
    cycle-3 loop                 u_store_set_table      u_last_store_table       252   -105.2   -17.06  u_store_set_table.ssid_q[*] -> u_last_store_table.g_entry[*].entry_cluster[*]
    cycle-3 loop                 u_store_set_table      u_steering                20   -104.5    -0.82  u_store_set_table.ssid_q[*] -> u_steering.slot_pred_tag_q[*]
    cycle-3 loop                 rob_head_q             u_last_store_table       131    -99.2    -9.86  rob_head_q[*] -> u_last_store_table.g_entry[*].entry_cluster[*]
    training read-modify-write   u_in_flight_table      u_training                 1    -92.2    -0.09  u_in_flight_table.g_bank[*].u_regfile.u_macro -> u_training.u_train_sequencer.hold_ready
    training read-modify-write   u_training             u_training                96    -90.9    -4.98  u_training.u_report_capture.report_data[*] -> u_training.u_update_queue.g_entry[*].u_clock_gate.u_cell
    SRAM read into cycle 2       u_store_set_table      u_store_set_table        161    -69.1    -2.57  u_store_set_table.g_copy[*].u_sram.u_macro -> u_store_set_table.word_valid[*]
    SRAM read into cycle 2       u_dispatch             u_slice_predictor          4    -66.7    -0.19  u_dispatch.group[*] -> u_slice_predictor.word_valid_q[*]
    cycle-3 loop                 rob_head_q             u_steering                 4    -47.7    -0.12  rob_head_q[*] -> u_steering.slot_final_q[*]
    result and in-flight write   u_stage3               u_in_flight_table         44    -40.8    -1.08  u_stage3.data_out[*] -> u_in_flight_table.g_bank[*].u_regfile.u_macro
    result and in-flight write   u_steering             u_dispatch                 1    -24.3    -0.02  u_steering.slot_final_q[*] -> u_dispatch.disp_ready
    result and in-flight write   u_stage3               u_result                   5     -7.7    -0.02  u_stage3.data_out[*] -> u_result.fields_q[*]
    input ports                  core_rst_n             u_training                 5     -4.1    -0.01  core_rst_n -> u_training.u_clear_timer.remaining[*]

The cycle-3 loop holds 407 of the 724 endpoints and the worst slack. The
input register ``rob_head_q`` enters it through the age subtraction of
every last-store entry. The training group is the report capture into the
update queue's clock-gate enables, which lose the gate's setup and its
earlier clock. The SRAM group is the training write address into the
store-set table's word-valid flops. ``core_rst_n`` to the clear timer has
-4.1 ps (+133.4 ps at 800 MHz).

Make-up of the three worst paths
--------------------------------

Skew is the capture clock's arrival less the launch clock's, margin the
uncertainty, pessimism removal and setup time (ps)::

    u_store_set_table.ssid_q[7]$_DFF_P_              u_last_store_table.g_entry[27].entry_cluster[2]$_DFF_P_  -105.2  -52.2   80.3  337.1/7   593.0  110.8   -43.1  8/5/7
    u_store_set_table.ssid_q[7]$_DFF_P_              u_steering.slot_pred_tag_q[9]$_DFF_P_                 -104.5  -48.9   80.3  480.3/10  476.1   89.5   -40.4  13/4/1
    rob_head_q[1]$_SDFF_PN0_                         u_last_store_table.g_entry[46].entry_cluster[1]$_DFF_P_   -99.2  -54.3  103.8  228.4/4   641.5  127.9   -54.3  3/6/10

The worst path starts at ``u_store_set_table.ssid_q[7]``, which drives 16
pins through seven buffers (337 ps, placement and repair buffers) before the
first gate of the read multiplexer over 112 entries. Its launch clock comes
52 ps after the capture clock of the last-store entry, behind the stage-2
clock gate and two delay buffers of the tree. Of its 20 logic cells, 8 are
RVT, 5 LVT and 7 SLVT, although the plan puts the loop's cone on LVT. The
build holds 10.4% SLVT cells (5,474 of 52,867), against 25% allowed.

What we take from it
--------------------

- The set ID drives the read multiplexers and write decoders of all 112
  entries from seven flops a slot. Predecoded in cycle 2 (16 and 8 one-hot
  flops a slot), each flop drives one sixteenth or one eighth of the array.
- The age subtraction against the ROB head lies in the loop. It can be made
  a cycle early against the next ROB head and kept as a live bit for each entry.
- The rest of the loop, the training enables and the SRAM read paths are
  left to the flow's repair at 1111 ps, with SLVT allowed; the first build
  at 900 MHz shows what remains.

Not run: hold at 900 MHz was read only by the sign-off timing run above
(+8.2 ps at FF, as at 800 MHz, since hold does not depend on the period).
