Floorplan and clocking
======================

The die is four copies of the slice around a north-south spine, with a strip along the south
edge. Descriptors and the clock come in at the north end of the spine, run down it to the four
slices, and the decisions run on down to the south edge. Every slice has all of its pins on the
edge that faces the spine, so the two west copies are the east ones mirrored in x, and one
abstract with one pin order serves all four. The strip holds the AHB-Lite block next to its
pins on the west edge, the decision output registers west of the process monitor keep-out,
and the water-filling unit east of it.

The layout scripts are in ``flow/slice`` and ``flow/top``. They derive every size below from
the synthesized netlist and the slice abstract. The RTL is frozen (see RTL freeze at the end of
this document), so the outline, the port budgets, the pin order and the top floorplan written
here are the ones for integration. Placement figures that name no build come from the run record
Placement with bounded test pins, and clock and routing figures from Clock trees and routing at
both levels.

Slice
-----

Outline
~~~~~~~

The outline was set at RTL freeze from the cell and SRAM area of the synthesized netlist at
62% utilization, with the height 1.5 times the width, and it stays fixed, because the top's
floorplan and the slice's abstract rest on it. The width is rounded to 0.432 um (the site and
the M5 pitch) and the height to 2.16 um (the row height and the M4 pitch), so that macros and
pins placed on round numbers land on tracks. For the netlist at RTL freeze:

.. code-block:: text

   area    = 6,911 um2 of cells + 16 x 16.72 x 42.0 um2 of SRAM = 18,147 um2
   core    = 18,147 / 0.62 = 29,269 um2
   width   = sqrt(29,269 / 1.5) = 139.7 um, rounded to 139.536 um
   height  = 1.5 x 139.536 = 209.3 um, rounded to 209.52 um

The plan expected about 147 x 220 um from an estimate of 72,000 cells. The RTL synthesizes to
about 42,000 cells, so the outline is smaller. The script reports the share that the netlist
fills at the floorplan, 62.2% for the 27-bit count increment of release 1.3 (18,173 um2).

SRAM columns
~~~~~~~~~~~~

Lane 0 takes the north half and lane 1 the south half. Each lane's eight banks stand in four
columns two macros high, flush with the outer edge of their half, so that the rows next to
them are never short. The columns form two pairs, and in each pair the west macro is mirrored
(MY) so that both pin edges face the channel between them. A bank's read mux, read register and
write-data drivers are placed in that channel, right at the pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Reason
   * - Macro
     - 16.72 x 42.0 um
     - every pin on the left edge, on M4
   * - Channel
     - 15.12 um
     - rows of 14.04 um after a 0.54 um halo on each side, the shortest that still get taps
   * - Block of one lane
     - 4 x 16.72 + 2 x 15.12 = 97.1 um wide, 84 um high
     - 70% of the width at 139.536 um (65% at the plan's 147 um)
   * - Middle band
     - 209.52 - 2 x 84 = 41.5 um, full width
     - input stage, FIFOs and histogram, next to the spine pins
   * - Pipeline region
     - 139.536 - 97.1 = 42.4 um, full height
     - each lane's pipeline, between the pins and its SRAM channels

Banks 0 to 3 use the inner channel, nearer the pipeline, and banks 4 to 7 the outer one. Even
banks take the row next to the middle band. The floorplan check (``scripts/check_floorplan.py``)
fails when a macro is rotated, leaves its lane's half, or faces anything other than a pin
edge across at least 14 um.

Pins
~~~~

All 346 signal pins are on M4 on the spine edge (x = 0 in R0), spread from 10 um to 199.5 um,
which is 0.55 um or 11 tracks apart. MY mirrors x only, so a pin keeps its height in every copy,
and the one order below serves the east and the west slices alike. The full order, bus by bus
with the height of each run, is in Slice pin order.

.. list-table::
   :header-rows: 1

   * - Part of the edge, north to south
     - Ports
     - Pins
   * - Inputs
     - ``desc_*`` (``desc_ready`` included), ``time_stamp``, ``par_*``, ``probe_valid``, ``probe_index``
     - 170
   * - Middle
     - ``slice_id``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``clk``, ``scan_out``, ``init_done``
     - 27
   * - Outputs
     - ``hist_*`` (``hist_req`` included), ``probe_rvalid``, ``probe_rdata``, ``dec_*``
     - 149

The clock pin sits at mid-height, so the slice's tree starts in the middle of its registers.

Power
~~~~~

The slice uses M1 to M6 for signals and supply. Its grid has the cell rails on M1 and M2, M5
straps every 5.4 um, and M6 straps every 5.4 um, which are the slice's supply pins. The SRAM
supply is a set of M4 bars across each macro, which the M5 straps cross with vias, since the
macro blocks only M1 to M4. The top joins the M6 pins from M7.

Placement
~~~~~~~~~

.. figure:: ../runs/fre_slice_place.png
   :width: 45%

   The placed slice of release 1.4 (run r6 of the run record Release 1.4) in R0, spine edge
   on the left. Colour is cell density in bins of 4 um, and the SRAMs are the dark red columns.

The pipeline region next to the pins and the middle band are full, and each inner channel holds
its banks' read and write logic. Parts of the outer channels stay empty.

Top
---

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Now
   * - Die
     - 340 x 500 um
     - 2 x 139.536 + 46.224 = 325.30 um by 51.84 + 2 x 209.52 + 8.64 = 479.52 um
   * - Columns
     - west 0 to 147, spine 147 to 193, east 193 to 340
     - west 0 to 139.54, spine 139.54 to 185.76, east 185.76 to 325.30
   * - Rows
     - south slices 52 to 272, channel 8, north slices 280 to 500
     - south slices 51.84 to 261.36, channel 8.64, north slices 270.00 to 479.52
   * - Keep-out
     - x 170 to 210, y 0 to 40
     - x 162.65 to 202.65, y 0 to 40 (centerline to 40 um east of it)

Spine, channel and strip are multiples of 0.432 um and 2.16 um, so the slices' pins stay on
the top's tracks. The keep-out reaches 40 um east of the centerline, 17 um into the column of
the south-east slice, which is why the south slices stand on the strip rather than on the die
edge. It is a placement blockage and a routing obstruction on M1 to M7, and the rows under it
are cut, so that no rail crosses it. The supply straps on M8 and M9 pass over it. The routing
check takes the keep-out from the blockages of the top's final DEF and fails when a wire, via
or fill of that DEF, or any shape of the merged GDS, on M1 to M7 or V1 to V7 overlaps it.

The spine is 46.2 um wide. It holds, for each port, the stamping skid stage at the north edge,
the skid stage next to the slice and the decision spine register, together with the
timestamp, the epoch scheduler and the counters, about 2,500 cells. The north edge of the
spine also carries every descriptor pin, which sets its width:

.. code-block:: text

   north pins = 4 x 66 + clk + rst_n = 266
   pitch      = 44.2 um / 265 = 0.167 um, alternating on M5 and M7

so pins on the same layer are 0.33 um apart, seven M5 or five M7 tracks.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Length
   * - North, within the spine
     - ``clk``, ``rst_n``, ``p0_desc_*`` to ``p3_desc_*``, ports 0 to 3 from west to east
     - 266
     - 44 um
   * - South, west of the keep-out
     - ``p0_dec_*`` to ``p3_dec_*``, ports 0 to 3 from west to east
     - 68
     - 68 um
   * - West, in the strip
     - AHB-Lite, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 182
     - 50 um, on M4 and M6

Regions
~~~~~~~

The AHB block is fenced into the west 60 um of the strip, because ``hreadyout`` and ``hresp``
depend on ``hwdata`` within the same ``hclk`` cycle, and the limits leave only 178 ps of it
(2,000 - 900 - 900 - 22). Without the fence the placer spread the block over the spine and
that path missed by 280 ps (run record Top placement, run 2). The water-filling unit is fenced into
the strip east of the keep-out, which leaves the strip west of it free for the decision
output registers under their pins.

The fences are exclusive and filled by instance name at the floorplan. Synthesis names only
the registers and clock gates by their module, and the scan swap then makes each flop anew,
outside any group. So in the built layouts the fences hold only what is not swapped. In the top
of run r6 these are 25 of the AHB block's cells (its synchronizers' first stages, its reset
flops and clock gates), 4 repair buffers and the three spare groups that stand in the AHB
fence, and the water-filling unit's clock gate. The placer keeps every other cell out
of them, and puts the AHB block's other registers and the whole water-filling unit in the
spine. Timing is met this way (the ``hwdata`` path included), but the fences do not hold the
blocks as written above. Putting the swapped flops back into their fence's group moved all
931 named AHB cells and 2,696 water-filling ones into the fences and placed within 2 ps of the
release's worst slack, but the clock tree builder then stopped on ``clk`` (the tree does not
reach its root), so the fences stay as built, and the README lists this as open.

The AHB fence's first timing reason is gone: a CONTROL write answers after a wait state from
two registers, so no path runs from an AHB input to ``hreadyout`` or ``hresp`` any more. The
fences stay as they were built, and a later revision should decide them from the paths that
remain.

Power
~~~~~

The top's grid has the rails and M5 and M6 straps every 5.4 um where the top has cells, M7
straps every 21.6 um over the whole die and every 5.4 um over each slice, M8 straps of 1.6 um
every 10.8 um, and M9 straps of 1.6 um every 21.6 um, with the supply pins on M9. Over each
slice the M7 straps meet the slice's M6 pins. The vias between M6 and M7 use a cut pitch of
0.34 by 0.08 um, and those between M8 and M9 one of 0.114 um, because the default arrays
break the kit's cut spacing there.

Placement
~~~~~~~~~

.. figure:: ../runs/fre_top_place.png
   :width: 60%

   The placed top of release 1.4 (run r6). The four slices are the large blocks, and the
   grey boxes in the south strip are the AHB and water-filling fences.

Port budgets
------------

Every slice input is registered next to its pin and every output comes from a flop, so a
spine path runs from a flop in the top to a flop in the slice, or back. The slice's budget
counts from the mean clock arrival at its own registers, and the top balances its tree to the
slice's insertion delay, so the budget is a split of one cycle:

.. code-block:: text

   741 ps - 22 ps uncertainty = 719 ps
   top side   = 400 ps - 22 ps = 378 ps   (spine flop, up to 50 um of wire, a buffer)
   slice side = 719 - 400      = 319 ps   (port buffer, wire to the pin register, setup)

Either side needs about 100 to 150 ps at SS, so each has 2 to 3 times its need, and for the
paths across the spine the same numbers hold in all four contexts: a pin sits at the same height
and the same distance from the spine in every copy, north or south, mirrored or not. Paths that
run along the spine instead, to the probe route or to the test pins, differ from copy to copy
(see In the placed top below).

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Input delay (ps)
     - Output delay (ps)
     - Reason
   * - All but ``clk`` and ``scan_en``
     - max 400, min 20
     - max 400, min -30
     - the split above. The top's earliest change is a clock-to-output of 20 ps, and its flop
       needs 30 ps of hold after the edge
   * - ``scan_en``
     - none
     -
     - bounded by ``set_max_delay`` alone (see Test pins below)

The top's own ports take the specification's delays (descriptors 300 ps, decisions 370 ps,
AHB-Lite 900 ps). The scan data gets 100 ps on the clock of its chain, because it only moves in
shift. The two raw resets get no port delay at all. They assert asynchronously, so only a bound
of one core period on their wiring is kept (``set_max_delay 741 -ignore_clock_latency``), with
``set_false_path -hold``.

Inputs are driven by ``BUFx4_ASAP7_75t_R`` at both levels, the buffer that drives long wires in
the spine. A slice output sees 6 fF (about 25 um of M4 at 0.19 fF/um to the spine flop, plus its
pin), and a top output 10 fF (about 50 um to the neighbouring block's input buffer). The slice's
timing views are written without the driving cell, since it would be counted into every clock
arc of the view.

Test pins
~~~~~~~~~

``scan_en`` reaches every scan flop and clock gate, 12,550 pins in a slice and 6,521 in the top
(run r6), and it is not registered anywhere. No split of the core cycle between the levels
closed it: with 350 ps for the slice the top missed by 51 ps, and with 450 ps the slice missed
by 50 ps, and the misses also stopped the repair of the real paths (run record Placement with
bounded test pins). It needs no such budget, because ``scan_en`` only changes in test, between
shift cycles of 10 ns, and stays put while the clock runs. We therefore bound it as a static
input:

.. code-block:: text

   set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en]   (half the shift period)
   set_false_path -hold -from [get_ports scan_en]

Half the shift period leaves the other half to the tester's own timing and the capture edge.
The bound stands at both levels. The top's path ends at a slice pin whose setup, in the slice
view, already contains the tree inside the slice, so the top's 5 ns covers the whole way from
the die edge to the last scan flop. ``test_mode`` at the top, which selects the reset bypass of
each synchronizer, is bounded the same way. In the slice it reads nothing, so there it keeps the
ordinary spine budget.

Both pins are left free in the functional constraints, which the flow also uses, so the clock
gates pass clock edges and the shift paths behind them are timed and repaired for hold. The
shift-mode constraints hold both pins at 1 by case analysis, and the functional mode as signed
off (``constraints/fre_top_func_case.sdc``) holds ``test_mode`` at 0, its value in the system. With ``test_mode`` free, the bound
of one core period on ``rst_n`` also covers its way through the bypass to every register of the
top's core.

Building the top to the budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's real views leave most spine paths with far more room than the budget gives, so a
top built against them meets each path but not its share of it. The first check of the routed
top (below) found 48 pins of the two north slices over budget: the probe route's pins and the
test pins, whose paths run along the spine through chains of small buffers, up to 136 ps late.
The stages of the top that place, build the clock tree, route and repair therefore time the
slices by views that carry the budgets, written by ``flow/common/budget_view.py`` from the real
ones:

.. list-table::
   :header-rows: 1

   * - View
     - Read for
     - Input pins
     - Output pins
   * - late, from SS
     - setup at SS
     - setup = 741 - 22 - 400 - tree, so the top must deliver by R + 400
     - clock to output = tree + 341, the latest change that the budget allows
   * - early, from SS and FF
     - hold at each corner
     - hold = tree + 20 - 8, so the top must not deliver before R + 20
     - clock to output = tree + 30, the earliest change that the budget allows

Here the tree is the view's mean insertion at the clock pin's slew, and the 8 and 22 ps are the
clock uncertainties, which the timer adds itself. Output figures are divided by the 5% derate
that the timer applies to them, so that they are timed at the budget exactly. Where the real
view is the more demanding, its figure stays. The final stage, the slice's hand-off and
sign-off read the real views, so the top's own slack is still judged on what the slice does.

In the placed top
~~~~~~~~~~~~~~~~~

``make port-budgets`` checks that the top keeps to the slice's budgets at every slice pin but
``clk`` and ``scan_en``, in each of the four copies. ``scripts/port_budgets.tcl`` reads the
routed and extracted top with the slices' timing views, at SS and at FF in each of the two
modes, with the top's own constraints for the mode and propagated clocks. The test pins
(``scan_in``, ``scan_out`` and ``test_mode``) are judged in the shift mode and every other pin
in the functional mode, since the test pins move data only in shift. Their paths run straight
between the slice pins and the top's scan ports, so the period cancels out of their margins and
the functional mode would give the same figures. The reference R of each copy is the mean clock arrival at
its registers, taken as in the clock report below: the mean of the early and late arrival at the
slice's ``clk`` pin, plus the mean of the shortest and longest tree of the view at that pin's
slew. The arrival A at a slice input and the required time Q at a slice output come from the
top's timing, so they carry its 5% derates, its clock uncertainty (22 ps setup, 8 ps hold) and
the setup and hold times of the register at the far end. The worse edge counts. For each pin:

.. code-block:: text

   input setup    A (latest)    <= R + 400               margin = R + 400 - A
   input hold     A (earliest)  >= R + 20                margin = A - R - 20
   output setup   Q (setup)     >= R + T - 400           margin = Q - (R + T - 400)
   output hold    Q (hold)      <= R + 30                margin = R + 30 - Q

T is the mode's clock period, 741 ps in the functional mode and 10,000 ps in shift. An output's
setup Q is the earliest capture clock plus T, less 22 ps, the setup time and the latest delay
from the pin, so in the functional mode the slice may leave its data as late as R + 341 ps. With
``set_output_delay -min -30`` the slice holds its output until 30 ps after R, plus its own 8 ps
of hold uncertainty, so the top's hold requirement at the pin (the latest capture clock plus the
hold time and 8 ps, less the earliest delay from the pin) must not be later than R + 30 ps.

A few pins have no path to time, and the summary (``scripts/port_budgets.py``) names them:
``par_stamp[9:0]`` and ``slice_id``, which the top ties to constants, ``hist_valid`` of slices 1
to 3, which the top leaves unconnected because the slices send their histograms in lockstep and
the water-filling unit reads the flag of slice 0 only, and ``test_mode``, which the shift
constraints hold at 1 (see Test pins). Any other pin without a clocked time, a pin judged in
both modes or in neither, a missing mode, corner or slice, a pin count other than the abstract's
and a line that it cannot read fail the check, as does every negative margin.
``make port-budgets-cases`` shows each of these failing, and the layout failing against an input
budget cut to 50 ps.

..
   Generated by scripts/port_budgets.py (make port-budget-table) from the reports of
   make port-budgets; do not edit.

The figures below are from the release run of release 1.4 (run r6 of the run record Release
1.4). Each cell gives the worst margin of a group in one slice, in ps, as SS / FF, and the last
column names the worst pin of the row. The test pins are ``scan_in``, ``scan_out`` and
``test_mode``, and the mode column names the constraints that judged each group.

.. list-table::
   :header-rows: 1

   * - Setup (SS / FF)
     - Mode
     - Direction
     - ``u_slice0`` (MY)
     - ``u_slice2`` (MY)
     - ``u_slice1`` (R0)
     - ``u_slice3`` (R0)
     - Worst pin
   * - ``desc_*``
     - functional
     - input
     - 172.2 / 279.3
     - 160.3 / 269.9
     - 171.9 / 280.1
     - 179.1 / 277.9
     - ``u_slice2/desc_stamp[1]`` at SS
   * - ``desc_*``
     - functional
     - output
     - 40.4 / 198.4
     - 35.4 / 199.9
     - 43.7 / 205.0
     - 58.2 / 208.4
     - ``u_slice2/desc_ready`` at SS
   * - ``time_stamp``
     - functional
     - input
     - 188.2 / 289.8
     - 150.3 / 280.2
     - 197.3 / 288.4
     - 173.4 / 289.0
     - ``u_slice2/time_stamp[10]`` at SS
   * - ``par_*``
     - functional
     - input
     - 151.6 / 261.9
     - 170.6 / 287.1
     - 149.9 / 259.6
     - 172.4 / 288.0
     - ``u_slice1/par_fair_rate[1]`` at SS
   * - ``probe_*``
     - functional
     - input
     - 56.6 / 210.9
     - 182.4 / 285.2
     - 55.4 / 209.7
     - 183.5 / 285.0
     - ``u_slice1/probe_index[6]`` at SS
   * - ``probe_*``
     - functional
     - output
     - 35.3 / 171.0
     - 74.5 / 206.1
     - 24.5 / 167.5
     - 45.6 / 200.8
     - ``u_slice1/probe_rvalid`` at SS
   * - ``hist_*``
     - functional
     - input
     - 223.8 / 302.8
     - 210.6 / 302.7
     - 217.2 / 298.5
     - 214.6 / 304.0
     - ``u_slice2/hist_req`` at SS
   * - ``hist_*``
     - functional
     - output
     - 100.1 / 256.3
     - 117.3 / 255.8
     - 98.9 / 256.6
     - 119.2 / 256.8
     - ``u_slice1/hist_sum[35]`` at SS
   * - ``dec_*``
     - functional
     - output
     - 120.7 / 252.2
     - 112.6 / 255.9
     - 118.2 / 261.5
     - 111.3 / 255.6
     - ``u_slice3/dec_tag[12]`` at SS
   * - ``rst_n``
     - functional
     - input
     - 90.7 / 235.9
     - 167.6 / 285.1
     - 135.1 / 255.6
     - 157.3 / 279.8
     - ``u_slice0/rst_n`` at SS
   * - ``init_done``
     - functional
     - output
     - 58.0 / 207.6
     - 47.3 / 200.0
     - 86.4 / 226.2
     - 50.1 / 203.4
     - ``u_slice2/init_done`` at SS
   * - test pins
     - shift
     - input
     - 60.4 / 130.8
     - 79.6 / 165.7
     - 50.5 / 117.9
     - 105.4 / 177.8
     - ``u_slice1/scan_in[3]`` at SS
   * - test pins
     - shift
     - output
     - 42.1 / 115.0
     - 80.1 / 168.8
     - 36.5 / 116.7
     - 99.3 / 174.2
     - ``u_slice1/scan_out[6]`` at SS

.. list-table::
   :header-rows: 1

   * - Hold (SS / FF)
     - Mode
     - Direction
     - ``u_slice0`` (MY)
     - ``u_slice2`` (MY)
     - ``u_slice1`` (R0)
     - ``u_slice3`` (R0)
     - Worst pin
   * - ``desc_*``
     - functional
     - input
     - 81.0 / 34.2
     - 78.8 / 35.5
     - 96.3 / 39.9
     - 76.8 / 34.5
     - ``u_slice0/desc_data[5]`` at FF
   * - ``desc_*``
     - functional
     - output
     - 127.2 / 64.8
     - 126.2 / 62.5
     - 124.9 / 63.8
     - 129.8 / 61.5
     - ``u_slice3/desc_ready`` at FF
   * - ``time_stamp``
     - functional
     - input
     - 76.5 / 34.8
     - 93.8 / 35.5
     - 85.2 / 35.2
     - 100.0 / 35.9
     - ``u_slice0/time_stamp[1]`` at FF
   * - ``par_*``
     - functional
     - input
     - 77.2 / 34.2
     - 93.5 / 34.7
     - 91.0 / 37.6
     - 94.5 / 35.2
     - ``u_slice0/par_fair_rate[16]`` at FF
   * - ``probe_*``
     - functional
     - input
     - 153.8 / 87.1
     - 82.7 / 36.2
     - 155.4 / 88.2
     - 81.5 / 36.9
     - ``u_slice2/probe_index[5]`` at FF
   * - ``probe_*``
     - functional
     - output
     - 140.1 / 83.8
     - 104.3 / 52.3
     - 165.9 / 102.2
     - 98.6 / 49.7
     - ``u_slice3/probe_rdata[13]`` at FF
   * - ``hist_*``
     - functional
     - input
     - 85.2 / 36.5
     - 97.8 / 36.7
     - 91.2 / 40.3
     - 93.0 / 35.5
     - ``u_slice3/hist_req`` at FF
   * - ``hist_*``
     - functional
     - output
     - 124.9 / 55.1
     - 160.2 / 72.6
     - 174.0 / 73.8
     - 158.6 / 73.2
     - ``u_slice0/hist_valid`` at FF
   * - ``dec_*``
     - functional
     - output
     - 99.2 / 52.7
     - 167.0 / 72.0
     - 81.7 / 48.8
     - 167.0 / 74.6
     - ``u_slice1/dec_tag[8]`` at FF
   * - ``rst_n``
     - functional
     - input
     - 198.2 / 96.0
     - 125.1 / 51.2
     - 158.9 / 78.4
     - 133.4 / 55.8
     - ``u_slice2/rst_n`` at FF
   * - ``init_done``
     - functional
     - output
     - 180.6 / 96.2
     - 197.4 / 107.4
     - 155.9 / 77.8
     - 197.8 / 106.4
     - ``u_slice1/init_done`` at FF
   * - test pins
     - shift
     - input
     - 125.8 / 82.8
     - 72.3 / 46.7
     - 129.3 / 84.5
     - 92.3 / 52.0
     - ``u_slice2/scan_in[0]`` at FF
   * - test pins
     - shift
     - output
     - 153.5 / 102.5
     - 95.4 / 58.2
     - 155.6 / 100.9
     - 112.8 / 66.3
     - ``u_slice2/scan_out[6]`` at FF

..
   End of the generated tables.

On this build the top keeps to every budget at both corners and in both modes. The smallest
setup margin is 24.5 ps, at ``u_slice1/probe_rvalid`` at SS, on the probe route of a north
slice, and the smallest at a ``desc_ready`` pin is 35.4 ps (``u_slice2``). Hold is met by at
least 34.2 ps (``u_slice0/par_fair_rate[16]`` at FF). The routed build of commit ebdd81d, built
against the slice's real views, had missed the setup budget at 48 pins of the north slices, all
on ``probe_index``, ``probe_rdata``, ``scan_in`` and ``scan_out`` (run record Top built to the
slice's port budgets).

Clocking
--------

``clk`` enters at the north edge of the spine and runs down it as a trunk, with one tap to each
slice's clock pin at mid-height of the slice and leaf trees for the top's registers in the
spine and the strip. The top's tree must allow for each slice's own insertion delay, taken from
its timing views, so that both ends of every spine path are balanced.

Inside a slice the SRAM clock pins hang on the register tree, and are clocked 30 to 50 ps ahead
of the flops that drive their inputs, because the macro needs 50 ps of hold on every input.
Hanging them on the register tree, rather than on a separate macro tree, keeps that offset
under control.

``hclk`` enters on the west edge of the strip and reaches only the AHB block, which is fenced
there. Scan shift uses the same trees at 100 MHz.

The top's clock stage (``flow/top/clock.tcl``) builds this in three steps:

1. The four slice clock pins are taken off ``clk``, and the tree builder makes the leaf trees
   for the top's own registers and clock gates from the ``clk`` pin.
2. The trunk is placed by script: a root buffer beside the ``clk`` pin on the north edge, a stem
   down the spine's centre line to the middle of the channel between the north and south
   slices, and there a split into a north and a south branch of equal length. Each branch ends
   in a tap buffer at the height of its two slice clock pins, which face each other across the
   spine, 23 um away on either side. Repeaters (``BUFx12f_ASAP7_75t_SL``) stand at most 110 um
   apart, so all four pins see the same wire and the same number of stages: the stem has two,
   each branch one. The trunk nets are routed with twice the usual spacing.
3. The slices' registers must be clocked with the spine registers at the other end of their
   paths, so each slice pin is due as much earlier than the spine registers' mean as the
   slice's own tree takes, read from its timing view at the pin's slew. Delay stages
   (``BUFx4_ASAP7_75t_SL``, about 16 ps each) go ahead of the root until the pins are within half
   a stage of that time, judged on a global route with the settings of the global route
   stage, whose estimates the routed design meets within a few picoseconds. The trunk's delay
   changes less from SS to FF than the top's leaves less the slice's tree do, so the stage
   count is set by the mean of the two corners' errors.

The stage is deterministic, and on every release's netlist so far it adds one delay stage. The
project's own script (``scripts/port_clocks.tcl``, run by ``make port-clocks``) reads the
arrival at every register behind a port or a slice pin on the routed, extracted levels, and
adds the slice's tree from its view at the pin's slew. Release 1.0's figures come from the clean
``make signoff`` of commit c336449, with the top built to the slice's budgets (run record Top
built to the slice's port budgets; the release run r1 gave the same), release 1.1's from
run s1 of the run record Release 1.1, and release 1.4's from its release run (run r6 of the run
record Release 1.4). Each cell gives the mean and the spread in ps:

.. list-table::
   :header-rows: 1

   * - Registers
     - 1.0, SS
     - 1.0, FF
     - 1.1, SS
     - 1.1, FF
     - 1.4, SS
     - 1.4, FF
   * - Slice, behind its ports (344)
     - 215.4, 23.2
     - 136.5, 12.2
     - 220.5, 16.2
     - 139.4, 11.3
     - 217.3, 31.3
     - 135.4, 17.0
   * - Top, behind its ports (743, and 762 in 1.4)
     - 340.0, 44.1
     - 230.3, 32.5
     - 352.3, 26.9
     - 227.2, 27.3
     - 358.9, 35.8
     - 245.7, 28.7
   * - Top, spine side of the slice pins (1,312)
     - 343.5, 41.9
     - 232.0, 23.2
     - 354.4, 22.6
     - 228.4, 15.1
     - 359.5, 15.7
     - 244.9, 13.9
   * - Slice registers in the top, pin plus view (4 slices)
     - 359.7 to 360.5, 0.8
     - 237.2 to 237.7, 0.5
     - 359.7 to 360.8, 1.2
     - 234.3 to 235.2, 0.9
     - 356.7 to 357.6, 0.9
     - 233.4 to 234.4, 1.0

In release 1.1 the slices' registers are clocked 5.3 to 6.4 ps after the spine registers'
mean at SS and 6.0 to 6.8 ps after it at FF, 6.1 ps on the mean of the corners, which is within
half a stage of the plan (the stage measured 19.3 ps). In release 1.0 they were 16 to 17 ps
after it at SS and 5 to 6 ps at FF (11.0 ps on the mean), outside that half stage, and on the
build of ``ebdd81d``, before the top was built to the budgets, 7 ps late at SS and 1 to 2 ps
early at FF. The port budgets absorbed each of these: ``make port-budgets`` found every pin
within them, with a least margin of +12.4 ps in release 1.0 (``u_slice2/desc_ready``, setup at
SS) and +12.3 ps in release 1.1 (``u_slice1/probe_rdata[41]``).

In release 1.4 the slices' registers are clocked early at both corners, 1.9 to 2.8 ps before
the spine registers' mean at SS and 10.5 to 11.5 ps before it at FF, 6.2 to 7.2 ps early on the
mean of the corners. That is within half a stage, which measured 21.2 ps in the clock stage of
run r6. The clock stage had estimated 6.4 to 6.9 ps early at SS and 13.7 to 14.1 ps early at
FF, so routing moved the slices about 4.5 ps later at SS and 3 ps later at FF. The budgets hold
here too, with a least margin of +24.5 ps (``u_slice1/probe_rvalid``, setup at SS, Port budgets
above).

Release 1.0's spine registers came 13 ps earlier and spread wider because the tree builder
made a different leaf tree, not because of the trunk (run record Spine clock offset). Building
the top to the budgets moved the spine registers little (a median of 2.1 um), but the tree
builder picked another topology from that placement, with the spine registers nine buffers
below the root in place of eight and behind 128 leaf buffers in place of 153. It balances every
tree within 4 ps by its own delay model, but the timer puts the spine registers that the tree
reaches through the strip (south of y = 150 um) later than the rest, 12 ps on the tree of
``ebdd81d`` and 23 ps on release 1.0's, where the branch to the northern ones came out 12 ps
faster. The one 19.8 ps stage then left the pins 6.3 ps late by the clock stage's estimate, and
routing added 4.7 ps more at SS: the global route puts the spine registers about 3 ps later
than extraction does (a few tenths of a picosecond on each of the nine levels), and the repairs
after the clock stage add the rest. Release 1.1's placement, with the spares, gave the tree
builder a tree like ``ebdd81d``'s again.

A finer delay stage (``BUFx12f``, about 11 ps) would bring release 1.0's placement to 4.0 ps
late on the mean of the corners and release 1.1's to 2.6 ps early, but it did not move the
least port-budget margin (11 to 12.5 ps in all four builds), since the stages up to the ECO
time the slices through the budget views and repair stops at the same point. Release 1.1 lands
within the plan with the ``BUFx4`` stage, so the flow keeps it. The estimate-to-routed drift
(-1 to +7 ps seen so far) is not controlled by the stage, and a worst case could still end
just past half a stage. A register counts as behind a port when at most four cells of logic lie
between them; buffers and inverters, which repair adds, do not count.

Inside the slice the 16 SRAM clock pins are clocked 31 to 44 ps ahead of the registers that
drive them, each through a buffer of its own on the register tree. ``hclk`` has a tree of its
own in the strip, with 2.7 ps of skew.

Scan
----

Scan flops are swapped in after the floorplan, and the chains are stitched by location after
the first global placement. The ASAP7 scan flop has only an inverted output, so every chain
inverts at each flop. The first stages of synchronizers stay plain flops, so no chain can end
on one.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Length
   * - Slice
     - 10 on ``clk``, ports ``scan_in[9:0]`` to ``scan_out[9:0]``
     - 1,237 or 1,238 flops, spares included
   * - Top
     - 40 through the slices (bits 10n to 10n + 9 are slice n's), 5 on ``clk``, 1 on ``hclk``
     - 1,203 or 1,204 flops on ``clk``, 497 on ``hclk``, spares included

The limit is about 1,500 flops a chain. The floorplan check traces every chain from its input
to its output port, through the buffers that repair adds.

Spare cells
-----------

From release 1.1 both levels carry spare cells, so that a later functional fix can be made in
metal and vias alone, without new base layers in every copy. They come from the layout flow
(``flow/common/spares.tcl``, run by the placement stage of each level right after global
placement), not from the RTL, which stays frozen. Every spare instance is named
``spare_<group>_<role>`` (``spare_g07_nand2``), so that the netlist, the equivalence check and
a later frozen-layout check can name them.

Groups
~~~~~~

A group holds the logic a late fix needs, from cells the design already uses. The table of
roles is ``flow/common/spare_cells.txt``, which the flow and the checks both read:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Held by
   * - Inverter
     - ``INVx1``, and ``INVx3`` in SLVT
     - tie low
   * - Buffer
     - ``BUFx2``, ``BUFx4``
     - tie low
   * - NAND2, NOR2
     - ``NAND2x1`` in SLVT, ``NOR2x1``
     - tie low
   * - AOI and OAI
     - ``AOI21x1``, ``OAI21x1``
     - tie low
   * - XOR2
     - ``XOR2x1``
     - tie low
   * - 2:1 select
     - ``AO22x1``, with a spare inverter for the select's complement, since the kit has no
       multiplexer cell
     - tie low
   * - Scan flop
     - ``SDFHx1``: two on ``clk`` in a slice group, one on ``clk`` in a top group, one on
       ``clk`` and one on ``hclk`` in an AHB group
     - D by tie low
   * - Reset flop
     - ``DFFASRHQNx1``, one on ``clk`` and one on ``hclk``, in AHB groups only
     - D by tie low, ``SETN`` and ``RESETN`` by tie high
   * - Ties
     - one ``TIELOx1``, and a ``TIEHIx1`` in AHB groups
     -

Every gate input is held by the group's tie cell and never by a rail, so a metal change only
cuts the tie's wire at the pins it needs. Outputs stay open. The gates take the group's
flavour, regular or low threshold in a checkerboard over the grid, apart from ``INVx3`` and
``NAND2x1``, which are super-low threshold so that a fix on a critical path has a fast gate at
hand (a threshold swap would change base layers). The top has two group types that alternate on
its grid and carry the inverter and buffer strengths in turn (``INVx1`` and ``BUFx2``, or
``INVx3`` and ``BUFx4``), which keeps the top near 2% of its cells.

The reset flop is the only register kind of the design with an asynchronous reset (the top's
reset synchronizers). The kit has no scan flop with a reset, so these spares stay out of the
chains, like the synchronizers they would serve, which test mode bypasses. The slice has no
reset flops and so no such spare.

Placement
~~~~~~~~~

The groups stand on a regular grid, each grid point moved to the nearest legal point within half
a pitch, or dropped if there is none. A point is legal on a row piece long enough for the group,
outside the excluded areas, and with registers within half a pitch of it. A point within half a
pitch of one already taken is dropped too, since two grid points moved to the same edge of a
macro would otherwise stand side by side. More groups stand at the centre of the registers of
the control logic.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Excluded
     - Extra groups
   * - Slice
     - 20 x 20 um from (10, 10); at least 8 registers near a point
     - the SRAMs (no rows)
     - each lane's issue logic and in-flight table, the histogram
   * - Top
     - 23 x 35 um, the columns 11.5 um inside either edge of the spine; at least 1 register
     - the slices and the keep-out (no rows), the channel between the north and south
       slices, the trunk's track (4 um either side of the spine's centre line) and the
       ``clk`` pin's run to it
     - the AHB register block's ``clk`` and ``hclk`` sides, the water-filling unit

The slice's SRAM channels hold each bank's read and write logic right at the macro pins, so they
are logic area and carry groups on the grid like the rest. In the top, a group within half a pitch
of an ``hclk`` register is an AHB group, with flops on both clocks, since the AHB block holds
both. A group inside the AHB or water-filling fence joins the fence's group, or the placer would
keep it out.

The spares are created after global placement, when the registers have their places, and
before the chains are stitched. The legalizer then settles them among the placed cells, and
they are fixed where it puts them. The slice's outline is set at the floorplan from the
synthesized area, before the spares exist, so it stays as frozen.

Clocks and scan
~~~~~~~~~~~~~~~

A spare flop's clock pin is joined to its clock's port net before the tree is built, so the tree
builder hangs it on a leaf of the ungated tree of its own clock, and using it later changes no
clock net. Spare scan flops have their scan enable on ``scan_en`` and only D held by a tie, and
the stitcher takes them into the chains by location like every other scan flop. A fix that uses
one keeps its chain whole, and the flop is tested like the rest.

The gates and ties, and the tie nets, are ``dont_touch``, so repair leaves them alone. The
flops are not, because a ``dont_touch`` flop stops the tree builder, and with D tied, repair has
nothing to do on them except hold on their scan hops.

Checks
~~~~~~

``make check-spares`` (``scripts/check_spares.py``) reads the placed DEF of each level and
measures, for every register, the straight-line distance between cell centres to the nearest
spare scan flop on the register's own clock and to the nearest spare of each gate kind. It fails
when one is farther than 25 um. A straight line is used because the top's spine registers stand
on the trunk's track, where no group may stand, and 25 um of straight line is at most 35 um of
wire. It also reads the final DEF against the list of spares that placement writes
(``spares.txt`` in the build folder): every spare is there with its planned cell, at its placed
location and fixed, with every held pin on its group's tie, outputs open, scan enable on
``scan_en``, and the clock traced to its port without a clock gate. ``make check-spares-cases``
runs both checks on bad cases, each of which must fail for its own reason.

.. figure:: ../runs/fre_slice_spares.png
   :width: 35%

   The placed slice of release 1.4 (run r6) in R0, spine edge on the left: SRAMs dark red,
   registers grey, spare cells red (``make spare-images``).

.. figure:: ../runs/fre_top_spares.png
   :width: 45%

   The placed top of release 1.4 (run r6): slices dark red, the fences grey, registers grey,
   spare cells red.

In the release run of release 1.4 (run r6) the slice has 767 spare cells in 59 groups (1.5% of
its 50,432 placed cells) and the top 426 in 36 groups (1.5% of its 27,651). Every register is
within 16.7 um of each kind of spare gate and 17.1 um of a spare flop on its clock in the slice.
In the top every register is within 21.6 um of each kind, and those on ``hclk`` within 20.6 um
of a spare flop on ``hclk`` (``make check-spares``). What the spares cost, against release 1.0,
is in the run record Release 1.1.

RTL freeze
----------

The RTL is frozen from the commit that declares it in the README. From then on an RTL change
needs a reason from a report, a review or a failing test, named in its commit. The figures
fixed for integration are these:

.. list-table::
   :header-rows: 1

   * - Item
     - Fixed value
   * - Slice outline
     - 139.536 x 209.52 um, core equal to the die, 62.1% utilization at the floorplan
   * - Slice pins
     - 346 signal pins on M4 at x = 0, in the order of Slice pin order
   * - Slice port budgets
     - inputs max 400 ps, min 20 ps; outputs max 400 ps, min -30 ps; ``scan_en`` bounded by
       5,000 ps only (Port budgets above)
   * - Slice supply
     - M6 straps every 5.4 um, joined from the top's M7
   * - Top die
     - 325.296 x 479.52 um, slices at the corners of the table in Top, Outline
   * - Slice orientation
     - slices 1 and 3 in R0 east of the spine, 0 and 2 mirrored (MY) west of it
   * - Keep-out
     - x 162.65 to 202.65 um, y 0 to 40 um, placement and routing blockage on M1 to M7
