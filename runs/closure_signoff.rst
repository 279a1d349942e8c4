Closure sign-off on a fresh machine (run b1)
============================================

After the layout machine was replaced, we ran one ``make signoff
RECORD="fre_slice fre_top"`` from a clean clone of commit ``e2e885f``, as a
single command on eight threads (CPUs 0 to 7), on 2026-12-24. It rebuilt both
levels from an empty build folder to GDS, ran the whole sign-off of each level
with ``--record``, and then every check of the project's own. It returned 0 in
6,295 s, of which the two layouts took about 6 minutes and the two sign-off
runs the rest.

.. code-block:: text

   SIGNOFF PASS fre_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fre_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   scan-sim: PASS: slice, 10 chains
   scan-sim: PASS: top, 46 chains
   FOURSTATE checks 30704 unknown 0 cycles 3000
   flat-timing: PASS: sign-off extraction of both levels
   slvt-share: PASS: limit 35% of cells at every level and over all
   ir-sum: PASS: limit 3.0% a rail
   PORT BUDGETS PASS: 4 slices of 344 budgeted pins at SS and FF in the modes func and shift, 1321 pins with a path, every margin 0 or better

The record that both levels wrote equals ``runs/signoff.csv`` as committed from
the clean run of ``c336449`` on the old machine, figure for figure, and every
own check printed the same figures. The layouts therefore rebuild exactly on
this machine at eight threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - fre_slice
     - fre_top
   * - Setup slack, sign-off (ps)
     - +22.4
     - +35.0
   * - Hold slack, sign-off (ps)
     - +6.3
     - +6.7
   * - Cells at synthesis
     - 41,801
     - 16,851
   * - Cells in the placed DEF
     - 49,910
     - 25,439
   * - Power (mW, typical, bench activity)
     - 107.1
     - 439.8
   * - Flat timing, func SS / FF setup (ps)
     - 2.6 / 73.3
     -
   * - Flat timing, shift SS / FF setup (ps)
     - 44.4 / 357.1
     -
   * - Flat timing, hold SS / FF (ps)
     - 17.8 / 6.3
     -
   * - IR drop, slice + top, VDD / VSS
     - 1.70% / 1.96%
     -
   * - SLVT share, slice / top alone / all
     - 20.93% / 11.07% / 19.84%
     -

Sign-off's lock, rebuilt and faults checks were not applicable in this run:
the clone sits outside the project's home, and the configurations of
``e2e885f`` named no committed abstracts and planted no faults. The slice's
mutant check lists survivors 7, 25, 27, 29 and 99. This record first gave 31 for
29 by mistake, and said that each was closed by a unit test or a proof (``make
unit-mutants``, runs/mutant_closure.rst); 29 was not (runs/release_1_0.rst).
