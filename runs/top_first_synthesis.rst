First synthesis of the top
==========================

The first synthesis of ``fre_top``, with the four slices as black boxes, gave 16,583 cells,
5,645 of them registers, and 2,672 um2 of cells. The plan estimated 32,000 cells for the top.
The netlist has 5,628 flops that get scan twins after the floorplan (the others are the
reset synchronizers and the first stages of the clock-domain synchronizers).

The estimate missed the core clock by 231 ps. The worst paths were the water-filling scan
(``u_waterfill.flows_above``, about 30 bits added and compared in one cycle) and ``scan_en``
into the black boxes, whose inputs synthesis takes as due at 60% of the period because it has
no timing view of them. After placement the ``scan_en`` paths were mended by budgets (see
``top_place.rst``), and the water-filling path closed at -8.6 ps after the RTL was reworked
between runs.

Not checked here: equivalence of the netlist with the RTL.
