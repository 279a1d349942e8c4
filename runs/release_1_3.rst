Release 1.3
===========

Release 1.3 mends three defects of release 1.2 in the RTL and lays both levels out again from
sources that hold ECO 1's change. These runs built and checked it. Every run used 8 threads on
CPUs 0 to 7 unless it says otherwise. Run d1 is the development build, and run r4 the release
run of commit ``4e01703``, which rebuilt run d1's layouts file for file.

The defects
-----------

**Slow flows.** A descriptor's flow count was clamped at 8.0 flows, so a flow with more than
8,192 cycles between packets counted less than once an epoch while its sum counted in full.
The bin then held more rate than its flows could carry, the scan passed it with too few flows,
and rule 4 gave a fair rate of 0 (or rule 3 all ones). The increment is now 27 bits with a clamp
that no descriptor reaches (1.875 x 2^26 at most, checked over every k, length and elapsed
time), and the water-filling merge raises every bin's count to what its sum needs at an edge
at or just below its upper edge. Figures of the top-level bench (``+test=waterfill`` and
``+test=fair_switch``, one whole gap judged after one gap of settling):

.. list-table::
   :header-rows: 1

   * - Case
     - Max-min share (B/cycle)
     - Release 1.2: fair rates, passed
     - Release 1.3: fair rates, passed
   * - A: 560 flows, 1,500 bytes every 12,288 cycles, k = 8, C = 60
     - 0.1071
     - all ones in 12 of 12 sets; 68.36 of 68.36 B/cycle
     - 0.1064 or 0.1087; 59.45 B/cycle
   * - A with one flow of 24 B/cycle more
     - 0.1070
     - 0 in 12 of 12 sets; 0.00 of 92.36 B/cycle
     - 0.1062 or 0.1085; 58.47 B/cycle
   * - B: 4,000 flows, 1,500 bytes every 20,480 cycles, k = 12, C = 148
     - 0.0370
     - 0.0925 in 20 of 20 sets; 292.97 of 292.97 B/cycle
     - 0.0370; 148.10 B/cycle

The bench's release 1.2 column comes from a copy of release 1.2's sources (``d25cab8``) with
the new cases and release 1.2's reset timing. With the phases of the flows drawn independently,
the model alone gave case A a median of 0.106 (three of twelve sets all ones, from epochs whose
measured sum was below C, as rule 2 allows), case B 0.033 to 0.046, and 60.9 and 144.3 B/cycle
passed; the bench spreads the phases evenly over the gap's epochs so that every set can be
judged. A plain power-of-two edge for the raise was tried first in the model: it overcounts
every even bin (case B 4,688 flows, fair rate 0.0316, 126 B/cycle passed), hence the factor
m(b).

**A second configuration image after an AHB reset.** ``core_ready_last`` was reset by the AHB
reset while core ready in ``hclk`` is reset by the core reset only, so the first edge after an
AHB reset saw a rise of core ready and queued a second image. It now takes core ready's own
reset. On release 1.2, four minimum-length AHB resets rising 23, 18 and 16 clk cycles before
offset 128 moved config_epoch from 6 to 7 at the next set; on release 1.3 it stays. The AHB
unit bench's 40 resets each give one image (release 1.2: two).

**A split decision at the start of a core reset.** The decision registers took the reset
synchronizer's output, whose fall is not timed to ``clk``. The spines now take ``port_rst_n``,
one ``clk`` flop after the synchronizer, and the AHB slave ``slave_rst_n``, one ``hclk`` flop
after its own. ``make check-reset-timing`` looks for a path from a top input through an
asynchronous clear to the data pin of any register behind a functional output. On release
1.2's synthesized top::

   RESET TIMING FAIL: 106 ports, 496 port registers, 496 reached through an asynchronous clear or preset, 0 not analysed

and on the top of run d1::

   RESET TIMING PASS: 106 ports, 496 port registers, 0 reached through an asynchronous clear or preset, 0 not analysed

Review and what followed
------------------------

The three mends were reviewed by working cases through the documents (Design review, Release
1.3 review). The moderate finding, a one-cycle ERROR inside an AHB reset because the slave now
clears one edge later, was first fixed by idling ``hreadyout`` and ``hresp`` from
``slave_rst_n``. That put the flop behind the two ports, and the reset timing check refused
the rebuilt top::

   FAIL register u_ahb.slave_rst_n$_DFF_P_ on hclk behind hreadyout, hresp
   RESET TIMING FAIL: 106 ports, 497 port registers, 1 reached through an asynchronous clear or preset, 0 not analysed

The top's sign-off of that build also failed one fault: ``eco1_reset_survives`` (the wait
state's registers without their reset) was no longer caught, because the idle response covers
them through the reset. Those two results come from run d0, the top built from commit ``2cd788d`` (flow's final
slack +15.2 / +9.6 ps) and signed off with ``RECORD=fre_top``; its record was overwritten by
run d1's. The response is now idled by the raw ``hresetn``, as
``p<n>_desc_ready`` is by the raw ``rst_n``, with the path bounded by one ``hclk`` period; the
top's configuration plants that guard's removal instead, which ``+test=reset_ahb`` catches.

The slice's floorplan had derived its outline from the synthesized area at 62%, and the wider
increment gave 139.968 x 209.52 um, above the locked die area. The outline is now the
RTL-freeze one, written as numbers, and the floorplan check holds the script and the DEF to it.
A clean-clone CI run of ``2e403cd`` failed there (``floorplan setting utilization is None, not
0.62``) after 3,623 s; the check was changed with a bad case of its own.

Sign-off's mutant draw on the top keeps survivor 1, bit 35 of the water-filling flow total
inverted at each beat. The 32 inversions cancelled in the 36-bit total, and a proof had shown it
equal; in the 38-bit total they do not once the sum passes bit 35 after an odd number of
beats, so the water-filling unit bench gained that case and ``make unit-mutants`` now kills
it. Survivor 11, the spine's drop flag without its reset, differs with the spines' later reset
only for a core reset shorter than its minimum length; its proof (below) assumes that length.

Build (run d1)
--------------

``make all`` from an empty build folder built the slice from the sources of ``d7d3525``
(unchanged since) and the top from those of ``81a9c47``.

.. list-table::
   :header-rows: 1

   * - Stage, worst setup / hold (ps)
     - Slice
     - Top
   * - Placement (ideal clocks)
     - +30.6 / +32.4
     - -7.4 / +40.5
   * - Clock tree
     - +21.6 / +5.9
     - -7.3 / +7.7
   * - Global route
     - +14.1 / +9.3
     - +7.3 / +8.9
   * - After the routed ECO stage
     -
     - +4.9 / +8.3
   * - Final (the flow's own extraction)
     - +16.9 / +8.8
     - +5.7 / +8.3

.. code-block:: text

   slice  floorplan: 18172.5 um2 of cells and macros, outline 139.536 x 209.520 um, 62.2% used
          spares: 767 cells in 59 groups
          scan_stitch: ten chains on clk of 1237 or 1238 flops
   top    spares: 422 cells in 35 groups
          scan_stitch: five chains on clk of 1203 flops, one on hclk of 498
          clock: SS slice registers against the spine registers: +2.0 +1.7 +2.6 +2.3 ps
          clock: FF slice registers against the spine registers: -4.4 -4.6 -3.9 -4.1 ps

Both levels route with no router marker and no unrouted net; the top's global route reports an
overflow of 1 track on 1 gcell edge, which detailed routing cleared. The top's worst path at
the final stage is ``p1_desc_valid`` into the north skid stage (+5.7 ps); the flow's placement
and clock stages read -7.4 and -7.3 ps on the same kind of port path before repair.

Sign-off and own checks (run d1)
--------------------------------

``make signoff-slice RECORD=fre_slice`` (36 min 53 s) and ``make signoff-top RECORD=fre_top``
(54 min, 04:23 to 05:17) ran on the layouts above; both wrote their figures to
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS fre_slice: 30 passed; not applicable: frozen, antenna, levels, record
   FAIL  levels       0 of 1 items passed, 0 s
           fail fre_slice: build/signoff/fre_slice/report.json says PASS, but changed since: rtl/fre_ahb_regs.sv, rtl/fre_ahb.sv
   PASS  faults       8 of 8 items passed, 636 s
   SIGNOFF FAIL fre_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, record

The slice's run was made before the last two changes of the AHB slave, whose sources the
slice's bench (the top-level testbench) also reads, so the top's ``levels`` check refused its
report. The slice's layout does not depend on them. ``make signoff-slice`` on the same layout
afterwards (05:20 to 05:55) compared its figures with the record, and ``levels`` alone then
passed at the top:

.. code-block:: text

   PASS  faults       3 of 3 items passed, 527 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fre_slice: 31 passed; not applicable: frozen, antenna, levels
   signoff run signoff/fre_top.toml --only levels
   PASS  levels       1 of 1 items passed, 26 s

A whole run of the top's sign-off after the slice's second run was not made in this session.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, 1.1 (run s1)
     - Slice, 1.3
     - Top, 1.1 (run s1)
     - Top, 1.3
   * - Setup / hold slack, sign-off (ps)
     - +20.8 / +7.9
     - +20.0 / +8.3
     - +12.1 / +10.3
     - +7.7 / +7.8
   * - Cells at sign-off's synthesis
     - 41,801
     - 41,683
     - 16,851
     - 18,425
   * - Power at TT, sign-off's workload (mW)
     - 106.9
     - 107.2
     - 439.4
     - 441.4
   * - Static IR drop, VDD / VSS (``make ir-sum``)
     - 0.49% / 0.92%
     - 0.54% / 0.81%
     - 1.13% / 1.02%
     - 1.13% / 1.02%
   * - SLVT share of cells (``make slvt-share``)
     - 20.2%
     - 20.3%
     - 9.1%
     - 10.3%

``make checks`` passed every check in 2 min 48 s: scan shift through 10 and 46 chains, the
four-state simulation (30,704 samples, no unknown), flat timing (``func`` +11.3 ps setup at
SS and +3.0 ps hold at FF, no path from an AHB input to ``hreadyout`` or ``hresp``), the SLVT
share (19.1% over the top and four slices), the IR sum (VDD 1.67%, VSS 1.83%), the reset
timing check, the floorplan, slack, routing and spare checks, and the port budgets (every pin
of the four slices at SS and FF, in both modes). ``make handoff`` then gave ABSTRACT PASS and,
once the timing model's margins on the reset and test pins were listed again, MODEL PORTS
PASS. The equivalence proofs of both levels (``make equiv-slice equiv-top``) and the mutant
proofs' bad cases passed; the property proof of the spine's drop flag took 1,466 s.

Not run on this build: the release run (run r4, below), and ``make mutant-proofs`` as a whole (its one
equivalence entry left the list; the recip property proof passed in 67 s in a run of its own).

Release run (run r4)
--------------------

Release 1.3 is commit ``4e01703``. On 2026-12-26 we cloned it into a fresh checkout beside the
project's locked limits, with an empty build folder, and ran two commands on eight threads (CPUs
0 to 7):

.. code-block:: text

   CPUS=0-7 make signoff RELEASE=1     rc 0, 06:53 to 08:09 (about 4,560 s)
   CPUS=0-7 make handoff               rc 0, 45 s

   SIGNOFF PASS fre_slice: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS fre_top: 31 passed; not applicable: frozen, antenna, rebuilt

   fre_slice  PASS lock 2 of 2, rebuilt 4 of 4, mutants 2 of 2, goals 2 of 2,
              faults 11 of 11 (323 s), record 17 of 17
   fre_top    PASS lock 2 of 2, mutants 2 of 2, levels 1 of 1, goals 3 of 3,
              faults 11 of 11 (313 s), record 17 of 17
   ABSTRACT PASS
   MODEL PORTS PASS

The command built both levels to GDS in 7 minutes (06:53 to 07:00), signed off the slice (27
minutes) and then the top (40 minutes, 2,089 s of it the design rule check) with the release
bars, and ran the project's own checks (2 minutes). Nothing was open under ``--release``: no
pending list exists, every fault of both configurations was caught (the three defects planted
back among them: ``count_clamp_8_flows`` in the slice, ``waterfill_no_count_guard``,
``decision_reset_untimed`` and ``ahb_reset_outputs_unguarded`` at the top), and both levels'
figures equal the record that run d1 wrote: setup +20.0 ps and hold +8.3 ps in the slice,
+7.7 and +7.8 ps at the top, 1,227.1 M/s in the lowest slice, 30 cycles of latency, 107.2 mW
for the slice and 441.4 mW for the top at TT. This is the first whole sign-off of the top that
passed in one run; in run d1 only ``levels`` had failed, which run r4 passed because the slice
was signed off first.

The layouts are run d1's, file for file: the synthesized netlists, the floorplan and placed
DEFs, the final DEFs, netlists, SPEF and GDS of both levels have the same content. Sign-off's
reports of both levels differ from run d1's only in the bench's simulation time, the release
flag, the faults that only the release bars run, and the top's ``levels`` and ``record``
results. The hand-off's manifest equals the one that the integration notes list, all twenty
sizes and hashes, and the timing model's port comparison (``model_ports.txt``) is run d1's.

The project's own checks gave run d1's figures:

.. code-block:: text

   scan-sim          PASS: slice, 10 chains; top, 46 chains
   fourstate         checks 30704 unknown 0 cycles 3000, PASS
   flat-timing       func SS +11.3 setup, FF +3.0 hold; shift SS +8.0, FF +3.0;
                     func_flow SS +7.8, FF +3.0; no path from an AHB input to
                     hreadyout or hresp; PASS
   slvt-share        20.26% slice, 10.31% top alone, 19.06% over all; PASS
   ir-sum            VDD 1.67% (0.54 + 1.13), VSS 1.83% (0.81 + 1.02); PASS
   reset timing      RESET TIMING PASS: 106 ports, 496 port registers, 0 reached
                     through an asynchronous clear or preset, 0 not analysed
   floorplan, slack, routing, spares: passed; port budgets: PORT BUDGETS PASS

Beside it, ``CPUS=8-14 make mutant-proofs`` on the same checkout ran the whole list: its
equivalence list names no mutant, and both property proofs passed (``recip_live1_stuck`` in 56 s,
``spine_drop_reset`` in 1,158 s; ``mutant-properties: 2 mutants, every one proved``).

After the release the spine counter proof's harness (``tests/formal/spine_counters.sv``)
compares each output pair under an assertion of its own instead of one packed vector, so a
refutation names the output. ``make mutant-properties`` on ``a39bbe8`` with this harness in place proved
both again (``spine_drop_reset`` in 1,636 s on CPUs 8 to 14, beside the bad cases), and ``make
mutant-properties-cases`` refuted all three bad edits (``spine_drop_in_reset`` in 106 s, at
``same_drop_count``).

CI
--

A clean-clone CI run of ``8fe233d`` with an empty ``HOME`` on CPUs 8 to 14, beside the top's
and the slice's sign-off, passed in 3,515 s (``ci: 3515 s, passed``). The earlier clean-clone run
of ``2e403cd`` failed at the floorplan check after 3,623 s (above).
