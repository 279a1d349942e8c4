CI on a clean clone of 6c59158
==============================

``.ci/run`` on a fresh clone of ``6c59158`` (ECO 1 with its testbench patch and sign-off
configuration), beside the project's locked limits, with an empty HOME and ``CPUS=8-14``,
passed in 4,613 s on 2026-12-25, beside the recorded sign-off of ECO 1 (run e1) on CPUs 0 to 7.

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

The last line was ``ci: 4613 s, passed``. ``make mutant-proofs`` is not part of CI.
