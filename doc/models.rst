Protocol models
===============

We check the message protocol and the steering pipeline with two small Murphi
models in ``model/``, run by rumur. Each model file contains two parts that
share no state, selected by the constant ``PART``, and ``make model``
therefore builds four verifiers. The make rules (``model/model.mk``) generate
C with rumur, compile it with ``cc -O2 -mcx16 -std=c11`` on four threads, and
fail on any error, on a missing tool or on a run longer than five minutes.
Outputs go to ``build/model/``.

Every model runs at the smallest size at which requests collide. Idle fields
(an empty stage, an update with no bubble, a read value outside its cycle)
are left undefined to avoid multiplying the states with stale values.

Message model
-------------

``model/messages.m`` has one rule per clock edge. The core edge takes
nondeterministic inputs (reports from each slice, a dispatched load, a
commit, ``core_rst_n``), and the ring edge takes ``ring_rst_n`` and a register
write.

Part 1 covers the reports, the squash merge, the update queue and the
ownership check of the in-flight load table. The reorder buffer is part of the
environment. It takes ``squash_tag`` two edges after the report, ignores a tag
outside its head-to-tail range, refetches the squashed load at the same tag
with the same pc, and may give the next tags and slots to loads with other
pcs. A slice may still report a squashed load until the next dispatch.

Part 2 covers the configuration bundle (ring to core) and the counter
snapshot (core to ring), both with two-flop synchronizers on the request and
the acknowledge. Between two ring edges there are 7 to 9 core edges, which
bounds the synchronizer delay without fixing the phase. A bundle or snapshot
is marked as changing from the edge that loads it until the next core edge,
which is the one-period ``set_max_delay`` window. A capture of a changing
value counts as a mixed capture.

.. list-table::
   :header-rows: 1

   * - property
     - part
   * - no update trains the in-flight entry of a load that is still in the
       ROB under another owner
     - 1
   * - every report's squash is requested, or merged into an older one,
       before the ROB can lose it
     - 1
   * - an in-flight entry arrives only in the check state of the sequencer
       (otherwise an error)
     - 1
   * - the core never captures a changing configuration bundle
     - 2
   * - the ring never captures a changing counter snapshot
     - 2
   * - no deadlock (rumur stuttering check)
     - 1, 2

The model runs with two slices, two load-queue slots, two loads in the ROB,
three-bit tags, two pcs and an update queue of two entries. The training
bubble is one cycle long in this model.

Pipeline model
--------------

``model/pipeline.m`` runs the core clock cycle by cycle, with the dispatch,
cycle-1 and cycle-2 registers, the guard in cycle 3 and the registered
``disp_ready``. Both parts are scaled to a group size of G = 2 micro-ops and
to C = 2 clusters.

Part 1 covers the credits. Counts, registered takes (``takes_q``) and
registered returns follow the specification. A cluster is open at a count of
at least 2G = 4, and the input gate is

``disp_ready <= !hold_ready && max_c (count[c] - takes_q[c]) >= 2G + G * n``

where n is the number of valid groups in the three registers ahead of the
guard. ``CLUSTER_CREDITS`` is 2G + 3G = 10, the smallest value at which a
full pipeline still flows at one group a cycle, which scales to 40 at full
size. Each group carries an arbitrary number of micro-ops per chosen cluster,
which covers all outcomes of the tables. Returns are at most one credit per
cluster per cycle and never exceed the occupancy of the cluster.
``hold_ready`` is arbitrary in every cycle.

Part 2 covers the tables and training. Groups of one or two loads and stores
look up the store-set ID table at edge a+1 and read and write the last-store
table in cycle 3, with the intra-group set match. The sequencer runs H1, H2,
RD, WR and INV with ``hold_ready`` in H1 and H2. It applies the violation
rules (new ID, copy, merge into the lower ID, and a second bubble when the
entry of the store lies in another word) and invalidates the last-store entry
of the new ID in INV.

.. list-table::
   :header-rows: 1

   * - property
     - part
   * - the guard never sends a cluster more micro-ops than its credits
     - 1
   * - the guard never meets a group with no open fallback
     - 1
   * - once the pipeline is empty and every credit is back, the input gate
       opens
     - 1
   * - a lookup and a training access never meet on a table port
     - 2
   * - a group taken after an update reads the updated table, and a load in
       it never sees a last-store entry of the new set written before the
       update
     - 2
   * - a training invalidation never meets a group write of the last-store
       table
     - 2
   * - the stores of one set in one group go to one cluster
     - 2
   * - no deadlock (rumur stuttering check)
     - 1, 2

The model runs with two pcs, each in a separate table word, and two
last-store entries.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time (4 threads)
   * - messages, part 1
     - 538,888
     - 14,913,560
     - 33 s
   * - messages, part 2
     - 217,572
     - 1,053,088
     - 2 s
   * - pipeline, part 1
     - 540,864
     - 30,288,384
     - 36 s
   * - pipeline, part 2
     - 1,098,443
     - 82,390,965
     - 142 s

What the models leave out
-------------------------

The pipeline model had to be cut down to finish in five minutes. The first
versions of part 2 (real tags against a ROB head, the slice predictor,
misforwards and the periodic clear) were still growing past 5 million states
at the limit. We left out the following.

- Pipeline part 2 has no credit guard. Every micro-op goes to its chosen
  cluster, and the register hint is cluster 0, so the last-store cluster
  values are not exercised. Part 1 covers the guard with arbitrary choices.
- Aging is modelled as the expiry of any last-store entry at any edge, which
  covers every order in which the ROB head can pass the stores. The tag
  comparison against ``rob_head_q`` and the cycle-4 age check are not
  modelled.
- The slice predictor, misforward updates, the periodic clear and the
  seed-change clear are not in pipeline part 2. The write of the slice
  predictor shares the WR cycle and the port check of the store-set ID table.
- The contents of a group are chosen at its lookup edge, because nothing reads
  them earlier.
- Core reset is not modelled in the pipeline. The message model resets the
  training logic and both crossings at any edge.
- The message model does not check the 16-cycle latency bounds of the
  crossings, the frame format of the ring, the counter values, or the rule for
  two loads of one group in one bank.
- The liveness form of "the input accepts again" (from every state a state
  with ``disp_ready`` is reachable) is not run, because the liveness pass of
  rumur still had about 400,000 open states after five minutes. The gate
  invariant above replaces it, and the credit returns of the environment bring
  every count back.

Findings and decisions
----------------------

- The weaker input gate, which only asks for one open cluster per group
  ahead, overfills a cluster. At full size all eight counts are 16. A group
  with one micro-op for each cluster closes all of them. The next group was
  admitted on the old counts and sends eight micro-ops to cluster 0. The third
  group meets no open cluster and falls back to the full cluster 0. The model
  finds the scaled form in 178,560 states. The gate above passes, with one
  cluster covering 2G for the entering and lagging groups plus G for every
  group ahead.
- Ownership by load-queue slot and ROB tag cannot tell a squashed load from
  the load that takes the same slot and tag after the refetch. A report for a
  younger load that is merged into an older squash stays queued. When the path
  after the squash puts another load at that slot and tag, the update passes
  the check and trains the pc of the new load with the pc of the old store. We
  keep the check by slot and tag. The specification must state that such an
  update can train the pc of the load that reused both, which costs prediction
  accuracy only, because predictions are hints. The model checks the part that
  must hold, which is that no update trains a slot while the reported load is
  still in the ROB under another owner. Demanding the same pc as well fails
  (``owner_by_pc`` below).
- Without the hold-off after core reset, the ring captures a snapshot that
  changes under it. The ring side raises its capture and core reset clears the
  request of the core. The snapshot then reloads on the core edge just before
  the ring edge. With 7 to 9 core edges per ring period, hold-offs of 15 core
  cycles or fewer still fail, and 16 is the smallest that passes. The
  specified 32 cycles keep a margin of two ring periods.
- With one hold cycle instead of two, a lookup meets the training read on a
  table port. Two cycles are exactly enough, and the first group taken at the
  write edge sees the update.
- The specification must say whether the pop at an edge frees a queue entry
  for the reports pushed at the same edge. The model counts free entries
  before the pop, which drops a report one cycle early at worst.
- The specification must require that the core never retires a load after
  presenting a report for it until the squash has been taken. Otherwise
  ``squash_tag`` names a retired micro-op, the ROB ignores it, and the
  violating load commits.
- The merge compares tags against ``rob_head_q``, one cycle old. This orders
  every live tag correctly, because both tags lie ahead of the old and the new
  head.

Broken rules
------------

Each part is seen to fail once on a broken rule.
``make -f model/model.mk model-broken`` (``make model-broken`` from the root)
builds the four variants and passes only if each fails with its expected
message.

.. list-table::
   :header-rows: 1

   * - variant
     - constants
     - result
   * - ``weak_gate``
     - pipeline, ``PART=1 GATE=0``
     - ``Assertion failed: ... guard met a group with no open fallback``
       (178,560 states, 11 s)
   * - ``short_hold``
     - pipeline, ``PART=2 HOLD_CYCLES=1``
     - ``Assertion failed: ... lookup and training met on a table port``
       (20 states)
   * - ``no_holdoff``
     - messages, ``PART=2 HOLDOFF=0``
     - ``Assertion failed: ... ring captured a changing snapshot``
       (829 states)
   * - ``owner_by_pc``
     - messages, ``PART=1 OWNER_BY_PC=1``
     - ``Assertion failed: ... update trained the entry of another load``
       (19,815 states)

Counterexample cases
--------------------

The counterexamples are kept in ``tests/cases/`` as stimulus for the
testbench.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - testbench run
   * - ``model_credit_gate_spread.txt``
     - The weak-gate case at full size. Each ``group`` line is a group of
       eight valid micro-ops of kind other with the listed ``reg_cluster``
       values, offered in order from the first cycle after reset and held
       until taken. The ``idle N`` and ``return r0 .. r7`` lines form a
       separate timeline of ``credit_return`` values, one line a cycle.
     - Credit guard run. No cluster ever holds more than
       ``CLUSTER_CREDITS`` micro-ops, the second and third groups after the
       spread group wait for the returns, and every group leaves east in
       order.
   * - ``model_snapshot_core_reset.txt``
     - The order of clock edges that breaks the snapshot without the
       hold-off. A ``core R E`` line is a ``core_clk`` edge with
       ``core_rst_n`` sampled low when R is 1 and a counted violation when E
       is 1. A ``ring R W`` line is a ``ring_clk`` edge with ``ring_rst_n``
       low when R is 1 and a register write when W is 1.
     - Counter crossing run. A one-cycle core reset is swept across the ring
       capture while the ring reads the violation counter, and every value
       read must be one that the counter held.
   * - ``model_squash_slot_reuse.txt``
     - Each line is one core cycle. ``dispatch SLOT TAG PC`` takes a group
       with one load, ``report SLICE SLOT TAG`` presents a violation, and
       ``idle`` does nothing. Two pcs (0 and 1) stand for loads in different
       table words.
     - Training ownership run. The update for the younger load is taken and
       trains pc 1, as the specification states, and an update whose slot
       holds another tag is dropped and counted in ``dropped_stale``.
