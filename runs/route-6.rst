route-6: fanout limit and a wider slew margin at global route
=============================================================

route-5 failed sign-off on one net. The 26 far load pins of ``net6163`` (85
loads of a BUFx10 placed by repair) reached 335 ps of slew at FF against the
320 ps limit. Three ECO attempts on the routed database did not close it
(run record release-1.0), so route-6 fixes the cause before routing.

Cause
-----

We read the slew of every net of 30 loads or more on route-5's global-route
database, with the parasitics that repair uses there::

    net7641  80 loads  251.7 ps  place7642/Y
    net6169  88 loads  238.3 ps  place6170/Y
    net6163  85 loads  229.2 ps  place6164/Y

The same pins of ``net6163`` came out at 335 ps at FF on the extracted
layout, 1.46 times the estimate, and ``net7641`` at 307 ps, 1.22 times.
Repair at global route aims 20% under the limit, which allows a ratio of
1.25. The two nets that went over were also the largest placement-buffer
nets, spread over up to 12 x 27 um. Of the 282 signal nets with more than
40 loads, 23 have more than 64.

Fix
---

- Repair at placement splits every net of more than 64 loads
  (``flow/resize.tcl``, ``set_max_fanout 64`` in the flow's hook ahead of
  ``repair_design``). The 53-load nets of the cycle-3 loop stay whole.
- Slew repair at global route aims 35% under the limits
  (``SLEW_MARGIN=35`` on the global-route stage only), so that a ratio of
  1.46 stays under the limit.

Synthesis and the floorplan were taken unchanged from the same session's
rebuild of route-5 (equal keys). The fanout limit alone was judged first at
global route, where the worst estimate was still 251.5 ps (``net8620``, a
64-load net that the fanout repair had made), so the margin was added and
the global-route stage rerun::

    3_4 resize:  RSZ-0035 Found 23 fanout violations.  RSZ-0038 Inserted 58 buffers in 25 nets.
    5_1 repair:  RSZ-0034 Found 138 slew violations.  RSZ-0038 Inserted 228 buffers in 117 nets.
    5_1_grt: slow setup wns 50.7  hold wns 37.5 | fast hold wns 15.0 (ps), 52,867 cells
    no overflow, M2 48.4%, M3 54.0% of capacity

.. list-table::
   :header-rows: 1

   * - at global route
     - route-5
     - fanout limit only
     - route-6
   * - worst slew estimate, nets of 30 loads or more
     - 251.7 ps
     - 251.5 ps
     - 209.8 ps
   * - setup (SS), hold (SS, FF)
     - +50.6, +35.4, +14.7 ps
     - +50.2, +35.9, +15.0 ps
     - +50.7, +37.5, +15.0 ps
   * - skew on the global routes (``make grt-skew``)
     - 51.8 ps
     - 47.7 ps
     - 49.3 ps
   * - cells
     - 52,694
     - 52,706
     - 52,867

Route, final report and ECO
---------------------------

``make signoff`` in the branch clone, from the route stage::

    DRT violations by pass: 16,472, 2,647, 1,985, 81, 13, 11, 11, 0
    detailed route: 30 min 30 s at 12 threads, peak 27.1 GB
    6_final: slow setup wns 24.5  hold wns 31.1 | fast hold wns 8.9 (ps), 52,867 cells
    FLW-0999 ECO: 0 pins over 300 ps, 0 drivers moved to a faster flavour for slew

The ECO stage found nothing to do.

Sign-off
--------

``signoff run --record``: 27 checks pass. ``electrical`` failed only on the
two pending rows of the FF slew, under which nothing failed any more::

    slew/func/FF    0 pins over; worst _78803_/C1 0.2752 ns (at most 0.32)
    slew/func/SS    0 pins over; worst _78803_/C1 0.2818 ns (at most 0.32)
    pending/slew/func/FF  nothing fails under the pending row brayer_msu:electrical:slew/func/FF: remove the row

The rows were removed (commit 453b340).

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - route-5
     - route-6
   * - worst signal slew, FF
     - 335 ps (26 pins over)
     - 275 ps
   * - setup (SS)
     - +22.1 ps
     - +24.5 ps
   * - hold (SS, TT, FF)
     - +34.9, +21.5, +10.0 ps
     - +28.7, +18.9, +8.9 ps
   * - clock skew, port skew
     - 52.3 ps, 27.0 ps
     - 52.1 ps, 27.1 ps
   * - clock slew (TT)
     - 37.0 ps
     - 36.1 ps
   * - IR drop VDD, VSS (estimate)
     - 0.94%, 0.83%
     - 0.94%, 1.01%
   * - power at TT (estimate)
     - 68.5 mW
     - 68.7 mW
   * - placed cells (sign-off count)
     - 52,882
     - 53,055

Own checks on the same database: floorplan (70 items) and scan (nine chains
of 877, 878 and 207 flops) pass, the four-state reset check passes, and the
layout checks fail only on the listed clock layers: 6 leaf shapes on M6 (the
fewest of any run; route-5 had 9) and 64 trunk nets with lower-layer jogs
over 1.0 um (route-5: 50). Skew by the own check is 42.9 ps.

.. image:: route-6.png
   :width: 320
   :alt: route-6 routed

The flow change then went to main, and ``make signoff`` from an empty build
in a clean clone of that commit is the release build (run record
release-1.0).
