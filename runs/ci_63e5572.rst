CI on a clean clone of 63e5572
==============================

Stop of 63e5572 (failed)
------------------------

The CI run of ``63e5572`` that followed the session of its commits failed with exit 2 after
2,963 s. Every step up to ECO 1 had passed: the lock, design and bench checks of both levels and
of ECO 1, coverage and mutants, the unit tests, the flow of both levels with its checks and bad
cases, and the start of ECO 1 (the patch, the scratch route and the splice). The router then
could not write ECO 1's spliced database, since the disk was full: the machine's disk held
finished build folders of earlier runs, and CI's build did not fit beside them. Nothing in the project was at fault,
and the run was not repeated as such; the run below repeats it on the same commit.

Clean-clone run (63e5572)
-------------------------

With the old build folders deleted (79 GB free), ``.ci/run`` on a fresh clone of ``63e5572``,
with an empty HOME and ``CPUS=8-14``, passed in 4,414 s on 2026-12-25, beside the release run of
release 1.2 (run r3 of the run record Release 1.2) on CPUs 0 to 7. Its folder, sampled every
two minutes, held 7,988 MB at the end, the most of any sample.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ECO 1's lock, design and bench checks on the patched copy
     - pass, twelve runs
   * - Lock, design, bench, coverage and mutants at both levels
     - pass
   * - Unit tests, unit mutants and their bad list
     - pass; the bad list refused
   * - Flow of both levels to detailed routing, the top's ECO stage and GDS
     - built; early sign-off, floorplan, slack, routing and port budget checks pass, each
       check's bad cases refused, and the spare distance check passes on both placed levels
   * - ECO 1 on CI's own routed top
     - the start check passed on CI's top (release 1.1's GDS and netlist hashes); the spare
       check with the cell list passed, and its three bad cases were refused
   * - Equivalence
     - ECO 1's routed netlist equal to the patched RTL, and the placed netlists of both levels
       equal to the RTL; the mutant proofs' bad cases found different or refuted

The last line was ``ci: 4414 s, passed``. ``make mutant-proofs`` is not part of CI.

Since this run, ``.ci/run`` checks for 10 GB free in the clone's folder before ``make ci``
(``CI_DISK_MB`` sets another figure) and stops at once with the free and the needed space when
there is less.

Clean-clone run (5e67fb5)
-------------------------

``.ci/run`` with the disk check, on a fresh clone of ``5e67fb5`` (this run's record, the trace
of the ``hclk`` reference register and the disk check on top of ``63e5572``), with an empty HOME
and ``CPUS=0-7``, nothing else running, passed in 3,585 s on 2026-12-25. The last line was
``ci: 3585 s, passed``.
