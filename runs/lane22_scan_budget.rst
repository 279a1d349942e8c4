22-cycle lane with a spine budget for scan_en
=============================================

This run is on the RTL with the 22-cycle lane (41,021 cells and 12,212 registers in the slice,
16,401 cells in the top), with synthesis at high effort and the slice's ``scan_en`` budget raised
from 350 to 450 ps. Both levels are placed and pass the floorplan check. The early sign-off
verdicts on these DEFs are given at the end. The record Placement with bounded test pins shows
that most of the misses below came from the ``scan_en`` budget, not from the RTL.

.. code-block:: text

   fre_slice                          fre_top
   worst slack max -96.1              worst slack max -94.8
   tns max -80100.0                   tns max -384.2
   worst slack min 30.5               worst slack min 39.9

The slice's worst paths are new RTL: the lane's rate update, from ``u_rate_update.u_length_p.q``
to ``u_rate_update.u_share.q``, takes about 784 ps against 689 ps (-95 ps), through a product and
its saturation in one stage. This is an RTL timing problem, and the stage should be split after
the product. The drop test's product (``u_recip.u_result.q`` to ``u_drop_test.u_products.q``,
-86 ps in the run before) is of the same kind. With the larger ``scan_en`` budget the slice's own
tree misses by 50 ps at the histogram's scan flops (``u_hist.g_bank[0].g_bin[22].u_bin.count``).

The top's worst paths are in the water-filling scan, ``u_waterfill.below_full`` (-94.8 ps) and
``u_waterfill.stop`` (-84.7 ps), which read -8.6 ps two runs earlier on older RTL, and ``hresp``
at -2.1 ps. ``scan_en`` into the slices no longer limits the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice before (350 ps, older RTL)
     - Slice now
     - Top before
     - Top now
   * - WNS (ps)
     - +22.0
     - -96.1
     - -50.7
     - -94.8
   * - TNS (ps)
     - 0
     - -80,100
     - -186.0
     - -384.2
   * - Worst path
     - ``u_drop_test`` products (met)
     - ``u_rate_update.u_share``
     - ``u_slice1/scan_en``
     - ``u_waterfill.below_full``

Open: the two RTL stages above, the ``scan_en`` split between the levels, and everything after
placement.

Early sign-off on these DEFs gave SIGNOFF PARTIAL at both levels, with every check that an early
run judges passing (lock, taps, exceptions, constrained endpoints and the SDC against the
limits and the port budgets, in both modes and every corner):

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed      (fre_slice)
   PASS  sdc          21 of 21 items passed      (fre_top)

The floorplan check passes on both DEFs and fails on each of the three bad inputs that
``tests/cases/bad_floorplans.py`` writes. On this run it first reported M6 straps in the
keep-out: it had extended supply wires by half their width past their end points, as DEF does
for signal wires only. With that mended it passes, and the straps end 0.1 um short of the
keep-out.
