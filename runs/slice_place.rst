Slice placement
===============

The slice was floorplanned from its synthesized area (17,208 um2 of cells and SRAMs at 62%
with a height 1.5 times the width gives 136.08 x 205.20 um), the SRAMs were placed as four
columns per lane, 10,962 flops were swapped for scan flops, and placement stitched ten chains
of 1,096 or 1,097 flops. Placed timing at SS with 5% derates and 22 ps of uncertainty:

.. code-block:: text

   worst slack max 23.0
   tns max 0.0
   worst slack min 30.5
   Design area 18467 um^2 67% utilization.

An earlier placement of the same outline, on RTL from before the last lane changes, read
-25.4 ps, with the worst paths inside the reciprocal's chord stage
(``u_recip.u_normal.q`` to ``u_recip.u_chord.q``). The RTL changed between the two runs and the
flow did not, so this is not a result of the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier RTL
     - Latest RTL
   * - Cells at synthesis
     - 35,048
     - 36,004
   * - WNS (ps)
     - -25.4
     - +23.0
   * - TNS (ps)
     - -146.6
     - 0
   * - Hold, ideal clocks (ps)
     - +30.9
     - +30.5
   * - Utilization after placement
     - 67.0%
     - 66.4%

``scripts/check_floorplan.py`` passes on the placed DEF (utilization 66.1% by its own count,
macros in their halves and facing channels of 15.12 um, every pin on the spine edge on M4,
ten chains).

The picture of the placement shows the pipeline region and the middle band full, and the inner
SRAM channels full of the read and write logic, as planned. One global route of this placement
was tried outside the flow, with M2 to M6 reduced by 0.3: 11 gcell edges exceeded the reduced
capacity by one track each, all at the mouths of the inner channels (x 70.7 to 73.5 um), and
every one had free tracks left. Slack after that route's estimate was +16.3 ps.

Open: no clock tree, so the SRAM clock offset, hold at FF and real clock skew are not known,
and global routing is not a stage of the flow yet.
