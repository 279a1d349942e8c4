CI on a clean clone of a83b0b8
==============================

``.ci/run`` on a fresh clone of ``a83b0b8`` (the release 1.0 commit), with an
empty HOME and on CPUs 8 to 14, passed in 3,887 s on 2026-12-24, beside the
release run r1 on CPUs 0 to 7.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Lock, design, bench, coverage and mutants at both levels
     - pass (lock not applicable in a clone outside the project's home); the
       slice's survivors 7, 25, 27, 29 and 99 and the top's 1, 11, 23, 102, 103
       and 109, as in run r1
   * - Unit tests
     - model 252 checks; ager, AHB, crossing (three runs, ``CDC PASS held``),
       slice, lane and top units pass
   * - Unit mutants and their bad list
     - 9 mutants, every one killed; the bad list refused
   * - Flow of both levels to detailed routing and the top's ECO
     - built; early sign-off, floorplan, slack, routing and port budget checks
       pass, and each check's bad cases are refused
   * - Equivalence of the routed netlists, and the mutant proofs' bad cases
     - equivalent at both levels; both bad cases found different (3 s and 4 s)

The last line was ``ci: 3887 s, passed``. ``make mutant-proofs`` is not part of
CI (runs/mutant_closure.rst).
