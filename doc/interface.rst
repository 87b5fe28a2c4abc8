====================
Brayer-MSU interface
====================

Brayer-MSU (module ``brayer_msu``) sits between rename and the eight execution
clusters of the core. Every ``core_clk`` cycle it can take one group of eight
micro-ops from rename, predict for each load the store it depends on, choose a
cluster for every micro-op and send the group east five cycles later.
Ordering violations and misforwards reported by the eight load-store slices
train its tables and produce squash requests for the ROB. A register ring on
``ring_clk`` holds the hash seeds, the clearing interval, the enables and read
access to the event counters.

The store-set scheme, steering a load to the cluster of its predicted store with
the tag of that store, and per-PC clearing after a misforward are taken from
the paper *Memory Dependence Steering and Speculative Forwarding*. The
behaviour at every port and ring register is specified here. Internal
registers and tables are described only where the port behaviour depends on
them.

Parameters
==========

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - parameter
     - value
     - use
   * - ``LFST_ENTRIES``
     - 112
     - entries of the last-store table and number of store-set IDs. Values
       from 64 to 128 are accepted, and 112 brings the first synthesis
       closest to 48,000 cells (run record synth-1). A set ID is
       ``$clog2(LFST_ENTRIES)`` bits, carried in a 7-bit field.
   * - ``CLUSTER_CREDITS``
     - 64
     - issue-queue entries of each cluster, and the reset value of each
       credit count. Elaboration stops unless
       40 <= ``CLUSTER_CREDITS`` <= 120 (see `Credit guard and input gate`_).

Counters are 16 bits and saturate at 0xFFFF. Credit counts are 7 bits.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 13 56

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 800 MHz or 900 MHz (see Speed grades)
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - synchronous reset of the core domain, active low
   * - ``disp_valid``
     - in
     - 1
     - core_clk
     - rename offers a group on ``disp_uop``
   * - ``disp_ready``
     - out
     - 1
     - core_clk
     - the unit takes a group at the next edge (register)
   * - ``disp_uop``
     - in
     - 512
     - core_clk
     - group of eight dispatch micro-ops, micro-op k in bits 64k+63:64k
   * - ``rob_head``
     - in
     - 9
     - core_clk
     - ROB tag of the oldest micro-op in the ROB, or of the next one to be
       allocated when the ROB is empty. Sampled at every edge.
   * - ``squash_valid``
     - out
     - 1
     - core_clk
     - squash request (register)
   * - ``squash_tag``
     - out
     - 9
     - core_clk
     - ROB tag from which to squash, inclusive (register)
   * - ``steer_valid``
     - out
     - 1
     - core_clk
     - a steered group is on ``steer_uop`` (register)
   * - ``steer_uop``
     - out
     - 640
     - core_clk
     - group of eight steered micro-ops, micro-op k in bits 80k+79:80k
       (register)
   * - ``rpt_valid``
     - in
     - 8
     - core_clk
     - bit k: slice k presents a report
   * - ``rpt_data``
     - in
     - 256
     - core_clk
     - slice reports, slice k in bits 32k+31:32k
   * - ``credit_return``
     - in
     - 24
     - core_clk
     - credits returned by cluster k, 0 to 7, in bits 3k+2:3k
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring_clk
     - synchronous reset of the ring domain, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - a frame is on ``ring_in_data``
   * - ``ring_in_data``
     - in
     - 32
     - ring_clk
     - ring frame from the previous unit or the ring controller
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - a frame is on ``ring_out_data`` (register)
   * - ``ring_out_data``
     - out
     - 32
     - ring_clk
     - ring frame to the next unit (register)
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate. Held 0 in
       functional operation.
   * - ``scan_in``
     - in
     - 9
     - both
     - chain inputs. Chains 0 to 7 are on ``core_clk`` and chain 8 on
       ``ring_clk``. Connected when the chains are stitched after placement.
   * - ``scan_out``
     - out
     - 9
     - both
     - chain outputs, numbered as ``scan_in``. Tied to 0 in RTL.

Every core input except ``core_rst_n`` goes into a register before any logic
uses it. On the ring side the frame is decoded straight from ``ring_in_valid``
and ``ring_in_data`` into the ring output register (see `Frame handling`_).
``scan_en`` drives the clock gates directly. All outputs come straight from
registers.

Transfers
---------

A transfer on a ``core_clk`` port takes place at a rising edge of ``core_clk``
at which ``core_rst_n`` is sampled high and the valid of that port is high.
For the dispatch port ``disp_ready`` must also be high. At an edge at which
``core_rst_n`` is sampled low all core inputs are ignored, including a group
offered while ``disp_ready`` still shows 1. ``rob_head`` and ``credit_return``
have no valid and are taken at every edge at which ``core_rst_n`` is sampled
high. The same rule holds for ``ring_in`` on ``ring_clk`` with ``ring_rst_n``.

Below, "edge e" is a rising edge of ``core_clk`` and "the cycle after edge e"
is the cycle that starts at edge e, in which the registers written at edge e
drive the outputs.

Three output registers hold their data between transfers.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - register
     - loads
     - reset
   * - ``steer_uop``
     - when a valid group enters the output register at an edge at which
       ``core_rst_n`` is sampled high. It holds the last group sent while
       ``steer_valid`` is 0.
     - none. It is unknown until the first group leaves.
   * - ``squash_tag``
     - with every squash request. It holds its last value while
       ``squash_valid`` is 0.
     - 0 by core reset
   * - ``ring_out_data``
     - when a frame is taken (``ring_in_valid`` high at an edge at which
       ``ring_rst_n`` is sampled high). It holds otherwise.
     - none. It is unknown until the first frame leaves.

Formats
=======

Dispatch micro-op
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - 0
     - ``valid``
     - micro-op present
   * - 2:1
     - ``kind``
     - 0 other, 1 load, 2 store, 3 reserved (handled as other)
   * - 11:3
     - ``rob_tag``
     - ROB index (bits 7:0) and wrap bit (bit 8)
   * - 18:12
     - ``lsq_slot``
     - load-queue slot of a load, store-queue slot of a store
   * - 21:19
     - ``reg_cluster``
     - cluster chosen upstream from register dependences
   * - 35:22
     - ``pc``
     - PC bits 15:2
   * - 63:36
     - ``payload``
     - carried unchanged

Steered micro-op
----------------

Bits 63:0 are the dispatch micro-op unchanged.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - 66:64
     - ``cluster``
     - cluster that receives the micro-op
   * - 67
     - ``pred_valid``
     - the load has a predicted store
   * - 76:68
     - ``pred_tag``
     - ROB tag of the predicted store, 0 when ``pred_valid`` is 0
   * - 77
     - ``fwd``
     - forward hint
   * - 79:78
     - ``source``
     - 0 register hint, 1 store set, 2 slice predictor, 3 credit fallback

A micro-op with ``valid`` 0 leaves with its 64 bits unchanged and bits 79:64
all zero, and takes no credit. Stores and other micro-ops always leave with
``pred_valid``, ``pred_tag`` and ``fwd`` at 0.

Slice report
------------

The reporting slice is the port index k (0 to 7), which is also a cluster
number.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - 1:0
     - ``kind``
     - 0 none, 1 violation, 2 misforward, 3 reserved
   * - 8:2
     - ``lsq_slot``
     - load-queue slot of the load
   * - 17:9
     - ``rob_tag``
     - ROB tag of the load
   * - 31:18
     - ``store_pc``
     - PC bits 15:2 of the store

A report with ``rpt_valid`` high and kind 0 or 3 is ignored entirely. It
causes no squash, no count and no update.

Credit return
-------------

``credit_return[3k+2:3k]`` is the number of credits, 0 to 7, that cluster k
returns in the cycle. One credit comes back for every micro-op that the unit
sent to the cluster (see `Obligations of the environment`_).

Ring frame
----------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - meaning
   * - 31:25
     - ``hop``
     - number of units still to pass before the addressed one
   * - 24
     - ``write``
     - 1 write, 0 read
   * - 23:16
     - ``address``
     - register address
   * - 15:0
     - ``data``
     - write data, or read data once answered

Pipeline
========

Edges are numbered from the acceptance edge a, at which ``disp_valid`` and
``disp_ready`` are sampled high. Because nothing inside the pipeline stalls,
``steer_valid`` is high in the cycle after edge a+5 for each accepted group,
and at no other time.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - register written
   * - a
     - dispatch register (eight micro-ops and the group valid)
   * - a+1
     - cycle-1 register with the memory slots and hashes. The SRAM copies and
       the word-valid flops sample their addresses.
   * - a+2
     - cycle-2 register with the set-ID valid and set ID, and the slice valid
       and slice, of each memory slot
   * - a+3
     - cycle-3 register with the cluster, source and predicted store of each
       micro-op. The last-store table is written and the credit takes of the
       group are registered.
   * - a+4
     - cycle-4 register with the assembled 80-bit micro-ops after the age
       check. The in-flight load table is written.
   * - a+5
     - output register (``steer_valid`` and ``steer_uop``)

Bits 63:0 of every micro-op travel beside the pipeline in a delay line and are
not changed.

Memory slots
------------

The first four micro-ops of a group, taken in position order 0 to 7, that are
valid and of kind load or store get memory slots 0 to 3 in that order. Slot k
reads copy k of the store-set ID table and copy k of the slice predictor. A
fifth or later load or store of the group gets no slot. It is steered as kind
other, gets no prediction and writes neither the last-store table nor the
in-flight load table.

Hashes
------

Both tables are indexed by hashes of the 14-bit ``pc`` field with a seed from
the ring.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - table
     - index
     - word and entry
   * - store-set ID table
     - ``i = pc[9:0] ^ {6'b0, pc[13:10]} ^ ssit_seed[9:0]``
     - word ``i[9:2]``, entry ``i[1:0]``. Entry e is bits 8e+7:8e of the
       32-bit word, with bit 8e+7 valid and bits 8e+6:8e the set ID.
   * - slice predictor
     - ``i = pc[10:0] ^ {7'b0, pc[13:11]} ^ sp_seed[10:0]``
     - word ``i[10:3]``, entry ``i[2:0]``. Entry e is bits 4e+3:4e, with
       bit 4e+3 valid and bits 4e+2:4e the slice.

For example ``pc`` 0x2ABC with both seeds 0 gives store-set ID table index
0x2B6 (word 0xAD, entry 2) and slice predictor index 0x2B9 (word 0x57,
entry 1).

Word-valid flops
----------------

Each table has one valid flop per 32-bit word (256 per table), shared by its
four copies and sampled at the same edge as the SRAM address (a+1). A word
whose flop is 0 reads as four (or eight) invalid entries, whatever the SRAM
holds. A training write sets the flop of the word. Core reset and a seed change
clear the flops of both tables, and the periodic clear those of the store-set
ID table. A clear at edge e is seen by lookups whose SRAM edge a+1 is e+1 or
later. A lookup that samples at edge e sees the flops as they were before
the clear.

Steering
========

Lookup rules
------------

In cycle 2 each memory slot k gets the set ID ``s_k`` of its store-set ID
entry, valid when the entry is valid and prediction is enabled, and the slice
of its slice predictor entry, valid when the entry is valid and the slice
predictor is enabled. Both enables are sampled at edge a+1, together with the
seeds that form the SRAM addresses. The set ID of an invalid entry and the
slice of an invalid entry read as 0, which shows only in the in-flight table.
A set ID of ``LFST_ENTRIES`` or more never occurs in a valid entry.

In cycle 3 the last-store table is read at ``s_k`` for every slot with a valid
set ID. Its entry holds ``{valid, tag[8:0], cluster[2:0]}`` for the youngest
dispatched store of the set. An entry is live when it is valid and
``(tag - rob_head_q) mod 512 < 256``, where ``rob_head_q`` is ``rob_head`` as
sampled at the previous edge. Only a live entry is used.

For slot k, the earlier same-set store is the latest slot j < k that holds a
store with a valid set ID equal to ``s_k``.

Steering priority
-----------------

Store sets come first, then the slice predictor for loads, then the register
hint. Each valid micro-op first gets a chosen cluster and a source:

#. A store whose set has an earlier store in the group takes the final
   cluster of the first store of its set in the group, source 1. All stores
   of one set in one group thus go to one cluster.
#. A store with a valid set ID and no earlier same-set store takes the
   cluster of the live last-store entry of its set, source 1. Without a live
   entry it takes ``reg_cluster``, source 0.
#. A load with an earlier same-set store j predicts store j. Its predicted
   store is j's tag and j's final cluster, and it chooses that cluster,
   source 1.
#. A load with a valid set ID, no earlier same-set store and a live
   last-store entry predicts that entry's store. Its predicted store is the
   entry's tag and cluster, and it chooses that cluster, source 1.
#. A load in a memory slot with no predicted store takes its slice predictor
   slice when that is valid, source 2.
#. All other valid micro-ops take ``reg_cluster``, source 0. This covers
   other and reserved kinds, loads and stores without a memory slot, and
   loads and stores that none of the rules above steer.

The credit guard then gives the final cluster. When the chosen cluster is
open the micro-op goes there. Otherwise it goes to the fallback cluster and
its source becomes 3. A load keeps its predicted store when the guard moves
it. Because the fallback cluster is always open, the later stores of the first
rule, which choose the final cluster of the first store, always keep source 1.

Last-store table
----------------

At edge a+3, for every set with stores in the group, the last such store
(highest memory slot) writes ``{1, rob_tag, final cluster}`` into the set's
entry. The next group reads the written entry in its cycle 3, one cycle
later. At each edge the valid bit of any entry that is not live is cleared.
Only the valid bits are reset.

With prediction disabled, all set IDs are treated as invalid. No micro-op is
then steered by a store set, no load predicts a store and the last-store table
is not written.

Credit guard and input gate
===========================

Counts
------

The unit keeps a 7-bit credit count per cluster, reset to
``CLUSTER_CREDITS``. ``credit_return`` is registered (``ret_q``). The takes of
a group, the number of its valid micro-ops whose final cluster is c, are
registered at a+3 (``takes_q``). At every edge

``count[c] <= min(127, count[c] - takes_q[c] + ret_q[c])``

The takes of a group therefore come off the count one edge after the group
passes the guard.

Guard
-----

Cluster c is open when ``count[c] >= 16``. The fallback cluster is the
cluster with the largest count, the lowest index on a tie. Both use the count
register as it stands in cycle 3. The threshold 16 covers the previous group,
whose takes are still in ``takes_q``, and a whole group of eight from this
one.

Input gate
----------

``disp_ready`` is a register. At every edge at which ``core_rst_n`` is sampled
high

``disp_ready <= !hold_ready && max over c of max(0, count[c] - takes_q[c]) >= 16 + 8n``

where n (0 to 3) is the number of valid groups in the dispatch, cycle-1 and
cycle-2 registers before the edge, and ``hold_ready`` is the training bubble
(see `Update sequencer`_).

The threshold follows from the pipeline. Let the value be written at edge
e-1, so that a group G can be taken at edge e. G is at the guard in the cycle
after edge e+2 and sees the counts written at edge e+2. The term
``count - takes_q`` before edge e-1 is the count after edge e-1 less any
returns. The groups in the cycle-2, cycle-1 and dispatch registers before edge
e-1 have their takes subtracted at edges e, e+1 and e+2. Each can send all
eight micro-ops to one cluster. Even then the cluster that met the gate
still holds at least 16 credits when G is at the guard. Because that cluster
is open, the fallback, which has at least as many credits, is open too. The
group taken at edge e-1 is the one whose takes are still in ``takes_q`` when
G is at the guard, and the threshold of 16 covers it. The guard therefore
never sends a cluster more micro-ops than it has credits and never meets a
group without an open destination.

With three groups always ahead at full rate, one cluster needs 16 + 24 = 40
credits for ``disp_ready`` to stay high. That is the minimum of
``CLUSTER_CREDITS``. The maximum, 120, leaves room for seven excess credits
below the saturation of the count at 127.

Result stage
============

Age check
---------

In cycle 4 a load keeps its prediction only when
``(rob_tag - pred_tag) mod 512`` lies in 1 to 255, that is when the predicted
store is older than the load. Otherwise ``pred_valid``, ``pred_tag`` and
``fwd`` are cleared, and ``cluster`` and ``source`` are kept. This removes
the tag of a squashed store that rename has since given to a younger
micro-op.

Forward hint
------------

``fwd`` is 1 when forwarding is enabled, the load still has a predicted store
after the age check, and its final cluster is the cluster of the predicted
store. A load moved away from that cluster loses the hint, because the local
forward buffer sits in the slice of the store.

The predicted store tag is a hint. It can name a store that has retired, has
been squashed, or was never the load's producer. The receivers must use it
only to schedule and forward speculatively, and must verify every forwarded
value.

In-flight load table
--------------------

At a+4 every load that has a memory slot writes its entry into bank
``lsq_slot[1:0]``, row ``lsq_slot[6:2]``, and sets the slot's entry-valid
flop. The entry holds the values sent east.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - bits
     - field
   * - 8:0
     - load ``rob_tag``
   * - 22:9
     - load ``pc``
   * - 31:23
     - ``pred_tag``
   * - 32
     - ``pred_valid``
   * - 33
     - set-ID valid
   * - 40:34
     - set ID
   * - 43:41
     - final cluster
   * - 44
     - ``fwd``

Bit 45 of the 46-bit row is not written. Core reset and a seed change clear
all entry-valid flops.

Training
========

Reports
-------

Reports are registered at the edge that takes them (edge r). Each valid
report of kind violation or misforward is counted in the violation or
misforward counter, asks for a squash from its load, and, when training is
enabled, queues an update. The counters add the number of such reports in the
cycle and saturate.

Squash merge
------------

At edge r+1 the oldest load tag among the reports taken at edge r is written
to ``squash_tag`` and ``squash_valid`` is set. Age is
``(rob_tag - rob_head_q) mod 512``. The smallest age is the oldest, and a tie
goes to the lower slice. All reports of one cycle are merged into one request.
``squash_valid`` thus carries at most one request a cycle and stays high
for one cycle per request. Reports taken in successive cycles give requests in
successive cycles, even when a later one names a micro-op that an earlier
request has already squashed.

Update queue
------------

The queue holds 16 updates in order, each ``{slice, kind, lsq_slot,
rob_tag, store_pc}``. Updates of the reports taken at edge r are written at
edge r+1, lower-numbered slices first, into the entries that were free before
that edge. An entry popped at edge r+1 does not make room at that edge.
Updates that find no free entry are dropped and counted in the queue-full
counter. Their squash still goes out.

Update sequencer
----------------

The sequencer handles one update at a time in the states below, one cycle
each. The table gives the edge that ends each state when the report is taken
at edge r into an empty queue with the sequencer in IDLE.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - state
     - ends at
     - action
   * - IDLE
     - r+2
     - head of the queue popped when the queue is not empty, next state
       ENTRY_READ. Otherwise the sequencer stays in IDLE.
   * - ENTRY_READ
     - r+3
     - in-flight entry of the update's ``lsq_slot`` and its entry-valid flop
       read at the ending edge
   * - ENTRY_CHECK
     - r+4
     - when the entry is invalid or its ``rob_tag`` differs from the
       update's, the update is dropped, counted in the stale counter, and
       the sequencer returns to IDLE. Otherwise it goes to H1.
   * - H1
     - t = r+5
     - ``hold_ready`` high, ``disp_ready`` written 0 at t
   * - H2
     - t+1
     - ``hold_ready`` high, ``disp_ready`` written 0 at t+1
   * - RD
     - t+2
     - store-set ID table copy 0 read at the load's word, copy 1 at the
       store's word, slice predictor copy 0 at the load's word, each with
       its word-valid flop, hashed with the seeds of the core copy in this
       cycle
   * - WR
     - t+3
     - at most one store-set ID word written into all four copies, and the
       load's slice predictor word into all four copies. Both set their
       word-valid flops.
   * - INV
     - t+4
     - last-store entry of a new set ID invalidated, and the set counter
       steps. Next state H1 when a second pass follows. Otherwise the head
       of the queue is popped as in IDLE, or the sequencer goes to IDLE when
       the queue is empty.

``hold_ready`` is a register that is high exactly in H1 and H2. No group is
taken at edges t+1 and t+2. The tables are then free at t+2 and t+3, and
no group writes the last-store table at t+4. Groups taken at edge t or earlier
keep the lookups of the old tables. The first group taken at edge t+3 or
later sees the whole update. A word whose flop was 0 at RD is written with
all its other entries 0. Each pass through H1 and H2 is one training update
(a bubble).

Queued updates that pass their check run one every 7 cycles, from
ENTRY_READ to INV. After a stale drop the next pop is in the IDLE cycle that
follows ENTRY_CHECK. A second pass goes from INV straight to H1, with no new
entry read or check, so its H1 ends at t+5.

Store-set rules
---------------

For a violation, L is the load's store-set ID entry and S the store's, after
word-valid masking. L and S may lie in one word, and may be one entry.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - L and S
     - write
   * - neither valid
     - new set ID X from the set counter, which becomes
       ``(X + 1) mod LFST_ENTRIES`` at the INV edge. L is written with X, and
       S too when it is in the same word. Last-store entry X is invalidated
       at INV.
   * - only L valid, ID a
     - S written with a
   * - only S valid, ID b
     - L written with b
   * - both valid, equal
     - no store-set write
   * - both valid, different
     - merge into the lower ID. The entry holding the higher ID is written
       with the lower one. No last-store entry is invalidated.

When neither is valid and S lies in another word, the update runs a second
pass (see `Update sequencer`_), which is a second bubble and a second training
update. It normally finds L valid and writes S. A clear between the passes
can leave both entries invalid again. The second pass then takes another new
set ID for L and is followed by a further pass on the same rule. The number
of passes is bounded only by the clears. The set counter resets to 0
on core reset and is not changed by any clear.

Misforward rule
---------------

For a misforward, L is written invalid (valid 0, set ID 0) when it was valid,
which removes the load's PC from its set. S is not read for a change. When L
was already invalid there is no store-set write.

Slice predictor training
------------------------

For both kinds the load's slice predictor entry is written
``{1, reporting slice}``.

Periodic clear and configuration
================================

Periodic clear
--------------

A timer counts ``core_clk`` cycles. It is 0 in the cycle after the last edge
at which ``core_rst_n`` is sampled low, and again in the cycle after the edge
that follows a change of the core copy of ``clear_interval``. With
``clear_interval`` N other than 0, the timer counts up to N x 256 - 1. A
one-cycle clear pulse then clears all store-set ID word-valid flops and all
last-store valid bits at the edge that ends that cycle, and the timer restarts
from 0.
With the default N of 256 and no change of the core copy, the clears fall at
edges e1 - 1 + k x 65,536, where e1 is the first edge at which ``core_rst_n``
was sampled high and k = 1, 2 and so on. Whether a clear falls at the edge
that follows a change is free. A clear costs no input cycle. With N = 0 there
is no periodic clear.

Seed change
-----------

When the core copy of ``ssit_seed`` or ``sp_seed`` changes in any of its 16
bits at edge c, a clear pulse is registered at that same edge. The pulse is
high in the first cycle with the new seeds, and the state that core reset
clears in the tables is cleared at edge c+1, which ends that cycle. This
state consists of the word-valid flops of both tables, the in-flight
entry-valid flops and the last-store valid bits. Lookups with SRAM edge a+1 at
c or earlier use the old seed. The lookup with SRAM edge c+1 uses the new seed
with the table state before the clear, and can therefore return another PC's
entry. Lookups with SRAM edge c+2 or later use the new seed on the cleared
tables.

Sampling points
---------------

The settings are sampled from the core copy at these points.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - setting
     - sampled
   * - ``ssit_seed``, ``sp_seed``, prediction and slice predictor enables
     - at the lookup edge a+1 of each group, and for training in the RD
       cycle (seeds only)
   * - forwarding enable
     - in cycle 4, for the ``fwd`` bit written at a+4
   * - training enable
     - at edge r+1, when the updates of the reports taken at r are queued.
       It does not affect updates already queued.

A group in flight when the forwarding enable changes can thus see the
old prediction enable and the new forwarding enable.

Throughput
==========

The throughput is one group a cycle, less two input cycles per training
update, and each bubble counts as one update. The unit takes a group in every
cycle in which rename offers one, except in the two input cycles of each
bubble and while the input gate holds ``disp_ready`` low. A dropped update
costs no cycle, and neither does a clear. Over a run with ``disp_valid`` high
throughout and the gate open, the numbers of cycles, accepted groups and
training updates therefore satisfy ``groups + 2 x updates >= cycles``, which
is 6.4 G micro-ops/s at full rate. With three groups ahead the gate stays open
while some cluster has at least 40 credits. With ``CLUSTER_CREDITS`` at 64,
full rate then needs one cluster with no more than 24 credits outstanding.

Speed grades
============

The chip locks its core clocks to one eighth of the memory data rate, so
one layout of the unit serves two grades: 800 MHz at 6,400 MT/s and 900 MHz
at 7,200 MT/s. Function, cycle behaviour, macros, outline and pins are the
same at both. The logic outside the unit is the same too, so the port
budgets stay in picoseconds and do not shrink with the period.

.. list-table::
   :header-rows: 1

   * - target
     - 800 MHz
     - 900 MHz
   * - ``core_clk`` period
     - 1250 ps
     - 1111 ps (10/9 ns, rounded down)
   * - setup and hold uncertainty
     - 38 ps and 8 ps
     - 38 ps and 8 ps
   * - west inputs, west outputs
     - 500 ps, 560 ps
     - 500 ps, 560 ps
   * - east outputs, north inputs
     - 680 ps, 625 ps
     - 680 ps, 625 ps
   * - ring ports on ``ring_clk`` (100 MHz), scan shift (100 MHz)
     - 4 ns
     - 4 ns
   * - bound on the crossings (``set_max_delay``)
     - 1250 ps
     - 1111 ps
   * - latency, west input register to east output register
     - five cycles
     - five cycles

At both grades setup and hold are met at SS (0.63 V, 100 C) with 5% OCV on
the extracted layout, and hold also at FF. Every other target holds at both:
signal slew at most 320 ps at SS and FF, clock slew, skew under 80 ps,
SLVT at most 25% of cells, static IR drop under 3% on each rail, the clock
trunk on M6 and M7 with the leaves on M2 to M5, no wire on the reserved
tracks, padding, a buffer at every switching port, DRC and LVS, and hand-off
views that read back. Power on the workload is given at TT for both grades.
The constraints take the grade from ``MSU_GRADE`` (800 by default), and the
layout is built at 900.

Register ring
=============

Frame handling
--------------

The ring node has one register stage. ``ring_in_valid`` and
``ring_in_data`` are not registered separately. The hop test, the read
multiplexer and the hop decrement work on the port values, and the result is
captured in the ``ring_out`` register at the ring_clk edge that takes the
frame. The frame is then on ``ring_out`` in the cycle after that edge,
with ``hop = (hop - 1) mod 128``, whether this unit answered it or not. The
input delay of 4 ns leaves 6 ns of the ring_clk period for this path. A frame
whose ``hop`` is 0 on arrival is for this unit.

* A write to a writable register updates the register at that edge, and the
  frame leaves with its data unchanged.
* A read leaves with ``data`` replaced by the value of the register before
  that edge, or 0 for an unknown address.

Writes to read-only or unknown addresses are ignored. An answered frame leaves
with ``hop`` 127, and in a chain of fewer than 128 units no frame is answered
twice.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 50 14 26

   * - address
     - register
     - reset
     - access
   * - 0x00
     - ``ssit_seed[15:0]``, bits 9:0 used by the hash
     - 0x0000
     - read and write
   * - 0x01
     - ``sp_seed[15:0]``, bits 10:0 used by the hash
     - 0x0000
     - read and write
   * - 0x02
     - ``clear_interval[15:0]`` in units of 256 core cycles, 0 for none
     - 0x0100
     - read and write
   * - 0x03
     - ``enables[3:0]``: bit 0 prediction, bit 1 forwarding, bit 2 slice
       predictor, bit 3 training
     - 0x000F
     - read and write, bits 15:4 read 0
   * - 0x10
     - violations
     - 0x0000
     - read only
   * - 0x11
     - misforwards
     - 0x0000
     - read only
   * - 0x12
     - updates dropped, queue full
     - 0x0000
     - read only
   * - 0x13
     - updates dropped, stale in-flight entry
     - 0x0000
     - read only

The four counters count in the core domain and are reset by core reset. An
event is counted at the edge given for it in this specification or up to two
edges later. A read returns a snapshot copy held in the ring domain, which
ring reset sets to 0.

Crossings
---------

The configuration (seeds, interval and enables, 52 bits) crosses to
``core_clk`` as a held bundle under a request and acknowledge handshake, each
through a two-flop synchronizer. The ring side loads the bundle only while
the handshake is idle and then raises the request. The core side takes a
copy when it sees the request with its acknowledge low, and the handshake
repeats continuously. The core copy changes at most once in four ``ring_clk``
cycles, and a value that a later write replaces within that time may never
reach it. The counters cross the other way as a 64-bit snapshot
under the same handshake. Neither the bundle nor the snapshot has a reset.
A reset on the sending side thus cannot change them while the receiver
captures them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - transfer
     - bound
   * - ring write to the core copy
     - within 16 ``ring_clk`` cycles after the edge that took the frame
   * - counter read
     - returns a value that the counter held within the 16 ``ring_clk``
       cycles before the edge that took the frame

The bounds hold while neither domain is in reset. The core edge at which a
ring write takes effect is not fixed inside its bound. A testbench that checks
predictions exactly must therefore allow every core edge in that window, with
one edge for all groups.

Resets
======

Each reset is synchronous to its clock and acts at every edge at which it is
sampled low, and one such edge is enough. Either domain can be reset
while the other runs. No port accepts a transfer while the logic behind it is
in reset. The first cycle after a reset is the cycle after the first edge at
which the reset is sampled high (edge e1 for ``core_rst_n``, r1 for
``ring_rst_n``).

Core reset
----------

A core reset empties the pipeline (groups in it never leave), resets the
credit counts to ``CLUSTER_CREDITS`` and clears the registered takes and
returns. It empties the update queue and returns the sequencer and clear
timer to their start. It clears the word-valid flops, the in-flight
entry-valid flops and the last-store valid bits, resets the set counter and
the four counters to 0, and sets the core copy of the configuration to the
register defaults. The ring values then arrive through the handshake within
the crossing bound, and a seed that differs from the default clears the
tables once more. The counter snapshot is not loaded during the reset nor for
32 ``core_clk`` cycles after it ends, to avoid changing it under a ring
capture in progress.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - port
     - while ``core_rst_n`` is sampled low
     - first cycle after core reset
   * - ``disp_valid``, ``disp_uop``
     - ignored
     - ``disp_ready`` is 1, so a group offered in this cycle is taken at
       edge e1+1
   * - ``disp_ready``
     - 0 from the first reset edge on
     - 1
   * - ``rob_head``
     - ignored
     - sampled from edge e1 on
   * - ``squash_valid``, ``squash_tag``
     - 0 from the first reset edge on
     - 0. A report taken at e1 gives a request in the cycle after e1+1.
   * - ``steer_valid``, ``steer_uop``
     - ``steer_valid`` 0 from the first reset edge on, ``steer_uop`` holds
     - ``steer_valid`` 0 until five edges after the first accepted group
   * - ``rpt_valid``, ``rpt_data``
     - ignored
     - a report presented at edge e1 is taken
   * - ``credit_return``
     - ignored
     - credits presented at edge e1 are taken
   * - ring ports
     - unaffected. Writes update the ring registers. Counter reads return the
       last snapshot taken before the reset.
     - unaffected. Counter reads show post-reset values within 16
       ``ring_clk`` cycles after core reset ends.

Ring reset
----------

A ring reset sets the ring registers to their defaults, clears
``ring_out_valid``, sets the snapshot copy to 0 and returns the ring side of
both handshakes to idle. Frames in the ring register are lost. The core side
keeps running with its current copy of the configuration until the defaults
arrive, within 16 ``ring_clk`` cycles after the ring reset ends. A default
seed that differs from the core copy then clears the tables as a seed change.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - port
     - while ``ring_rst_n`` is sampled low
     - first cycle after ring reset
   * - ``ring_in_valid``, ``ring_in_data``
     - ignored
     - a frame presented at edge r1 is taken, and so is one offered in the
       cycle after r1
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_out_valid`` 0 from the first reset edge on, ``ring_out_data``
       holds
     - ``ring_out_valid`` 0. A frame taken at r1 is on ``ring_out`` in the
       cycle after r1.
   * - core ports
     - unaffected
     - unaffected, apart from the configuration arriving as above

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - requests
     - outcome
   * - two reports for one load in one cycle
     - both are counted and both queue updates in slice order. One squash
       request goes out. Both updates pass their check, so the slice
       predictor entry ends with the higher slice.
   * - reports for several loads in one cycle
     - one squash request for the oldest load
   * - a queued update whose load was squashed, when a refetched load takes
       the same ``lsq_slot`` and ``rob_tag`` before the update runs
     - the check passes and the update trains the refetched load's PC. The
       check cannot tell the two loads apart, and this costs prediction
       accuracy only, because every prediction is a hint. The same holds
       when a tag wraps while an update waits.
   * - reports in successive cycles, younger second
     - one request per cycle, the second naming an already squashed micro-op
   * - training update and lookup on one word
     - never at one edge. Groups taken up to edge t use the old word and
       groups taken from edge t+3 the new one.
   * - last-store write and read of one entry
     - a group reads the value written by the previous group at the edge
       before its cycle 3. Earlier stores in the same group reach its loads
       through the set match, not through the table.
   * - last-store write and aging of one entry
     - the write wins
   * - clear and training write on one word or entry at one edge
     - the clear wins and the word or entry stays invalid
   * - clear at the RD edge of an update
     - RD sees the word as before the clear, and WR at the next edge writes
       the whole word as read and modified and sets its flop
   * - last-store or in-flight table write of a group and a clear at one edge
     - the clear wins
   * - new set ID while stores of an old set with that ID are in flight
     - groups taken up to edge t write the last-store table by t+3, and the
       invalidation at t+4 removes their entry, so the new set starts empty
   * - merge while a store of the kept set is in flight
     - the kept set's last-store entry stays, and the next load of the merged
       set waits for that store
   * - merge while a store of the dropped set is in flight
     - that store writes the dropped ID's entry. Later loads of the merged set
       do not see it, which costs a prediction and nothing else.
   * - set ID reused after ``LFST_ENTRIES`` new sets
     - a reused ID can join old members that no clear has removed yet. This
       gives wrong hints, never a wrong result.
   * - seed write during traffic
     - as in `Seed change`_, with the edge c free inside the crossing bound
   * - two loads of one group in one in-flight bank
     - the load in the lower memory slot is written. The other is not, and
       its slot's entry-valid flop is cleared, so a report for it is dropped
       as stale.
   * - two loads of one group with the same ``lsq_slot``
     - the first load is written and sets the entry-valid flop, which wins
       over the clear from the second, so the flop stays 1
   * - training read and lookup write of one in-flight row at one edge
     - the read returns the old entry and the old entry-valid flop
   * - queue push and pop at one edge
     - both happen. The popped entry frees no room for that edge's pushes.
   * - credit return and takes at one edge
     - both apply to the count
   * - periodic clear and seed-change clear at one edge
     - both clear, and the union of their state is cleared

Obligations of the environment
==============================

* ``core_rst_n`` is asserted together with the reset of the clusters, so that
  no cluster holds micro-ops or owes credits across a core reset.
* Rename puts at most four loads or stores in one group, and allocates
  load-queue slots in order, one after the other modulo 128. The loads of one
  group then fall into different in-flight banks.
* The ROB ignores a ``squash_tag`` outside its current head-to-tail range. A
  later request may name a micro-op that an earlier one has already squashed.
* The unit has no flush input, so groups in its pipeline at a squash still
  leave east. The receivers discard the micro-ops of groups dispatched before
  the squash. The clusters still return one credit for every micro-op sent to
  them, discarded and flushed ones included, and carry any excess over seven
  into later cycles.
* A slice reports only loads that this unit sent, with their ``lsq_slot`` and
  ``rob_tag`` as dispatched.
* The ring controller sees every frame come back with its ``hop`` decremented
  once by each unit, answered or not. A chain holds at most 96 units, and
  the controller addresses unit k (counted from 0 at its output) with ``hop``
  k. From a chain of N units the frame comes back with ``hop``
  (k - N) mod 128.
* ``scan_en`` is 0 in functional operation.
* ``core_clk`` and ``ring_clk`` run continuously in functional operation.
* The ROB does not retire a load that a slice has reported until the squash
  request that covers it has been taken. The request for a report taken at
  edge r is on ``squash_valid`` in the cycle after edge r+1. Otherwise
  ``squash_tag`` would name a retired micro-op, the ROB would ignore it, and
  the violating load would commit.
