pdn-1: power grid over the register files, judged on the eco-1 layout
======================================================================

Run eco-1 dropped 16.7% on VDD and 11.4% on VSS at the four register files
(limit 3%). A register file draws 4.94 mW (7.1 mA) in the workload, more than
an SRAM (3.49 mW) on less width, and reached the M8 mesh through two to four
single-cut M5 to M8 stacks of about 28 ohm each (V5 11.8, V6 8.2, V7 8.2
ohm a cut). Counted over each macro::

    eco-1     fakeregfile_32x46   VDD: 2 M5 straps, 20 V4 cuts, 2 to 4 stacks
    eco-1     fakeram7_256x32     VDD: 3 M5 straps, 165 V4 cuts, 12 stacks

A wider via array is not possible there, because the stack would cross the
reserved M6 tracks inside the 1.6 um M8 strap. pdngen already puts one
single-cut stack in every gap between reserved tracks along a core-grid
strap, but in a macro grid only one per crossing. The new grid
(``flow/pdn.tcl``, ``flow/post_pdn.tcl``) changes three things.

* The M8 straps stand 16 reserved-track steps a pair (5.12 um) instead of 34.
  M8 carries no signals, and two straps of each rail now cross every
  register file.
* The macro-grid M5 straps over a register file stand one step apart
  (0.64 um a pair) instead of four.
* Each macro-grid stack is copied up its M8 strap at the period of the
  reserved M6 tracks, with the core grid's V7 via, so each copy stands where
  the core grid puts its own. 7,372 stacks were added.

Counted over each macro after the change::

    pdn-1     fakeregfile_32x46   VDD: 9 M5 straps, 90 V4 cuts, 135 stacks
    pdn-1     fakeram7_256x32     VDD: 3 M5 straps, 165 V4 cuts, 120 to 148 stacks

To judge it before a new route, the supply wiring of the eco-1 database was
removed and the new grid built in its place (the signal wiring overlaps the
new stacks in places, which the drop analysis does not read), and
``signoff run --only ir`` was run on that database::

    Worstcase IR drop: 7.50e-03 V    Percentage drop  : 1.07 %    (VDD)
    Worstcase IR drop: 5.80e-03 V    Percentage drop  : 0.83 %    (VSS)

The worst VDD node is now a row end at the top edge beside a register file,
not the macro itself. These figures rest on the typical-only macro views and
on eco-1's routing, so they are estimates until the next routed run.
