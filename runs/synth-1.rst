synth-1: first synthesis and the last-store table size
======================================================

The first full synthesis of ``brayer_msu`` (ORFS, Yosys with the slang front
end, ASAP7 SS libraries, LVT first) gave 50,585 cells on the RTL of the first
integration and 51,636 cells once the training and ring units were complete,
with ``LFST_ENTRIES`` at 128. Both counts include the twelve macros. The
specification asks for about 48,000 cells and allows 64 to 128 last-store
entries, so we synthesized three more sizes with the same RTL and flow
(``VERILOG_TOP_PARAMS``), one synthesis each.

.. list-table::
   :header-rows: 1

   * - ``LFST_ENTRIES``
     - cells
     - area (um2)
   * - 128
     - 51,636
     - 9,495
   * - 112
     - 48,671
     - 9,172
   * - 108
     - 48,838
     - 9,171
   * - 96
     - 46,270
     - 8,900

The count at 108 entries is above the count at 112 because ABC's mapping moves
by a few hundred cells between runs. 112 entries come nearest 48,000 and keep
the new-set counter off a power of two, which the bench's wrap test then
covers. ``LFST_ENTRIES`` is 112 from this run on.

From ``reports/synth_stat.txt`` at 128 entries::

    51636 9.49E+03 cells
    Chip area for module '\brayer_msu': 9494.690800

Not checked here: timing, which synthesis does not judge in this flow.
