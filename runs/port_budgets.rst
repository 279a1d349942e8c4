Top built to the slice's port budgets
=====================================

The first run of ``make port-budgets`` on the signed-off top (the routed build of ``ebdd81d``)
failed on 48 pins, all setup at SS and all on the two north slices:

.. code-block:: text

   FAIL: SS u_slice1 probe_rdata[25]: output setup margin -136.5 ps
   FAIL: SS u_slice0 scan_in[7]: input setup margin -65.8 ps
   FAIL: SS u_slice1 probe_index[8]: input setup margin -45.9 ps
   FAIL: SS u_slice1 scan_out[4]: output setup margin -26.2 ps

These paths run along the spine rather than across it: the probe route sits beside the south
slices, and the chains of slices 0 to 3 go straight to the top's scan ports. Sign-off passed
them with room to spare because it times the top through the slice's real views, in which the
slice uses little of its side. The top therefore built them from chains of ``BUFx2`` cells of
45 to 100 ps each, five or six in a row:

.. code-block:: text

     378.1  557.2 ^ u_slice1/probe_rdata[25] (fre_slice)
      60.8  618.0 ^ rebuffer733/Y (BUFx2_ASAP7_75t_L)
      89.2  707.2 ^ load_slew6242/Y (BUFx2_ASAP7_75t_R)
      96.9  804.1 ^ rebuffer734/Y (BUFx2_ASAP7_75t_R)
     102.9  907.0 ^ load_slew6249/Y (BUFx2_ASAP7_75t_R)
      85.7  992.6 ^ _20590_/Y (AO332x1_ASAP7_75t_R)

Fix
---

The top's stages up to the ECO now time the slices by views that carry the budgets
(``flow/common/budget_view.py``, described in Floorplan and clocking, Building the top to the
budgets), and the final stage and sign-off keep the real views. It took four runs, each from
the floorplan on the same slice:

A. Late view at SS only. Every setup budget was met, but 48 outputs of the south slices now
   missed their hold budget (worst ``u_slice3/dec_tag[0]``, -12.8 ps at SS): the faster decision
   paths let data through before R + 30 ps, and nothing in the flow asked for more.
B. Early views added for hold at both corners. Global route ended at -54.3 ps on the
   ``scan_out`` ports, and the final stage at -13.2 ps inside the water-filling unit, because the
   timer derated the budget's clock-to-output figure by another 5% (27 ps) and the routed repair
   kept no round that did not lift the worst path.
C. ``scan_out`` left at its real timing in the late view. The flow closed (final +1.6 ps), but
   seven ``scan_out`` pins missed by up to 21.4 ps: their path to the west edge's scan ports
   leaves the top 400 ps whatever the period, so they must be built to the budget too.
D. ``scan_out`` back in the late view, and output figures written divided by the derate, so
   that they are timed at the budget itself. This is the run kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Place (ps)
     - Clock tree (ps)
     - Global route (ps)
     - ECO (ps)
     - Final, real views (setup / hold, ps)
     - Port budgets
   * - ``ebdd81d``
     - -3.8
     - -2.5
     - +4.5
     - +9.8
     - +9.8 / +11.4
     - 48 setup misses, worst -136.5 ps
   * - A
     - -42.4
     - -22.5
     - +2.4
     - +3.6
     - +3.6 / +12.6
     - 48 hold misses, worst -12.8 ps
   * - B
     - -41.2
     - -53.0
     - -54.3
     - -39.7
     - -13.2 / +8.2
     - not run
   * - C
     - -3.0
     - -11.0
     - +2.2
     - +1.5
     - +1.6 / +10.8
     - 7 setup misses, worst -21.4 ps
   * - D
     - -14.8
     - -13.8
     - +0.4
     - +1.1
     - +3.3 / +10.7
     - PASS

Placement is timed with ideal clocks, so its figures count the slice's tree against a top
without one and read low. Up to the ECO, runs A to D are timed with the budget views.

Run D passes every budget. The least margins, of all four copies and both modes:

.. code-block:: text

   SS setup   input  +18.2 ps  u_slice1/probe_index[10]    output  +12.4 ps  u_slice2/desc_ready
   SS hold    input  +56.6 ps  u_slice2/scan_in[3]         output  +80.3 ps  u_slice2/probe_rvalid
   FF setup   input +138.8 ps  u_slice0/scan_in[7]         output +109.7 ps  u_slice1/scan_out[3]
   FF hold    input  +29.1 ps  u_slice2/scan_in[2]         output  +48.6 ps  u_slice2/probe_rvalid
   PORT BUDGETS PASS: 4 slices of 344 budgeted pins at SS and FF in the modes func and shift,
   1321 pins with a path, every margin 0 or better

The top grew from 21,476 to 25,439 placed cells (design area 120,997 um2, 78% of the core),
mostly larger spine buffers and hold padding on the decision and probe outputs. Global route
overflow stayed at two tracks on two edges, and detailed routing left no marker.

The ECO's setup margin
----------------------

The ECO kept 20 ps of setup in hand, set when sign-off read a scan input 13 ps worse than the
flow, with the constraints read before extraction. To see whether it was still needed we ran the
ECO of the ``ebdd81d`` top again with no margin, and then sign-off's slack, electrical and clock
checks on the result:

.. list-table::
   :header-rows: 1

   * - ECO setup margin
     - ECO (setup / hold, ps)
     - Sign-off (setup / hold, ps)
   * - 20 ps
     - +9.8 / +11.4
     - +22.4 / +11.1
   * - 0
     - +9.5 / +11.4
     - +22.2 / +11.1

With the constraints read on extracted wires, sign-off reads about 13 ps more than the ECO on
the same database, and the margin bought 0.3 ps. It is now 0, which run D used.

Not run: flat timing and whole sign-off on runs A to C.
