Runs
====

One row per run that decided something. Slack figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 38 ps setup uncertainty. Figures that
rest on the typical-only SRAM and register-file views are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-1
     - a1118f0, LFST_ENTRIES 128
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,495 (51,636 cells)
     - `synth-1 <synth-1.rst>`_
   * - place-1
     - before a1118f0, LFST_ENTRIES 128
     - detailed placement
     - +38.4
     - 0
     - -8.4 (ideal clocks, no hold repair)
     - 0.195 at the end of global placement
     - n/a
     - 10,302 design area, 49%
     - `place-1 <place-1.rst>`_
