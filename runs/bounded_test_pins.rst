Placement with bounded test pins
================================

These runs take both levels through placement on the committed RTL with the 22-cycle lane
(commit "Compute the window factor as 1 - elapsed/(elapsed + W) in the lane"). The run before
them, in the record 22-cycle lane with a spine budget for scan_en, was on the same RTL and the
same flow, so its stages were not redone. It read -96.1 ps in the slice and -94.8 ps in the top.

Cause
-----

In that run ``scan_en`` had a spine budget of 450 ps in the slice and 50 ps at the top, and it
was the worst end of both levels when repair began. In the slice, 8,418 scan and clock-gate
enables missed by up to 165 ps, with a TNS of -240 ns. Repair judged the clock out of reach
from that start, took fewer steps, and left the lane's arithmetic stages where synthesis had put
them:

.. code-block:: text

   Iter | Removed | Resized | Inserted | ... |   WNS    |    TNS     | Viol  | Worst
      0 |       0 |       0 |        0 | ... | -164.865 |  -239519.2 |  8418 | g_lane[0].u_lane.drops_written[56]/SE
  final |    2345 |   15074 |     1880 | ... |  -98.377 |   -89279.4 |  6287 | u_hist.g_bank[0].g_bin[19].u_bin.u_gate.u_icg/SE

So the -96 ps at ``u_rate_update.u_share`` and the -89 ps at ``u_drop_test.u_products`` were
not the RTL's: those stages were never repaired in earnest. At the top the same RTL now meets
at the water-filling scan too, with only the constraints and the slice views changed, which
points to the same cause there. The top's repair log of that run was not kept.

Fix
---

``scan_en`` only changes in test, between shift cycles of 10 ns. The constraints now bound it
as a static input at both levels, with ``set_max_delay 5000 -ignore_clock_latency`` (half the
shift period) and ``set_false_path -hold``, and give it no port delay. It stays free in the
functional mode, so the clock gates pass edges and their registers stay timed. ``test_mode`` at
the top is treated the same way, and its case analysis in the functional mode is gone. The
slice's ``scan_en`` port budget is gone from ``signoff/fre_slice.toml`` too. Floorplan, placement
settings and RTL are unchanged.

Result
------

.. code-block:: text

   fre_slice                          fre_top
   worst slack max 30.7               worst slack max 5.9
   tns max 0.0                        tns max 0.0
   worst slack min 32.1               worst slack min 33.9

   u_rate_update.u_share.q[57]/D  671.10 640.37 30.73 (MET)      fre_slice
   hreadyout (output)            1078.00 1072.11  5.89 (MET)      fre_top
   u_waterfill.flows_above[35]/D  686.46 669.87 16.59 (MET)      fre_top

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice before
     - Slice now
     - Top before
     - Top now
   * - WNS (ps)
     - -96.1
     - +30.7
     - -94.8
     - +5.9
   * - TNS (ps)
     - -80,100
     - 0
     - -384.2
     - 0
   * - Hold, ideal clocks (ps)
     - +30.5
     - +32.1
     - +39.9
     - +33.9
   * - Cells in the DEF
     - 50,846
     - 49,770
     - 25,206
     - 25,256
   * - Utilization
     - 67.1%
     - 67.0%
     - 77.2%
     - 77.2%
   * - Flow time, synthesis to placement
     - not kept
     - 46 s (views included)
     - not kept
     - 15 s

The slice now has 18.1% SLVT cells (limit 35%). The SRAM command and write data nets, one
register to eight macros, meet setup with 189 ps and the macros' hold with 67 ps under ideal
clocks, so they need no buffering of their own at this stage. The ``scan_en`` tree inside the
slice is eleven buffers deep with slews under 152 ps, and arrives at 995 ps, well inside its
bound. Its slice view gives ``scan_en`` a setup of
1,070 ps, so the top's bound covers the tree inside the slice as well.

The hardest path left is ``hwdata`` to ``hreadyout`` and ``hresp`` at the top, five gates between
two port buffers with 178 ps to spend, which meets by 5.9 ps only. That path is in the register
block's RTL and does not depend on the clock tree.

With ``test_mode`` free, the bound of one core period on ``rst_n`` also covers its way through
the reset bypass to every register of the top's core, which meets by 74 ps
(``g_port[0].u_spine.u_slice_skid.out_data[39]``).

Both placed DEFs pass ``signoff run --early`` (lock, placement, exceptions, sdc and constrained
all pass, SIGNOFF PARTIAL) and the floorplan check. The chains are 10 of 1,221 or 1,222 flops in
the slice, and at the top 5 of 1,032 or 1,033 on ``clk`` and one of 480 on ``hclk``. Every scan
flop has its scan input connected, and the 17 plain flops of the top are the synchronizers'
first stages and the reset synchronizers.

Water-filling in progress
-------------------------

The top was also run on the working copy of the re-pipelined water-filling unit, divider and
register block (not committed). It meets as well, with the worst end again at ``hreadyout``:

.. code-block:: text

   worst slack max 4.2
   tns max 0.0
   worst slack min 30.1

   u_counters.desc_count[95]/D   677.59 649.28 28.31 (MET)

It has 6,016 registers (358 more), 25,568 cells in the DEF and 77.3% utilization. A later
working copy of the same units (6,052 registers, 25,728 cells) read +3.6 ps at ``hreadyout``,
with a TNS of 0 and hold at +37.9 ps. Its chains on ``clk`` grow to 1,110 or 1,111 flops, still
under the limit of about 1,500.

Crossings
---------

``signoff run --only crossings`` was run on the placed top with ``test_mode`` free and, for
comparison, held at 0. Both fail in the same way, which this change does not cause:

* ``reset/rst_n``: the check follows both raw resets through the asynchronous clear of their
  synchronizers into every register behind them (2,501 ends held, 2,505 free). The 4 more are
  the bypass paths.
* ``unlisted/func``: the handshake crossings of ``u_ahb`` had no ``[[crossing]]`` entry. They
  are now listed in ``signoff/fre_top.toml`` (requests and acknowledges as synchronizers, the
  held images as qualified data), and that item passes.

The slice's crossings pass, with ``scan_en`` listed as static.

Not checked: clock trees, routing, flat timing, hold at the fast corner, and equivalence of
these netlists. Every figure rests on placement estimates with ideal clocks and a typical-only
SRAM view, so all are estimates.
