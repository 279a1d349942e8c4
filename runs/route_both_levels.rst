Clock trees and routing at both levels
======================================

Both levels now go through the clock tree, global and detailed routing, fill, extraction and
GDS. The slice is routed first, and the top is assembled from its routed LEF abstract and one
Liberty view a corner, each written in a session of its own from the SDC without a driving
cell.

Slice clock tree
----------------

The SRAM clock pins are taken off ``clk`` before the tree and hung on it afterwards, each through
a BUFx6f of its own on the tree net that brings it about 40 ps ahead of the registers that drive
its inputs. Hung straight on a leaf net, the 25 fF clock pin slowed the leaf, so the macros came
out 4 to 55 ps late and hold repair needed 1,861 buffers. With a buffer each, and the net chosen
again once its delay was seen, the macros are 15 to 51 ps ahead (most 33 to 46 ps):

.. code-block:: text

   clock: g_lane\[0\].u_lane.u_channel.g_bank\[0\].u_bank.u_macro at 181.7 ps, 42.6 ps ahead of its 74 input registers
   clock: g_lane\[1\].u_lane.u_channel.g_bank\[6\].u_bank.u_macro at 208.8 ps, 15.4 ps ahead of its 74 input registers

The first route left 12 markers (metal spacing and shorts on M4) at y 42.0 and 167.52 um, where
two stacked macros abutted and their end pins met. The floorplan now leaves 2.16 um between the
macros of a column, and the route is clean.

Top clock tree
--------------

The tree builder takes the slice clock pins as sinks with the insertion delay of the slice view,
so the pins are reached at 242 to 257 ps and the top's registers at up to 502 ps. A trunk of our
own down the spine was not built, and ``hclk`` has its own tree in the strip.

Results
-------

Slack at both corners, with extracted parasitics from the final stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice WNS / hold (ps)
     - Top WNS / hold (ps)
   * - placement
     - +30.7 / +32.1 (ideal clocks)
     - +5.8 / +42.2 (ideal clocks)
   * - clock tree
     - +18.7 / +6.5
     - -30.8 / +7.8
   * - global route
     - +14.8 / +8.6
     - -4.7 / +10.8
   * - final, extracted
     - +18.3 / +7.1
     - +0.3 / +5.5

TNS is 0 at the final stage of both levels. Global routing ends with an overflow of one track on
one gcell edge at each level, and detailed routing leaves no marker at either. The flow from the
floorplan to GDS takes about a minute for the slice and two for the top.

Port registers of the routed slice (``scripts/port_clocks.tcl``):

.. code-block:: text

   fre_slice at SS   340 registers  mean 215.4  min 212.0  max 234.6  spread 22.6
   fre_slice at FF   340 registers  mean 136.5  min 131.1  max 143.3  spread 12.2

Sign-off
--------

A whole ``signoff run signoff/fre_slice.toml`` on the routed slice (6 min 49 s) failed on gatesim,
equiv, rtl, structure, crossings, power, ir, parasitics and record. All but two came from one
fault: the buffer of each SRAM clock had the name of its own net, which the netlist reader
refused::

   ERROR: Cannot add cell `\g_lane_0__u_lane_u_channel_g_bank_0__u_bank_u_macro_clock' because a
   signal with the same name was already created

The buffers now carry a ``_buffer`` suffix and the slice was rebuilt with the same slack, but the
run on it was stopped before its verdict. Slack, clocks, routing, DRC, LVS, placement, sdc and
constrained passed (setup +22.4 ps, hold +6.3 ps). The synthesized netlist fails the testbench
when started from all ones, which is listed in ``signoff/pending``. The top has not been through
sign-off, and its port-register report did not run, because the slice view has clock tree arcs
as tables that the script does not read yet.
