Lanes per slice
===============

``LANES`` in ``fre_pkg`` may be 1 or 2. We keep 2, the planned value, because it
comes nearest the slice's estimate of 72,000 cells and because one lane cannot
meet the throughput goal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Measured
     - Run
   * - Slice cells at the first synthesis (two lanes)
     - 72,000
     - 35,239
     - Slice first synthesis
   * - Slice cells at synthesis of the 22-cycle lane (two lanes)
     - 72,000
     - 41,021
     - Lane with the 22-cycle pipeline, scan budget
   * - Slice cells in the placed DEF (two lanes)
     - 72,000
     - 49,770
     - Bounded test pins
   * - Top cells at synthesis, slices as black boxes
     - 32,000
     - 16,401
     - Lane with the 22-cycle pipeline, scan budget
   * - Top cells in the placed DEF
     - 32,000
     - 25,256
     - Bounded test pins

Both levels are below their estimates: the slice by about 43% at synthesis and
31% as placed, the top by about half at synthesis. With one lane a slice would
shrink by about 16,000 cells and would accept at most one descriptor every
second cycle (675 M/s), against the 1,190 M/s it must sustain. Two lanes is the
top of the range, so nothing larger is available, and the design is neither
padded nor cut to reach the estimate.
