CI on a clean clone of a11274c
==============================

``.ci/run`` on a fresh clone, with an empty HOME, took 941 s and passed. It
rebuilt both levels from the RTL to placement and ran every CI step.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Bench at both levels
     - 12 of 12 runs pass; bench_slice_mpps 1,227.1, bench_latency_cycles 30
   * - Mutants
     - slice passes both bars; top 22 of 30 caught against 26, open and listed
   * - Unit tests
     - model 252 checks, lane, slice, top, AHB and ager tests pass
   * - Slice at placement
     - 41,817 cells at synthesis, WNS +30.7 ps, TNS 0, hold +32.1 ps
   * - Top at placement
     - 16,741 cells at synthesis, WNS +5.3 ps, TNS 0, hold +40.2 ps
   * - Early sign-off, floorplan and slack checks
     - pass at both levels
   * - Equivalence of the placed netlists
     - proved at both levels

The top's mutant survivors are in the ager's bank step and wait count, the
timestamp's reset value, the reciprocal's step sum, the elapsed-time partial
sum, a spine drop counter's reset, the water-filling flow total's top bit and
the configuration sender's idle term. Timing is with ideal clocks and
estimated wires. Clock trees, routing and the whole sign-off run were not run.
