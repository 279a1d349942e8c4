Release 1.0 (run r1)
====================

Release 1.0 is commit ``a83b0b8``. On 2026-12-24 we cloned it into a fresh
checkout beside the project's locked limits, with an empty build folder, and
ran two commands on eight threads (CPUs 0 to 7):

.. code-block:: text

   CPUS=0-7 make signoff RELEASE=1     rc 0, 8,013 s (17:11 to 19:25)
   CPUS=0-7 make handoff               rc 0, 78 s

The first command is the whole release: it rebuilt both levels from an empty
build folder to GDS (about 6 minutes), ran ``signoff run ... --release`` on
``fre_slice`` and then on ``fre_top``, and then ran every check of the
project's own (``make checks``). Under ``--release`` nothing may be open: the
project has no pending row, and all fifteen faults of the design review ran,
the ten marked ``release`` included. No ``RECORD`` was given, so both levels
compared their figures with the committed ``runs/signoff.csv``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS fre_slice: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS fre_top: 31 passed; not applicable: frozen, antenna, rebuilt

   fre_slice  PASS lock 2 of 2, rebuilt 4 of 4, bench 15 of 15, gatesim 24 of 24,
              slack 36 of 36, drc 3 of 3, faults 10 of 10 (385 s), record 17 of 17
   fre_top    PASS lock 2 of 2, bench 16 of 16, gatesim 24 of 24, slack 42 of 42,
              drc 3 of 3, levels 1 of 1, goals 3 of 3, faults 5 of 5 (256 s), record 17 of 17

The slice's sign-off took 2,153 s to its IR check and 385 s for the faults;
the top's took 4,133 s to its DRC check (the longest item) and 256 s for the
faults. Lock passed at both levels, since this checkout lies beside the
locked limits. ``frozen`` has nothing to judge (no ECO on a frozen design was
asked for), the kit has no antenna rules, the slice holds no hardened block
(``levels``), and the top keeps no committed view of its own (``rebuilt``).

Figures, against the README
---------------------------

Every figure that both levels printed equals the one in ``runs/signoff.csv``
and in the README (run b1): the record check passed 17 of 17 at each level.

.. list-table::
   :header-rows: 1

   * - Figure
     - fre_slice
     - fre_top
   * - Setup / hold slack, sign-off (ps)
     - +22.4 / +6.3
     - +35.0 / +6.7
   * - Cells at synthesis
     - 41,801
     - 16,851
   * - Die area (um2)
     - 29,236
     - 155,986 (printed as 1.5599e+05)
   * - Power (mW, typical, bench activity)
     - 107.1
     - 439.8
   * - Bench: lowest slice, latency
     - 1,227.1 M/s, 30 cycles
     - 1,227.1 M/s, 30 cycles

The project's own checks, as ``make signoff`` ran them:

.. code-block:: text

   scan-sim: PASS: slice, 10 chains
   scan-sim: PASS: top, 46 chains
   FOURSTATE checks 30704 unknown 0 cycles 3000
   flat-timing: func SS setup +2.6, FF hold +6.3; shift SS setup +44.4, FF hold +6.3 (ps)
   flat-timing: PASS: sign-off extraction of both levels
   slvt-share: fre_slice 20.93%, fre_top alone 11.07%, all 19.84%: PASS
   ir-sum: VDD 0.58 + 1.13 = 1.70%, VSS 0.94 + 1.02 = 1.96%: PASS
   floorplan check passed: 0 violations (slice and top)
   check_route: 0 router markers (slice, top, after the top's ECO)
   check_route: build/fre_top/6_final.def: 1305894 shapes on M1 to M7 and V1 to V7, 0 in the keep-out
   check_route: build/fre_top/6_final.gds: 807480 shapes on M1 to M7 and V1 to V7 in 266 cells, 0 in the keep-out
   port clocks: slices' registers +16.2 to +17.0 ps after the spine's mean at SS
   PORT BUDGETS PASS: 4 slices of 344 budgeted pins at SS and FF in the modes func and shift, 1321 pins with a path, every margin 0 or better

Each equals the figure in the README's table.

Mutant survivors
----------------

Sign-off's mutant check passed at both levels (its bars allow survivors). The
survivors are the slice's 7, 25, 27, 29 and 99 and the top's 1, 11, 23, 102,
103 and 109, the same as in CI. Each but the slice's 29 is closed by a unit
test (``make unit-mutants``) or a proof from a reset (``make mutant-proofs``,
runs/mutant_closure.rst). Slice 29, the reciprocal's stage-valid bit
``live[1]`` of lane 1 stuck at 1, was listed as 31 in the record of run b1 by
mistake and has no closing test or proof in this release (README, Open). It
had no pending row at the release, since it was found only in this run's
notes; ``signoff/pending`` lists it from commit ``4b2f415`` on.

Hand-off
--------

``make handoff`` in the same checkout wrote both levels' views into
``build/handoff`` and passed its checks:

.. code-block:: text

   abstract: keep-out open on M1 M2 M3 M4 M5 M6 M7
   ABSTRACT PASS
   MODEL PORTS PASS

The model comparison gave the differences that runs/handoff.rst lists (worst
at ``scan_in[1]``: SS setup -7.9 and hold +8.3 ps, FF setup -6.5 and hold
+4.9 ps, against a tolerance of 10 ps). The manifest's twenty files have the
same sizes and SHA-256 as the manifest in the integration notes (Integration
notes, Hand-off views), which was written in the project's checkout on the
working tree of ``034b807``, so the release's views are those files.

What stays open
---------------

The README's Open list gives each open item and its reason. None of them is
a failed or pending check of sign-off.
