route-1: detailed route and final report of grt-2
==================================================

The detailed router took the grt-2 database (RTL 22a2cc2, flow 1730967) and
finished with no violation after 3 hours 6 minutes on eight threads, with a
peak of 21.9 GB. Fill, the final report with extracted parasitics and the GDS
followed (``make -f flow/flow.mk route final``).

Violations after each pass of the router::

    pass    violations   time
    0           17,057   0:36
    1            2,624   0:54
    2            1,738   0:45
    3               34   0:32
    4 to 8   6, 3, 3, 1, 0 (under 11 minutes together)

After the first pass, 6,930 of the 17,057 were M2 end-of-line keep-outs, as in
grt-1 (21,382 after its first pass, a run stopped part-way). Passes 1 and 2
rip up every net and took most of the time.

Wiring: 424,092 um (M2 62,632, M3 134,034, M4 90,906, M5 88,375, M6 37,659,
M7 10,484) and 611,069 vias. The router's antenna check found no violation,
and the kit has no antenna rules.

Timing after extraction
-----------------------

The final report reads the extracted SPEF for each corner::

    6_final: slow   setup wns    -36.2 tns     -334.3  hold wns     35.4 tns        0.0 (ps)
    6_final: fast   setup wns    354.5 tns        0.0  hold wns     10.4 tns        0.0 (ps)
    6_final: cells 56730  cell area 7629.8 um2  slvt 5641 (9.9%)

Setup lost 41.7 ps against the global-route estimate (+5.5 ps in grt-2). The
worst path is the cycle-3 last-store loop again, from the store-set ID
register to an entry's cluster field::

    u_store_set_table.ssid_q[8]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)    437.82
    place7516/Y (BUFx5_ASAP7_75t_L)        fanout 34               508.84
    place7514/Y (BUFx2_ASAP7_75t_L)        fanout 20    137.92     646.77
    place7513/Y (BUFx2_ASAP7_75t_L)        fanout 20     96.32     743.09
    ... 12 logic cells ...
    place6018/Y (BUFx10_ASAP7_75t_L)       fanout 53               1378.22
    _66420_/Y (AO21x1_ASAP7_75t_SL)                                 1537.88
    u_last_store_table.g_entry[88].entry_cluster[1]$_DFF_P_/D      slack -36.18

The launching register's clock arrives 56 ps after the capturing one's
(357.98 against 302.08 ps), and two BUFx2 with a fanout of 20 each take
234 ps. A whole sign-off run on this database (stopped once the ECO below was
ready, so drc, power, ir, gatesim, mutants and rtl did not report) gave the
same figure, -0.036181 ns, 27 of 15,153 endpoints, and one other failure:

    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[4], scan_out[5]

Chains 4 and 5 have an even number of inverting scan flops, so the scan hook
leaves their outputs on the last flop's own net, which also feeds logic.

Both misses are repaired on the routed database by the ECO stage
(``flow/eco.tcl``, record eco-1), not by running placement again.

What was not checked on this database: drc, power, ir, gatesim, mutants and
rtl (the sign-off run was stopped), and the own layout checks.

Estimate against the routed layout
----------------------------------

The same endpoints were timed at the slow corner on the grt-2 database with
``estimate_parasitics -global_routing`` and on this one with its SPEF, to
find where the 42 ps went before the next run. Slack change from estimate to
route, in ps:

.. list-table::
   :header-rows: 1

   * - paths
     - total
     - launch clock
     - capture clock
     - data cells
     - data wires
   * - worst (ssid_q[8] to g_entry[88].entry_cluster[1])
     - -42.3
     - +30.1
     - -19.9
     - -4.5
     - -46.3
   * - mean of the worst 50
     - -33.1
     - +30.6
     - -21.3
     - +0.9
     - -41.7

The clock gave setup back. The routed trunk sits on M6 and M7 while the
global route had it on M2 to M5, and register latency fell by a median of
36 ps. The loss is wire delay on three high-fanout nets of placement buffers
(place7516, place6018 and place7514, fanouts 34, 53 and 20). Their
capacitance matches the estimate within 7%, but their resistance from driver
to the critical sink is 30 to 37% higher, from detours of 1.65 to 1.84 times
the Manhattan distance and about twice the global route's vias. The
platform's layer RC is not the cause: fitted over 57,562 routed nets, it
gives 0.99 times the extracted capacitance and 1.08 times the resistance.
Over the whole design the median change is -1.5 ps, so the error is a spread
on long high-fanout nets rather than an offset.

Of the 330 endpoints under 50 ps at global route, the largest loss was
45.5 ps. The next run repairs setup to a 50 ps margin, at which every
endpoint of this run would have met. At the fast corner the worst hold
endpoint lost 14 ps, all of it in the data path (a launch flop's output net
extracted at 4.5 fF against 8.9 fF), so the hold margin is 15 ps.
