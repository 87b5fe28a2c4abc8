========================
Brayer-MSU design review
========================

The Brayer-MSU architecture plan was reviewed before any design work, with
only the Brayer-MSU block implementation specification beside it. Every fault
below was shown with a concrete case and checked against the plan. Rows 1 to
13 are the findings of the design review record, under the same numbers, and
were fixed in the plan before design work started. Rows S1 to S5 are the
cases of a second review of the plan, all of which held, and their fixes are
settled in the Brayer-MSU interface. The fixes of both reviews are carried
into the Brayer-MSU interface and the Brayer-MSU design plan.

The last column gives the test or run that covers each row, with its result.
Bench runs are the testbench runs of ``design.json`` on the RTL at commit
22a2cc2, and all pass under ``signoff`` (lock, design, bench, coverage,
mutants). Murphi runs are those of ``make model`` (Protocol models). The
sign-off run also passes the bench on the synthesized and final netlists
(gatesim, runs eco-2 and route-3).

Design review record
====================

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Every cluster holds 7 credits (56 in all), so a check on the total
       lets a group in. All eight micro-ops carry ``reg_cluster`` 2. With a
       cluster open at one credit, cluster 2 takes eight on seven. Open at
       eight, no cluster is open and the pipeline cannot stall.
     - serious
     - Fallback to the cluster with the most credits, open at 16, and an
       input gate that guarantees an open fallback to every group that can
       reach the guard.
     - Murphi ``pipeline`` (passes, and the weaker gate fails), run
       ``credit_exhaustion`` (passes, with every count at 7)
   * - 2
     - Updating the counts in cycle 3 adds decode, popcount and subtract
       after the final cluster, about 1,490 ps at RVT. Counting a cycle late
       without more margin lets a cluster with 8 credits take eight micro-ops
       from each of two groups.
     - serious
     - Takes registered and subtracted one edge later. The threshold of 16
       covers the group in flight.
     - placed timing at SS in place-1 and cts-1 (the count update is
       outside cycle 3 and the loop meets timing), run ``credit_exhaustion``
       (passes)
   * - 3
     - With 128 entries at RVT the loop is about 1,280 ps of data path, or
       1,380 ps with OCV and setup, against 1,212 ps.
     - serious
     - Only cluster and valid bits in the loop, decode in parallel, one
       set-ID register per read port, guard answers precomputed for every
       choice, only valid bits reset, LVT in the cone.
     - placed timing at SS: +38.4 ps after placement (place-1), +6.9 ps
       after the clock tree (cts-1). Synthesis merges the per-port copies of
       the set-ID register, so the loop met without them.
   * - 4
     - Counts reset to 0 with empty issue queues never see a credit return,
       so ``disp_ready`` stays low. Counts reset to full while a cluster keeps
       its micro-ops would overfill it.
     - serious
     - Counts reset to ``CLUSTER_CREDITS``, ``credit_return`` ignored in
       reset, and ``core_rst_n`` required together with the clusters' reset.
     - run ``core_reset`` (passes)
   * - 5
     - A last-store entry holds store tag 42 and a report squashes from tag
       40. The refetched load, again tag 40, reads tag 42, which aging keeps,
       and waits for a younger micro-op with a forward hint.
     - serious
     - Cycle 4 keeps a prediction only when (load tag - store tag) mod 512
       lies in 1 to 255, and clears it and the hint otherwise.
     - run ``squash_refetch`` (passes). The Murphi ``pipeline`` model leaves
       the age check out.
   * - 6
     - After a squash, load-queue slot 12 goes to another load. A queued
       report for the old load in slot 12 trains the new load's PC.
     - moderate
     - The in-flight entry holds the load's ROB tag and has a valid flop. An
       invalid entry or a tag mismatch drops the update and counts it.
     - run ``training`` (slot reuse with a delayed report), run
       ``core_reset`` (report in the first cycle after reset), Murphi
       ``messages`` (both pass)
   * - 7
     - ``ring_rst_n`` alone in mid-traffic returns the seeds to their
       defaults, so every PC reads another PC's entries. A ring reset during
       a transfer can also change the bundle under the core's capture.
     - moderate
     - A seed change in the core copy clears the tables as core reset does.
       The bundle is loaded only while the handshake is idle and has no
       reset.
     - run ``ring_reset``, Murphi ``messages`` (both pass)
   * - 8
     - With 96 entries and a 7-bit counter wrapping at 128, the 97th new set
       takes ID 96, which has no entry.
     - moderate
     - The set counter wraps at ``LFST_ENTRIES``.
     - run ``training`` at ``LFST_ENTRIES`` 112, which is not a power of
       two, with more new sets than entries (passes)
   * - 9
     - Store Sa of set 5 is in flight in last-store entry 5. A violation
       merges set 9 into set 5 and clears the entry, and the next load of set
       5 passes Sa.
     - moderate
     - Only a new ID from the counter invalidates its entry. A merge keeps
       it.
     - run ``training`` with a merge while a store is in flight (passes),
       Murphi ``pipeline`` (passes)
   * - 10
     - The kit's macro models OR writes and ignore the mask. Merging set 9
       (entry 0x89) into set 5 writes 0x85 over 0x89 and leaves 0x8D, and
       reusing an in-flight slot mixes two PCs.
     - moderate
     - Our own models with overwrite and mask. The Verilog of the kit is not
       compiled, and read data of a disabled cycle is not used.
     - run ``training`` on RTL and, under gatesim, on the synthesized and
       final netlists (pass, eco-2 and route-3)
   * - 11
     - 6,000 scan flops take 2,190 um2 and the smallest allowed cells about
       0.09 um2, so the cells are near 6,000 um2 rather than 4,000, and the
       first outline would start near 61% utilization.
     - moderate
     - Outline of 113 by 170 um until the first synthesis, recomputed from
       it, and the don't-use on ``SDFH`` and ``ICG`` lifted.
     - synth-1 (48,671 cells at 112 entries) and place-2 (outline 116.802
       by 175.230 um at 48.0% starting utilization)
   * - 12
     - A 256-cycle clearing sweep each interval gives N - 2U - 256 groups in
       N cycles, below the required N - 2U.
     - moderate
     - One valid flop per SRAM word, all cleared in one cycle, with no
       sweep.
     - run ``workload`` with a periodic clear (passes). It gives 2,400
       cycles, 2,042 groups and 179 updates, a slack of 0 on the goal.
   * - 13
     - A store with tag 0x040 waits at the head with ``rob_head`` 0x040. A
       rule of "younger than the head" clears its entry and a load of its set
       passes it.
     - minor
     - An entry is live while (tag - ``rob_head``) mod 512 is below 256.
     - run ``training`` with a store held at the ROB head (passes)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The ROB squashes from tag 100 while tags 100 to 139 are in the
       pipeline. With no flush input these groups take up to 40 credits and
       leave east. Clusters that discard them and free no entry never return
       those credits, and a flush of 20 entries in one cycle exceeds the 7
       that the port carries, so credits leak until ``disp_ready`` stays low.
     - serious
     - The interface requires the receivers to discard groups dispatched
       before the squash, and the clusters to return one credit for every
       micro-op sent, discarded and flushed ones included, with any excess
       over seven carried into later cycles. The unit is unchanged.
     - run ``squash_refetch`` (passes). A squash flushes 53 queued entries
       of one cluster in one cycle and discards 40 micro-ops leaving the
       unit. The clusters return every credit at up to seven a cycle, all
       counts come back to 64 and the next 30 groups are taken in 31 cycles.
       A cluster that drops the excess fails it.
   * - S2
     - All counts are 16. Group A sends one micro-op to each cluster and
       group B, still seeing 16, sends eight to cluster 0. Group C sees 15
       everywhere, no cluster is open, and the tied fallback overfills
       cluster 0 by one. Charging every cluster eight per group ahead is safe
       but needs 40 credits, and the plan gave no minimum.
     - serious
     - The gate needs one cluster with ``count - takes_q`` of at least
       16 + 8 per valid group in the dispatch, cycle-1 and cycle-2 registers.
       ``CLUSTER_CREDITS`` must lie in 40 to 120, checked at elaboration.
     - Murphi ``pipeline`` (the weaker gate fails with this case, the rule
       passes), run ``credit_exhaustion`` (passes), elaboration with
       ``CLUSTER_CREDITS`` 32 stops with the check's message
   * - S3
     - The ROB holds tags 5 to 60. Slice 0 reports load 10 and slice 1,
       one cycle later, load 30. The unit sends 10 and then 30, and a ROB
       that sets its tail to the tag revives entries 10 to 29.
     - serious
     - The interface states that ``squash_tag`` may name an already squashed
       micro-op and that the ROB ignores a tag outside its head-to-tail
       range. The unit is unchanged.
     - run ``squash_refetch`` with reports one cycle apart, the younger
       second (passes)
   * - S4
     - A unit that decrements only nonzero hop counts forwards an answered
       frame with hop 0. A write to unit 5 then also writes units 6 to 95,
       and a read of unit 5 returns unit 95's value.
     - serious
     - A 7-bit hop that every unit decrements modulo 128, answered or not,
       so an answered frame leaves with 127. The ring controller expects
       this in a chain of up to 96 units.
     - run ``ring``, in which the ring model of the testbench feeds the
       output of the unit back as the input of the next unit (passes)
   * - S5
     - The synchronized request on the ring side rises at ring edge R1. The
       ring side therefore captures the snapshot at R2. A core reset 2.5 ns
       before R2 clears the core's request, the handshake looks idle and the
       snapshot reloads with reset counters at R2. The ring captures a mix of
       bits, and 0x00FF can read as 0x00A4.
     - moderate
     - The snapshot is not loaded during core reset nor for 32 ``core_clk``
       cycles (four ``ring_clk`` periods) after it.
     - Murphi ``messages``. Run ``core_reset`` passes with a counter read
       across the reset and resets ending at eight phases of ``ring_clk``.
       The Murphi model needs a hold-off of at least 16 cycles.
