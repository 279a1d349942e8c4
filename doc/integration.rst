Integration notes
=================

Sardonyx-FRE reaches the chip as one hard block, ``fre_top``, a rectangle of 325.296 x
479.52 um in ASAP7 that holds the four hardened slices (``fre_slice``) around its spine. It
has 516 signal pins on its north, south and west edges, one supply pair on M9 straps, the
core clock ``clk`` (741 ps) and the bus clock ``hclk`` (2.0 ns, asynchronous), two active-low
resets and a scan interface of 46 chains. Its only opening is the process monitor keep-out at
the south edge. What the ports do is in Interface, and this page keeps to what placing and
connecting the block needs.

Unless a table names another source, each figure below comes from the clean make signoff of
commit e2e885f (run b1, 2026-12-24): the top's final DEF, sign-off's reports of both levels
and the project's own checks in that run, which gave SIGNOFF PASS at both levels and passed
every one of those checks. Pin, supply and keep-out figures were read from the final DEF by
``scripts/die_figures.py pins``, and the slack at the ports from sign-off's timing tables by
``scripts/die_figures.py ports``. Figures that rest on the slice's abstract views or on the
SRAM's typical-only view are estimates, and the tables say so. Release 1.1 adds spare cells
and new base layers (Spare cells, and Changes from release 1.0 at the end). The scan chain
lengths, the timing model's figures and margins and the release 1.1 manifest are its own; the
other figures are release 1.0's, and sign-off's record of release 1.1 is in the README.
Release 1.2 (ECO 1) changes the AHB-Lite response in metal only; what it changes for the chip,
with its own figures and manifest, is in Changes from release 1.1 at the end.

Outline and orientation
-----------------------

The die and the core are the same rectangle, with the origin at the south-west corner. The
block was built and signed off in R0 only. A copy mirrored about the y axis keeps every
layer's direction, as the west slices inside it show, but no check was run on a mirrored top,
and a rotation would put every pin across its layer's preferred direction.

.. list-table::
   :header-rows: 1

   * - Item
     - Value (um)
   * - Die
     - 325.296 x 479.52 (155,986 um2)
   * - Spine
     - x 139.536 to 185.76, full height
   * - South strip
     - y 0 to 51.84, full width (register block, decision outputs, water-filling unit)
   * - ``u_slice0`` (port 0), ``u_slice2`` (port 2)
     - at (0, 270.00) and (0, 51.84), mirrored (MY), 139.536 x 209.52 each
   * - ``u_slice1`` (port 1), ``u_slice3`` (port 3)
     - at (185.76, 270.00) and (185.76, 51.84), R0
   * - Process monitor keep-out
     - x 162.648 to 202.648, y 0 to 40

The block uses M1 to M7 for signals (the slices M1 to M6) and M1 to M9 for supply. It owns
every layer up to M9 over its whole area, except M1 to M7 in the keep-out, so the chip routes
nothing across it.

Pins
----

Every signal pin is a stub of its layer's minimum width at the die edge, 0.024 to 0.032 um wide
and 0.07 to 0.084 um deep. The bits of a bus stand in ascending order from west to east on the
north and south edges and from south to north on the west edge, and where a bus uses two layers
they alternate pin by pin (``p0_desc_data[0]`` on M5, ``[1]`` on M7 and so on). Seven
neighbouring pairs stand swapped, one each in ``p1_desc_data`` (bits 27 and 28), ``htrans`` (0
and 1) and ``hrdata`` (20 and 21), and two each in ``scan_in`` (7 and 8, 27 and 28) and
``scan_out`` (1 and 2, 38 and 39). The chip should therefore take every pin's place from the
LEF abstract or the final DEF rather than from its bit. The east edge has no pin. Positions
below are the pin centres, along the edge.

North edge (y = 479.52), 266 pins within the spine. The pitch is 0.167 um on average, and pins
of one layer are at least 0.19 um apart.

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Layer
     - x, west end
     - x, east end
   * - ``clk``
     - input
     - M5
     - 140.556
     -
   * - ``rst_n``
     - input
     - M7
     - 140.688
     -
   * - ``p0_desc_valid``, ``p0_desc_ready``
     - input, output
     - M5, M7
     - 140.892
     - 141.008
   * - ``p0_desc_data[63:0]``
     - input
     - M5 and M7
     - 141.228
     - 151.696
   * - ``p1_desc_valid``, ``p1_desc_ready``
     - input, output
     - M5, M7
     - 151.884
     - 152.080
   * - ``p1_desc_data[63:0]``
     - input
     - M5 and M7
     - 152.220
     - 162.704
   * - ``p2_desc_valid``, ``p2_desc_ready``
     - input, output
     - M5, M7
     - 162.876
     - 163.088
   * - ``p2_desc_data[63:0]``
     - input
     - M5 and M7
     - 163.212
     - 173.776
   * - ``p3_desc_valid``, ``p3_desc_ready``
     - input, output
     - M5, M7
     - 173.916
     - 174.096
   * - ``p3_desc_data[63:0]``
     - input
     - M5 and M7
     - 174.252
     - 184.784

South edge (y = 0), 68 outputs on M5, all west of the keep-out. Each port's group is
``p<n>_dec_valid``, then ``p<n>_dec_drop``, then ``p<n>_dec_tag[14:0]``, about 1 um apart.

.. list-table::
   :header-rows: 1

   * - Port
     - ``dec_valid`` at x
     - ``dec_drop`` at x
     - ``dec_tag[14:0]``, x from
     - to
   * - 0
     - 92.652
     - 93.660
     - 94.668
     - 108.876
   * - 1
     - 109.884
     - 110.940
     - 111.948
     - 126.156
   * - 2
     - 127.164
     - 128.172
     - 129.180
     - 143.388
   * - 3
     - 144.396
     - 145.404
     - 146.460
     - 160.668

The last decision pin stands 2.0 um west of the keep-out.

West edge (x = 0), 182 pins on M4 and M6 within the south strip, 0.275 um apart on average.

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Layer
     - y, south end
     - y, north end
   * - ``hclk``
     - input
     - M4
     - 1.020
     -
   * - ``hresetn``, ``hsel``, ``hwrite``, ``hready``
     - input
     - M6, M4, M6, M4
     - 1.296
     - 2.124
   * - ``hreadyout``, ``hresp``
     - output
     - M6, M4
     - 2.384
     - 2.652
   * - ``haddr[11:0]``
     - input
     - M4 and M6
     - 2.960
     - 5.964
   * - ``htrans[1:0]``, ``hsize[2:0]``
     - input
     - M4 and M6
     - 6.492
     - 7.312
   * - ``hwdata[31:0]``
     - input
     - M4 and M6
     - 7.596
     - 16.144
   * - ``hrdata[31:0]``
     - output
     - M4 and M6
     - 16.428
     - 24.976
   * - ``scan_en``, ``test_mode``
     - input
     - M4, M6
     - 25.212
     - 25.488
   * - ``scan_in[45:0]``
     - input
     - M4 and M6
     - 25.788
     - 38.032
   * - ``scan_out[45:0]``
     - output
     - M4 and M6
     - 38.460
     - 50.832

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, with no switched or second domain. Its
supply pins are the M9 straps, 15 a net, each 1.6 um wide and as tall as the die:

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Strap centres, x (um)
     - Pitch (um)
   * - ``VSS``
     - M9, vertical
     - 3.0 to 305.4 (3.0 + 21.6 k, k = 0 to 14)
     - 21.6
   * - ``VDD``
     - M9, vertical
     - 6.2 to 308.6 (6.2 + 21.6 k, k = 0 to 14)
     - 21.6

The chip must join every one of the 30 straps to its supply, from its bumps or from its own
grid on the pad layer. Sign-off fed each net over all 15 of its M9 pin shapes, each held at
the ideal supply along its whole length, so a chip that feeds the straps only at bump points
adds the drop along M9 to the figures in Power and IR drop below. That drop was not measured.
The final DEF also marks the ends of the rails and of the M6 to M8 straps at the die edge as
pin shapes (about 600 a net). Sign-off did not feed the block through them, and the chip
needs no connection there.

Inside the block the grid is as follows.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch a net (um)
     - Where
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
     - the top's rows (spine, channel, south strip)
   * - M5
     - vertical straps
     - 0.12
     - 5.4
     - the top's rows
   * - M6
     - horizontal straps
     - 0.288
     - 5.4
     - the top's rows, and inside each slice its own M6 straps, which are the slice's supply
       pins
   * - M7
     - vertical straps
     - 0.544
     - 21.6, and 5.4 over the slices
     - whole die
   * - M8
     - horizontal straps
     - 1.6
     - 10.8
     - whole die, the keep-out included
   * - M9
     - vertical straps, the pins
     - 1.6
     - 21.6
     - whole die, the keep-out included

Process monitor keep-out
------------------------

An area of 40 x 40 um at the south edge, just east of the spine centreline, is kept free for
the chip's process monitor (Floorplan and clocking, Top). In the block it lies at x 162.648 to
202.648 um and y 0 to 40 um, from the centreline to 40 um east of it. The final DEF holds it as
a placement blockage and as routing blockages on M1 to M7, and the rows under it are cut, so no
rail crosses it. The block's M8 and M9 straps pass over it (``VSS`` and ``VDD`` on M9 at x
175.8, 179.0, 197.4 and 200.6, and eight M8 straps between y 3.0 and 38.6), and the block puts
no via below M8 there.

The chip places the monitor in this area and wires it on M1 to M7. The block borders the area
on its west, north and east sides, so those wires must enter it across the die edge at y = 0,
between x 162.648 and 202.648. Whether the monitor takes its supply from the straps above it
is for the chip to decide.

The routing check of run b1 read 1,305,894 shapes on M1 to M7 and V1 to V7 from the final DEF
(wires, vias, fill and cells) and 807,480 from the merged GDS, and none of them lies inside the
area. The LEF abstract leaves M1 to M7 open over the area too, so that the chip's router can
reach the monitor. Its obstructions go around the final DEF's blockages there, and ``make
handoff`` fails on an abstract whose obstruction closes the area.

Clocks
------

``clk`` enters at the north edge on M5 (x = 140.556 um), at the west end of the spine, and
``hclk`` at the west edge on M4 (y = 1.020 um), next to the south-west corner. In
the block ``clk`` runs as a trunk down the spine to the four slice clock pins, with leaf
trees for the top's own registers, and ``hclk`` reaches only the register block (Floorplan
and clocking, Clocking). The constraints drive both pins, like every input, through
``BUFx4_ASAP7_75t_R``. In the scan shift both clocks run at 10 ns on the same trees.

The figures below were read by the timer from sign-off's netlist and per-corner extraction of
run b1, one corner a session, with propagated clocks and the functional constraints. Each
register counts the mean of its early and late arrival, so the 5% derates cancel. The slices'
registers count the arrival at the slice's ``clk`` pin plus the shortest and the longest tree
of the slice's timing view at that pin's slew, which makes them estimates from an abstract,
and their mean is the midpoint of those two trees.

.. list-table::
   :header-rows: 1

   * - Clock pins, from the block's pin (ps)
     - SS min
     - SS mean
     - SS max
     - FF min
     - FF mean
     - FF max
   * - ``clk``, the top's 5,562 registers
     - 346.2
     - 357.4
     - 392.5
     - 233.9
     - 246.0
     - 273.0
   * - ``clk``, the four slices' clock pins
     - 169.9
     - 171.4
     - 172.8
     - 120.1
     - 121.3
     - 122.5
   * - ``clk``, the slices' registers and SRAMs (pin plus view, estimate)
     - 328.4
     - 367.2
     - 406.1
     - 222.5
     - 244.9
     - 267.3
   * - ``clk``, the whole block
     - 328.4
     -
     - 406.1
     - 222.5
     -
     - 273.0
   * - ``hclk``, the register block's 491 registers
     - 211.4
     - 215.9
     - 224.3
     - 131.9
     - 137.3
     - 141.3

Across the whole block ``clk`` thus spreads over 77.7 ps at SS and 50.5 ps at FF, and ``hclk``
over 12.8 ps and 9.4 ps. Sign-off judges the skew only where it meets the ports: the 763
registers on ``clk`` paths to or from the ports lie within 35.2 ps of their mean at SS and 26.8
ps at FF (limit 37.05 ps, 5% of the period), and its 427 on ``hclk`` within 8.2 ps and 5.4 ps.
Its skew figure is 46.4 ps, the spread of the top's own registers at SS in the table above, and
the clock slew at typical is at most 29.2 ps (limit 60).

What the chip must match is the insertion at which the port delays count. Every input and
output delay of the constraints counts from the clock at a reference register of the block
picked next to the mean of its registers (``-reference_pin`` of the port delays). Sign-off
picked these registers, and gives the mean itself as a figure:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Reference register
     - Its arrival (ps)
     - Sign-off's mean (ps)
   * - ``clk``
     - SS
     - ``u_waterfill.table_entry[20][27]``
     - 357.4
     - 357.4
   * - ``clk``
     - FF
     - ``u_waterfill.table_entry[28][18]``
     - 246.9
     - 246.0
   * - ``hclk``
     - SS
     - ``u_ahb.u_regs.status[167]``
     - 215.9
     - 215.9
   * - ``hclk``
     - FF
     - ``u_ahb.u_regs.status[114]``
     - 137.3
     - 137.3

The chip's registers at the far end of every port path must therefore be clocked that long
after the edge at the block's clock pin. A chip register clocked earlier or later moves its
port budget by the difference. The top's Liberty view should carry the same insertion in its
clock arcs, which is worth checking once ``make handoff`` has written it. The port registers
themselves spread around the mean by up to the 35.2 ps above.

Port timing
-----------

The constraints assume the delays below outside the block, at both corners. Each counts from
the reference register above, with a ``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on
every output. The functional mode as signed off holds ``test_mode`` at 0, and the shift mode
runs both clocks at 10 ns and holds ``scan_en`` and ``test_mode`` at 1.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay max / min (ps)
     - Output delay max / min (ps)
   * - ``p<n>_desc_valid``, ``p<n>_desc_data``
     - ``clk``
     - 300 / 0
     -
   * - ``p<n>_desc_ready``
     - ``clk``
     -
     - 300 / 0
   * - ``p<n>_dec_valid``, ``p<n>_dec_drop``, ``p<n>_dec_tag``
     - ``clk``
     -
     - 370 / 0
   * - AHB-Lite inputs (``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``)
     - ``hclk``
     - 900 / 0
     -
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     -
     - 900 / 0
   * - ``scan_in[44:0]``, ``scan_out[44:0]``
     - ``clk``
     - 100 / 0
     - 100 / 0
   * - ``scan_in[45]``, ``scan_out[45]``
     - ``hclk``
     - 100 / 0
     - 100 / 0
   * - ``rst_n``, ``hresetn``
     - none
     - at most 741 from the pin to every register and output it reaches, no hold check
     -
   * - ``scan_en``, ``test_mode``
     - none
     - at most 5,000 from the pin to every register, clock gate and reset bypass, no hold
       check
     -

The shift mode keeps the same delays against its 10 ns period.

Sign-off met every port path in both modes at both corners. The worst slack at each group is
below, in ps. An output counts its own check. An input counts the registers whose worst path
starts at it, and "none" marks a group whose paths are all beaten by worse ones from inside.

.. list-table::
   :header-rows: 1

   * - Ports
     - func setup SS / FF
     - func hold SS / FF
     - shift setup SS / FF
     - shift hold SS / FF
   * - ``p<n>_desc_valid``
     - 37.2 / 205.8
     - 49.2 / 15.8
     - 9,296.2 / 9,464.8
     - 49.2 / 15.8
   * - ``p<n>_desc_data``
     - 80.3 / none
     - 40.0 / 8.9
     - 9,339.3 / none
     - 40.0 / 8.9
   * - ``p<n>_desc_ready``
     - 165.1 / 283.4
     - 160.7 / 70.9
     - 266.8 / 357.1
     - 160.7 / 70.9
   * - ``p<n>_dec_valid``
     - 125.4 / 239.9
     - 166.7 / 84.0
     - 9,384.4 / 9,498.9
     - 166.7 / 84.0
   * - ``p<n>_dec_drop``
     - 108.9 / 230.2
     - 157.7 / 80.3
     - 9,367.9 / 9,489.2
     - 157.7 / 80.3
   * - ``p<n>_dec_tag``
     - 93.9 / 223.6
     - 155.1 / 77.8
     - 9,352.9 / 9,482.6
     - 155.1 / 77.8
   * - ``haddr``
     - 539.8 / 824.9
     - 67.4 / 25.9
     - 8,539.8 / 8,824.9
     - 67.4 / 25.9
   * - ``hwdata``
     - 347.8 / 701.3
     - 92.4 / 44.3
     - 8,347.8 / 8,701.3
     - 92.4 / 44.3
   * - ``htrans``
     - none
     - 165.2 / 74.4
     - none
     - 165.2 / 74.4
   * - ``hready``
     - 590.1 / 834.0
     - none
     - 8,590.1 / 8,834.0
     - none
   * - ``hrdata``
     - 196.1 / 660.4
     - 276.1 / 139.0
     - 8,196.1 / 8,660.4
     - 276.1 / 139.0
   * - ``hreadyout``
     - 35.7 / 93.3
     - 84.7 / 49.1
     - 8,035.7 / 8,093.3
     - 84.7 / 49.1
   * - ``hresp``
     - 35.0 / 92.4
     - 83.5 / 48.0
     - 8,035.0 / 8,092.4
     - 83.5 / 48.0
   * - ``scan_in``
     - 167.2 / 345.2
     - 52.4 / 6.7
     - 9,426.2 / 9,604.2
     - 52.4 / 6.7
   * - ``scan_out``
     - 139.2 / 329.8
     - 269.4 / 150.4
     - 9,398.2 / 9,588.8
     - 269.4 / 150.4
   * - ``rst_n`` (bound of 741 ps)
     - 270.5 / 477.8
     -
     - 44.0 / 360.0
     -
   * - ``hresetn`` (bound of 741 ps)
     - 599.1 / 667.4
     -
     - 242.0 / 477.9
     -
   * - ``scan_en`` (bound of 5,000 ps)
     - 2,828.6 / 3,927.3
     -
     - held at 1
     -

The project's flat timing of run b1 links the slices' netlists into the top and reads
sign-off's extraction of both levels. It passes every mode, and it reads three port paths
tighter at SS: ``hwdata[12]`` to ``hresp`` at +2.6 ps, to ``hreadyout`` at +3.4 ps, and
``p0_desc_valid`` into its stamping stage at +17.0 ps. On the first path the gap of 32.4 ps
matches the spread between the late and the early clock at flat timing's reference register
(236.8 and 204.5 ps at ``u_ahb.u_regs.u_config.held[0]``), which that path meets once at the
launch and once at the capture, and sign-off's figure is higher by about that spread. A chip
budget should start from the flat figures on that path.

The gap on ``p0_desc_valid`` has another cause. ``make port-trace`` times the port's worst
paths twice in the router, once as flat timing reads the design and once as the top's sign-off
reads it (the slices as their Liberty view, the top's extraction, the parasitics read before
the constraints). The second reproduces sign-off's figure. Only the launch differs:

.. list-table::
   :header-rows: 1

   * - ``p0_desc_valid`` to ``u_north_skid.out_data[30]``, setup at SS (ps)
     - As sign-off reads it
     - Flat timing
   * - Parasitics
     - the top's extraction, slices as their view
     - the top's extraction, and the slice's in each copy
   * - Reference register of the input delay
     - ``u_waterfill.table_entry[7][50]``
     - ``u_slice0/g_lane[0].u_lane.g_header[10].u_header.q[22]``
   * - Launch clock at the reference (late)
     - 384.0
     - 404.2
   * - Input delay, driving cell
     - 300.0, 1.2
     - 300.0, 1.2
   * - Cells and wires of the data path
     - 297.6 and 6.4
     - 297.6 and 6.4
   * - Data arrival
     - 989.3
     - 1,009.5
   * - Capture clock at ``out_data[30]`` (early), uncertainty, setup time
     - 1,065.7, 22.0, -17.2
     - 1,065.7, 22.0, -17.2
   * - Slack
     - +37.2
     - +17.0

The reference register is picked next to the mean clock arrival of the registers that the
session sees. Sign-off sees the top's own 5,562 registers, whose mean is 357.4 ps, and flat
timing also sees the 48,848 registers of the four slices, which are clocked later, so its pick
starts the launch 20.2 ps later. Sign-off's pick (``table_entry[7][50]`` here and
``table_entry[20][27]`` in its own run, 0.04 ps apart) is the one of the table of reference
registers above, and the hand-off constraints name ``table_entry[17][50]``, 0.5 ps later on
sign-off's extraction. So +37.2 ps is the margin the chip has on this path when its register
is clocked at that reference, and flat timing understates it by the 20.2 ps between the two
picks. Hold on the same port reads +56.3 ps as
sign-off reads it and +72.5 ps flat, for the same reason with the early clock.

On the release 1.1 layouts (run s1) the same trace reads this path at +18.6 ps as sign-off
reads it and +4.8 ps flat. The data path is longer (318.1 ps of cells, 7.5 ps of wire), and
flat timing's pick starts the launch 13.7 ps later (``u_slice0/g_lane[1].u_lane.g_late[3]``
against ``u_waterfill.u_divider.remainder[4]``), so +18.6 ps is the chip's margin on it in
release 1.1. Hold reads +54.9 ps as sign-off reads it and +59.8 ps flat.

Three port paths need care at the chip level:

* ``hreadyout`` and ``hresp`` come from ``hclk`` registers alone in release 1.2, so no AHB
  input reaches them in the same cycle (Changes from release 1.1). A CONTROL write takes one
  wait state, and its range check is registered at the end of it (Interface, Registers). In
  release 1.1 they depended on ``hwdata`` in the same ``hclk`` cycle, which left the block
  178 ps of it (2,000 - 900 - 900 - 22) between the two 900 ps port delays. Release 1.1's flat
  timing met that path by 4.2 ps at SS (``hwdata[12]`` to ``hreadyout``), and a chip that uses
  release 1.1 must keep to the 900 ps on both sides of it.
* ``p<n>_desc_ready`` is its ready flop ANDed with the raw ``rst_n``, so it falls as soon as
  ``rst_n`` falls, without a clock edge (Top datapath, Spine). The chip must not expect it
  to follow ``clk`` at that moment. The shift mode's worst path to it is this one, from
  ``rst_n``.
* Hold at the fast corner is thin on ``p<n>_desc_data`` (+8.9 ps) and ``scan_in``
  (+6.7 ps). The constraints let the chip's data change as early as the reference edge
  itself (a minimum input delay of 0 ps), so a chip register clocked before the reference
  time uses up these margins unless its own clock-to-output and wire cover the difference.

Resets
------

``rst_n`` resets the core and the four slices, and ``hresetn`` the AHB-Lite register block.
Both are active low, asserted asynchronously and released through a two-flop synchronizer in
their own clock domain, so the chip may release them at any time relative to the clocks. Both
clocks must run during either reset. The minimum lengths are derived in Interface (Minimum
lengths) and Clock-domain crossings (Minimum reset lengths):

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - At the design's periods
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``hclk`` cycles, whichever is longer
     - 11.9 ns
   * - ``hresetn``
     - 4 ``hclk`` cycles and 8 ``clk`` cycles, whichever is longer
     - 8.0 ns

After ``rst_n`` rises, the slices clear their SRAMs, and ``p<n>_desc_ready`` rises 256 to 300
``clk`` cycles later, in the same cycle at all four ports. No descriptor is taken before
then. A port can still give one whole decision at the second ``clk`` edge after ``rst_n``
falls, and every other decision in flight at a core reset is lost, so the queue manager must
treat the tags it has not seen decided as lost. During a core reset alone the register block
keeps answering and STATUS reads core not ready. After ``hresetn`` rises the register block takes its first transfer at the
fourth rising ``hclk`` edge. During an AHB reset alone traffic goes on with the configuration
the core holds. Interface (Resets) gives the outcome of each reset in full.

In ``test_mode`` both synchronizers are bypassed, so the tester drives the resets from the
pins, through the reset flops of the spines, the slave and the slices' stages.

Test mode and scan
------------------

In the system ``test_mode`` and ``scan_en`` must be tied low, which is how the functional
mode was signed off. In scan shift the tester holds both at 1 and runs ``clk`` and ``hclk`` at
100 MHz. Both pins are static inputs, bounded by 5,000 ps to every load (half the shift
period) with no hold check, so they may change only between shift cycles, with both clocks
still. ``test_mode`` bypasses the reset synchronizers, and ``scan_en`` switches every scan
flop to shift and opens every clock gate.

.. list-table::
   :header-rows: 1

   * - Chains (``scan_in[i]`` to ``scan_out[i]``)
     - Clock
     - Placed in
     - Length (flops)
   * - 0 to 39 (10n to 10n + 9 in ``u_slice<n>``)
     - ``clk``
     - the slices
     - 1,233 (1,221 or 1,222 in release 1.0)
   * - 40 to 44
     - ``clk``
     - the top
     - 1,117 or 1,118 (1,110 or 1,111)
   * - 45
     - ``hclk``
     - the register block and the spare flops near its registers
     - 492 (482)

From release 1.1 the chains also pass through the spare scan flops (Spare cells below), 118 in
each slice and 44 in the top. Each chain stays in one clock domain, so there are no lockup
latches, and no chain ends on the first flop of a synchronizer. The ASAP7 scan flop has only an inverting output, so a chain
inverts at every flop, and a bit leaves a chain of odd length inverted. The scan shift
simulation of run b1 shifted through all 46 chains of the layouts, with the slices' netlist
in each copy, and passed.

Only the functional and shift modes were signed off. Capture cycles, with ``scan_en`` low
and ``test_mode`` high, are timed only by the flow's functional constraints, which leave both
pins free, at the speed of the functional mode. Flat timing of run b1 in that set reads
+2.6 ps of setup at SS and +6.3 ps of hold at FF.

Power and IR drop
-----------------

The specification's static drop limit of 3% a rail is shared between the levels, since their
drops add, as 1.0% inside a slice and 2.0% in the top. Sign-off computed power at the typical
corner (0.7 V) from the testbench's sustained workload (uniform traffic on all four ports at
741 ps), with each SRAM counted at an estimated 1.5 mW beyond its view's own figure, and the
drop from that power with every M9 strap held at the supply.

.. list-table::
   :header-rows: 1

   * - Level
     - Power at TT (mW)
     - Current at 0.7 V (mA)
     - Drop limit
     - ``VDD`` drop
     - ``VSS`` drop
   * - Slice, each of four (16 SRAMs, 84.5 mW of the power)
     - 107.1
     - 153
     - 1.0%
     - 0.58% (4.0 mV)
     - 0.94% (6.6 mV)
   * - Top's own cells
     - 11.4
     - 16
     - 2.0%
     - 1.13% (7.9 mV)
     - 1.02% (7.2 mV)
   * - Block (top and four slices)
     - 439.8
     - 628
     - 3.0%
     - 1.70%
     - 1.96%

The slice row is the slice's own sign-off, and the top's drop is from its sign-off, which
counts each slice at the 107.1 mW of its own run and runs from the M9 straps to the slices'
M6 pins and the top's cells. The block row adds the two levels' drops rail by rail, as the IR
sum of run b1 gives.

The current is the power over 0.7 V. Power at SS and FF was not computed. The SRAM's power is
an estimate (its view and the added 1.5 mW), activity comes from a simulation without cell
delays, so glitches are not counted, and the drop is static only. The drop along the M9 straps
from the chip's bumps is not included.

SRAM timing view
----------------

Each slice holds 16 ``fakeram_256x64`` macros, whose only timing view is typical (0.7 V, 25 C).
It gives a flat clock-to-output of 218 ps, 50 ps of setup and hold on every input and a minimum
period of 157 ps, with no dependence on slew or load. Both levels time it at SS and FF with a
derate of 10% either way on the macro's own delays (0.90 early, 1.10 late), in place of the 5%
that every other cell gets, so the read counts as 240 ps late and 196 ps early. The setup and
hold times are not derated. The kit's cells are 1.96 times slower at SS than at FF, so the true
read at SS is likely slower than the derate allows, and every path into or out of an SRAM is an
estimate. In the slice's sign-off of run b1 the paths into the macros kept at least +192.8 ps
of setup at SS and +10.5 ps of hold at FF (``we_in``). The read kept +329.8 ps at FF, and at SS
the read registers' worst paths start elsewhere, so the tables give no figure for the read
alone. No SRAM path reaches the block's ports, so the port figures above do not rest on this
view, but the slice's internal slack and its power do.

Spare cells
-----------

From release 1.1 both levels carry spare cells for a later fix in metal and vias alone (Floorplan
and clocking, Spare cells). They are placed and fixed in the base layers, their inputs held by
tie cells and their outputs open, so in the functional mode they do nothing, and sign-off, the
equivalence checks and gate-level simulation pass with them in.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Where
   * - Slice, each copy
     - 59 (54 on a 20 um grid, 5 at the lanes' issue logic and in-flight tables and at the
       histogram)
     - 767: 118 inverters, 118 buffers, 59 each of NAND2, NOR2, AOI21, OAI21, XOR2 and
       AO22, 118 scan flops on ``clk``, 59 ties
     - the logic area and the SRAM channels
   * - Top
     - 34 (31 on a 23 by 35 um grid, 3 at the AHB block's two sides and the water-filling
       unit); 10 of them carry both clocks
     - 400: 44 inverters, 44 buffers, 34 each of NAND2, NOR2, AOI21, OAI21, XOR2 and AO22,
       34 scan flops on ``clk`` and 10 on ``hclk``, 20 reset flops (10 on each clock), 44
       ties
     - the spine, clear of the trunk, and the strip

Every register of either level has a spare scan flop on its own clock and a spare of each gate
kind within 25 um (straight line between cell centres). The worst case is 17.1 um in the slice
and 23.4 um in the top (``make check-spares``).

A metal change uses a spare like this:

* A gate: cut the wire from the group's tie to the inputs the fix needs, connect them and the
  output, and leave the other inputs on the tie. ``INVx3`` and ``NAND2x1`` are super-low
  threshold for a fix on a critical path; ``AO22x1`` with a spare inverter makes a 2:1 select.
* A scan flop: cut D from the tie and connect it, and take the output from ``QN``, which
  already drives the next flop's scan input. The flop stays in its chain and on its leaf of the
  ungated clock tree, so no clock net and no chain changes. The output is inverted, as on every
  flop of the design.
* A reset flop (top only, for a new synchronizer): cut D, and ``RESETN`` or ``SETN`` from the
  high tie as needed. It is not in a chain, like the synchronizers it would join.

Every spare instance is named ``spare_g<nn>_<role>``, and ``spares.txt`` in each level's build
folder lists them with their place and type. Release 1.2 (ECO 1) has taken 15 of the top's
spares from groups g00 and g01 (Changes from release 1.1); the other 385 remain. A fix that adds a load to a scan hop or a clock
leaf must be timed again at FF for hold.

Hand-off views
--------------

``make handoff`` writes the views for the chip into ``build/handoff``, one folder a level,
with a manifest that lists every file with its size and hash. The views are these:

.. list-table::
   :header-rows: 1

   * - View
     - Corner
     - What it is
     - What checks it
   * - GDS of the top
     - none
     - The top's layout with the slices' own GDS merged in place of their abstracts. The
       SRAMs stay empty cells named ``fakeram_256x64``, because the kit has no layout for
       them, so the chip must merge the memory's own layout.
     - Sign-off's drc check of the top, which ran its rule deck on a sample of 317 of the
       die's 1,584 windows and found no marker outside the 16 rules that stock blocks break
       too, its lvs
       check, which traces metal and vias to the cell pins because ASAP7 has no LVS deck, and
       the routing check of the keep-out.
   * - LEF abstract of the top
     - none
     - Outline, signal and supply pins, and obstructions.
     - The project's abstract check compares its pins and outline with the final DEF.
   * - Liberty of the top
     - SS (0.63 V, 100 C), FF (0.77 V, 0 C), TT (0.7 V, 25 C)
     - Timing model of the block at its ports, one corner written in a session of its own,
       from constraints without a driving cell, so that no driver is counted into its clock
       arcs. Each input's capacitance range starts at its pins alone (Port timing).
     - Compared with flat timing at every port, in both modes and the flow's functional
       constraints, at all three corners.
   * - Netlist of the top
     - none
     - The final netlist of the top, with the four slices as instances of ``fre_slice``.
     - Sign-off's equivalence and gate-level simulation checks, on the final netlist of the
       run.
   * - SPEF of the top
     - SS, FF
     - Extracted parasitics of the top's own nets. ASAP7 has one set of extraction rules, so
       the two files hold the same values.
     - None of its own. Sign-off extracts afresh, and flat timing reads sign-off's extraction,
       so the flow's SPEF was not compared with it.
   * - SDC of the top
     - func, shift
     - The constraints of each mode as signed off (``fre_top_func_case.sdc`` with
       ``test_mode`` at 0, and ``fre_top_shift.sdc``).
     - Sign-off's sdc, constrained and exceptions checks.
   * - Slice views
     - as for the top
     - The slice's GDS, LEF abstract, Liberty at SS, FF and TT, netlist and SPEF, for a chip
       that times the block flat.
     - Sign-off's rebuilt check compares the slice views kept in ``views/fre_slice``
       (abstract and Liberty) with the ones just built (not applicable in run b1, which came
       before they were kept). In
       run b1 the top's sign-off read the slice through its LEF, Liberty and GDS, and its
       macros check found them in agreement with each other and with the slice's RTL.
   * - Manifest
     -
     - Every file of the hand-off with its size and hash.
     - Written by ``make handoff``.

The manifest below was written by ``make handoff`` in the project's checkout on the working
tree of commit ``034b807``, on layouts rebuilt from the same sources as run b1 (the slice's
abstracts came out equal to the kept ones). The GDS files carry no time stamps, so a rebuild
of the same layout gives the same hash. The release run of commit ``a83b0b8`` (run r1, from a clean
checkout) gave the same manifest, file for file, so these are the release 1.0 views.

.. code-block:: text

   fre_slice/fre_slice.gds             85521198  f3c583e57fff3ac982961e1b7d3e7e4544fe28da6edf8e5501374e065579cdee
   fre_slice/fre_slice.lef               138133  3ee057a8d83c40e03dac416b917fe7d309485477ad0f3f6bb21399fabf6317fa
   fre_slice/fre_slice.v               18719713  488e459519f83946a3aaf0fd56ee52d8b4a9a7de0f2b7596fb782a5569682e6d
   fre_slice/fre_slice_FF.lib            938217  048e6283ee85217b060c16e9ff127a21a020688fe2ebaac5126657ffbb18b0ae
   fre_slice/fre_slice_FF.spef         63555948  19192d45c4d19c548b2deef926e4a488532ed6743d226b2c9f404abdc76a4b5b
   fre_slice/fre_slice_SS.lib            924456  a014b5f739a6ac40ec09e43276831b4b97b92d7709c81ef84284ce28ef3687ea
   fre_slice/fre_slice_SS.spef         63555948  b86b98abd2ce5d2417cae3ec74a2a70b55e13b170f1e08bbf3dac7592659ead3
   fre_slice/fre_slice_TT.lib            933053  f10f40de0752eda70d49a6ccb69715221676cdab20172006e05af3f04d81021a
   fre_slice/fre_slice_func.sdc          162053  34ab2dcb19318b3c8552502a697d21295ad922bbf24209bf81d95859bcd4de89
   fre_slice/fre_slice_shift.sdc         162142  c70b99ea85f1efc032c4440d4990fd5d59b49a57a43ded279c015a6654984176
   fre_top/fre_top.gds                200571556  590dc903587cade7a1d5e8f5ae3f821a29edb9e435e3728973018fae741a532e
   fre_top/fre_top.lef                    83568  37cc2e69d93e561dc5628b398fabd6b5ee328106011c6ce102595fc6fa728850
   fre_top/fre_top.v                   47887345  16f9ef052052ff3c1589014a1afd2a64e6e2c00c68f01ec29f8ae97517f8b9bc
   fre_top/fre_top_FF.lib               1400706  343f88511b3816e610143ad3ab8dcb7ac6fd6f2bc296da18f6d6498e8b4fb1fa
   fre_top/fre_top_FF.spef             33175100  fa971e5f2d63d641ceac0130dc4d9659f7c54092a9935a87aec05aa61ab8413b
   fre_top/fre_top_SS.lib               1429856  9904f26050799ba11632828f68032c20686f76101ca30b8d9002d086abe70504
   fre_top/fre_top_SS.spef             33175100  4f2560c05bd8ecd0dd8087e2fe8e1fc7c3203b6dee5d2407f1db43ae9d3926c9
   fre_top/fre_top_TT.lib               1399439  57bc093057dfd74b898920f53620248d26e101bcc2d6a09e8f362976ed555673
   fre_top/fre_top_func.sdc              235369  ef67ce51a6f86dfd89b46a07d5d56f1fde3666e115cec4a35b8736fd38c18f7e
   fre_top/fre_top_shift.sdc             235410  350c5927846b47a1f9f713f9c87ad76dcb4d1a4fccd1a58a6e01999f65ecf5ea

The abstract check found the top's LEF in agreement with the final DEF: the outline of
325.296 x 479.52 um, 133 north pins on each of M5 and M7, 68 south pins on M5, 91 west pins on
each of M4 and M6, 15 ``VDD`` and 15 ``VSS`` straps on M9, obstructions on M1 to M8, and the
keep-out open on M1 to M7.

Timing model
~~~~~~~~~~~~

The top's Liberty model is checked against flat timing of the routed top with the slices'
views, port by port. Both sides read the same constraints, and each port's setup and hold slack
through the model is compared with the flat one. The model may read worse than flat timing, but
never better by more than 1 ps, unless the port has a margin in the table below. The check runs
in the ``func`` and ``shift`` modes and in the flow's functional constraints, which alone time
``test_mode``, at SS, FF and TT. Clock ports are left out, since their slack includes every
internal path, but their loads count in every other port's figures.

The writer lumps each input's wire and pins into one capacitance, and its arcs also hold the
delay along that wire. A driver outside then reads a longer delay into the lump than into the
routed wire, which delays early arrivals. On ``scan_in[1]``, whose wire is 22 fF, the driving
``BUFx4`` reads 32.4 ps into the lump at SS and 21.8 ps into the wire, so hold read 8.3 ps
better through the model than flat. On the clock pins the same effect made output hold and input
setup read up to 2.2 ps better. With an ideal input ramp on both sides the model and flat timing
agree on hold to 0.01 ps, so the arcs themselves are right. ``make handoff`` therefore sets the
early end of each input's ``rise_capacitance_range`` and ``fall_capacitance_range`` to the input
pins alone, which bounds that delay from below for any driver. The late end stays at wire and
pins. A timer that reads only ``capacitance`` and ignores the ranges would see the model as
release 1.0 wrote it.

On the release 1.1 layouts (``make handoff`` after the recorded sign-off, run s1 of the run
record Release 1.1) the differences are these, model slack minus flat slack in ps, the highest
and the lowest of each group (release 1.0's are in the run record Timing models, run m1):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
     - Setup, TT
     - Hold, TT
   * - Descriptor inputs
     - -3.8 / -11.8
     - -0.2 / -27.7
     - -1.5 / -6.6
     - -0.2 / -10.8
     - -2.3 / -8.9
     - -0.2 / -17.0
   * - ``p<n>_desc_ready``
     - -0.5 / -0.8
     - -3.9 / -4.1
     - -0.3 / -0.4
     - -1.8 / -1.9
     - -0.5 / -0.6
     - -2.5 / -2.7
   * - Decisions
     - -0.4 / -0.8
     - -3.9 / -4.1
     - -0.3 / -0.5
     - -1.8 / -1.9
     - -0.4 / -0.7
     - -2.5 / -2.7
   * - AHB-Lite inputs
     - -0.4 / -27.0
     - -12.4 / -32.1
     - -0.7 / -11.3
     - -6.9 / -14.5
     - -0.6 / -16.9
     - -9.2 / -21.2
   * - AHB-Lite outputs
     - -0.4 / -2.9
     - -14.1 / -23.1
     - -0.6 / -3.3
     - -5.6 / -8.0
     - -0.6 / -3.6
     - -8.3 / -12.9
   * - ``scan_in``
     - -4.5 / -24.3
     - -11.0 / -40.5
     - -2.2 / -10.6
     - -4.8 / -16.5
     - -3.0 / -14.3
     - -7.0 / -24.5
   * - ``scan_out``
     - -0.1 / -2.8
     - -4.4 / -23.1
     - -0.3 / -3.2
     - -1.7 / -7.9
     - -0.2 / -3.7
     - -2.8 / -12.8

These are the ``func`` figures. The ``shift`` mode and the flow's constraints give the same
figures on every group of this table, within 0.5 ps. Before the early loads were set, the same
comparison of release 1.0's own models read up to +8.3 ps (``scan_in[1]`` hold at SS), +6.4 ps
(``p3_desc_data[26]``), +2.7 ps (``hwdata[0]``) and +2.2 ps (``hrdata[14]`` at FF), and refused
1,425 checks of data ports across the three sets and corners.

The model is pessimistic by up to 40.5 ps on hold at SS, on inputs with long wires
(``scan_in[45]``, ``hwdata``, ``p3_desc_data[26]``), and by up to 27.0 ps on setup. A chip
that needs these margins back can time those ports flat with the hand-off netlist and SPEF.

The reset and test pins have only a bound of ``set_max_delay -ignore_clock_latency``. The model
folds the clock insertion at each endpoint into its setup arc, and the option drops only the
latency at the model's clock pin, so on these pins the model reads better than flat timing by
about that insertion. The chip must take the margins below from the model's slack on them.
``make handoff`` fails where a port reads better than its margin allows, or where a margin
matches no port, and the integration notes give the table that it reads:

.. csv-table::
   :file: model_margins.csv
   :header-rows: 1

A row names the port, the sets of constraints (``func``, ``shift``, and ``func_flow`` for the
flow's functional ones), the corners, the check and the margin, each the ceiling of the
measured optimism on the release 1.1 layouts (run s1). ``test_mode`` is held in both sign-off
modes, and ``scan_en`` in ``shift``, so they have no figure there.

Changes from release 1.0
------------------------

Release 1.1 is a new set of base layers for both levels, with the same RTL. For the chip it
changes this:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 against release 1.0
   * - Outline, pins, supply pins and keep-out
     - unchanged; the top's and the slice's LEF abstracts are the same files, byte for byte
   * - Cells
     - spare cells in both levels (Spare cells above)
   * - Scan chains
     - the same 46 ports, longer by the spare flops: 1,233 flops in each slice chain (was 1,221
       or 1,222), 1,117 or 1,118 in chains 40 to 44 (1,110 or 1,111), 492 in chain 45 (482)
   * - Liberty of the top
     - the same 516 pins and arc kinds; each input's capacitance range starts at its pins alone
       (Timing model); the delays and constraints follow the new layout (below)
   * - Timing model margins
     - new figures for the reset and test pins (Timing model)
   * - Hand-off files
     - the same twenty files; all but the two LEF abstracts have new contents

The top's Liberty was compared with release 1.0's by ``scripts/lib_compare.py``, arc by arc,
at each table's first entry (the least slew and load). The largest changes at SS are on the
descriptor inputs (setup up to +106 ps, ``p2_desc_data[57]``), ``hrdata`` (clock to output up to
+180 ps) and the test pins (``scan_en`` setup -332 ps). On the descriptor inputs the change
comes from repair: the descriptor pins are about 220 um from the spine's input registers, which
stand where they stood in release 1.0, and release 1.0 drove that net with two cells, one of
them super-low threshold, where release 1.1 has four ``BUFx3``. The other changes were not
traced. Every port still meets the top's constraints in sign-off, which are the chip's
contract, so only the slack beyond them changed; a chip that budgeted from release 1.0's model
must take the new one.

The manifest of the release 1.1 views, written by ``make handoff`` after the recorded sign-off
(run s1 of the run record Release 1.1). The release run of commit ``d46f7b6`` (run r2, from a
clean checkout) gave the same manifest, file for file:

.. code-block:: text

   fre_slice/fre_slice.gds             85943640  eb008b70aac1710606f4dda4bd3a8e6b277d992d55bac0ac7284f630d9e24b8d
   fre_slice/fre_slice.lef               138133  3ee057a8d83c40e03dac416b917fe7d309485477ad0f3f6bb21399fabf6317fa
   fre_slice/fre_slice.v               18644058  c59622ce1f7620242671fcef6b6b7616c730b07ca694ca2da7b48871a7e6d8ad
   fre_slice/fre_slice_FF.lib            885854  d16816812b260de7657069b4bf3db9d03745495ab99f0e42036e9c5375795833
   fre_slice/fre_slice_FF.spef         63296182  a9416276af56d8a0bdd607a4fc39262ae33deefe737ec39c6bdf91b927e2f88c
   fre_slice/fre_slice_SS.lib            915150  a0f428f80ea6c6dc981d756d696d3c7a620ea5e7c9e5d3cefda82adfa562bc75
   fre_slice/fre_slice_SS.spef         63296182  ab40b45a51c90bf6e9c0fedd7e9c56634ce057a761ee7cc749110e02cff0ab69
   fre_slice/fre_slice_TT.lib            887691  6ea82ba376fbd3e69c5c7cb71effb25efb8336e1820f7045c37bebaae203eed7
   fre_slice/fre_slice_func.sdc          161365  1ee42f869173f0eed0e3082b0e885656f94a413ccf1bbeba102e94885315fee4
   fre_slice/fre_slice_shift.sdc         161454  f8506f60a6a2e207c2e2bdcfbae64fbe9fefbcb419653d1b3d052ea201c1dda9
   fre_top/fre_top.gds                200800096  7e513da50df3ba2e0cb5af09db5694b5c53b5664967a9434ef8dfb856846f1a9
   fre_top/fre_top.lef                    83568  37cc2e69d93e561dc5628b398fabd6b5ee328106011c6ce102595fc6fa728850
   fre_top/fre_top.v                   47876882  ce729370cc7fc19904149140f2849d9083e084f9fd9d5f82ff30b767e7879d38
   fre_top/fre_top_FF.lib               1390148  3234d362c75bb31cec41e731451de5ed009de2d83c6bd77e10db84e80dbd5e3a
   fre_top/fre_top_FF.spef             33506478  c60fc3e34805b22f6f65098c251a0fc1677eed8b0653c3f8922a03bb694e737e
   fre_top/fre_top_SS.lib               1418360  70c8dc86dadea7a193b06363d61db7cf7bb10bd3e1263298b3281145b80b86e3
   fre_top/fre_top_SS.spef             33506478  24e37deba1acde26bc14556d43ad7fcf5c1b09b325f306bd64bfbc4d2e6bc194
   fre_top/fre_top_TT.lib               1398882  17837d1e114a57fbf4919675afc0fc78c95ae3a6b14633999af4d910cfa37a7d
   fre_top/fre_top_func.sdc              236741  1fb4888858de358e80e8abd893e2410e9c719a47d15645ca701faabba9426019
   fre_top/fre_top_shift.sdc             236782  c1bce2301efd116afa979454df0aadc6c75aa92426def1febebe00de5c1686b0

Changes from release 1.1
------------------------

Release 1.2 is release 1.1's top changed in metal only (ECO 1), with the same slice. For the
chip it changes this:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 against release 1.1
   * - AHB-Lite response
     - a CONTROL write that no other rule refuses gets one wait state; an out-of-range one then
       gets the two-cycle ERROR response; every other transfer is answered as before (Interface,
       Registers and Error responses)
   * - Outline, pins, supply pins and keep-out
     - unchanged; the top's LEF abstract is release 1.1's file, byte for byte
   * - Liberty of the top
     - ``hreadyout`` and ``hresp`` keep only their arcs from ``hclk``: their combinational arcs
       from ``hwdata[8]`` to ``hwdata[12]``, five for each pin, are gone. The other arcs follow
       the few changed wires (below)
   * - Cells
     - the same cells in the same places; 15 spares are connected (``eco/eco1/cells.txt``):
       ``flop_h``, ``nor2``, ``select``, ``oai21``, ``aoi21``, ``nand2``, ``inv_small`` and
       ``inv_large`` of group g01, and ``flop_h``, ``nor2``, ``select``, ``aoi21``, ``nand2``,
       ``inv_small`` and ``inv_large`` of group g00. Three pins of release 1.1's cells move to
       them: the A inputs of the ``hreadyout`` and ``hresp`` port buffers and
       ``error_second``'s D
   * - Scan chains
     - unchanged: 1,233 flops in each slice chain, 1,117 or 1,118 in chains 40 to 44, 492 in
       chain 45; the two used spare flops keep their places in chain 45
   * - Masks
     - M1, V1, M2, V2, M3, V3 and M4 of the top change; every layer from V4 up, the base layers
       and the slice are unchanged (table below)
   * - Hand-off files
     - the same twenty files; the slice's ten and the top's LEF are release 1.1's, the top's
       GDS, netlist, Liberty, SPEF and SDC are new

The masks were read from a layer-by-layer comparison of release 1.1's and release 1.2's merged
GDS (``make eco1-masks``, on the release run r3 of the run record Release 1.2; run e1 gave the
same table). All 265 cells below the top, the slice's layout among them, are equal, and so is
every cell placement in the top. In the top cell, seven layers change and 45 do not. The via
cells add their pads on the metals above and below, which is the only change on M1:

.. include:: eco1_masks.rst

Both outputs now start at ``hclk`` registers, the longest path of each from ``core_ready``'s
synchronizer through the refusal term, and they meet the 900 ps output delay with room: at SS
``make port-trace`` on run e1 reads +397.8 ps on ``hreadyout`` and +480.9 ps on ``hresp`` as the
top's sign-off reads them (+382.0 and +465.2 ps flat), where release 1.1's flat timing read
+4.2 and +4.7 ps from ``hwdata[12]``. The views' clock-to-output arcs grow with the longer path
(``scripts/lib_compare.py``, SS, first table entry): ``hreadyout`` 416 and 826 ps for its two
``hclk`` arcs against 362 and 694 ps, ``hresp`` 353 and 736 ps against 374 and 684 ps.

The SDC of each mode names another reference register for the ``hclk`` ports
(``u_ahb.u_regs.u_config.held[23]`` in place of ``held[10]``), picked next to the mean clock
arrival of the registers on the changed layout; the delays are the same. ECO 1's new wires run
next to or across two nets of the ``hclk`` tree and add 0.24 fF to its root net (+14.5%) and
0.64 fF to one leaf net (+18.3%), so every ``hclk`` register's clock arrives 0.14 to 0.91 ps
later at SS and their mean 0.36 ps later; ``held[23]``'s clock arrives 0.08 ps before
``held[10]``'s and now lies nearer the mean as the constraints read it (``make eco1-arrivals``
on the layouts of run r3 of the run record Release 1.2).

The manifest of the release 1.2 views, written by ``make handoff`` after the release run of
commit ``63e5572`` (run r3 of the run record Release 1.2); the development build's run e1 gave
the same twenty sizes and hashes. The slice's ten files and the top's LEF are release 1.1's,
byte for byte:

.. code-block:: text

   fre_slice/fre_slice.gds             85943640  eb008b70aac1710606f4dda4bd3a8e6b277d992d55bac0ac7284f630d9e24b8d
   fre_slice/fre_slice.lef               138133  3ee057a8d83c40e03dac416b917fe7d309485477ad0f3f6bb21399fabf6317fa
   fre_slice/fre_slice.v               18644058  c59622ce1f7620242671fcef6b6b7616c730b07ca694ca2da7b48871a7e6d8ad
   fre_slice/fre_slice_FF.lib            885854  d16816812b260de7657069b4bf3db9d03745495ab99f0e42036e9c5375795833
   fre_slice/fre_slice_FF.spef         63296182  a9416276af56d8a0bdd607a4fc39262ae33deefe737ec39c6bdf91b927e2f88c
   fre_slice/fre_slice_SS.lib            915150  a0f428f80ea6c6dc981d756d696d3c7a620ea5e7c9e5d3cefda82adfa562bc75
   fre_slice/fre_slice_SS.spef         63296182  ab40b45a51c90bf6e9c0fedd7e9c56634ce057a761ee7cc749110e02cff0ab69
   fre_slice/fre_slice_TT.lib            887691  6ea82ba376fbd3e69c5c7cb71effb25efb8336e1820f7045c37bebaae203eed7
   fre_slice/fre_slice_func.sdc          161365  1ee42f869173f0eed0e3082b0e885656f94a413ccf1bbeba102e94885315fee4
   fre_slice/fre_slice_shift.sdc         161454  f8506f60a6a2e207c2e2bdcfbae64fbe9fefbcb419653d1b3d052ea201c1dda9
   fre_top/fre_top.gds                200818864  ba76926062b86a4bb36568c0a59d78ff815e8ae5408a5cb21675fc1bc5ceecfa
   fre_top/fre_top.lef                    83568  37cc2e69d93e561dc5628b398fabd6b5ee328106011c6ce102595fc6fa728850
   fre_top/fre_top.v                   47877558  b13b048bb9a1971bf0a23cfef5968f66592a65846a4d2ede38c0c5ee3b9933cf
   fre_top/fre_top_FF.lib               1359799  bf87bf720da3958b838e46fcad4c2828f63aa5e8da4fa98fe6349ba3b029fe86
   fre_top/fre_top_FF.spef             34110460  4e18f3d890bce2fe2bad0cf6c42c1da9699c09942f5712818a28f4918045983d
   fre_top/fre_top_SS.lib               1387195  7a365aa74d5d82d481b78162fee63e1c9ae971ef870013dc1d248f4b7d9090b5
   fre_top/fre_top_SS.spef             34110460  b65a62824b50a965b73e8db7577f71d931a27795891e048fc49482570188fc9f
   fre_top/fre_top_TT.lib               1371540  70c7d71e908f471f5c3fee2a1924a29ffeace0f31648ec47dbd3d70c9162895e
   fre_top/fre_top_func.sdc              236741  cf42c131aadf0ce690caa6943fa8d9de956a60ff1ee61f12f7d31114315a6d06
   fre_top/fre_top_shift.sdc             236782  3a2dc734f3b30e43997f6831f7fbc3ca103740176753eb6b4702f335c228f572
