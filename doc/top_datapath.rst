Top datapath
============

The top level moves descriptors from the four north ports to the slices and
decisions from the slices to the south ports, keeps the timestamp counter, runs
the epoch schedule and computes the fair rate by water-filling. All of it runs
on ``clk`` and is reset by the synchronized core reset. Offsets below are
``time_count[9:0]`` of the top's counter unless a slice's own ``time_stamp`` is
named.

Spine
-----

Each port has its own spine (``fre_spine``) with four register stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Placed
     - Contents
   * - Stamping skid stage
     - north edge, next to the port pins
     - descriptor and its 20-bit stamp, with ``pN_desc_ready`` from a flop
   * - Slice skid stage
     - spine, next to the slice's pins
     - the same 84 bits, feeding ``desc_valid``, ``desc_data`` and ``desc_stamp``
   * - Decision spine register
     - spine, next to the slice
     - ``dec_valid``, ``dec_drop``, ``dec_tag``
   * - South output register
     - south strip, next to the port pins
     - ``pN_dec_valid``, ``pN_dec_drop``, ``pN_dec_tag``

Both skid stages are the same module (``fre_spine_skid``). A skid stage holds
one output register and one skid register, and its ready is a flop that is high
exactly when the skid register is empty. So the stage takes one descriptor per
cycle when nothing stalls, and the ready of the slice never reaches the north
edge in the same cycle. A descriptor is accepted in the cycle in which
``pN_desc_valid`` and ``pN_desc_ready`` are both high, and the stamping stage
stores ``time_count`` of that cycle with it.

``pN_desc_ready`` is the ready flop ANDed with the raw ``rst_n``. The ready flop
is cleared by the synchronous core reset and is loaded only while all four
slices report ``init_done``, and the AND takes ready low in the cycle in which a
core reset starts, before any clock edge.

Latency
~~~~~~~

We count from the acceptance cycle ``t`` at the top port to the cycle in which
``pN_dec_valid`` is high. The top's share is exactly 4 cycles, which leaves 24
for the slice.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
     - From, to
   * - Top input (stamping stage, slice skid stage)
     - 2
     - acceptance in ``t``, slice ``desc_valid`` high in ``t + 2``
   * - Slice
     - 25 or 26
     - ``desc_valid`` and ``desc_ready`` high in ``t + 2``, ``dec_valid`` high in ``t + 27`` or ``t + 28``
   * - Top output (spine register, south output register)
     - 2
     - ``dec_valid`` in ``t + 28``, ``pN_dec_valid`` in ``t + 30``
   * - Total without contention
     - 29 or 30
     -

The unit test ``tb_top_core`` measures 28 cycles on every decision with a
stand-in slice of 24 cycles, so the top's own part is 4.

Timestamp counter
-----------------

``time_count`` is 20 bits wide and wraps at 2^20. It reads 0 through the core
reset and the slices' initialization. The top registers the AND of the four
``init_done`` as ``core_ready``, and the counter reads 0 in the first cycle of
``core_ready`` and counts up by one every cycle after that. The ready flops are
loaded from the same AND, so that first cycle is also the first in which any
``pN_desc_ready`` can be high. For example, if the top first sees all four
``init_done`` in cycle 300, then ``core_ready`` and ready are high from cycle
301, and a descriptor accepted in cycle 301 gets stamp 0.

Every slice gets ``time_stamp`` through one register of the slice stage
(``fre_top_slice_stage``), so each slice sees ``time_count - 1``.

Epoch schedule
--------------

The first epoch after a core reset has no completed histogram, so the schedule
starts at the end of epoch 0 and then runs in every epoch, also after the
counter wraps. Both pulses below are decoded one cycle early and registered.

.. list-table::
   :header-rows: 1

   * - Offset
     - Event
   * - 0
     - epoch e closed, the slices fill the other bank
   * - 128
     - central ``hist_req`` pulse, the water-filling starts, and capacity,
       window exponent and drop enable are latched from the register block
   * - 129
     - ``hist_req`` at all four slices (their ``time_stamp`` reads 128)
   * - 129 + Ls
     - first beat at the slices' ``hist_valid`` pins (Ls is the slice's own
       delay, the same in every slice)
   * - 130 + Ls
     - first beat at the water-filling input (slice stage register)
   * - 384
     - central launch pulse, the parameter set is taken from the water-filling
       result and the latched configuration
   * - 385
     - ``par_valid`` at all four slices (their ``time_stamp`` reads 384), with
       ``par_stamp`` = {epoch, 512}
   * - 512
     - the new set applies in all four slices

``hist_req``, ``par_valid`` and the parameter fields each pass one central
register and one register of the slice stage, the same depth to every slice,
so all four switch to the new fair rate on the same stamp. The parameter fields
of the slice stage are loaded every cycle, because the slice takes them only
with ``par_valid``. ``par_stamp`` is wired from the slice stage's
``time_stamp`` register, whose epoch bits are the current epoch while
``par_valid`` is high.

A configuration image that arrives (``cfg_valid``) after the latch at offset 128
waits for the next epoch. ``config_epoch`` takes the epoch number at the first
launch after a latch that saw a new image, so it names the epoch of the first
parameter set that carries the configuration now held. It reads 0 after a
core reset until then.

Water-filling
-------------

The water-filling unit (``fre_waterfill``) merges the four streams, shifts them
into a 32-entry table, scans the table from bin 0 and divides once.

The merge first registers the four streams, because they come from slice stages
at both ends of the spine, and then adds the slices in two pairs and the pairs,
with one register after each add. The sum is clamped at 2^25 - 1 on the way.
The merge then raises each count to ``Nsum(b)`` (Specification, Water-filling)
in four more stages, each with its own register:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Scale
     - ``S(b) x m(b)``, with m(b) = 64 a shift, and 43 or 33 a sum of four or
       two shifted copies
   * - Round
     - the scaled sum times 4, plus 2^j - 1 with j = t(b) - 8 (34 bits)
   * - Shift
     - right shift by j, 0 to 15, which gives ``Nsum(b)`` (33 bits)
   * - Maximum
     - compare with the counted flows and take the larger

The merge counts the beats of the stream to know the bin, because a stream is
always 32 beats in a row. A merged entry holds ``N(b)`` in 33 bits and
``S(b)`` in 25. The flow count ``Nge(0)`` is summed in a register of its own
while the table fills. The table is a shift register on a gated
clock, whose enable includes the reset, and its head is always the bin under
test.

The scan keeps ``room`` = C - ``Sbelow`` (26 bits, signed) in place of
``Sbelow``, and ``Nge`` (38 bits). ``Sbelow >= C`` is then just ``room <= 0``,
and ``room`` never falls to -2^25 because the scan stops at the first bin where
it is 0 or less. The product ``Nge x hi(k)`` needs no multiplier, because
``hi(k)`` is 2^p or 3 x 2^(p - 1) for k below 31 and 2^24 - 1 for k = 31. It is
the sum or difference of a high copy ``Nge << p`` and a low copy, which is the
high copy shifted right once, or ``Nge`` itself in bin 31. The stop test
``Nge x hi(k) >= room x 2^16`` is the carry out of high copy, low copy (or its
complement in bin 31) and the complement of ``room x 2^16``, added with the
constants in carry-save form. A high copy of 2^42 or more always stops the
scan, so it is flagged from a mask of ``Nge`` instead of being kept in full.
The mask covers bits 42 - p to 37 of ``Nge``, which is four bits or more,
because p is at least 8. With the raise in the merge, ``room <= 0`` and ``Nge = 0`` never stop
the scan above bin 0 while C is above 0, and they stay as guards.

Bin 0 is tested with bin 1's ``room`` and ``Nge`` (Specification,
Water-filling), so the load takes ``room`` = C - S(0) and ``Nge`` = Nge(0) -
N(0) from the table head, and the scan leaves both as they are when it moves on
to bin 1. There ``room <= 0`` means S(0) >= C, which stops the scan as the test
asks. When bin 0 stops the scan, Decide loads C and ``Nge(0)`` again, and the
rules and the divider take those.

Each bin takes four cycles.

.. list-table::
   :header-rows: 1

   * - Cycle of bin k
     - Work
   * - Terms
     - high copy (44 bits) from one shifter, its overflow flag, ``room <= 0``
       and ``Nge = 0``
   * - Sum
     - carry-save sum of the three operands
   * - Compare
     - stop when the high copy overflows, ``room <= 0``, or the carry shows
       that the product reaches ``room x 2^16``
   * - Decide
     - stop: apply the rules, or request the divider; otherwise subtract
       ``S(k)`` from ``room`` and ``N(k)`` from ``Nge`` (above bin 0) and
       shift the table

For example, with four flows of 32 B/cycle in bin 26 and C = 64, ``room`` stays
at 64 and ``Nge`` at 4 flows up to bin 23, whose upper edge is 16 B/cycle. There
4 x 16 reaches 64 and the scan stops, and the divider gives 64 / 4 = 16.0.

The divider (``fre_divider``) is a non-restoring divider of
``room`` x 2^16 (41 bits) by ``Nge`` (38 bits). Its start is registered from
the Decide cycle, and it loads both operands, so the scan need not hold them.
It then takes 25 steps of one bit each. The first step gives the bit above the
quotient width, and a 1 there ends the division at once with the all-ones rate.
Each step forms both the sum and the difference with the divisor, and the sign
of the remainder picks one.

With F the cycle of the first beat at the unit's input, the schedule is:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - F + 7 to F + 38
     - merged beats of bins 0 to 31 shift into the table
   * - F + 39
     - ``Nge`` = Nge(0) - N(0), ``room`` = C - S(0), and flags for C = 0 and
       Nge(0) = 0 are loaded
   * - F + 40 + 4k to F + 43 + 4k
     - terms, sum, compare and decide of bin k
   * - F + 167
     - decide of bin 31, the latest stop
   * - F + 168
     - divider start (registered)
   * - F + 169 to F + 193
     - division steps
   * - F + 195
     - fair rate held for the launch

So the unit needs at most 195 cycles after its first beat, and F + 195 must not
exceed 384, which bounds the slice's histogram delay Ls at 59 cycles. An
assertion in ``fre_top`` checks at each launch that the unit is idle. With the
stand-in slice of the unit test (Ls = 2) the table is full at offset 170 and the
latest result is ready at offset 327. ``tb_waterfill`` measures 199 cycles from
its start pulse to the result.

Every stage of the scan, the merge and the divider holds a single operation
(one shifter, one carry-save row, one carry chain or one adder), to leave 80 ps
of the 741 ps period for the wires of the layout. We check this with a
synthesis of the top at a 661 ps clock, which meets every ``clk`` path by the
synthesis estimate of the layout.

Counters and flow reads
-----------------------

The descriptor counters count registered acceptance events, one cycle after
acceptance, and the drop counters count decisions with ``dec_drop`` set,
registered beside the south output register. All eight counters are 32 bits
wide, wrap, and are cleared by the core reset.

A flow read from the register block is held until ``core_ready`` is high and no
earlier read is outstanding. It then goes to the slice of its port as a
one-cycle ``probe_valid`` with ``probe_index`` (shared by all four slices), and
the answer of that slice is registered and returned as ``probe_res_valid`` with
the data. So there is one result per request, in order, and a request that
arrives while one is outstanding waits for it. A core reset clears both the
held and the outstanding read.

Resets
------

.. list-table::
   :header-rows: 1

   * - Path
     - Depth
   * - ``rst_n`` to ``core_rst_n``
     - ``fre_reset_sync``, asserted at once, released on the second edge
       (bypassed in ``test_mode``)
   * - ``core_rst_n`` to each slice's ``rst_n``
     - two flops in the slice stage, the same for all four slices. Assertion
       reaches the slice pin after the first edge, release after the second.
   * - ``core_rst_n`` to the water-filling unit
     - one flop, so the table's reset tree starts next to it
   * - ``core_rst_n`` to the four spines
     - one flop (``port_rst_n``), so the reset's assertion reaches the port
       registers timed against ``clk`` and a decision output clears on one
       edge
   * - ``hresetn`` to the AHB slave
     - ``fre_reset_sync`` in ``hclk`` and one flop (``slave_rst_n``), for the
       same reason on ``hrdata``, ``hreadyout`` and ``hresp``
   * - ``rst_n`` to ``pN_desc_ready``
     - none, an AND with the ready flop
   * - every other top flop
     - ``core_rst_n``, synchronous

The top takes a slice's ``init_done`` only while that slice's reset pin is
released. Without this, a core reset of one or two cycles could end before the
slice has cleared ``init_done`` (it is three edges behind ``rst_n``), and the
top would start the counter on a stale value. With it, any length of ``rst_n``
is safe for the start rule.

Size and timing
---------------

A trial synthesis of the top with the four slices as black boxes (slow corner,
RVT cells, run ``topcore-trial``) gave the figures below. The register block
was included as it stood at the time. They are synthesis estimates, not
placed figures.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - Spine, four ports
     - 3,965
   * - Slice stages, four
     - 1,432
   * - Water-filling with table
     - 5,915
   * - Merge
     - 1,340
   * - Divider
     - 505
   * - Counters
     - 1,366
   * - Flow-read routing
     - 446
   * - Epoch scheduler and timestamp
     - 348
   * - Register block and glue
     - 1,997
   * - Total
     - 17,314 (5,658 registers)

By the synthesis layout estimate every register-to-register path on ``clk`` in
these units meets 741 ps with a few ps to spare (the ``Nge`` accumulator, the
counter's increment and the scan's shifters are the closest). The
``pN_desc_ready`` output misses its 300 ps output delay by 30 ps in that
estimate, which counts a clock tree in front of the ready flop, so the flop
must sit at the pin and take an early clock.

Unit tests
----------

``tests/unit/top/run.sh`` lints the top with ``-Wall`` against stand-in slice
and register-block models, and runs four benches. It exits non-zero when any of
them fails.

.. list-table::
   :header-rows: 1

   * - Bench
     - Checks
   * - ``tb_divider``
     - edge cases and 2,000 random divisions against integer division
   * - ``tb_waterfill``
     - hand-computed histograms (capacity 0, no congestion, empty, four flows
       of 32 B/cycle against 64 giving 16.0, bin 31, sums above their counts,
       slow flows as in the specification's examples, saturated counts and
       sums) and 400 random histograms, each against a wide reference of the
       rules and the model, with the fair rate checked against 0, all ones
       and the max-min share
   * - ``tb_spine``
     - order, stamps, registered ready, one descriptor per cycle, 2 cycles to
       the slice, decisions 2 cycles later, counter events, a core reset in
       mid-traffic
   * - ``tb_top_core``
     - start rule, the top's 4 cycles of latency, offsets of ``hist_req`` and ``par_valid``
       at all four slices, ``par_stamp``, fair rate 16.0 end to end,
       ``config_epoch``, a flow read held until ``init_done``, counters, reset
       depth
