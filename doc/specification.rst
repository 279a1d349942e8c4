Sardonyx-FRE specification
==========================

Sardonyx-FRE estimates the arrival rate of every flow of an edge-router traffic
manager with four 800GbE ports, and decides drop or pass for every packet
descriptor before it is enqueued. Each rate is a time-sliding-window estimate,
and the decision is a random drop against a max-min fair rate that a
water-filling unit computes once per 1,024-cycle epoch from a histogram of all
four ports. The block runs on one core clock ``clk`` of 741 ps (1.35 GHz) and
has an AHB-Lite register interface on ``hclk`` (2.0 ns, asynchronous).

The block is built as four copies of one hardened slice, ``fre_slice``
(instances ``u_slice0`` to ``u_slice3``, one per port), around the top level
``fre_top``. The top holds the spine between the ports and the slices, the
timestamp counter, the epoch scheduler, the water-filling unit, the per-port
counters and the AHB-Lite registers. Port ``p`` is served by ``u_slice<p>``.

What is seen at the ports and registers, resets included, is given in
Interface. The stage offsets are in Lane pipeline and Top datapath, the
crossings between ``clk`` and ``hclk`` in Clock-domain crossings, and the
layout in Floorplan and clocking.

The RTL is frozen. From the commit that declares the freeze in the README, an
RTL change needs a reason from a report, a review or a failing test, named in
its commit. The slice outline, the slice's port budgets, its pin order and the
top floorplan that integration relies on are in Floorplan and clocking (RTL
freeze) and Slice pin order.

Operation
---------

A descriptor arrives at port ``p`` on a valid/ready handshake and is stamped
with the timestamp counter in the cycle it is accepted. The spine carries it to
slice ``p``, which hashes the flow into one of 4,096 flow entries, updates the
flow's rate from its length and the time since its last arrival, and compares
the new rate with the fair rate. If the flow is above its fair share, the
descriptor is dropped with probability 1 - fair rate / rate. The decision
(drop or pass, with the descriptor's tag) leaves on the port's decision outputs
at most 30 cycles after acceptance when nothing waits ahead of it.

Every descriptor also adds its length, and a fraction of one flow, to a bin of
a 32-bin histogram in its slice. Once per epoch the top collects the four
histograms, finds the fair rate by water-filling against the configured
capacity, and sends it to all four slices with the stamp from which it applies.
All slices therefore change their fair rate at the same stamp, and each
decision follows from what was seen at the ports and the registers.

The host sets the capacity, the window and the drop enable over AHB-Lite, reads
the fair rate and per-port counters, and can read any flow entry while traffic
runs.

Units and formats
-----------------

All times are counts of ``clk`` cycles. Fixed-point values are unsigned
integers with the stated number of fraction bits.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Descriptor (64 bits)
     - ``[31:0]`` flow hash, ``[48:32]`` length in bytes (17 bits), ``[63:49]`` tag (15 bits)
   * - Decision
     - valid, drop and tag (15 bits, the descriptor's own), with no backpressure
   * - Stamp
     - 20-bit count of ``clk`` cycles, whose epoch number is ``stamp[19:10]``
       and epoch offset ``stamp[9:0]``
   * - Rate
     - 24 bits, 16 fraction bits, in bytes per cycle (largest 255.99998)
   * - Fair rate
     - the rate format
   * - Capacity
     - 25 bits, 16 fraction bits (9 integer bits), in bytes per cycle, the
       sum over the four ports
   * - Window
     - W = 2^k cycles, with the window exponent k from 8 to 18 (reset value 16)
   * - Histogram flow count
     - 29 bits, 16 fraction bits, in flows
   * - Histogram rate sum
     - 36 bits, 16 fraction bits, in bytes per cycle

Every result that can exceed its format saturates at all ones and never wraps.
Every division and every right shift truncates toward zero, except the two
rounded products of the rate update.

Flow entry
~~~~~~~~~~

Each flow entry is one 64-bit SRAM word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[23:0]``
     - rate
   * - ``[43:24]``
     - stamp of the last arrival
   * - ``[54:44]``
     - flow tag (11 bits)
   * - ``[62:55]``
     - drop count (8 bits, saturating at 255)
   * - ``[63]``
     - valid

Slice
-----

A descriptor enters the slice through its input register, together with its
stamp. The slice folds the flow hash into a lane, a bank, a row and a flow tag,
picks the parameter set in force at the stamp, and writes the descriptor into
its lane's FIFO (eight entries). When that FIFO is full the input register
holds the descriptor and ``desc_ready`` stays low. Descriptors are not
reordered or lost at the input, and one busy lane also stops the other.

Each of the two lanes owns eight ``fre_sram_256x64`` banks (2,048 flows) and
issues at most one slot every two cycles. Lane 0 issues in even cycles and
lane 1 in odd cycles of a phase that the slice starts at reset. A slot
goes to a descriptor from the FIFO, a flow read or the ager. A lane reads the
entry in its issue cycle and writes it back an odd number of cycles later,
which gives each single-port bank reads and writes in alternate cycles.
Nothing after issue stalls, and each stage has a fixed offset from issue (see
Lane pipeline).

Descriptors of one index can be in flight together. Each lane keeps the indices
that have been read and not yet written back, and at issue it finds the
youngest older slot of the same index. At fixed stages the lane then takes that
slot's rate, stamp, flow tag, drop count and valid bit in place of the SRAM
data. The tag compare comes after this forwarding, so an index shared by two
flows behaves as if the descriptors ran one at a time.

Each lane has one pipelined reciprocal, used twice per descriptor: once for
1 / (1 + elapsed / W) in the rate update and once for 1 / rate' in the drop
test and the histogram weight. The two uses sit at stage offsets of opposite
parity, and a lane needs the unit at most once per cycle. This is also why a
lane serves one descriptor in two cycles.

Because the lanes issue in alternate cycles, their decisions and histogram
updates also land in alternate cycles. The decision merge is then a plain
select into one output register, and the histogram takes at most one update per
cycle. The decisions of one lane leave in their FIFO order, and the decisions of
the two lanes interleave by issue time.

Hash fold
~~~~~~~~~

The slice folds the 32-bit flow hash ``h`` into a 12-bit index and an 11-bit
flow tag, so that every hash bit is used::

    index[11:0] = h[11:0] ^ {3'b000, h[31:23]}
    ftag[10:0]  = h[22:12]

The index selects the lane (``index[0]``), the bank (``index[3:1]``) and the
row (``index[11:4]``). With ``LANES`` = 1 there is one lane, and ``index[0]``
is XORed into ``ftag[0]`` instead.

Rate update
~~~~~~~~~~~

A descriptor with stamp ``s``, length ``L`` and flow tag ``t`` reads the entry
at its index, as left by every earlier descriptor of that index (forwarding
makes the pipeline behave exactly as if descriptors ran one at a time in lane
order). The entry is a new flow when its valid bit is clear or its flow tag
differs from ``t``. For a new flow the old rate, the drop count and the
elapsed time count as 0. Otherwise::

    elapsed = (s - entry.stamp) mod 2^20

With the window exponent ``k`` of the parameter set in force at ``s``::

    d1    = elapsed + 2^k                                  (21 bits)
    p     = (elapsed * R1) >> (16 - lz(d1))                 (24 bits)
    q     = 2^24 - p                                        (25 bits, 24 fraction bits)
    c     = min(2^24 - 1, (L * q + 2^(k + 7)) >> (k + 8))
    rate' = min(2^24 - 1, ((rate * q + 2^23) >> 24) + c)

where ``R1`` and ``lz(d1)`` come from ``recip(d1)``. Here ``p`` = elapsed /
(elapsed + W) and ``q`` = 1 - p = W / (elapsed + W), both with 24 fraction
bits, and ``rate'`` = (rate x W + L) / (elapsed + W) in the rate format. A new
flow gets ``p`` = 0, so ``q`` = 1.0 exactly and ``rate'`` = L / W.

We compute ``q`` as 1 - p rather than from W / d1 directly, because the
reciprocal's relative error then applies to the small term. With ``q`` taken
from W / d1 in 16 fraction bits, ``q`` rounded up to 1.0 at k = 17 and 18 for
gaps of a few cycles, and such a flow's rate never decayed. The two products
round to nearest, so the update has no bias.

Reciprocal
~~~~~~~~~~

``recip(x)`` approximates 2^40 / x for a 24-bit ``x`` > 0 (an ``x`` of 0 is
taken as 1), by normalizing, a table of 128 chords and a linear interpolation.
Let ``lz(x)`` be the number of leading zeros of ``x`` as a 24-bit value (0 to
23), and::

    m   = (x << lz(x))[23:7]       (17 bits, m[16] = 1)
    i   = m[15:9]                  (7 bits)
    g   = m[8:0]                   (9 bits)
    A(j) = floor(2^24 / (128 + j))  for j = 0 to 128
    D(j) = A(j) - A(j + 1)         (at most 1,017)
    R   = A(i) - ((D(i) * g) >> 9) (18 bits, 2^16 < R <= 2^17)

so that 1 / x is about R x 2^(lz(x) - 40). A(0) = 2^17 and A(128) = 2^16. The
unit returns ``R`` and ``lz(x)``. Its error is given under Margins.

Drop test
~~~~~~~~~

With the parameter set in force at ``s`` (fair rate ``f``, drop enable
``en``), the reciprocal of ``x = max(rate', 1)`` gives ``R2`` and ``lz2``, and::

    ratio  = min(2^16, (f * R2) >> (24 - lz2))      (16 fraction bits, at most 1.0)
    thresh = 2^16 - ratio                           (17 bits)
    drop   = en and (rate' > f) and (rnd < thresh)

``rnd`` is the lane's 16-bit random value for this descriptor. The drop count
of the entry becomes ``min(255, drops + drop)``, where ``drops`` is 0 for a new
flow. A dropped descriptor still counts in the rate, since the estimate is of
the arrival rate.

Random values
~~~~~~~~~~~~~

Each lane has a 16-bit Fibonacci LFSR for x^16 + x^14 + x^13 + x^11 + 1. One
step is::

    fb = s[15] ^ s[13] ^ s[12] ^ s[10]
    s  = {s[14:0], fb}

Each descriptor of the lane advances the register by exactly 16 steps, in one
cycle, and uses the new state as ``rnd``. Ager slots and flow reads do not
advance it. After a core reset the register holds the seed::

    seed = 16'hACE1 ^ {slice_id[1:0], lane, 13'b0}

Write-back
~~~~~~~~~~

The descriptor writes back ``rate'``, its own stamp ``s``, its own flow tag,
the new drop count and a set valid bit.

Histogram
~~~~~~~~~

Every descriptor also updates one histogram bin, chosen by ``rate'``. Let ``p``
be the position of the leading one of ``rate'``::

    bin = 0                                 if rate' < 2^8
    bin = 2 * (p - 8) + rate'[p - 1]        otherwise

So bins are half-octaves from 2^-8 to 2^8 bytes per cycle, and bin 0 also
holds every lower rate. The bin's lower edge ``lo(b)`` (in rate units) is
2^p + b[0] x 2^(p - 1) with p = 8 + b / 2, for b from 1 to 31, and its upper
edge is ``hi(b)`` = ``lo(b + 1)``, with ``hi(31)`` = 2^24 - 1 and
``hi(0)`` = 384.

With ``R2`` and ``lz2`` as in the drop test, the increments are::

    sum_inc   = L << 6                                         (23 bits; L / 1024 in rate units)
    count_inc = min(2^27 - 1, floor(L * R2 * 2^lz2 / 2^18))     (27 bits; L / (1024 x rate') in flows)

Over an epoch a flow of rate r then adds about r to its bin's sum and about 1
to its count, whatever its packet rate. A flow that sends one descriptor every
G cycles settles at a rate' near L / G, so each of its descriptors counts
G / 1024 flows. For example, 1,500-byte descriptors every 12,288 cycles at
k = 8 settle at rate' = 0.12207 B/cycle (bin 9), and each counts 11.9998
flows, so the flow adds 12 flows in one epoch of twelve and none in the
others. Every descriptor's ``sum_inc`` / ``count_inc`` is therefore its own
rate', inside its bin, up to the rounding of ``count_inc``. No descriptor
reaches the clamp (Histogram bounds). Both bin fields add with saturation.

There are two banks of 32 bins in flops, chosen by ``s[10]`` (the parity of
the descriptor's own epoch). When the slice sees ``hist_req``, it streams the
completed bank (the one whose parity differs from ``time_stamp[10]``) as 32
beats on ``hist_valid``, ``hist_count`` and ``hist_sum``, bin 0 first, one beat
per cycle, and clears each bin as it sends it.

Parameter sets
~~~~~~~~~~~~~~

A parameter set holds the fair rate, the window exponent, the drop enable and
the stamp from which it applies. The top sends one set per epoch with
``par_valid``. The slice keeps the current set and the next one. A descriptor
uses the next set when one is held and ``(s - par_stamp) mod 2^20 < 2^19``, and
the current set otherwise. Every cycle the slice tests whether the next set's
age, ``(time_stamp - par_stamp) mod 2^20``, lies in [64, 2^19). The test is
registered, so after a cycle that passes it without ``par_valid``, the next set
is copied into the current one at the end of the following cycle, at age 65,
and descriptors see it as the current set from age 66. A ``par_valid`` in the
cycle of the test cancels that result, so a set is never promoted on the age of
the set that it replaced. The extra cycle is not seen at the ports, because
every descriptor makes its choice less than 56 cycles after its stamp (Margins).
After a core reset
the current set is a fair rate of all ones, k = 16 and dropping disabled, and
no next set is held.

Ageing
~~~~~~

Each lane has an ager that walks its 2,048 entries in order (bank-major, so
bank 0 rows 0 to 255 come first, then bank 1, and so on). It takes every idle
issue slot, and takes a slot by force when it has had none in the last 63
slots, so it visits every entry within 2^18 cycles. An ager slot reads the
entry through forwarding like a descriptor and writes it back unchanged, except
that it clears the valid bit when ``(time_stamp - entry.stamp) mod 2^20 >=
2^19``. So no entry reaches a true age of 2^20, and a returning flow finds its
true elapsed time or starts as a new flow. ``time_stamp`` is the top's
timestamp counter, delivered to every slice with the same delay, so ageing
works while a port is silent.

Flow read
~~~~~~~~~

A flow read (probe) names a lane, bank and row by a 12-bit index in the layout
of the hash fold. It takes one issue slot of its lane within four slots of its
arrival, passes through forwarding without writing, and returns the 64-bit
entry on ``probe_rvalid`` and ``probe_rdata``. It does not advance the LFSR.
The top sends at most one flow read at a time.

Initialization
~~~~~~~~~~~~~~

After a core reset each slice writes zero to every row of every bank (256
cycles, all banks in parallel) and then raises ``init_done``. ``desc_ready``
stays low until then.

Top
---

Spine
~~~~~

Each port has two skid stages on the way in. The stamping stage at the north
edge accepts a descriptor in a cycle with ``p<n>_desc_valid`` and
``p<n>_desc_ready`` high, and stamps it with the counter value of that cycle.
``p<n>_desc_ready`` comes straight from a flop. The second skid stage sits next
to the slice and drives the slice's descriptor inputs. A decision leaves the
slice from a flop, passes one spine register and one output register at the
south edge, and appears on ``p<n>_dec_valid``, ``p<n>_dec_drop`` and
``p<n>_dec_tag``.

The running time ``time_stamp``, the parameter set, ``hist_req`` and the core
reset reach all four slices through the same number of registers, and the
slices act on the same cycle.

Timestamp counter
~~~~~~~~~~~~~~~~~

The 20-bit counter is held at 0 through a core reset and the slices'
initialization. It reads 0 in the first cycle in which ``desc_ready`` can be
high, which is the cycle after the top sees all four ``init_done``, and then
counts up by one every cycle, wrapping at 2^20.

Epoch schedule
~~~~~~~~~~~~~~

The scheduler reads the epoch offset ``stamp[9:0]`` of the top's counter. For
epoch e, the events fall in epoch e + 1 at these offsets:

.. list-table::
   :header-rows: 1

   * - Offset
     - Event
   * - 0
     - Epoch e is closed, and the slices fill the other histogram bank.
   * - 128
     - ``hist_req`` goes to all four slices on the same cycle. The capacity,
       window exponent and drop enable are latched.
   * - 128 to about 300
     - The four streams are merged, the table is scanned and the fair rate is
       divided out (see Top datapath for the cycles).
   * - 384
     - The parameter set goes to all four slices for one cycle of
       ``par_valid``, with ``par_stamp`` = {current epoch, 10'd512}.
   * - 512
     - The new set applies in all four slices, to descriptors stamped from
       then on.

No request is made in the first epoch after a core reset, which has no
histogram behind it. The first ``hist_req`` comes at stamp 1,152 (offset 128 of
epoch 1), and the first set applies from stamp 1,536. After the counter wraps,
epoch 0 has a request like every other epoch.

Offset 128 leaves time for every descriptor stamped in epoch e to reach its
histogram stage, and ``par_stamp`` + 65 is when the slices promote the next
set. Both rest on the bound derived under Margins.

Water-filling
~~~~~~~~~~~~~

At epoch offset 128 the top raises ``hist_req`` to all four slices on the same
cycle. The four streams are added bin by bin. The merged sum ``S(b)`` is held
clamped at 2^25 - 1, the capacity's width, and the merged count is raised to
the flows that ``S(b)`` needs at the bin's upper edge::

    Nsum(b) = ceil(S(b) * m(b) * 2^(16 - t(b)) / 64)
    N(b)    = max(Ncount(b), Nsum(b))                       (33 bits)

``Ncount(b)`` is the sum of the four slices' counts, t(b) = 8 + ceil(b / 2)
for b below 31 and t(31) = 23, and m(b) is 64 in the odd bins below 31, 43 in
the even bins and 33 in bin 31. So 2^t(b) x 64 / m(b) is hi(b) itself in the
odd bins, 0.992 x hi(b) in the even bins and 0.970 x hi(b) in bin 31, and in
every bin::

    N(b) * hi(b) >= S(b) * 2^16

With the capacity ``C`` held at offset 128::

    Sbelow(k) = S(0) + ... + S(k - 1)
    Nge(k)    = N(k) + ... + N(31)

The scan stops at the first k from 0 upwards with::

    S(0) * 2^16 + Nge(1) * hi(0) >= C * 2^16                for k = 0
    Sbelow(k) * 2^16 + Nge(k) * hi(k) >= C * 2^16           for k above 0

and the fair rate follows from the first of these rules that applies:

1. 0 if C = 0;
2. all ones if no k stops the scan (no congestion);
3. all ones if Nge(k) = 0;
4. 0 if Sbelow(k) >= C;
5. otherwise min(2^24 - 1, floor((C - Sbelow(k)) * 2^16 / Nge(k))).

The new set carries this fair rate, the window exponent and drop enable held
at offset 128, and applies from offset 512 of the current epoch.

The test at k asks whether a fair rate of hi(k) would pass C or more. The flows
below bin k then pass whole and each flow at or above it passes hi(k). A flow
of bin k or above offers at least lo(k), within a half-octave of hi(k), so the
histogram's resolution allows taking it at hi(k). Bin 0 has no lower edge,
though, and its flows can offer far less than hi(0). So at k = 0 they count
by their sum, which is what they pass at a fair rate of hi(0). Take 8,000 flows
of 0.0032 B/cycle (25.6 B/cycle in bin 0) and four of 24 B/cycle against
C = 40. Taken at hi(0), the slow flows alone would count as 46.9 B/cycle and
the scan would stop at k = 0 with a fair rate of 40 / 8,004 = 0.005 B/cycle.
Counted by their sum, they leave 14.4 B/cycle, and the scan goes on to bin 19
with a fair rate of 3.6 B/cycle, the max-min share.

When every flow counts once an epoch, a bin's count already covers its sum,
because its flows' rates are below hi(b), and the raise changes nothing. It
takes over when a slice's bin count saturates, and it absorbs the rounding of
``count_inc``. It can also raise a count by up to 0.8% in an even bin and 3%
in bin 31, when the flows sit at the top of the bin, so a scan can stop, and a
few descriptors are dropped, when the flows offer that much less than C. With
the raise, and C above 0, the rules give the following.

* Rules 3 and 4 never fire. At k = 0, Sbelow(0) = 0 is below C. The stop test
  then needs Nge(1) > 0 or S(0) > 0, and S(0) > 0 gives N(0) > 0 through the
  raise, so Nge(0) > 0. At k = 1, bin 0 did not stop the scan, so S(0) x 2^16
  + Nge(1) x hi(0) < C x 2^16. This gives Sbelow(1) < C, and the stop test at
  k = 1 then needs Nge(1) > 0. For k above 1, bin k - 1 did not stop the scan,
  so Sbelow(k - 1) x 2^16 + Nge(k - 1) x hi(k - 1) < C x 2^16. Because
  Nge(k - 1) x hi(k - 1) >= S(k - 1) x 2^16 + Nge(k) x hi(k - 1), this gives
  Sbelow(k) < C, and the stop test at k then needs Nge(k) > 0. The two rules
  stay in place as guards.
* Rule 2 fires only when the merged sum of all bins, the rate that the flows
  offered in the epoch, is below C, because the test at bin 31 covers
  Sbelow(31) + S(31).
* Rule 5 at k above 0 gives a fair rate at or above hi(k - 1) and at most
  hi(k), by the same inequalities. So the flows of bin 0 never stop the scan
  below the level that max-min gives them.
* The scan stops at k = 0 only when the flows would pass C or more with every
  flow held to hi(0), so the max-min share is at most hi(0) (0.0059 B/cycle).
  Rule 5 then gives floor(C x 2^16 / Nge(0)), the share as if every flow
  offered at least that much. It is at most hi(0), because the raise gives
  N(0) x hi(0) >= S(0) x 2^16, and it is 0 only when C is below one LSB of
  the rate for each flow of the table.

The clamp of ``S(b)`` acts only on a bin of 512 B/cycle or more, beyond the
296 B/cycle that four 800GbE ports can carry. Such a bin fills any capacity
alone, since its raised count gives N(b) x hi(b) >= (2^25 - 1) x 2^16 >=
C x 2^16, so the scan still stops at that bin or below it with rule 5, and the
statements above hold. Its ``Nsum`` is that of 512 B/cycle, though, so the
stopping bin and the fair rate can differ from those of the full sum.

Counters
~~~~~~~~

The top counts, per port, the descriptors accepted at the port and the drops
in its decision stream. Both counts are 32 bits, wrap, and restart at 0 after
a core reset.

Register block
~~~~~~~~~~~~~~

The AHB-Lite slave runs on ``hclk`` and holds the registers listed in
Interface. Everything it exchanges with the core crosses as a whole image
through a four-phase request and acknowledge with the data held, in four
channels:

.. list-table::
   :header-rows: 1

   * - Image
     - Direction
     - Sent
   * - Configuration (drop enable, window exponent, capacity)
     - ``hclk`` to ``clk``
     - after every write to CONTROL or CAPACITY, once after an AHB reset,
       and whenever the core becomes ready
   * - Status (counters, fair rate, epoch, configuration epoch)
     - ``clk`` to ``hclk``
     - again and again, one round after the other
   * - Flow-read request (sequence bit, port, index)
     - ``hclk`` to ``clk``
     - on a PROBE_INDEX write
   * - Flow-read result (sequence bit, entry)
     - ``clk`` to ``hclk``
     - when the slice returns the entry

The core keeps its own copy of the configuration, which the epoch scheduler
latches at offset 128. A flow-read request waits in the core until every slice
reports ``init_done``, and then goes to the slice of its port. The request
carries a sequence bit that its result must match, and a result left over
from before an AHB reset is not taken for a new read. The synchronizers and the
reset rules of these channels are in Clock-domain crossings.

Resets
------

``rst_n`` resets the core and ``hresetn`` the register block. Each is asserted
asynchronously and released through a two-flop reset synchronizer in its own
domain, and all other flops have a synchronous reset. The synchronized core
reset reaches the slices through two flops in the top and the slice's input
register. The enable of each clock gate includes its domain's reset, to clear
gated registers as well.

A synchronizer's output falls at any point of the cycle, since its flops are
cleared asynchronously. The registers behind the ports of each clock (the
spine in the core, the AHB-Lite slave in ``hclk``) therefore take their reset
through one more flop of that clock, whose output is timed against the clock,
so all outputs of a port clear on the same edge. The register that holds the
last value of a signal to detect its edge is reset together with that signal,
so that a reset never shows an edge that did not happen.

During a core reset alone the register block keeps answering and reports the
core not ready. During an AHB reset alone traffic goes on with the last
configuration. Interface gives what each reset does at the ports, and each
reset's minimum length.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Per lane
     - Per slice
     - Block
   * - Flow entries
     - 2,048
     - 4,096
     - 16,384
   * - ``fakeram_256x64`` macros (256 words of 64 bits)
     - 8
     - 16
     - 64
   * - FIFO entries
     - 8
     - 16
     - 64
   * - Histogram flops (2 banks x 32 bins x (29 + 36) bits)
     -
     - 4,160
     - 16,640
   * - Signals at the slice's spine edge, scan included
     -
     - 346
     - 1,384
   * - Cells (estimate)
     - 27,000
     - 72,000
     - 320,000

The slice's 72,000 cells are two lanes and 18,000 cells of shared logic
(input, FIFOs, histogram and decision merge). The top's own logic is about
32,000 cells (spine stages, water-filling table and divider, register block,
crossings and counters). These are estimates made before synthesis. The table
below sets them beside the sizes measured with ``LANES`` at 2, the top of its
range. Cells at synthesis are those of the netlist as written, SRAMs included,
and the top's count leaves the slices as black boxes. Placed cells are the
components of the placed DEF, so they include the scan flops, taps, end caps
and the buffers that repair added. The block's figure is four slices and the
top. All figures come from the clean ``make signoff`` of commit ``e2e885f``
(Closure sign-off on a fresh machine, in runs/).

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - At synthesis
     - Placed
   * - Slice
     - 72,000
     - 41,801
     - 49,910
   * - Top's own logic
     - 32,000
     - 16,851
     - 25,439
   * - Block
     - 320,000
     - 184,055
     - 225,079

The measured design is smaller than planned, by about 30% as placed. One lane
a slice would take it further from the estimate and could not sustain the
throughput below, so the difference is left as it is (Lanes per slice, in
runs/).

Margins
-------

Throughput
~~~~~~~~~~

A lane serves one slot in two cycles, and the slice's capacity is one
descriptor per cycle, 1,349.5 million per second at 741 ps. 800GbE at minimum
frames (64 bytes plus 20 bytes of preamble and gap) needs 1,190 million per
second. Under uniform hashing a stream offered at one per cycle cannot reach
the capacity, because the lanes cannot borrow each other's slots. When the
head descriptor's FIFO is full, the blocking input stops the other lane's
descriptors too.

We model the slice as two FIFOs of depth D, a saturated source behind the
blocking input register, a lane chosen at random for each descriptor, and lane
0 and lane 1 popping in alternate cycles. The Markov chain of the two fill
levels, the head's lane and the phase is solved exactly, and a cycle-by-cycle
simulation adds the ager, which takes a descriptor slot when it has had no
slot for 63 slots. The figures come from ``tests/cases/slice_throughput.py``
(seed 1, 2,000,000 cycles for the simulated rows, and 50 runs of 20,000 cycles
for the lowest of four slices).

.. list-table::
   :header-rows: 1

   * - Model
     - Per cycle
     - Million per second
   * - Chain, D = 4
     - 0.8889
     - 1,199.6
   * - Chain, D = 8
     - 0.9412
     - 1,270.1
   * - Chain, D = 16
     - 0.9697
     - 1,308.6
   * - Simulation, D = 8, with the ager
     - 0.9296
     - 1,254.5
   * - Lowest of four slices, D = 8, with the ager, worst of 50 runs
     - 0.9214
     - 1,243.5

The chain gives 2D / (2D + 1) at each depth we solved. Under
saturation the lanes are busy for 94% of their slots and busy runs of 63 slots
are common. The ager forces 0.94% of all slots, which costs 1.2% of the
throughput. At depth 8 the slice keeps 4.5% above the 1,190 million per second
that the specification requires, in the worst of the 50 short runs. Depth 4
would leave no margin. The testbench's workload run measures the same figure on
the RTL.

Latency
~~~~~~~

From the acceptance cycle at the port to the cycle in which
``p<n>_dec_valid`` is high, a descriptor that finds its lane's FIFO empty takes
29 or 30 cycles, depending on its lane's phase, against the limit of 40.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - Top input stage and slice-side skid stage
     - 2
   * - Slice input register and FIFO write, wait for the lane's phase
     - 2 or 3
   * - Lane, from ``head_pop`` to its decision output (Lane pipeline)
     - 22
   * - Slice decision register
     - 1
   * - Spine register and south output register
     - 2
   * - Total
     - 29 or 30

Under load each slot ahead of the descriptor in its lane adds two cycles.
Ahead of a stamped descriptor there can be at most 12 descriptors of its lane
(one more in the north skid stage, two in the slice-side skid stage, one in the
slice's input register and eight in the FIFO), one forced ager slot and one
flow read. That is 14 slots, or 28 cycles, and a descriptor reaches its
histogram stage and its decision register less than 28 + 28 = 56 cycles after
its stamp. The epoch schedule needs 64 (requests at offset 128 for an epoch
that closed at offset 0, and promotion at ``par_stamp`` + 65).

Ager bound
~~~~~~~~~~

The ager gets at least one slot in 64 slots of its lane, that is one in 128
cycles. It walks 2,048 entries, and visits each of them at least once in
2,048 x 128 = 2^18 cycles. Take an entry whose true age is below 2^19
at one visit. At the next visit it is below 2^19 + 2^18, and the first visit at
which its age is 2^19 or more clears it. Its true age therefore stays below
3 x 2^18 = 786,432 cycles while it is valid, which leaves 2^18 cycles of
margin below the 2^20 wrap. Because the true age stays below 2^20, the
``mod 2^20`` in the elapsed time and in the ager's compare is exact. The few
tens of cycles between a descriptor's stamp and its write-back, and the delay
of ``time_stamp`` to the slices, are small against that margin.

Histogram bounds
~~~~~~~~~~~~~~~~

A slice accepts at most one descriptor per cycle, and each is stamped in one
epoch, which gives a bank at most 1,024 descriptors. Each adds to one bin only.

The count increment is largest for the lowest rate'. For an entry that is kept,
elapsed is below 2^20 (Ager bound) and W is at most 2^18, and the old rate can
only add to rate', so rate' is at least c, which is about L x 2^16 /
(elapsed + W) rounded to nearest, and ``count_inc`` is about L x 2^22 /
max(rate', 1). The worst case is a rate' that rounds down to 1 from just below
1.5, with L near 1.5 x (elapsed + W) / 2^16, which gives about 1.5 x
(2^20 + 2^18) x 2^6 = 1.875 x 2^26. We evaluated the formulas above for every
k from 8 to 18, every L from 1 to 2^17 - 1 and the lowest q over every elapsed
time below 2^20, with an old rate of 0, and took for each the largest
R2 x 2^lz2 at or above that rate' (model self-test). The largest increment is
125,829,120 (1.875 x 2^26, at L = 30 and k = 18, where rate' = 1), below the
clamp of 2^27 - 1 = 134,217,727, so the clamp never acts.

A bin gains at most 1,024 increments in an epoch, and its 29-bit count
saturates at 2^29 - 1 (8,192 flows). That takes more flows counted in one bin
and epoch of one slice than twice the 4,096 flows that its table holds, but a
few slow flows that send in the same epoch reach it: five descriptors at the
largest increment (1,920 flows each) saturate a bin. The raise
in Water-filling then keeps the merged count up with the sum. The 16 fraction
bits are needed for fast flows of small frames. A flow of 32 B/cycle in 64-byte
frames adds 1/512 of a flow per descriptor, which is 128 LSBs at 16 fraction
bits but half an LSB at 8, and would truncate to nothing.

The counted part of N(b) is at most 4 x (2^29 - 1), below 2^31, and ``Nsum``
is below 2^25 x 2^8 = 2^33 because m(b) <= 64 and t(b) >= 8. So N(b) needs 33
bits, and Nge(k), at most 32 of them, needs 38 bits, as does the divider's
denominator.

The sum increment is below 2^17 x 2^6 = 2^23, and a slice's bins together stay
below 2^10 x 2^23 = 2^33 in an epoch, and no bin of 36 bits saturates. The
merged S(b) is clamped at 2^25 - 1 (Water-filling).

As an example, take one flow of 64-byte frames offered back to back on each of
the four ports, with a capacity of 64 B/cycle. A lane busy with one flow takes a
descriptor every two cycles and gives the ager one slot in 64, so each port has
504 descriptors taken in an epoch, and the fair share is 64 / 4 = 16 B/cycle.
Each descriptor has ``sum_inc`` = 64 x 64 = 4,096, and each slice reports a
sum of 2,064,384 (31.5 B/cycle). With exact arithmetic rate' is 31.5, which has
its leading one at bit 20 and bit 19 set, and lies in bin 25. ``count_inc`` is
then 130 and each slice reports 504 x 130 = 65,520 (0.9998 flows). The merged
sum is S(25) = 8,257,536 (126 B/cycle). Bin 25 is odd with t = 21, so
Nsum(25) = 8,257,536 / 32 = 258,048 (3.94 flows), below the counted 262,080,
and N(25) = 262,080 (3.999 flows). All other bins are empty. The scan runs as
follows.

.. list-table::
   :header-rows: 1

   * - k
     - hi(k) (B/cycle)
     - Sbelow(k)
     - Nge(k) (flows)
     - Left side of the stop test (B/cycle)
     - Stops
   * - 0
     - 0.0059
     - 0
     - 3.999
     - 0.023
     - no
   * - 16
     - 1.5
     - 0
     - 3.999
     - 5.999
     - no
   * - 20
     - 6
     - 0
     - 3.999
     - 23.99
     - no
   * - 22
     - 12
     - 0
     - 3.999
     - 47.99
     - no
   * - 23
     - 16
     - 0
     - 3.999
     - 63.98
     - no
   * - 24
     - 24
     - 0
     - 3.999
     - 95.98
     - yes

At k = 0 the left side is S(0) + Nge(1) x hi(0), with bin 0 empty. The scan
stops at k = 24 with Nge = 3.999 flows, and rule 5 gives
floor(64 x 2^32 / 262,080) = 1,048,832 (16.004 B/cycle). Each flow is then
above the fair rate, the ratio is 0.508, and about half its descriptors are
dropped, which leaves about 16 B/cycle per port and 64 in all.

Evaluated with the formulas above from an empty entry at k = 16, with 62 gaps
of 2 cycles and one of 4 in every 128 cycles, the rate update climbs slowly
at the end, by about one LSB every 63 descriptors, and settles after about
540,000 descriptors between rate' = 31.4047 (2,058,140) and 31.4057
(2,058,202), not 31.5, wherever the gap of 4 falls in the 128 cycles.
Rounding leaves a dead band of half an LSB per update, which the window turns
into W / (2 x gap) LSBs of rate (0.25 B/cycle here), and a rate that climbs
from 0 stops near its lower edge. The flow still sits in bin 25 with
``count_inc`` = 130, so the table, the scan and the fair rate are as above,
and the ratio is 1,048,832 / 2,058,140 = 0.510.

Slow flows are the other case to check. Take 140 flows on each port, each
sending one 1,500-byte descriptor every 12,288 cycles at its own random phase
(0.122 B/cycle each, 68.4 B/cycle in all), with k = 8 and C = 60 B/cycle. About
47 of the 560 flows send in each epoch, and each of their descriptors counts
12.0 flows in bin 9, so the merged table holds about 560 flows and 68 B/cycle
there. The scan stops at bin 9 (upper edge 0.125) with a fair rate near the
max-min share of 60 / 560 = 0.107. In an epoch in which fewer flows send, the
merged sum can stay below C, and rule 2 then gives all ones for that one set.
The model self-test runs such populations with every flow on its own index,
after three gaps to settle, and gives the figures below (median of the sets
that are not all ones, bytes passed over the measured epochs).

.. list-table::
   :header-rows: 1

   * - Population
     - k
     - C (B/cycle)
     - Sets
     - Fair rate (B/cycle)
     - Share
     - Passed of offered (B/cycle)
   * - 560 flows, one descriptor every 12,288 cycles
     - 8
     - 60
     - 12, of which 3 all ones
     - 0.083 to 0.114, median 0.106
     - 0.107
     - 60.9 of 69.4
   * - the same and one flow of 1,536 bytes every 64 cycles
     - 8
     - 60
     - 12
     - 0.091 to 0.119 in 11 sets, 2.87 in one, median 0.111
     - 0.107
     - 60.5 of 92.0
   * - 4,000 flows, one descriptor every 20,480 cycles
     - 12
     - 148
     - 20
     - 0.033 to 0.046, median 0.037
     - 0.037
     - 144.3 of 293.1
   * - 8,000 flows of 64 bytes every 20,000 cycles, and on each port one flow of
       1,536 bytes every 64 cycles
     - 8
     - 40
     - 20
     - 3.13 to 4.09, median 3.58
     - 3.6
     - 39.0 of 121.6

The one set of 2.87 comes from an epoch in which the slow flows offered less
than C, so the fast flow got the rest of the capacity. The last population is
the one of Water-filling, whose slow flows all sit in bin 0. About 410 of their
descriptors fall in an epoch, with a spread of about 20 from the random phases,
so the slow flows' sum and with it the fast flows' share (C - S(0)) / 4 move
from epoch to epoch. Each set lies within 5% of the share of the epoch whose
histogram made it.

Saturation
~~~~~~~~~~

The following cases reach the saturation rules.

* A new flow with length 65,536 at W = 2^8 gets q = 1.0 and
  c = 65,536 x 2^16 >> 8 = 2^24, which saturates to 2^24 - 1 (255.99998).
  Its rate' has the leading one at bit 23 and bit 22 set, which is bin 31.
  Without saturation it would wrap to 0, escape the drop test and count in
  bin 0.
* Back-to-back 9,000-byte descriptors of one flow at W = 2^8 (elapsed 1) give
  rates of 35.2, 70.0, 104.8, 139.4, 173.9, 208.2 and 242.4 B/cycle. The
  eighth would be 276.5 and saturates to 255.99998, as do all after it.
* A capacity of 256 B/cycle with one flow at 200 B/cycle (bin 31) does not stop
  the scan, because hi(31) x 1 = 255.99998 is below 256. Its sum needs
  Nsum(31) = 52,800 (0.81 flows), less than its count. Rule 2 gives the
  all-ones fair rate and nothing is dropped.
* Rule 5 never reaches its saturation. The stop condition gives
  (C - Sbelow(k)) x 2^16 <= Nge(k) x hi(k) for k above 0, and so does the
  raise of N(0) for k = 0 (Water-filling). The quotient is then at most hi(k),
  and the ``min`` is only a guard. The quotient therefore always fits the
  24-bit rate format.
* An empty table, as in the first epoch after a reset, gives all ones when the
  capacity is above 0 (rule 2), and 0 when it is 0 (rule 1), and 0 / 0 is not
  divided.

Reciprocal error
~~~~~~~~~~~~~~~~

We evaluated the formulas above in full and compared ``R`` with 2^33 / m
for all 2^16 mantissas. The chord alone lies above the curve, but the floors in
``A(j)`` and in the interpolation pull it down again. The result lies between
0.92 x 2^-16 below and 1.34 x 2^-16 above the true value, relative (between
-0.96 and +2.60 LSBs of ``R``). The term ``p`` inherits this relative error plus one LSB (2^-24) of
truncation, so ``q`` is never above 1.0 and is off by less than 1.4 x 2^-16 of
1 - q. The drop ratio inherits the same relative error and one LSB of
truncation, which leaves the drop probability off by less than 3 x 2^-16.

Note that the 16 fraction bits of the stored rate still limit the estimate at
long windows with short gaps. The rounded update has a dead band of
W / (2 x gap) LSBs around the true rate (2^-16 B/cycle each), so a flow of
64-byte frames with a gap of 1 cycle at k = 18 settles anywhere within 2 B/cycle
of 64. At the reset value k = 16 and a gap of 2 the band is 0.25 B/cycle. The
model follows the same arithmetic.
