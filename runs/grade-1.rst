grade-1: RTL and repair for the 900 MHz grade
=============================================

The flow was rebuilt at ``MSU_GRADE=900`` (core_clk 1111 ps, synthesis at
1111 ps) with every change that the paths of grade-0 justify, and judged at
placement and after the tree with ``make grade-paths`` (slow corner,
placement parasitics; ideal clocks at placement, propagated after the tree).

Changes and their paths
-----------------------

.. list-table::
   :header-rows: 1

   * - path in grade-0
     - change (cycle behaviour unchanged)
   * - ``ssid_q`` to the last-store entries, -105.2 ps: 337 ps in seven
       buffers on the set ID's fanout before the read multiplexer
     - the store-set table also flops the set ID predecoded (16 one-hot
       flops for bits 3:0 and 8 for bits 6:4 a slot); the last-store reads
       select sixteen entries by the low half and then the group by the high
       half, and the write selects are the AND of the two. ``ssid_q`` stays
       for the set match and the cycle-3 register.
   * - ``rob_head_q`` to the last-store entries, -99.2 ps: the age
       subtraction of every entry inside the loop
     - the live bit of each entry is a flop, set against the next cycle's
       ROB head (the ``rob_head`` port), so the age test leaves the loop.
       A written entry takes the age of its port's tag.
   * - report capture to the update queue's clock-gate enables, -90.9 ps:
       the kind compare after the report register
     - violation and misforward are decoded from the port and flopped
   * - SRAM read to the store-set table's word-valid flops, -69.1 ps: the
       training write's word follows from the read in the same cycle
     - the word-valid flops are set and read through both candidate words
       (load's and store's), and the late choice comes last
   * - everything else
     - left to the flow's repair at 1111 ps, SLVT allowed

Placement and the tree
----------------------

Two builds were judged. The first (build g1) formed the age test with a
nibble compare against the port. At placement its only failures were the
new port paths, ``rob_head`` and ``core_rst_n`` (through a reset
multiplexer on the head, since removed) to the live bits, -82.3 ps, and
after the tree and its repair::

    Failing setup endpoints: 109, WNS -43.0 ps, TNS -1.5 ns
    SRAM read into cycle 2   u_dispatch  u_slice_predictor   3  -42.9  u_dispatch.group[*] -> u_slice_predictor.word_valid_q[*]
    input ports              rob_head    u_last_store_table 103 -24.5  rob_head[*] -> u_last_store_table.live[*]
    SRAM read into cycle 2   u_dispatch  u_store_set_table   1  -19.6  u_dispatch.group[*] -> u_store_set_table.word_valid_q[*]
    input ports              core_rst_n  u_training          1  -17.9  core_rst_n -> u_training.u_report_capture.violation[*]
    input ports              rpt_data    u_training          1  -12.9  rpt_data[*] -> u_training.u_report_capture.misforward[*]

The second (build g3, the committed RTL) reads the borrow of the age test
from vectors of the head's nibbles indexed by the entry's tag, so that the
port meets only multiplexer data inputs. At placement::

    Failing setup endpoints: 113, WNS -67.8 ps, TNS -4.5 ns
    input ports              rob_head    u_last_store_table 112  -67.8  rob_head[*] -> u_last_store_table.live[*]
    SRAM read into cycle 2   u_dispatch  u_store_set_table   1  -21.7  u_dispatch.group[*] -> u_store_set_table.word_valid_q[*]

Synthesis maps the compare back into a short borrow chain of RVT cells
(OA211, AO21, MAJ), since it sees the port arrive at the start of the cycle.

The cycle-3 loop, the training enables and the SRAM read paths into
the word-valid flops no longer fail. The worst remaining register paths,
dispatch to the word-valid flops of cycle 2, lose 66 to 70 ps to skew:
their launch flops sit behind the dispatch clock gate (372 ps) and the
captures on the register tree (306 ps), with no common clock path below
the port, so the 5% derates count on the whole insertion delay. The tree's
latest sink is 457.6 ps against 369.8 ps in release 1.1.

After the tree and its repair (build g3)::

    Failing setup endpoints: 1, WNS -14.6 ps, TNS -0.0 ns
    input ports              rob_head    u_last_store_table   1  -14.6  rob_head[*] -> u_last_store_table.live[*]

The flow's own report of that stage (``4_cts``): setup -11.6 ps at the slow
corner and +203.1 ps at the fast one, hold +29.6 ps and +14.4 ps, 49,585
cells, 16.5% SLVT (release 1.1: 10.4%). Placed timing is met within 5% of
the period, so the RTL of this build is frozen for release 1.2.

Not run here: hold at 900 MHz on placed databases was read only from the
flow's report; equivalence of the new RTL to its netlist is judged by
sign-off on the layout (its check needs the final database).

At global route (build g3, global-route parasitics)::

    Failing setup endpoints: 1, WNS -1.6 ps, TNS -0.0 ns
    input ports              rob_head    u_last_store_table   1   -1.6  rob_head[*] -> u_last_store_table.live[*]

The flow's report of ``5_1_grt``: setup +2.0 ps at the slow corner, hold
+33.1 ps and +15.0 ps, no overflow (0 of 2,342,620 resources), 50,031 cells,
16.8% SLVT. Detailed routing started from this database.
