First synthesis of the slice
============================

The first synthesis of ``fre_slice`` that elaborated with both lanes (``LANES`` = 2) gave
35,239 cells, 10,879 of them registers, and 16,905 um2 of cells and SRAMs. The sixteen
``fakeram_256x64`` macros take 11,236 um2 of that, so the logic is 5,670 um2, about half of
what the plan's estimate of 72,000 cells would need. SLVT cells were 22.1% of the cells,
under the limit of 35%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - First synthesis
   * - Cells
     - 72,000
     - 35,239
   * - Registers
     - about 3,100 in the histogram alone
     - 10,879
   * - Cell and SRAM area (um2)
     - 20,000
     - 16,905
   * - SLVT share
     - at most 35%
     - 22.1%

At 62% the outline comes to 136.1 x 203.0 um instead of the plan's 147 x 220 um (see
Floorplan and clocking, Slice outline). Later syntheses of changed RTL gave 35,048 and 36,004
cells. The synthesis estimate of the slowest path is in ``tools/log_excerpts.rst``.

Not checked here: equivalence of the netlist with the RTL, and gate-level simulation.
