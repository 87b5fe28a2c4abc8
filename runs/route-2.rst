route-2: detailed route of grt-3
================================

The detailed router took the grt-3 database (RTL 22a2cc2, flow 51822d1) and
finished with no violation after nine passes, in 3 hours 10 minutes on
twelve threads with a peak of 23.8 GB. A CI rehearsal and two trial runs of
the ECO script shared the machine for its first hour, at lower priority.

Violations after each pass of the router::

    pass    violations   time
    0           21,077   0:31
    1            4,136   0:45
    2            3,373   0:39
    3              268   0:26
    4               60   0:08
    5               16   0:08
    6, 7         10, 10  0:02 each
    8                0   0:23

After the first pass 7,749 of the 21,077 were M2 end-of-line keep-outs,
against 6,930 of 17,057 in route-1, although the design has 3,700 fewer cells.
The denser grid added 7,372 single-cut stacks through M6 and M7, and the
register-file straps take more of M5, but the first pass is again led by M2,
where the stacks play no part. The route took as long as route-1 (3 hours
6 minutes on eight threads) with half as many threads again, so halving the
hold buffers did not shorten it. M2 pin access in the dense rows sets the
route time, and it stays open.

Wiring: 434,876 um (M2 60,841, M3 133,540, M4 90,679, M5 94,923, M6 41,621,
M7 13,269) and 604,966 vias.

Timing after extraction
-----------------------

The final report reads the extracted SPEF at each corner::

    6_final: slow   setup wns     14.3 tns        0.0  hold wns      9.8 tns        0.0 (ps)
    6_final: fast   setup wns    361.8 tns        0.0  hold wns     -1.3 tns       -1.3 (ps)
    6_final: cells 53025  cell area 7217.7 um2  slvt 5544 (10.5%)

The routed database meets setup before any ECO: +14.3 ps against +50.8 ps at
global route, a loss of 36.5 ps that the 50 ps repair margin covered. Hold at
the fast corner fell from +13.5 to -1.3 ps on one endpoint (TNS -1.3 ps), a
loss of 14.8 ps that the 15 ps hold margin did not quite cover.
