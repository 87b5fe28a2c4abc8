release-1.0: the builds for release 1.0
=======================================

Release 1.0 rests on the last build of this record (section Release build):
``make signoff`` from an empty build at commit 453b340, SIGNOFF PASS, with
the clock-layer check still listed. The sections before it are the
earlier attempts, in order.

First build
-----------

``make signoff MSU_RUN_NAME=release-1.0 SIGNOFF_CORES=6`` in a clean clone
with an empty ``build/``. It began at 03:06 at commit a0d8ac8. Before its ECO
stage started, the checkout was moved (fast-forward) to commit 4dc8402,
which differs among the flow inputs only in ``flow/eco.tcl``: the pass that
gives far loads a buffer of their own, made after route-5 failed sign-off on
one net's slew (runs/route-5.rst).

Through detailed routing it repeats route-5 exactly. The stage keys are
equal (place a293be9d8a24, cts 46cd0442479f, grt 623f7aa82d30, route
4ea1ec9981e1), and so are the figures::

    DRT violations by pass: 16,540, 2,559, ... 0
    6_final: slow setup wns 22.1  hold wns 34.9 | fast hold wns 10.0 (ps), 52,694 cells

The detailed route took 1 h 22 min here (route-5: 1 h 7 min), because
route-5's final stage, sign-off and own checks ran beside it.

ECO stage::

    FLW-0980 ECO far loads: net7641 (80 loads, driver 156 ps, worst 307 ps) gives 72 loads to eco_slew_buf_010472 at (77.7 28.0)
    FLW-0980 ECO far loads: net6163 (85 loads, driver 59 ps, worst 335 ps) gives 56 loads to eco_slew_buf_110473 at (17.3 66.0)
    FLW-0981 ECO: 2 nets given a buffer ahead of their far loads
    DRT violations by pass: 96, 39, 38, 19, 2, 0
    FLW-0983 ECO: 2 far-load buffers placed and routed, 0 route violations
    6_final: slow setup wns 31.7  hold wns 35.8 | fast hold wns 9.8 (ps), 52,696 cells

The detailed router passed over the whole block: pin access 4 min 28 s,
the first pass 17 min 50 s, about 50 minutes for the stage at eight
threads.

Sign-off: SIGNOFF FAIL on ``routing``, ``lvs`` and ``parasitics``
-----------------------------------------------------------------

``signoff run --record`` (commit 4dc8402): 25 checks pass; the slew of
route-5 is mended (``electrical`` 13 of 13), but the ECO's detailed route
opened the clock input::

    FAIL  routing      fail opens: 1 of 54036 signal nets open: core_clk (port core_clk on M6 at 0.100 88.336 um does not reach clkbuf_0_core_clk/A)
    FAIL  lvs          fail opens: 1 of 54038 nets open: core_clk (same)
    FAIL  parasitics   1 of 53944 loaded nets have no or partial parasitics: core_clk (SS, TT, FF)

``core_clk`` was not among the nets that the ECO changed, but the router
rerouted it in its sweep: its wire went from 447 to 361 path elements
(M6 80 to 66), and the part that joined the port on M6 at the west edge is
gone. The router reports no violation for an open. The net's 15 route guides are
the same before and after the ECO (the M6 guide from the port at x = 0 to
the root buffer included), and it still carries the tree's double-spacing
rule (CTS_NDR_0), so the guides do not explain the open; why the router
rerouted the net and lost the port is not known yet. The missing wire also
shortens the extracted clock path: the mean arrival at the port registers
reads 286.0 ps at SS (route-5: 321.7 ps), and the own skew check reads a
mean of 307.1 ps (route-5: 344.6 ps). Those figures are therefore not the
block's.

Other figures of this sign-off, for the record only: setup +31.7 ps, hold
+35.8 ps at SS and +9.8 ps at FF, clock skew 52.4 ps, clock slew 37.0 ps at
TT, IR drop 0.94% VDD and 0.83% VSS, power 68.5 mW at TT (IR and power are
estimates).

Own checks run beside the sign-off on the same database: layout checks
pass but the two clock-layer items (9 leaf shapes, 51 trunk nets with long
jogs; skew 48.8 ps), scan shift passes all nine chains, and the four-state
reset check passes.

Next step
---------

The ECO must not let the router touch nets that it did not change. The
known way is to hold every other net as fixed shapes while the changed
nets are routed (each held net made special, with its wires as special
wires, then put back), so that the router routes only the changed nets.
The ECO stage must also fail on any open that its routing leaves, which
the router does not report. Until then the release stays open: no release
is declared from this run.

Second attempt (commits d963f59 to 4008250)
-------------------------------------------

The first build was lost with its machine. ``make signoff
MSU_RUN_NAME=release-1.0 SIGNOFF_CORES=6`` in a new clean clone, from an
empty ``build/``, began at 11:50 at commit d963f59. The stages through the
final report repeat route-5 key for key (place a293be9d8a24, cts
46cd0442479f, grt 623f7aa82d30, route 4ea1ec9981e1, final 1f13a601a1b0),
and so do the figures::

    5_2_route: Elapsed time 1:07:29, 0 violations, peak 24.0 GB
    6_final: slow setup wns 22.1  hold wns 34.9 | fast hold wns 10.0 (ps)

Synthesis to the final report took 1 h 56 min (11:50 to 13:46).

ECO routing with every other net held, three forms:

1. d963f59: each net that the ECO did not change became special, with its
   wire as special wiring. The router stopped at once::

       [ERROR DRT-0218] Guide is not connected to design for net _33713_

   The held nets kept their route guides. On ORFS's own gcd design, routed
   here at three threads as a scratch case, the fix (guides put aside and
   restored) then stopped the router in its database update
   (``dbITerm::setAccessPoint``, signal 11); ``pin_access`` before the hold
   and ``detailed_route -no_pin_access`` mended that, and a buffer under
   held wires left 21 M2 violations that no pass cleared.
2. 8ef7d95: the nets with wires within 2 um of a new buffer are rerouted
   with the changed nets. On gcd: 0 violations, every pin joined. On the
   block::

       FLW-0980 net7641 gives 72 loads to eco_slew_buf_010472; net6163 gives 56 loads to eco_slew_buf_110473
       FLW-0970 ECO route: 53535 nets held with their wires, 4 changed nets and 405 nets near the new cells routed
       pin access 4 min 31 s
       router passes: 1,140, 109, 53, 38, then 38 through the 16th pass

   Each pass took 12 to 18 minutes, because the router works over every
   tile of the block whatever number of nets it routes, and memory rose to
   36 GB. The run was stopped at the 16th pass (15:45). Where the 38
   violations lie was not read: the router writes its report only at the
   end.
3. That is the third ECO routing to fail on this slew (release-1.0's first
   ECO, then forms 1 and 2). The far-load buffers are now off by default
   (``MSU_ECO_FAR_LOADS=0``, commit 4008250), and the FF slew on net6163
   is listed in signoff/pending with route-5's figure (26 pins at 335 ps,
   limit 320) and its cause.

The same ``make signoff`` was moved (fast-forward) to 4008250 and started
again at 17:04 with ``SIGNOFF_CORES=12``; its stages through the final
report were up to date, and the ECO stage (key 8332136b7fac) reran with
no far-load buffers (FLW-0981: 0 nets) and one driver moved to SLVT for
slew (place7642), as in route-5.

Sign-off at 4008250: SIGNOFF FAIL on ``electrical``
---------------------------------------------------

``signoff run --record`` took 20 minutes at 12 jobs; 27 checks pass::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/FF: 26 pins over; worst place6163/A 0.335 ns (at most 0.32)
          fail slew/shift/FF: 26 pins over; worst place6163/A 0.335 ns (at most 0.32)
    setup +22.1 ps (SS), hold +34.9 ps (SS), +21.5 ps (TT), +10.0 ps (FF)
    clock skew 52.3 ps, port skew 27.0 ps
    IR drop 0.94% VDD, 0.83% VSS; power 68.5 mW at TT (estimates)

The two rows ``electrical:slew/func/FF`` and ``electrical:slew/shift/FF``
in signoff/pending, added after this run and tried with ``signoff run
--only electrical`` (own ``--out``), still read FAIL: the listing does
not change the verdict, and why was not read in this session.

Own checks on the same database: layout checks pass but the two listed
clock-layer items (9 leaf shapes on M6, 50 trunk nets with long jogs;
skew 45.0 ps); the layout and floorplan check cases and the ECO open-pin
case (``make eco-route-cases``) pass. Scan shift, the four-state reset
check and the hand-off views had not ended when this record was written.

No release is declared: the block is not signed off, with the FF slew of
net6163 and the clock layers open.

Third build: route-5 again, SIGNOFF OPEN
----------------------------------------

The two FF slew rows had not changed the verdict, because their keys lacked
the configuration's name: signoff reads ``NAME:CHECK:ITEM``, and a key
without a colon is a project's own row. Keyed as
``brayer_msu:electrical:slew/func/FF`` (commit d77daac), they apply.

``make signoff SIGNOFF_CORES=12`` in a clean clone of d77daac with an empty
``build/`` (on a faster machine than before) repeated route-5 key for key
(place a293be9d8a24, cts 46cd0442479f, grt 623f7aa82d30) and figure for
figure. Synthesis to the ECO's GDS took 51 minutes, the detailed route 28::

    6_final: slow setup wns 22.1  hold wns 34.9 | fast hold wns 10.0 (ps), 52,694 cells
    OPEN  electrical   11 of 13 items passed
    SIGNOFF OPEN brayer_msu (not signed off): 27 passed; open: electrical

Own checks: floorplan, scan shift (nine chains), the four-state reset check,
the check cases and the hand-off read-back (12 of 12) pass; the layout
checks fail only on the listed clock layers (9 leaf shapes, 50 trunk nets;
skew 45.0 ps).

This build stands as the fallback. The slew itself was then fixed before
routing in route-6 (run record route-6).

Release build: SIGNOFF PASS
---------------------------

``make signoff SIGNOFF_CORES=12`` in a clean clone of commit 453b340 (the
route-6 flow) with an empty ``build/``, started at 20:20. Every stage ran
from nothing and repeated route-6 figure for figure::

    5_1_grt: slow setup wns 50.7  hold wns 37.5 | fast hold wns 15.0 (ps), 52,867 cells
    DRT violations by pass: 16,472, 2,647, 1,985, 81, 13, 11, 11, 0
    detailed route: 27 min 46 s at 12 threads, peak 27.9 GB
    6_final: slow setup wns 24.5  hold wns 31.1 | fast hold wns 8.9 (ps), 52,867 cells
    FLW-0999 ECO: 0 pins over 300 ps, 0 drivers moved to a faster flavour for slew
    SIGNOFF PASS brayer_msu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Synthesis to the ECO's GDS took 55 minutes and ``signoff run --record``
12 more. The stage keys (synth e7bd34622e32, floorplan 7ab8da0dce50, place
a75bff9e10c6, cts f0a10d7cee53, grt 78cbb56bf35f, route 06c9dcbd85d0, final
f2e55f26f9e2, eco 4458895f2fdb) are those of the release commit too, so a
checkout of it with this ``build/`` reruns nothing. All 98 sign-off figures equal route-6's but the bench's own run
time.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - release-1.0
   * - setup (SS)
     - +24.5 ps (``u_store_set_table.ssid_q[7]`` to a last-store entry)
   * - hold (SS, TT, FF)
     - +28.7, +18.9, +8.9 ps
   * - worst signal slew (SS, FF)
     - 282 ps, 275 ps (limit 320)
   * - clock skew, port skew, clock slew (TT)
     - 52.1 ps, 27.1 ps, 36.1 ps
   * - IR drop VDD, VSS (estimate)
     - 0.94%, 1.01%
   * - power at TT (estimate)
     - 68.7 mW, 47.7 mW of it in the macros
   * - router violations, drc, lvs
     - 0, pass (44 of 216 windows, stock rules aside), pass

.. image:: release-1.0.png
   :width: 320
   :alt: release-1.0 routed

``make signoff`` ended with exit status 1 at 21:44 (1 h 24 min in all),
because of the one listed own check. Own checks on the release database::

    check_floorplan: 70 passed, 0 failed
    check_layout: 8 passed, 2 failed     (the listed clock layers: 6 leaf shapes on M6, 64 trunk nets; skew 42.9 ps)
    scan_shift: 9 passed, 0 failed       (chains of 877, 878 and 207 flops)
    xprop_reset: 9 passed, 0 failed
    check_handoff: 12 passed, 0 failed
    check cases (floorplan, layout, ECO route, hand-off): every spoiled copy fails as it must

Then, on the same build::

    signoff run signoff/brayer_msu.toml -j 8 --release --out build/signoff/release
    SIGNOFF PASS brayer_msu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check compares the figures with ``runs/signoff.csv`` under
``--release``, and that file now holds this build's figures.
``make handoff MSU_RUN_NAME=release-1.0`` wrote the views (manifest: run
release-1.0, commit 453b340, no uncommitted changes), and ``make
handoff-check`` passes all 12 items on them (setup +24.5 ps, hold +28.7 ps at
SS and +8.9 ps at FF, 225 drivers without parasitics, all without a wire).

Release 1.0 is declared on these figures. ``signoff`` passes, but the block
is not signed off under the project's own definition while the clock-layer
check stays listed in ``signoff/pending`` after three attempts.
