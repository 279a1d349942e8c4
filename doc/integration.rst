Integration notes
=================

Sardonyx-FRE reaches the chip as one hard block, ``fre_top``, a rectangle of 325.296 x
479.52 um in ASAP7 that holds the four hardened slices (``fre_slice``) around its spine. It
has 516 signal pins on its north, south and west edges, one supply pair on M9 straps, the
core clock ``clk`` (741 ps) and the bus clock ``hclk`` (2.0 ns, asynchronous), two active-low
resets and a scan interface of 46 chains. Its only opening is the process monitor keep-out at
the south edge. What the ports do is in Interface, and this page keeps to what placing and
connecting the block needs.

This page describes release 1.4, commit ``9b25da1``, on the layouts of its release run
(run r6 of the run record Release 1.4), one ``make signoff RELEASE=1`` from a clean checkout
followed by ``make handoff``. Those layouts equal the development build's (run d3) file for
file, and the slice in both is release 1.3's layout file for file. Unless a table names another
source, each figure comes from those layouts: the final DEFs of both levels, sign-off's reports
of both levels, the project's own checks on them and the hand-off that ``make handoff`` wrote
from them. Pin, supply and keep-out figures were read from the top's final DEF by
``scripts/die_figures.py pins``, and the slack at the ports from sign-off's timing tables by
``scripts/die_figures.py ports``. Figures that rest on the slice's abstract views or on the
SRAM's typical-only view are estimates, and the text says so. What release 1.4 changes for the
chip is in Changes from release 1.3 at the end.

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

The routing check (``scripts/check_route.py --keepout``) read 1,412,424 shapes on M1 to M7 and
V1 to V7 from the final DEF of run r6 (wires, vias, fill and cells) and 837,827 from its merged
GDS, and none of them lies inside the area. The LEF abstract leaves M1 to M7 open over the area
too, so that the chip's router can reach the monitor. Its obstructions go around the final
DEF's blockages there, and ``make handoff`` fails on an abstract whose obstruction closes the
area.

Clocks
------

``clk`` enters at the north edge on M5 (x = 140.556 um), at the west end of the spine, and
``hclk`` at the west edge on M4 (y = 1.020 um), next to the south-west corner. In
the block ``clk`` runs as a trunk down the spine to the four slice clock pins, with leaf
trees for the top's own registers, and ``hclk`` reaches only the register block (Floorplan
and clocking, Clocking). The constraints drive both pins, like every input, through
``BUFx4_ASAP7_75t_R``. In the scan shift both clocks run at 10 ns on the same trees.

The figures below are sign-off's clock arrivals in run r6, read from its timing tables of the
functional mode at each corner (propagated clocks on its own extraction, with 5% OCV). They
count every register of the top's own cells, spare flops included, and are measured from the
block's clock pin.

.. list-table::
   :header-rows: 1

   * - Clock pins, from the block's pin (ps)
     - SS min
     - SS mean
     - SS max
     - FF min
     - FF mean
     - FF max
   * - ``clk``, the top's 6,036 registers
     - 365.5
     - 377.5
     - 407.7
     - 245.8
     - 260.1
     - 286.5
   * - ``hclk``, the register block's 517 registers
     - 206.8
     - 209.6
     - 214.8
     - 126.5
     - 131.0
     - 136.7

Across the top's own registers ``clk`` thus spreads over 42.2 ps at SS and 40.7 ps at FF, and
``hclk`` over 8.0 ps and 10.2 ps. The slices' registers do not appear in the top's tables.
``make port-clocks`` on the same layouts, with the flow's extraction and each register at the
mean of its early and late arrival, puts the four slice clock pins at 170.3 to 171.1 ps at SS
and 116.4 to 117.3 ps at FF. With the tree of the slice's timing view added, the slices'
registers come to 356.7 to 357.6 ps at SS and 233.4 to 234.4 ps at FF, which is 1.9 to 2.8 ps
before the spine's registers at SS and 10.5 to 11.5 ps before them at FF. These slice figures
are estimates from an abstract.

Sign-off judges the skew only where it meets the ports: the 762 registers on ``clk`` paths to or
from the ports lie within 28.8 ps of sign-off's mean at SS and 25.0 ps at FF (limit 37.05 ps, 5%
of the period), and the 431 on ``hclk`` within 4.7 ps and 4.5 ps (limit 100 ps). Its skew figure
is 42.2 ps, the spread of the top's own registers at SS in the table above, and the clock slew
at typical is at most 25.5 ps (limit 60).

What the chip must match is the insertion at which the port delays count. Every input and
output delay of the constraints counts from the clock at a reference register of the block
picked next to the mean of its registers (``-reference_pin`` of the port delays). Sign-off
picks its own at each corner, and the hand-off constraints name one for each clock. Both are
below, with the arrival at each from sign-off's tables of run r6:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sign-off's reference register
     - Its arrival (ps)
     - Sign-off's mean (ps)
   * - ``clk``
     - SS
     - ``u_waterfill.u_merge.in_count[49]``
     - 377.6
     - 377.5
   * - ``clk``
     - FF
     - ``g_port[3].u_spine.spine_tag[9]``
     - 260.1
     - 260.1
   * - ``hclk``
     - SS
     - ``u_ahb.u_regs.capacity[0]``
     - 209.1
     - 209.6
   * - ``hclk``
     - FF
     - ``u_ahb.u_regs.status[68]``
     - 131.1
     - 131.0

The hand-off constraints of both modes name ``g_port[2].u_spine.u_slice_skid.skid_data[39]``
for ``clk`` and ``u_ahb.u_regs.status[203]`` for ``hclk``, whose clocks arrive at 377.3 and
208.7 ps at SS and at 262.5 and 131.6 ps at FF in sign-off's tables. The chip's registers at the
far end of every port path must therefore be clocked that long after the edge at the block's
clock pin. A chip register clocked earlier or later moves its port budget by the difference. The
top's Liberty view holds the insertion in its clock arcs, and the comparison with flat timing in
Timing model covers it at every data port. The port registers themselves spread around the mean
by up to the 28.8 ps above.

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
   * - ``hresetn`` to ``hreadyout`` and ``hresp``
     - none
     - at most 2,000 from the pin to the two outputs, which keep their 900 ps output delay, no
       hold check
     -
   * - ``scan_en``, ``test_mode``
     - none
     - at most 5,000 from the pin to every register, clock gate and reset bypass, no hold
       check
     -

The shift mode keeps the same delays against its 10 ns period. The bound from ``hresetn`` to
``hreadyout`` and ``hresp`` is one ``hclk`` period, because the master, which is in the same
reset, samples them at the next ``hclk`` edge at the earliest.

Sign-off met every port path in both modes at both corners. The worst slack at each group is
below, in ps. An output counts its own check. An input counts the registers whose worst path
starts at it, and "none" marks a group whose paths are all beaten by worse ones from inside.
The rows of ``p<n>_desc_ready``, ``hreadyout`` and ``hresp`` count their paths from registers,
and their paths from ``rst_n`` and ``hresetn`` have rows of their own.

.. list-table::
   :header-rows: 1

   * - Ports
     - func setup SS / FF
     - func hold SS / FF
     - shift setup SS / FF
     - shift hold SS / FF
   * - ``p<n>_desc_valid``
     - 29.5 / 192.4
     - 71.2 / 30.9
     - 9,288.5 / 9,451.4
     - 71.2 / 30.9
   * - ``p<n>_desc_data``
     - 82.6 / none
     - 68.2 / 26.7
     - 9,341.6 / none
     - 68.2 / 26.7
   * - ``p<n>_desc_ready``
     - 168.3 / 290.6
     - 174.1 / 78.1
     - 9,427.3 / 9,549.6
     - 174.1 / 78.1
   * - ``p<n>_dec_valid``
     - 120.0 / 236.9
     - 149.2 / 72.4
     - 9,379.0 / 9,495.9
     - 149.2 / 72.4
   * - ``p<n>_dec_drop``
     - 125.5 / 244.6
     - 141.6 / 68.8
     - 9,384.5 / 9,503.6
     - 141.6 / 68.8
   * - ``p<n>_dec_tag``
     - 124.9 / 220.3
     - 131.0 / 62.7
     - 9,383.9 / 9,479.3
     - 131.0 / 62.7
   * - ``hsel``
     - none / none
     - 53.1 / 17.9
     - none / none
     - 53.1 / 17.9
   * - ``haddr``
     - 654.3 / 874.4
     - 161.0 / 28.9
     - 8,654.3 / 8,874.4
     - 161.0 / 28.9
   * - ``hwdata``
     - 349.6 / 709.5
     - 75.9 / 25.4
     - 8,349.6 / 8,709.5
     - 75.9 / 25.4
   * - ``hwrite``
     - none / none
     - 58.9 / 17.4
     - none / none
     - 58.9 / 17.4
   * - ``hready``
     - 615.2 / 851.2
     - none / none
     - 8,615.2 / 8,851.2
     - none / none
   * - ``hrdata``
     - 300.4 / 703.4
     - 239.0 / 120.8
     - 8,300.4 / 8,703.4
     - 239.0 / 120.8
   * - ``hreadyout``
     - 519.5 / 814.8
     - 209.5 / 99.4
     - 8,519.5 / 8,814.8
     - 209.5 / 99.4
   * - ``hresp``
     - 516.1 / 810.4
     - 203.5 / 98.7
     - 8,516.1 / 8,810.4
     - 203.5 / 98.7
   * - ``scan_in``
     - 175.9 / 334.3
     - 81.6 / 26.8
     - 9,434.9 / 9,593.3
     - 81.6 / 26.8
   * - ``scan_out``
     - 149.3 / 350.1
     - 264.3 / 135.0
     - 9,408.3 / 9,609.1
     - 264.3 / 135.0
   * - ``rst_n`` (bound of 741 ps)
     - 298.6 / 481.4
     -
     - 48.1 / 355.0
     -
   * - ``rst_n`` to ``p<n>_desc_ready`` (bound of 741 ps)
     - 158.3 / 301.4
     -
     - 158.3 / 301.4
     -
   * - ``hresetn`` (bound of 741 ps)
     - 605.8 / 675.0
     -
     - 532.3 / 640.0
     -
   * - ``hresetn`` to ``hreadyout`` and ``hresp`` (bound of 2,000 ps)
     - 773.4 / 946.7
     -
     - 773.4 / 946.7
     -
   * - ``scan_en`` (bound of 5,000 ps)
     - 3,379.9 / 4,230.7
     -
     - held at 1
     -

``htrans`` and ``hsize`` have no row, because no register's worst path starts at either, and
``hsel`` and ``hwrite`` show only hold for the same reason. The ``rst_n`` figure in the shift
mode (+48.1 ps at SS) is its path, with ``test_mode`` high, to the slice stages of the spine
(``g_port[2].u_stage.hist_sum[25]`` and its neighbours). The 741 ps bound covers the wiring
inside the block from the pin, not the chip's delay to it.

The project's flat timing of run r6 (``make flat-timing``) links the slices' netlists into the
top and reads sign-off's extraction of both levels. It passes every mode at both corners, with
at least +19.6 ps of setup at SS and +8.4 ps of hold at FF, both on paths inside the slices, and
it finds no path from an AHB-Lite input to ``hreadyout`` or ``hresp``. It reports the worst
paths of each clock. None of its worst hold paths touches a port, and among the setup paths two
port paths read tighter than sign-off reads them:

.. list-table::
   :header-rows: 1

   * - Path
     - Check
     - Sign-off (ps)
     - Flat timing (ps)
   * - ``g_port[1].u_spine.port_dec_tag[14]`` to ``p1_dec_tag[14]``
     - setup, FF
     - +220.3
     - +172.2
   * - ``u_ahb.u_regs.data_word[1]`` to ``hrdata[20]``
     - setup, SS
     - +300.4
     - +287.4

Both count the port delays from a reference register picked next to the mean clock arrival of
the registers that the session sees. Sign-off sees the top's own registers, and flat timing also
sees the slices', whose registers are clocked about 11 ps ahead of the spine's at FF (Clocks),
so it picks another register (at FF ``u_slice0/g_lane[1].u_lane.g_header[4].u_header.q[11]``)
and its port delays start from another edge. ``make port-trace`` times one port's worst paths
both ways, and the run record Timing models traces such a gap on release 1.0's layouts. It was
not run on run r6, so the gaps above are not split into their causes, and a chip budget on
these paths should start from the flat figures.

Three port paths need care at the chip level:

* ``hreadyout`` and ``hresp`` come from ``hclk`` registers, so no AHB input reaches them in the
  same cycle. A CONTROL write takes one wait state, and its range check is registered at the
  end of it (Interface, Registers). Both also follow the raw ``hresetn``. When it falls,
  ``hreadyout`` goes high and ``hresp`` to OKAY at once, without a clock edge (Interface,
  Resets). The Liberty view has this as combinational arcs from ``hresetn``, and sign-off reads
  the path at +773.4 ps against its 2,000 ps bound at SS. The chip must not expect the two
  outputs to follow ``hclk`` at that moment.
* ``p<n>_desc_ready`` is its ready flop ANDed with the raw ``rst_n``, so it falls as soon as
  ``rst_n`` falls, without a clock edge (Top datapath, Spine). The chip must not expect it
  to follow ``clk`` at that moment. At SS the worst setup path to it in both modes is this one,
  from ``rst_n`` (+158.3 ps).
* Hold at the fast corner is thinnest on ``hwrite`` (+17.4 ps as sign-off reads it) and ``hsel``
  (+17.9 ps), and below +31 ps on ``hwdata``, ``p<n>_desc_data``, ``scan_in``, ``haddr`` and
  ``p<n>_desc_valid`` (the table above). The constraints let the chip's data change as early
  as the reference edge itself (a minimum input delay of 0 ps), so a chip register clocked
  before the reference time uses up these margins unless its own clock-to-output and wire cover
  the difference.

Resets
------

``rst_n`` resets the core and the four slices, and ``hresetn`` the AHB-Lite register block.
Both are active low, asserted asynchronously and released through a two-flop synchronizer in
their own clock domain, so the chip may release them at any time relative to the clocks. The
registers behind the decision outputs and behind the slave's outputs take the reset through
one more flop of their own clock, so every output of a port clears on the same edge. Both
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

At the ports the resets act as follows, with edges counted from the first rising edge of the
port's clock after the reset falls (Interface, Resets):

.. list-table::
   :header-rows: 1

   * - Outputs
     - In the reset
     - After the reset
   * - ``p<n>_desc_ready``
     - low at once when ``rst_n`` falls, without a clock edge
     - rises 256 to 300 ``clk`` cycles after ``rst_n`` rises, in the same cycle at all four
       ports, once the slices have cleared their SRAMs
   * - ``p<n>_dec_valid``, ``p<n>_dec_drop``, ``p<n>_dec_tag``
     - one whole decision can still leave after the first edge, and ``p<n>_dec_valid`` is low
       from the second edge on
     - low until the decision of a descriptor taken after the reset
   * - ``hreadyout``, ``hresp``
     - high and OKAY at once when ``hresetn`` falls, without a clock edge, and the registers
       behind them clear at the second edge
     - the first transfer is taken at the fourth rising ``hclk`` edge at which ``hresetn`` is
       high, and one offered at the three edges before is ignored

A reset that falls within the setup and hold window of the first edge can act one edge later,
and one that rises within that window of an edge can add one edge after the reset. Every other
decision in flight at a core reset is lost, so the queue manager must treat the tags it has not
seen decided as lost. During a core reset alone the register block keeps answering and STATUS
reads core not ready. During an AHB reset alone traffic goes on with the configuration the core
holds. Interface (Resets) gives the outcome of each reset in full.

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
     - 1,237 in 10n to 10n + 7, 1,238 in 10n + 8 and 10n + 9
   * - 40 to 44
     - ``clk``
     - the top
     - 1,203 in 40 to 42, 1,204 in 43 and 44
   * - 45
     - ``hclk``
     - the register block and the spare flops near its registers
     - 497

The lengths are those that the stitcher reported in the placement logs of run r6, and the chains
pass through the spare scan flops (Spare cells below), 118 in each slice and 47 in the top (36
on ``clk`` and 11 on ``hclk``). Each chain stays in one clock domain, so there are no lockup
latches, and no chain ends on the first flop of a synchronizer. The ASAP7 scan flop has only an
inverting output, so a chain inverts at every flop, and a bit leaves a chain of odd length
inverted. Chains of 1,237, 1,203 and 497 flops therefore invert, and those of 1,238 and 1,204
do not. The scan shift simulation of run r6 shifted through all 46 chains of the layouts, with
the slices' netlist in each copy, and found every length and inversion as above with no
mismatch.

Only the functional and shift modes were signed off. Capture cycles, with ``scan_en`` low
and ``test_mode`` high, are timed only by the flow's functional constraints, which leave both
pins free, at the speed of the functional mode. Flat timing of run r6 in that set reads +19.6 ps
of setup at SS on a path inside the slices and +48.1 ps from ``rst_n`` to the spine's slice
stages, and +8.4 ps of hold at FF inside the slices.

Power and IR drop
-----------------

The specification's static drop limit of 3% a rail is shared between the levels, since their
drops add, as 1.0% inside a slice and 2.0% in the top. Sign-off computed power at the typical
corner (0.7 V) from the testbench's sustained workload (uniform traffic on all four ports at
741 ps), with each SRAM counted at an estimated 1.5 mW beyond its view's own figure, and the
drop from that power with every supply pin held at the supply (the slice's M6 pins, and the
top's M9 straps).

.. list-table::
   :header-rows: 1

   * - Level
     - Power at TT (mW)
     - Current at 0.7 V (mA)
     - Drop limit
     - ``VDD`` drop
     - ``VSS`` drop
   * - Slice, each of four (16 SRAMs, 84.5 mW of the power)
     - 107.2
     - 153
     - 1.0%
     - 0.54% (3.75 mV)
     - 0.81% (5.64 mV)
   * - Top's own cells
     - 12.8
     - 18
     - 2.0%
     - 1.13% (7.91 mV)
     - 1.02% (7.17 mV)
   * - Block (top and four slices)
     - 441.7
     - 631
     - 3.0%
     - 1.67%
     - 1.83%

The slice row is the slice's own sign-off, and the top's drop is from its sign-off, which
counts each slice at the 107.2 mW of the slice's run and runs from the M9 straps to the slices'
M6 pins and the top's cells. The top's own power is its sign-off's total less the four slices.
The block row adds the two levels' drops rail by rail, as ``make ir-sum`` does.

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
estimate. In the slice's sign-off of run r6 the paths into the macros kept at least +161.5 ps
of setup at SS (``addr_in``) and +21.4 ps of hold at FF (``ce_in``). The read kept +338.9 ps at
FF, and at SS the read registers' worst paths start elsewhere, so the tables give no figure for
the read alone. No SRAM path reaches the block's ports, so the port figures above do not rest on
this view, but the slice's internal slack and its power do.

Spare cells
-----------

Both levels carry spare cells for a later fix in metal and vias alone (Floorplan and clocking,
Spare cells). They are placed and fixed in the base layers, their inputs held by tie cells and
their outputs open, so in the functional mode they do nothing, and sign-off, the equivalence
checks and gate-level simulation pass with them in. No spare is connected in release 1.4.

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
     - 36 (33 on a 23 by 35 um grid, 3 at the AHB block's two sides and the water-filling
       unit); 11 of them carry both clocks
     - 426: 47 inverters, 47 buffers, 36 each of NAND2, NOR2, AOI21, OAI21, XOR2 and AO22,
       36 scan flops on ``clk`` and 11 on ``hclk``, 22 reset flops (11 on each clock), 47
       ties
     - the spine, clear of the trunk, and the strip

The counts are those of ``spares.txt`` in each level's build folder of run r6, which lists every
spare with its place and type. Every register of either level has a spare scan flop on its own
clock and a spare of each gate kind within 25 um (straight line between cell centres). On the
placed layouts of run r6 the worst case is 17.1 um in the slice (a scan flop) and 21.6 um in
the top (a buffer for ``u_waterfill.table_entry[28][4]`` and an OAI21 for
``u_waterfill.table_entry[11][13]``), and the registers on ``hclk`` are within 20.6 um of a
spare flop on ``hclk``, as ``make check-spares`` measures them.

A metal change uses a spare like this:

* A gate: cut the wire from the group's tie to the inputs the fix needs, connect them and the
  output, and leave the other inputs on the tie. ``INVx3`` and ``NAND2x1`` are super-low
  threshold for a fix on a critical path, and ``AO22x1`` with a spare inverter makes a 2:1
  select.
* A scan flop: cut D from the tie and connect it, and take the output from ``QN``, which
  already drives the next flop's scan input. The flop stays in its chain and on its leaf of the
  ungated clock tree, so no clock net and no chain changes. The output is inverted, as on every
  flop of the design.
* A reset flop (top only, for a new synchronizer): cut D, and ``RESETN`` or ``SETN`` from the
  high tie as needed. It is not in a chain, like the synchronizers it would join.

Every spare instance is named ``spare_g<nn>_<role>``. A fix that adds a load to a scan hop or a
clock leaf must be timed again at FF for hold.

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
       too, its lvs check, which traces metal and vias to the cell pins because ASAP7 has no
       LVS deck, and the routing check of the keep-out.
   * - LEF abstract of the top
     - none
     - Outline, signal and supply pins, and obstructions.
     - The project's abstract check compares its pins and outline with the final DEF.
   * - Liberty of the top
     - SS (0.63 V, 100 C), FF (0.77 V, 0 C), TT (0.7 V, 25 C)
     - Timing model of the block at its ports, one corner written in a session of its own,
       from constraints without a driving cell, so that no driver is counted into its clock
       arcs. Each input's capacitance range starts at its pins alone (Timing model).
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
     - Sign-off's rebuilt check compares the slice views kept in ``views/fre_slice`` (abstract
       and Liberty) with the ones just built. In run r6 it found the LEF equal and no entry of
       the three Liberty views different. In the same run the top's sign-off read the slice
       through its LEF, Liberty and GDS, and its macros check found the LEF, the Liberty and
       the model in agreement.
   * - Manifest
     -
     - Every file of the hand-off with its size and hash.
     - Written by ``make handoff``.

The manifest below was written by ``make handoff`` in run r6. The GDS files carry no time
stamps, so a rebuild of the same layout gives the same hash.

.. code-block:: text

   fre_slice/fre_slice.gds             85776946  c33c1d983f27f3773520cd3269646a20aabaab13615877e996c6def4c30ac362
   fre_slice/fre_slice.lef               138133  3ee057a8d83c40e03dac416b917fe7d309485477ad0f3f6bb21399fabf6317fa
   fre_slice/fre_slice.v               18599140  786c86831e793cdd9863ada3fbb969c36e081eafad58ddf28aff4ca5b9cec75f
   fre_slice/fre_slice_FF.lib            913711  65111d022c514f8ffddaed600c1760088902d03121360b328dd993021bf93f39
   fre_slice/fre_slice_FF.spef         62913349  f4b36a3d5288a2ce9bd4bddc01671134476384d792e328a8fbdcc3fcaf86c8cb
   fre_slice/fre_slice_SS.lib            926908  c117085417502abd88dfe7b536e46081e2e8179cfd37560921f719258a0a0a60
   fre_slice/fre_slice_SS.spef         62913349  4dc305c4952d5c912807b35ef25fb3b1b356e63da6bbfc682ce5c3c62733227c
   fre_slice/fre_slice_TT.lib            913845  edcf78bc36735edd47e7d3704a043a4f7b05cc877ded7976cd968a2bc7581b9a
   fre_slice/fre_slice_func.sdc          162053  7c757767fac6344913bf35c74e6283dfcc348666f5a1ff359370c1c3048658de
   fre_slice/fre_slice_shift.sdc         162142  27ea95e760c164ee54f893a39dc451556cc86a784430ddd6b433a8b441ee4894
   fre_top/fre_top.gds                202953048  9b96b8856463f3746ee536d992a98fc12e6154bedc1403f4b9587ee5058f72de
   fre_top/fre_top.lef                    83568  37cc2e69d93e561dc5628b398fabd6b5ee328106011c6ce102595fc6fa728850
   fre_top/fre_top.v                   47613396  22c642ad01da3b8448b725d327d6e4fd3a80aedaca163419d9d55e97a399bc96
   fre_top/fre_top_FF.lib               1372639  5934c186871ec8e91d4c4f7cb95133f2526c234db98e84c78f4934ff703f43c9
   fre_top/fre_top_FF.spef             35425360  194603a0748f51cd6045d09cbfb242365683b5e006a794484955079c4578b8c1
   fre_top/fre_top_SS.lib               1385000  1686bfbe171da14ff7c9203e725a7d283821e48e669af85d4cc4eac23f0a1500
   fre_top/fre_top_SS.spef             35425360  8e1ff3e49179df677dde7f5deca72e7f68680910f49f0b5af9a3a5cbd0fc698d
   fre_top/fre_top_TT.lib               1375933  56f28c38f970e0225ec416277f9e571cdd7845713d09b0d480cadbf35f5177ff
   fre_top/fre_top_func.sdc              247652  2842a49c1861c0fc1faa2c11ec53747902509383d1c280e5f704caa3bae6d349
   fre_top/fre_top_shift.sdc             247693  a4dd837545bfd09e1ba7447a8698a1f51d4268cbbbd97cfc58cf55c57395e59b

The abstract check of run r6 found the top's LEF in agreement with the final DEF: the outline
of 325.296 x 479.52 um, 133 north pins on each of M5 and M7, 68 south pins on M5, 91 west pins
on each of M4 and M6, 15 ``VDD`` and 15 ``VSS`` straps on M9, obstructions on M1 to M8, and the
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
routed wire, which delays early arrivals and makes hold read better through the model than
flat. The run record Timing models measured this on ``scan_in[1]`` of release 1.0 (run m1),
where the ``BUFx4`` read 32.4 ps into the lump at SS against 21.8 ps into the wire. ``make
handoff`` therefore sets the early end of each input's ``rise_capacitance_range`` and
``fall_capacitance_range`` to the input pins alone, which bounds that delay from below for any
driver. The late end stays at wire and pins. A timer that reads only ``capacitance`` and
ignores the ranges loses that bound.

On the layouts of run r6 the differences are these, model slack minus flat slack in ps, the
highest and the lowest of each group (``build/fre_top/model_ports.txt``, written by ``make
handoff``, which passed):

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
     - -5.3 / -12.6
     - -0.3 / -32.6
     - -2.1 / -6.9
     - -0.3 / -12.8
     - -3.2 / -9.5
     - -0.3 / -19.9
   * - ``p<n>_desc_ready``
     - -0.8 / -0.9
     - -5.4 / -5.5
     - -0.5 / -0.6
     - -2.4 / -2.4
     - -0.7 / -0.7
     - -3.5 / -3.5
   * - Decisions
     - -0.5 / -1.0
     - -5.4 / -5.7
     - -0.4 / -0.6
     - -2.3 / -2.5
     - -0.5 / -0.8
     - -3.5 / -3.6
   * - AHB-Lite inputs
     - -23.2 / -25.6
     - -14.4 / -25.6
     - -8.2 / -10.5
     - -7.6 / -11.9
     - -13.3 / -15.3
     - -10.4 / -17.4
   * - AHB-Lite outputs
     - -2.7 / -2.9
     - -22.4 / -22.9
     - -3.1 / -3.3
     - -7.6 / -7.9
     - -3.4 / -3.7
     - -12.4 / -12.8
   * - ``scan_in``
     - -6.1 / -23.3
     - -12.1 / -23.8
     - -2.8 / -8.3
     - -5.1 / -9.8
     - -4.2 / -13.4
     - -7.7 / -14.8
   * - ``scan_out``
     - -0.3 / -2.8
     - -5.6 / -22.9
     - -0.4 / -3.2
     - -2.4 / -7.7
     - -0.3 / -3.5
     - -3.6 / -12.7

These are the ``func`` figures, and the flow's functional constraints give the same ones. The
``shift`` mode gives the same figures within 0.8 ps, except the highest setup figure of the
AHB-Lite outputs, -0.6 or -0.7 ps at ``hreadyout`` against -2.7 to -3.4 ps in ``func``, and the
lowest setup figure of ``scan_in`` at TT, -15.4 ps against -13.4 ps. In ``shift`` the worst
setup path to ``hreadyout`` and ``hresp`` is the one from ``hresetn``, because their ``hclk``
paths have the 10 ns period.

The model is pessimistic by up to 32.6 ps on hold at SS (``p3_desc_data[14]``) and by up to
25.6 ps on setup (``hwdata[3]``), on inputs with long wires. A chip that needs these margins
back can time those ports flat with the hand-off netlist and SPEF.

The reset and test pins have only a bound of ``set_max_delay -ignore_clock_latency``. The model
folds the clock insertion at each endpoint into its setup arc, and the option drops only the
latency at the model's clock pin, so on these pins the model reads better than flat timing by
about that insertion. In ``func`` the figure of ``hresetn`` includes its paths to ``hreadyout``
and ``hresp``, and in ``shift`` and the flow's constraints the reset bypass of ``test_mode``
reaches every register. The chip must take the margins below from the model's slack on them.
``make handoff`` fails where a port reads better than its margin allows, or where a margin
matches no port, and the integration notes give the table that it reads:

.. csv-table::
   :file: model_margins.csv
   :header-rows: 1

A row names the port, the sets of constraints (``func``, ``shift``, and ``func_flow`` for the
flow's functional ones), the corners, the check and the margin, each covering the optimism
measured on the layouts of run r6. The rows of ``rst_n`` in ``func`` at SS and in ``shift`` and
``func_flow`` at TT are not needed on these layouts, where the model reads within the 1 ps
tolerance, and ``make handoff`` notes both. ``test_mode`` is held in both sign-off modes, and
``scan_en`` in ``shift``, so they have no figure there.

Changes from release 1.3
------------------------

Release 1.4 changes one rule of the water-filling unit. In the scan's stop test the flows of
bin 0 now count by their summed rate, where release 1.3 took each of them at the bin's upper
edge (Sardonyx-FRE specification, Water-filling). The fair rate differs from release 1.3's only
when thousands of flows sit below 0.0059 B/cycle (about 63 Mb/s). Release 1.3 then stopped the
scan at bin 0 and gave every flow about the share of the slowest ones, so faster flows were
dropped almost entirely. Ports, registers, resets and AHB-Lite transfers behave as in release
1.3 (Interface). The slice is release 1.3's layout file for file, and the top is synthesized,
placed and routed again. For the chip this changes the following:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4 against release 1.3
   * - Outline, pins, supply pins and keep-out
     - unchanged. The top's final DEF has release 1.3's pins, grid and blockages, and the
       top's LEF abstract is release 1.3's file, byte for byte
   * - Slice views
     - unchanged, all ten files with release 1.3's sizes and SHA-256
   * - GDS, netlist, SPEF, Liberty and SDC of the top
     - new files with new hashes (Hand-off views). The chip must read them again, check them
       against the manifest, and run its own DRC, LVS and timing on them
   * - Reference registers and clock insertion
     - new reference registers in the hand-off constraints, whose ``clk`` arrives 10.4 ps
       later at SS and 9.8 ps later at FF, and whose ``hclk`` arrives 7.9 ps earlier at SS
       and 0.6 ps earlier at FF (Clocks). Chip budgets on the port paths must be set again
       from these
   * - Port timing
     - every port path met again with new slacks (Port timing). Hold at FF is now thinnest on
       ``hwrite`` and ``hsel``
   * - Timing model margins
     - new figures for ``test_mode`` and ``hresetn`` (Timing model)
   * - Scan chains
     - chains 43 and 44 hold 1,204 flops and no longer invert, and chain 45 holds 497 and now
       inverts. The other chains are as before. Scan patterns for chains 43 to 45 must be
       generated again
   * - Spare cells
     - a new placement in the top, with 426 spares in 36 groups (release 1.3: 422 in 35) and
       other names and places. A metal fix planned on release 1.3's list must be planned again
       on the new ``spares.txt``
