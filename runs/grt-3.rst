grt-3: closure run from the floorplan to global route
=====================================================

The first run of the closure flow (RTL 22a2cc2, flow 51822d1), from synthesis
to global route on eight threads. Every known cause from eco-1 was fixed in
its own stage and judged there.

.. list-table::
   :header-rows: 1

   * - stage
     - change
     - seen at the stage
   * - floorplan
     - M8 straps at 5.12 um a pair, register-file M5 straps at 0.64 um,
       macro-grid stacks copied along the M8 straps
     - ``Supply stacks: 7372 copied along the M8 straps``, drop estimate
       1.07% VDD and 0.83% VSS (run pdn-1)
   * - place
     - a buffer at each ``scan_in`` and ``scan_out`` pin
     - nine chains of 877, 878 and 207 flops
   * - clock tree
     - gates of up to 64 registers drive them as leaf nets, from one level
       up the tree; chains restitched by leaf net
     - 133 gated branches flattened; 4,136 scan links between leaf nets
       before restitching, 794 after
   * - repair
     - setup margin 50 ps, hold margin 15 ps (runs/route-1.rst)
     - below

Two placement attempts and three tree attempts stopped on script errors
before this one: the scan hook marked its new port buffer don't-touch
before connecting it (ODB-0369), the restitching disconnected a don't-touch
buffer (ODB-0370), and hold repair could not buffer a don't-touch input
buffer (RSZ-3009 on ``scan_in[0]``). No repair removes the port buffers, so
they are no longer marked. For the last attempt the 18 marks were cleared in
the saved placement rather than placing again, and that is the only
difference from what the scripts now give.

Timing at each stage (ps)::

    4_cts_before_repair: slow   setup wns    -80.5 tns    -1730.8  hold wns    -59.9 tns   -31786.1
    4_cts_before_repair: fast   setup wns    370.1 tns        0.0  hold wns    -46.2 tns   -29835.9
    4_cts:               slow   setup wns     51.1 tns        0.0  hold wns     16.3 tns        0.0
    4_cts:               fast   setup wns    374.2 tns        0.0  hold wns     12.5 tns        0.0
    5_1_grt:             slow   setup wns     50.8 tns        0.0  hold wns     21.6 tns        0.0
    5_1_grt:             fast   setup wns    369.1 tns        0.0  hold wns     13.5 tns        0.0

.. list-table::
   :header-rows: 1

   * - figure
     - grt-2
     - grt-3
   * - hold buffers at the tree
     - about 6,700
     - 3,296
   * - hold buffers at global route
     - 274
     - 329
   * - cells after global route
     - 56,730
     - 53,025
   * - setup at global route (ps)
     - +5.5
     - +50.8
   * - global-route overflow
     - 0
     - 0

Hold before repair was no better than in cts-1 (TNS -29.8 ns at the fast
corner against -27.6), so the restitching alone did not remove the need for
a delay cell on most scan links. The SDFH scan input's hold time (15 to
69 ps at the fast corner, with slew) is close to the flop's clock-to-QN, and
the 8 ps uncertainty and the derates then leave most links a few picoseconds
short. The lower hold margin (15 against 20 ps) lets most of these links
meet with no cell, and together the two changes halved the hold buffers. The
run does not separate their shares.

Global route, final congestion report::

    M2   48.13%   M3   54.72%   M4   30.67%   M5   31.45%   M6   21.80%   M7    5.55%
    Total wirelength 535,422 um, no overflow

Detailed routing was started on twelve threads.
