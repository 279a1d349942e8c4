Release 1.1
===========

Release 1.1 adds spare cells to both levels (Floorplan and clocking, Spare cells), with the RTL
of release 1.0 unchanged. These runs built it, checked the spares, recorded sign-off's new
figures and made the release. Every run used 8 threads on CPUs 0 to 7 unless it says otherwise.

Fence experiment (run f1)
-------------------------

The plan had spares inside the AHB and water-filling fences join the fence's group. Reading
the release 1.0 layout first showed that the fences hold almost nothing: the AHB fence's group
has 25 of the block's cells and 5 repair buffers, and the water-filling fence's group one clock
gate. Synthesis names only registers and clock gates by module, and the scan swap makes every
flop anew outside any group. Run f1 put each swapped flop back into its group and ran the top's
floorplan and placement on release 1.0's netlist:

.. code-block:: text

   floorplan: 927 cells in ahb_region
   floorplan: 2696 cells in waterfill_region
   worst slack max -16.8     (release 1.0 at placement: -14.8)
   tns max -257.2            (-96.9)

All 931 named AHB cells and 2,696 water-filling cells then stood inside their fences, but the
top's clock stage stopped with ``[ERROR CTS-0900] Clock clk: the tree does not reach its root``,
on that placement alone and again with the spares added. The change was taken back, so the
fences stay as release 1.0 built them, and the README lists this as open.

Build with spares (run s1)
--------------------------

``make all`` from the committed synthesis netlists (unchanged from release 1.0) rebuilt both
levels from the floorplan to GDS in 6 min 34 s. An earlier build had stopped at the top's
placement, whose spare step had run for 7 minutes on one core: it counted registers near each
grid point by matching every key of a dictionary. Counting by key took the step to about 10 s.

.. code-block:: text

   slice  spares: 59 groups, 54 on the grid of 20.0 by 20.0 um
          spares: 767 cells in 59 groups
          scan_stitch: scan_in[0] to scan_out[0], 1233 flops on clk   (each of the ten)
   top    spares: 34 groups, 31 on the grid of 23.0 by 35.0 um
          spares: 400 cells in 34 groups
          scan_stitch: scan_in[40] to scan_out[40], 1117 flops on clk (1117 or 1118)
          scan_stitch: scan_in[45] to scan_out[45], 492 flops on hclk
          clock: 1 delay stages ahead of the trunk root

.. list-table::
   :header-rows: 1

   * - Stage, worst setup / hold (ps)
     - Slice, 1.0
     - Slice, 1.1
     - Top, 1.0
     - Top, 1.1
   * - Placement (ideal clocks)
     - +29.5 / +31.8
     - +25.4 / +32.2
     - -14.8 / +40.5
     - -21.6 / +42.3
   * - Clock tree
     - +19.7 / +4.8
     - +18.0 / +5.3
     - -13.8 / +8.3
     - -11.6 / +9.4
   * - Global route
     - +14.8 / +8.6
     - +13.3 / +9.4
     - +0.4 / +10.8
     - +0.9 / +7.4
   * - Final
     - +18.3 / +7.1
     - +17.6 / +7.8
     - +3.3 / +10.7
     - +5.3 / +8.0

The router left no marker and no unrouted net at either level, and the top's ECO stage no
marker.

Spare checks and equivalence
----------------------------

.. code-block:: text

   make check-spares        passed, 21 s
     slice distance: 12212 registers, 767 spare cells, worst 17.1 um (flop on clk)
     top distance:    6053 registers, 400 spare cells, worst 23.4 um (flop on clk),
                      23.1 um (flop on hclk)
     slice final: 59 groups (slice 59), 767 cells, passed
     top final:   34 groups (ahb 10, top_a 12, top_b 12), 400 cells, passed
   make check-spares-cases  passed, 55 s, nine bad cases refused each for its own reason
   make equiv-slice         EQUIVALENT, 52 s (CPUs 0 to 3)
   make equiv-top           EQUIVALENT, 18 s (CPUs 0 to 3)
   make scan-sim            PASS: slice, 10 chains; PASS: top, 46 chains, 31 s

The checker first read the table's held pins as one column and failed 1,180 items of the
slice's final check; it now reads the pins held low and held high as the table gives them.
A first equivalence run by mistake passed ``THREADS=4`` to make, which changed the slice's
synthesis stamp and started synthesis again; it was stopped at once, the stamp written back at
8 threads, and the netlist, which synthesis had not yet written, left as it was.

Recorded sign-off (run s1)
--------------------------

Both levels were signed off on that build, with their figures written to ``runs/signoff.csv``
since the spares move them on purpose, after ``make slice-abstracts`` had copied the slice's
new Liberty into ``views/fre_slice`` (its LEF came out byte for byte as release 1.0's):

.. code-block:: text

   make slice-abstracts
   make signoff-slice RECORD=fre_slice     36 min 53 s (01:32 to 02:18)
   make signoff-top RECORD=fre_top         about 68 min (02:19 to 03:27)
   make checks CPUS=0-7                    3 min 12 s

   SIGNOFF PASS fre_slice: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS fre_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Sign-off's equivalence, RTL, structure and gate-level checks passed with the spares in (slice
equiv 6 of 6, rtl 7 of 7, gatesim 24 of 24; top the same), so the spares need no entry of
their own. Every check of the project's own passed:

.. code-block:: text

   scan-sim: PASS: slice, 10 chains        (1,233 flops each)
   scan-sim: PASS: top, 46 chains          (40 through the slices, 1,117 to 1,118 on clk, 492 on hclk)
   FOURSTATE checks 30704 unknown 0 cycles 3000
   flat-timing: PASS  func SS +4.2 / FF hold +8.0, shift SS +102.5, func_flow SS +4.2 (ps)
   slvt-share: PASS   fre_slice 20.17%, fre_top alone 9.12%, all 18.91%
   ir-sum: PASS       VDD 0.49 + 1.13 = 1.62%, VSS 0.92 + 1.02 = 1.94%
   PORT BUDGETS PASS: 4 slices of 344 budgeted pins at SS and FF in the modes func and shift
   check_route: build/fre_top/6_final.def: 1308211 shapes on M1 to M7 and V1 to V7, 0 in the keep-out
   spare distance passed (both levels), spare final check passed (both levels)

What the spares cost, against release 1.0's run r1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.0
     - Slice 1.1
     - Top 1.0
     - Top 1.1
   * - Setup / hold, sign-off (ps)
     - +22.4 / +6.3
     - +20.8 / +7.9
     - +35.0 / +6.7
     - +12.1 / +10.3
   * - Sign-off's placed_cells
     - 48,447
     - 49,050
     - 24,118
     - 25,225
   * - Cell area (um2), utilization
     - 8,488.8, 67.9%
     - 8,570.4, 68.2%
     - 3,883.7, 77.6%
     - 3,975.5, 77.6%
   * - Power at TT (mW)
     - 107.10
     - 106.91
     - 439.80
     - 439.38
   * - IR drop VDD / VSS
     - 0.58% / 0.94%
     - 0.49% / 0.92%
     - 1.13% / 1.02%
     - 1.13% / 1.02%
   * - SLVT share
     - 20.9%
     - 20.2%
     - 11.1%
     - 9.1%
   * - Slices against spine, SS / FF (ps)
     -
     -
     - +16.2 to +17.0 / +5.2 to +5.7
     - +5.3 to +6.4 / +6.0 to +6.8
   * - Least port-budget margin (ps)
     -
     -
     - +12.4, ``u_slice2/desc_ready``
     - +12.3, ``u_slice1/probe_rdata[41]``

The spares add 767 cells (82 um2) to each slice and 400 (92 um2) to the top. Their gates
switch nothing, so power fell slightly with the new placement, and they dilute the SLVT share.
The top's least setup slack fell from +35.0 to +12.1 ps: its worst path is now inside the
water-filling unit (``u_waterfill.table_entry[31][0]`` to ``u_waterfill.room[24]`` at SS),
where release 1.0's worst was the ``hwdata`` to ``hresp`` feedthrough. The slice's hold at FF,
the least margin of release 1.0, rose from +6.3 to +7.9 ps.

The cause of the top's loss was traced after the release, on the layouts of runs r1
(``a83b0b8``) and r2 (``d46f7b6``) with sign-off's extraction, SS, func mode. The path exists in
both and reads +73.5 ps in release 1.0 against +12.0 ps in release 1.1. Its cells stand within
1.1 um of their release 1.0 places and its nets are 19.6 um long against 18.3 um, so wire adds
about 2.3 ps in both. The clock helps release 1.1 by 19.6 ps net (the capture edge comes 18.7 ps
later). The loss is in the cells: eleven of the path's fifteen gates are LVT where release 1.0
has SLVT and one is a size smaller, so clock to D takes 655.5 ps against 577.7 ps. Putting
release 1.0's twelve cells back onto release 1.1's layout, with its wires and clocks, gives
+93.9 ps. The path never fell below the 5 ps repair margin in either build, and release 1.1's
global route stage turned four of its SLVT gates back to LVT while recovering area. The nearest
spare group (g13) stands 10.5 um from the launch flop, and the water-filling fence holds only its
clock gate in both releases, so neither the spares' placement nor the empty fence moved the
path. The sizer's choices already differ after placement, where the spares and the scan stitch
come in ahead of repair; that the spares changed its starting point fits what was seen but was
not shown. SLVT cells in the top fell from 2,670 to 2,300 in all. ECO 1 does not change this
path.

.. list-table:: Path ``table_entry[31][0]`` to ``room[24]``, SS, func, sign-off extraction
   :header-rows: 1

   * - Figure
     - Release 1.0 (r1)
     - Release 1.1 (r2)
   * - Slack (ps)
     - +73.5
     - +12.0
   * - Launch clock arrival (ps)
     - 381.8
     - 385.8
   * - Clock to D (ps)
     - 577.7
     - 655.5
   * - Capture clock arrival (ps)
     - 325.7
     - 344.4
   * - SLVT gates on the path
     - 14 of 15
     - 3 of 15
   * - Routed data nets (um)
     - 18.3
     - 19.6

``make handoff`` then passed (ABSTRACT PASS, MODEL PORTS PASS, 1 min 16 s) once the margins of
the reset and test pins had been measured again on these layouts: the first run refused
``rst_n`` at SS (+41.2 ps against the 4 ps listed for release 1.0) and ``scan_en`` by 1 to 2 ps.
``make handoff-cases`` passed in 30 s. Both levels' LEF abstracts are release 1.0's files, byte
for byte.

``make port-trace PORT=p0_desc_valid`` on run s1's sign-off (18 s) gave the same cause for
the gap between flat timing and sign-off as on release 1.0: only the launch differs, taken at
``u_waterfill.u_divider.remainder[4]`` (390.9 ps) by sign-off's side and at a slice register
(404.6 ps) by flat timing.

.. code-block:: text

   setup:                     top         flat  difference
     launch clock arrival   390.90       404.64      +13.74
     data arrival          1017.70      1031.44      +13.74
     data required         1036.27      1036.27       +0.00
     slack                   18.58         4.83      -13.75

Release run (run r2)
--------------------

Release 1.1 is commit ``d46f7b6``, the first that holds its record. On 2026-12-25 we cloned
it into a fresh checkout beside the project's locked limits, with an empty build folder, and
ran two commands on eight threads (CPUs 0 to 7), with CI's run on CPUs 8 to 14 beside them
(runs/ci_d46f7b6.rst):

.. code-block:: text

   CPUS=0-7 make signoff RELEASE=1     rc 0, 6,513 s (03:31 to 05:19)
   CPUS=0-7 make handoff               rc 0, 94 s

   SIGNOFF PASS fre_slice: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS fre_top: 31 passed; not applicable: frozen, antenna, rebuilt

   fre_slice  PASS lock 2 of 2, rebuilt 4 of 4, mutants 2 of 2, faults 10 of 10 (255 s),
              record 17 of 17
   fre_top    PASS lock 2 of 2, mutants 2 of 2, levels 1 of 1, goals 3 of 3,
              faults 5 of 5 (261 s), record 17 of 17
   ABSTRACT PASS
   MODEL PORTS PASS

Nothing was open under ``--release``: ``signoff/pending`` is gone, since slice survivor 29
is proved, and all fifteen design-review faults were caught. The rebuilt layouts are those of
run s1, file for file (``3_place.def``, ``6_final.def``, ``6_final.gds`` and ``spares.txt`` of
both levels, and the slice's Liberty), so the record check passed 17 of 17 at each level and
every figure equals the README's. Every check of the project's own passed: scan shift through
10 and 46 chains, the four-state run, flat timing, SLVT share, IR sum, floorplan, slack,
routing (no shape of 1,308,211 in the keep-out), port clocks, port budgets and both spare
checks. The hand-off's manifest equals the one that the integration notes list for release
1.1, all twenty sizes and hashes. The slice's sign-off took 1,684 s to its IR check and the
top's 3,427 s to its DRC check, the longest items.

After the release, ``79b4c53`` changed the spare step (the group types read from the table's
header) and the top's placement script (the strip's top found in the slice loop). Both
placement stages, run again from run s1's ``2_floorplan.odb`` on 8 threads, wrote
``3_place.def`` and ``spares.txt`` identical to run s1's, so the later stages and every figure
above stand for that commit too. Nothing after the placement was run again.
