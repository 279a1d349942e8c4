Spine clock offset
==================

Release 1.0 clocked the slices' registers 16 to 17 ps after the spine registers' mean at SS and
5 to 6 ps after it at FF, where run 3 of the run record Clock trunk, before the top was built to
the slice's port budgets, had 7 ps late at SS and 1 to 2 ps early at FF. These runs found why
and tried a finer delay stage. Each ran on 3 threads, and each rerun of a saved build reproduced
that build's figures exactly.

Runs
----

- k1: ``make slice top`` at ``ebdd81d`` in a build folder of its own (12 min 44 s), then ``make
  port-clocks`` (37 s). It gave run 3's figures: spine 356.5 ps with a spread of 25.4 ps, slices
  +6.8 to +7.4 ps at SS and -0.9 to -1.8 ps at FF, final setup and hold +9.8 and +11.4 ps.
- k2: release 1.0's clock stage on its own placement, with the real slice views in place of
  the budget views (49 s). The tree was the same (latency 326.6 to 330.5 ps, 9,799 um, 10
  levels), so the tree depends on the placement alone.
- k3 and k4: release 1.0's placement from the clock stage to the final stage, then ``make
  port-clocks`` and ``make port-budgets``, with the flow as committed (k3) and with
  ``BUFx12f_ASAP7_75t_SL`` delay stages (k4), about 3.5 min each.
- k5: the same with ``BUFx12f`` stages on the placement of release 1.1 (run s1 of the run
  record Release 1.1).

The leaf trees
--------------

.. list-table::
   :header-rows: 1

   * - Tree of the top's registers
     - ``ebdd81d`` (k1)
     - Release 1.0
   * - Buffers, leaf buffers, levels
     - 382, 344, 8 to 9
     - 337, 296, 9 to 10
   * - Leaf buffers driving the spine registers (mean sinks each)
     - 153 (16.3)
     - 128 (20.1)
   * - Root's x (the ``clk`` pin is at 140.5 um)
     - 161.9 um
     - 145.6 um
   * - ``clk`` pin to the root, SS
     - 12.5 ps
     - 7.8 ps
   * - Spine registers north / south of y = 150 um, routed, SS
     - 354.0 / 365.9 ps
     - 337.5 / 368.1 ps

The spine registers moved by a median of 2.1 um (90th percentile 5.0 um) between the two
placements. The 13 ps are -4.7 ps from the pin to the root, -8.7 ps in the upper tree and
+0.4 ps in the leaf stage. From the clock stage to the routed top, ``u_slice0``'s offset went
from +10.9 to +16.5 ps at SS: +0.8 ps from the real views in place of the budget views, +1.7 ps
from the repairs of the clock and global route stages, and +2.9 ps from extraction, which puts
the spine registers earlier than the global route's estimate.

The delay stage
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - Stages
     - Slices against spine, SS / FF (ps)
     - Mean (ps)
     - Setup / hold (ps)
     - Least port-budget margin (ps)
   * - k3, release 1.0, ``BUFx4``
     - 1
     - +16.2 to +17.0 / +5.2 to +5.7
     - +11.0
     - +3.3 / +10.7
     - +12.4, ``u_slice2/desc_ready``
   * - k4, release 1.0, ``BUFx12f``
     - 1
     - +6.4 to +8.2 / 0.0 to +1.4
     - +4.0
     - +1.8 / +11.3
     - +11.4, ``u_slice1/probe_rdata[55]``
   * - s1, release 1.1, ``BUFx4`` (as committed)
     - 1
     - +5.3 to +6.4 / +6.0 to +6.8
     - +6.1
     - +5.3 / +8.0
     - +12.3, ``u_slice1/probe_rdata[41]``
   * - k5, release 1.1, ``BUFx12f``
     - 1
     - -5.1 to -4.0 / -1.1 to -0.2
     - -2.6
     - +5.8 / +7.4
     - +11.1, ``u_slice1/desc_ready``

Port budgets passed in all four. The finer stage meets the plan on both placements but buys no
port-budget margin, and release 1.1 meets the plan without it, so the flow keeps ``BUFx4``. Not
run: sign-off, flat timing and the GDS of k3 to k5. The leaf tree's own imbalance between the
spine registers north and south of y = 150 um is left as it is.
