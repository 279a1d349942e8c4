Runs
====

Each row is one flow run on the full design (two lanes a slice), at the slow corner (SS) with
5% derates and the clock uncertainty. Rows before route_both_levels stop at placement, so their
clocks are ideal, their wires are placement estimates, hold shows only that nothing is grossly
short, and overflow is the placer's density overflow. From route_both_levels on, slack is read
from extracted parasitics with propagated clocks, and the sign-off runs have records of their
own (signoff_first_pass).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Flow time
   * - `slice_first_synthesis <slice_first_synthesis.rst>`_
     - fre_slice
     - synthesis
     - 35,239
     - 0 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,905
     - not kept
   * - `top_first_synthesis <top_first_synthesis.rst>`_
     - fre_top
     - synthesis
     - 16,583
     - -231 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,672
     - not kept
   * - `slice_place <slice_place.rst>`_
     - fre_slice
     - placement
     - 43,946
     - +23.0
     - 0
     - +30.5
     - 0.099
     - not run
     - 27,924 (core), 66.4% used
     - not kept
   * - `top_place <top_place.rst>`_ run 1
     - fre_top
     - placement
     - not kept
     - -404.0
     - -576,931
     - +32.3
     - 0.099
     - not run
     - 148,142 (die)
     - not kept
   * - `top_place <top_place.rst>`_ run 2
     - fre_top
     - placement
     - not kept
     - -280.5
     - -1,029
     - +31.4
     - 0.099
     - not run
     - 149,920 (die)
     - not kept
   * - `top_place <top_place.rst>`_ run 3
     - fre_top
     - placement
     - 25,218
     - -8.6
     - -18.5
     - +35.3
     - 0.099
     - not run
     - 149,920 (die)
     - not kept
   * - `lane22_scan_budget <lane22_scan_budget.rst>`_
     - fre_slice
     - placement
     - 50,846
     - -96.1
     - -80,100
     - +30.5
     - 0.099
     - not run
     - 29,236 (core), 67.1% used
     - not kept
   * - `lane22_scan_budget <lane22_scan_budget.rst>`_
     - fre_top
     - placement
     - 25,206
     - -94.8
     - -384.2
     - +39.9
     - 0.099
     - not run
     - 155,986 (die), 77.2% used
     - not kept
   * - `bounded_test_pins <bounded_test_pins.rst>`_
     - fre_slice
     - placement
     - 49,770
     - +30.7
     - 0
     - +32.1
     - 0.100
     - not run
     - 29,236 (core), 67.0% used
     - 46 s
   * - `bounded_test_pins <bounded_test_pins.rst>`_
     - fre_top
     - placement
     - 25,256
     - +5.9
     - 0
     - +33.9
     - 0.100
     - not run
     - 155,986 (die), 77.2% used
     - 15 s
   * - `bounded_test_pins <bounded_test_pins.rst>`_, water-filling in progress
     - fre_top
     - placement
     - 25,568
     - +4.2
     - 0
     - +30.1
     - 0.097
     - not run
     - 155,986 (die), 77.3% used
     - 15 s
   * - `bounded_test_pins <bounded_test_pins.rst>`_, water-filling in progress, later copy
     - fre_top
     - placement
     - 25,728
     - +3.6
     - 0
     - +37.9
     - 0.099
     - not run
     - 155,986 (die), 77.3% used
     - 15 s
   * - `ci_a11274c <ci_a11274c.rst>`_
     - fre_slice
     - placement
     - 41,817 (synthesis)
     - +30.7
     - 0
     - +32.1
     - not read
     - not run
     - not read
     - part of 941 s
   * - `ci_a11274c <ci_a11274c.rst>`_
     - fre_top
     - placement
     - 16,741 (synthesis)
     - +5.3
     - 0
     - +40.2
     - not read
     - not run
     - not read
     - part of 941 s

   * - `route_both_levels <route_both_levels.rst>`_
     - fre_slice
     - GDS, extracted
     - 41,801 (synthesis)
     - +18.3
     - 0
     - +7.1
     - 1 track (global route)
     - 0
     - 29,236 (core), 68% used
     - 1 min, floorplan to GDS
   * - `route_both_levels <route_both_levels.rst>`_
     - fre_top
     - GDS, extracted
     - not kept
     - +0.3
     - 0
     - +5.5
     - 1 track (global route)
     - 0
     - 155,986 (die)
     - 2 min, floorplan to GDS
   * - `signoff_first_pass <signoff_first_pass.rst>`_, final
     - fre_slice
     - sign-off, SIGNOFF PASS
     - 41,801 (synthesis)
     - +22.4
     - 0
     - +6.3
     - 0
     - 0
     - 29,236 (core), 67.9% used
     - 14 min sign-off
   * - `signoff_first_pass <signoff_first_pass.rst>`_, final
     - fre_top
     - sign-off, SIGNOFF PASS
     - 16,851 (synthesis)
     - +20.0
     - 0
     - +10.1
     - 0
     - 0
     - 155,986 (die), 77.5% used
     - 5 min flow, 62 min sign-off
   * - `clock_trunk <clock_trunk.rst>`_, run 1 (failed: slices 80 ps late)
     - fre_top
     - GDS, extracted
     - not kept
     - +5.5
     - 0
     - +10.1
     - not kept
     - 0
     - 155,986 (die)
     - not timed
   * - `clock_trunk <clock_trunk.rst>`_, run 2 (failed: slices 15 ps early)
     - fre_top
     - GDS, extracted
     - not kept
     - +10.1
     - 0
     - +11.8
     - not kept
     - 0
     - 155,986 (die)
     - not timed
   * - `clock_trunk <clock_trunk.rst>`_, run 3
     - fre_top
     - GDS, extracted
     - 21,476 (placed)
     - +9.8
     - 0
     - +11.4
     - 1 track (global route)
     - 0
     - 155,986 (die)
     - not timed
   * - `clock_trunk <clock_trunk.rst>`_, sign-off
     - fre_slice
     - sign-off, SIGNOFF PASS
     - 41,801 (synthesis)
     - +22.4
     - 0
     - +6.3
     - 0
     - 0
     - 29,236 (core), 67.9% used
     - about 40 min sign-off
   * - `clock_trunk <clock_trunk.rst>`_, sign-off
     - fre_top
     - sign-off, SIGNOFF PASS
     - 16,851 (synthesis)
     - +22.4
     - 0
     - +11.1
     - 0
     - 0
     - 155,986 (die), 77.4% used
     - 59 min sign-off (a first run was stopped after LVS failed on a stale GDS)
   * - `clock_trunk <clock_trunk.rst>`_, clean ``make signoff``
     - both
     - GDS and sign-off, SIGNOFF PASS at both levels
     - same as above
     - +22.4 (both levels)
     - 0
     - +6.3 slice, +11.1 top
     - 0
     - 0
     - as above
     - 108 min, one command
   * - `port_budgets <port_budgets.rst>`_, ECO without setup margin
     - fre_top
     - ECO and slack sign-off on the ``ebdd81d`` database
     - 21,476 (placed)
     - +9.5 (sign-off +22.2)
     - 0
     - +11.4 (sign-off +11.1)
     - 1 track (global route)
     - 0
     - 155,986 (die)
     - about 20 min
   * - `port_budgets <port_budgets.rst>`_, run A (failed: 48 hold budgets)
     - fre_top
     - GDS, extracted
     - not kept
     - +3.6
     - 0
     - +12.6
     - not kept
     - 0
     - 155,986 (die)
     - about 8 min
   * - `port_budgets <port_budgets.rst>`_, run B (failed: -13.2 ps final)
     - fre_top
     - GDS, extracted
     - not kept
     - -13.2
     - -40.3
     - +8.2
     - not kept
     - 0
     - 155,986 (die)
     - about 8 min
   * - `port_budgets <port_budgets.rst>`_, run C (failed: 7 scan_out budgets)
     - fre_top
     - GDS, extracted
     - not kept
     - +1.6 (sign-off +14.0)
     - 0
     - +10.8 (sign-off +10.9)
     - not kept
     - 0
     - 155,986 (die)
     - about 8 min
   * - `port_budgets <port_budgets.rst>`_, run D
     - fre_top
     - GDS, extracted
     - 25,439 (placed)
     - +3.3 (sign-off +35.0)
     - 0
     - +10.7 (sign-off +6.7)
     - 2 tracks (global route)
     - 0
     - 155,986 (die), 78% used
     - about 8 min
   * - `closure_signoff <closure_signoff.rst>`_ (run b1)
     - both
     - GDS, whole sign-off and own checks
     - 41,801 / 16,851 (synthesis), 49,910 / 25,439 (placed)
     - +22.4 / +35.0 (sign-off)
     - 0
     - +6.3 / +6.7 (sign-off)
     - 0
     - 0
     - 29,236 / 155,986 (die)
     - 6,295 s with sign-off
   * - `design_review_faults <design_review_faults.rst>`_
     - both
     - sign-off faults check (``--only faults``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 494 s slice, 514 s top; then all fifteen without the release marks, 677 s slice
       (10 of 10), 416 s top (5 of 5)
   * - `handoff <handoff.rst>`_
     - both
     - hand-off views and their checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 79 s after the layouts
   * - `release_1_0 <release_1_0.rst>`_ (run r1)
     - both
     - GDS, release sign-off (``--release``), own checks, hand-off
     - 41,801 / 16,851 (synthesis), 49,910 / 25,439 (placed)
     - +22.4 / +35.0 (sign-off)
     - 0
     - +6.3 / +6.7 (sign-off)
     - 0
     - 0
     - 29,236 / 155,986 (die)
     - 8,013 s with sign-off, 78 s hand-off
   * - `ci_a83b0b8 <ci_a83b0b8.rst>`_
     - both
     - CI on a clean clone: bench, unit tests, flow to routing, checks, equivalence
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,887 s, passed
   * - `mutant_closure <mutant_closure.rst>`_, slice 29
     - fre_slice (lane)
     - proof of survivor 29 on ``fre_lane``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - undecided three times: 3,182 s, 851 s boxed, 3,502 s
   * - `timing_models <timing_models.rst>`_ (run m1)
     - fre_top
     - Liberty model against flat timing, release 1.0 layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 115 s hand-off, 24 s bad cases
   * - `release_1_1 <release_1_1.rst>`_ (run f1)
     - fre_top
     - placement, fenced flops kept in their groups (then the clock stage)
     - 25,439 (placed)
     - -16.8 (placement)
     - -257.2
     - +42.1
     - n/a
     - n/a
     - n/a
     - clock tree builder stopped (CTS-0900)
   * - `release_1_1 <release_1_1.rst>`_ (run s1)
     - both
     - GDS with spare cells, recorded sign-off, own checks, hand-off
     - 50,648 / 25,901 (placed); 49,050 / 25,225 (sign-off)
     - +20.8 / +12.1 (sign-off)
     - 0
     - +7.9 / +10.3 (sign-off)
     - 0
     - 0
     - 29,236 / 155,986 (die)
     - 6 min 34 s to GDS, 37 and 68 min sign-off
   * - `release_1_1 <release_1_1.rst>`_ (run r2)
     - both
     - GDS, release sign-off (``--release``), own checks, hand-off
     - 41,801 / 16,851 (synthesis), 50,648 / 25,901 (placed)
     - +20.8 / +12.1 (sign-off)
     - 0
     - +7.9 / +10.3 (sign-off)
     - 0
     - 0
     - 29,236 / 155,986 (die)
     - 6,513 s with sign-off, 94 s hand-off
   * - `ci_d46f7b6 <ci_d46f7b6.rst>`_
     - both
     - CI on a clean clone: bench, unit tests, flow to routing, checks, equivalence
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,207 s, passed
   * - `spine_clock <spine_clock.rst>`_ (runs k1 to k5)
     - fre_top
     - clock stage to final on release 1.0's and 1.1's placements, ``ebdd81d`` rebuilt
     - n/a
     - +1.8 to +5.8 (final)
     - 0
     - +7.4 to +11.3 (final)
     - 0
     - 0
     - n/a
     - 3.5 min each (3 threads)
   * - `release_1_2 <release_1_2.rst>`_ (run e0)
     - ECO 1
     - sign-off's logic, timing, layout, decks and project groups before the bench patch
     - 25,225 (sign-off, release 1.1's cells)
     - +12.1 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 155,986 (die)
     - failed: power, IR and faults (release 1.1's bench refuses the wait state), record
   * - `release_1_2 <release_1_2.rst>`_ (run e1)
     - ECO 1
     - ECO stage on release 1.1's top, recorded sign-off, own checks, hand-off
     - 25,225 (sign-off); 15 spares used, 30 nets rerouted
     - +12.1 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 155,986 (die)
     - about 3 min ECO stage, 79 min sign-off
   * - `release_1_2 <release_1_2.rst>`_ (run e2)
     - ECO 1
     - sign-off with the release bars on run e1's build
     - 25,225 (sign-off)
     - +12.1 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 155,986 (die)
     - 2 h 8 min, CI beside it
   * - `ci_6c59158 <ci_6c59158.rst>`_
     - both and ECO 1
     - CI on a clean clone, ECO 1's stage and proof included
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,613 s, passed
   * - CI of ``7ae7cdf`` (`release_1_2 <release_1_2.rst>`_)
     - both and ECO 1
     - CI on a clean clone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,916 s, passed
   * - `release_1_2 <release_1_2.rst>`_ (run r3)
     - both and ECO 1
     - release run of ``63e5572``: the slice, release 1.1's top and ECO 1 rebuilt, signed off
       with the release bars, own checks on both tops, hand-off
     - 49,050 slice, 25,225 top and ECO 1 (sign-off)
     - +20.8 slice, +12.1 top and ECO 1 (sign-off)
     - 0
     - +7.9 slice, +10.3 top and ECO 1 (sign-off)
     - 0
     - 0
     - 155,986 (top die)
     - 12,661 s and 94 s hand-off, CI beside it
   * - `ci_63e5572 <ci_63e5572.rst>`_ (stop)
     - both and ECO 1
     - CI at the end of the session of ``63e5572``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - failed after 2,963 s: the disk was full at ECO 1's database
   * - `ci_63e5572 <ci_63e5572.rst>`_
     - both and ECO 1
     - CI on a clean clone, beside run r3
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,414 s, passed
   * - `ci_63e5572 <ci_63e5572.rst>`_ (``5e67fb5``)
     - both and ECO 1
     - CI on a clean clone, with the disk check, alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,585 s, passed
   * - CI of ``2b57648`` (stop 18)
     - both and ECO 1
     - CI at the end of the session of ``2b57648``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,361 s, passed
   * - `release_1_3 <release_1_3.rst>`_ (run d0)
     - fre_top
     - top built with the response idled by ``slave_rst_n`` (commit ``2cd788d``), then
       ``make signoff-top RECORD=fre_top`` and the reset timing check
     - not kept
     - +15.2 (flow)
     - 0
     - +9.6 (flow)
     - n/a
     - 0
     - 155,986 (top die)
     - sign-off failed ``faults`` (``eco1_reset_survives`` no longer caught); the reset timing
       check failed on ``slave_rst_n`` behind ``hreadyout`` and ``hresp``; the raw ``hresetn``
       guard followed
   * - `release_1_3 <release_1_3.rst>`_ (run d1)
     - both
     - development build of release 1.3: ``make all``, then ``make signoff-slice
       RECORD=fre_slice`` and ``make signoff-top RECORD=fre_top``, own checks, hand-off
     - 41,683 slice, 18,425 top (sign-off's synthesis)
     - +16.9 slice, +5.7 top (flow); +20.0 slice, +7.7 top (sign-off)
     - 0
     - +8.8 slice, +8.3 top (flow); +8.3 slice, +7.8 top (sign-off)
     - 1 track before detailed routing (top)
     - 0
     - 29,236 (slice die), 155,986 (top die)
     - about 15 min each level's flow; sign-off 37 min slice, 54 min top
   * - `release_1_3 <release_1_3.rst>`_ (CI of ``2e403cd``)
     - both
     - CI on a clean clone, beside the slice's sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - failed after 3,623 s at the floorplan check (the outline setting)
   * - `release_1_3 <release_1_3.rst>`_ (CI of ``8fe233d``)
     - both
     - CI on a clean clone, beside the sign-off runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,515 s, passed
   * - `release_1_3 <release_1_3.rst>`_ (run r4)
     - both
     - release run of ``4e01703``: ``make signoff RELEASE=1`` from a clean checkout, then
       ``make handoff``; layouts equal run d1's file for file
     - 41,683 slice, 18,425 top (sign-off's synthesis)
     - +16.9 slice, +5.7 top (flow); +20.0 slice, +7.7 top (sign-off)
     - 0
     - +8.8 slice, +8.3 top (flow); +8.3 slice, +7.8 top (sign-off)
     - 1 track before detailed routing (top)
     - 0
     - 29,236 (slice die), 155,986 (top die)
     - 7 min both levels' flow; sign-off 27 min slice, 40 min top; about 4,560 s in all
   * - `release_1_3 <release_1_3.rst>`_ (mutant proofs)
     - top
     - ``make mutant-proofs`` on the checkout of run r4; then ``make mutant-properties`` and
       ``make mutant-properties-cases`` with the spine counter harness's outputs asserted one
       by one
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - both proofs passed (spine 1,158 s, then 1,636 s); three bad edits refuted
   * - `release_1_4 <release_1_4.rst>`_ (run d2)
     - both
     - development build of release 1.4: ``make top`` (the slice not redone), then
       ``make signoff-slice RECORD=fre_slice``, ``make signoff-top RECORD=fre_top`` and
       ``make checks``
     - 41,683 slice, 18,600 top (sign-off's synthesis)
     - +16.9 slice, +25.1 top (flow); +20.0 slice, +29.5 top (sign-off)
     - 0
     - +8.8 slice, +9.7 top (flow); +8.3 slice, +9.3 top (sign-off)
     - 1 track before detailed routing (top)
     - 0
     - 29,236 (slice die), 155,986 (top die)
     - 8 min the top's flow; sign-off 27 min slice, 50 min top; flat timing failed hold at
       FF by 3.3 ps (``scan_in[40]``)
   * - `release_1_4 <release_1_4.rst>`_ (ECO try)
     - top
     - the top's ECO stage on run d2's routed database with the descriptor inputs and the
       top chains' scan inputs repaired 16 ps early; not kept
     - 18,600 top
     - +1.4 (ECO), +1.5 (final)
     - 0
     - +9.7 (flow)
     - n/a
     - 0
     - 155,986 (top die)
     - 2 min; hold buffers at the north skid's data pins cost the setup of
       ``p0_desc_valid`` through the skid's select, so the descriptor inputs were left out
   * - `release_1_4 <release_1_4.rst>`_ (run d3)
     - top
     - the top's ECO, final and GDS stages again on run d2's routed database, with the top
       chains' scan inputs repaired 16 ps early; the flow's checks and flat timing on the
       flow's extraction
     - 18,600 top
     - +13.9 (ECO), +25.1 (final)
     - 0
     - +9.7 (flow); flat +8.4 at FF
     - n/a
     - 0
     - 155,986 (top die)
     - 2 min; not signed off on its own (run r6 is its sign-off)
   * - `release_1_4 <release_1_4.rst>`_ (CI of ``dde5848``)
     - both
     - CI on a clean clone, beside the sign-off runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,122 s, passed
   * - `release_1_4 <release_1_4.rst>`_ (run r5)
     - both
     - release run of ``ccc0873``: ``make signoff RELEASE=1`` from a clean checkout, then
       ``make handoff``; layouts equal run d3's file for file
     - 41,683 slice, 18,600 top (sign-off's synthesis)
     - +20.0 slice, +29.5 top (sign-off)
     - 0
     - +8.3 slice, +9.3 top (sign-off)
     - 1 track before detailed routing (top)
     - 0
     - 29,236 (slice die), 155,986 (top die)
     - 4,464 s; top sign-off failed ``faults`` (``zero_divide`` did not apply), hand-off
       failed MODEL PORTS (margins); everything else passed
   * - `release_1_4 <release_1_4.rst>`_ (CI of ``ccc0873``)
     - both
     - CI on a clean clone, beside run r5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,680 s, passed
   * - `release_1_4 <release_1_4.rst>`_ (run r6)
     - both
     - release run of ``9b25da1``: ``make signoff RELEASE=1`` from a clean checkout, then
       ``make handoff``; layouts equal runs d3 and r5 file for file
     - 41,683 slice, 18,600 top (sign-off's synthesis)
     - +16.9 slice, +25.1 top (flow); +20.0 slice, +29.5 top (sign-off)
     - 0
     - +8.8 slice, +9.7 top (flow); +8.3 slice, +9.3 top (sign-off)
     - 1 track before detailed routing (top)
     - 0
     - 29,236 (slice die), 155,986 (top die)
     - 5 min both levels' flow; sign-off 23 min slice, 47 min top; 4,680 s in all

Cells at synthesis count the netlist as written, SRAMs included. Cells at placement count the
DEF's components, so they include scan flops, taps, endcaps and the buffers that repair added.
The area of a synthesis row is that of the cells and SRAMs, which sets the slice outline. The
flow time runs from synthesis through placement (and the slice views) on 8 threads.
