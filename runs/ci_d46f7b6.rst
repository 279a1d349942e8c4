CI on a clean clone of d46f7b6
==============================

``.ci/run`` on a fresh clone of ``d46f7b6`` (the first commit of release 1.1, with the spare
cells), beside the project's locked limits, with an empty HOME and ``CPUS=8-14``, passed in
3,207 s on 2026-12-25, beside the release run r2 on CPUs 0 to 7.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Lock, design, bench, coverage and mutants at both levels
     - pass, lock included; the slice's survivors 7, 25, 27, 31 and 99 and the top's 1, 11,
       23, 102, 103 and 109, as in run s1
   * - Unit tests
     - pass
   * - Unit mutants and their bad list
     - 9 mutants, every one killed; the bad list refused
   * - Flow of both levels to detailed routing and the top's ECO
     - built; early sign-off, floorplan, slack, routing and port budget checks pass, each
       check's bad cases refused, and the spare distance check passes on both placed levels
   * - Equivalence of the placed netlists with the spares in, and the mutant proofs' bad
       cases
     - equivalent at both levels; both equivalence bad cases found different (4 s and 3 s),
       and both property bad cases refuted (``recip_chord_early`` in 4 s,
       ``recip_never_fed`` in 134 s)

The last line was ``ci: 3207 s, passed``. ``make mutant-proofs`` is not part of CI.
