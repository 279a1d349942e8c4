Project checks on the first routed levels
=========================================

These are the project's own checks beside sign-off, run on the first databases that reached
the end of the layout flow at both levels (``6_final.odb`` of the slice and of the top) and on
the RTL of the same working tree. Every check is a make target in ``scripts/checks.mk``, and each
has a ``-cases`` target that feeds it bad inputs from ``tests/cases/`` and must see it fail.
Outputs go to ``build/checks``. Every run below took well under a minute.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
     - Verdict
   * - ``scan-sim``
     - netlists written from both final databases, kit cell models
     - slice: 10 chains of 1,221 or 1,222 flops hold all 12,212 scan flops. Top: 40 chains
       through the slices as in the slice, 5 on ``clk`` of 1,110 or 1,111 (5,554 flops) and
       482 on ``hclk``. No wrong bit in 535 or more compared bits a chain
     - pass
   * - ``fourstate``
     - RTL of the top, every flop unknown at the start
     - 30,704 samples of the control outputs after the resets, none unknown. Every bank of
       every slice is zero after the first reset and after a core reset in mid-traffic
     - pass
   * - ``slvt-share``
     - the same netlists
     - 20.9% in the slice, 10.8% in the top alone, 19.9% over the top and four slices
       (42,983 of 216,062 cells)
     - pass
   * - ``flat-timing``
     - sign-off's slice netlist and extraction, nothing of the top yet
     - stops and names ``build/signoff/fre_top/layout/final.v`` and the top's two SPEF files
     - fail, as it must
   * - ``ir-sum``
     - ``build/signoff/fre_slice/report.json``
     - the slice's ir check ended in an error, and the top has no report
     - fail

The scan chain lengths have grown since the placement record in the floorplan document
(1,032 or 1,033 flops on the top's ``clk`` and 480 on ``hclk``). The check takes its expected
lengths from the netlist, so it needs no update. Every chain inverts when it holds an odd
number of flops, as expected with SDFHx1's QN.

Flat timing so far
------------------

Until the top has been through sign-off, we ran the flat session on what exists, with two
input sets. Both are estimates.

.. list-table::
   :header-rows: 1

   * - Inputs
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - slice: sign-off extraction. Top: final database, placement wire estimates
     - SS
     - -27.0
     - -450.2
     - 17.8
   * -
     - FF
     - 48.5
     - 0.0
     - 6.3
   * - both levels: final databases, placement wire estimates (``flat-timing-estimate``)
     - SS
     - -39.9
     - -2,198.4
     - 19.0
   * -
     - FF
     - 48.5
     - 0.0
     - 7.6

The worst path in the first set is the AHB data-phase path from ``hwdata[9]`` to
``hreadyout`` (-27.0 ps), followed by ``p2_desc_valid`` into the north skid stage of port 2
(-16.9 ps). In the second set, ``scan_out[18]`` misses by 39.9 ps. Six nets had no parasitics
in the first set and 30 in the second. They have not been identified yet, so neither result
counts as sign-off.

Failures on bad inputs
----------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - What the check reported
   * - ``scan-sim-cases``
     - one flop cut out of a slice chain
     - chains hold 12,211 flops of 12,212, and lengths run from 1,220 to 1,222
   * -
     - scan inputs of two flops in different chains swapped
     - 64 of 121 and 465 of 951 bits wrong, and one chain of 1,636 flops (limit 1,500)
   * -
     - a simulation log without its last line
     - the log does not end with a finished shift
   * - ``fourstate-cases``
     - a histogram bin whose clock gate ignores the reset
     - 12 to 15 of 64 bins left uncleared in every slice after the core reset in mid-traffic
   * -
     - the SRAM initialization row without its reset
     - ``init_done`` and ``desc_ready`` unknown from 17.1 ns on, then the watchdog
   * - ``flat-timing-cases``
     - a missing SPEF, a log cut short, a hold miss of 6.3 ps
     - each fails, and a good pair of logs passes
   * - ``slvt-share-cases``
     - a slice with 40% of its cells in SLVT
     - 40.0% in the slice and 37.0% over all, above 35%
   * - ``ir-sum-cases``
     - 1.2% + 1.9%, a report without the ir check, a missing report
     - 3.10% on each rail, then the two missing figures. 0.4% + 1.9% passes

Findings
--------

The slice netlist has 64 nets that share their names with cells
(``g_lane_0__u_lane_u_channel_g_bank_0__u_bank_u_macro_clock`` and the like). The simulator
only warns about this, but the sign-off run of the slice stopped its rtl, structure,
crossings, equivalence, gatesim and ir checks on it, so those nets must be renamed in the flow.

A start from X alone did not show a clock gate that stays shut during reset. With the gate's
enable cut off from the reset, a run with only the first reset still cleared every bin, most
likely because the gated clock's first edge out of X counts as a rising edge. The four-state
bench therefore also resets the core alone in mid-traffic, at its minimum length, once the
banks hold counts.

The design's own assertions evaluate unknown values during the first edges of the reset,
before the slices' reset pipeline has filled, so the bench turns them off until both resets
have been released. Both resets fall 50 ps after time zero, so the synchronizers see a real
asynchronous assertion.

Still open
----------

The top has no sign-off output yet, so flat timing with extracted parasitics of both levels
and the IR sum have not been run for real. The six and 30 unannotated nets of the trial runs
are still to be found. The scan simulation checks shift only, not capture.
