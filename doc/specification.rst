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
counters and the AHB-Lite registers.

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
     - valid, drop, tag (15 bits, the descriptor's own); no backpressure
   * - Stamp
     - 20-bit count of ``clk`` cycles; the epoch number is ``stamp[19:10]``
       and the epoch offset ``stamp[9:0]``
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
Every division and every right shift truncates toward zero.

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
-----------

A descriptor with stamp ``s``, length ``L`` and flow tag ``t`` reads the entry
at its index, as left by every earlier descriptor of that index (forwarding
makes the pipeline behave exactly as if descriptors ran one at a time in lane
order). The entry is a new flow when its valid bit is clear or its flow tag
differs from ``t``. For a new flow the old rate, the drop count and the
elapsed time count as 0. Otherwise::

    elapsed = (s - entry.stamp) mod 2^20

With the window exponent ``k`` of the parameter set in force at ``s``::

    d1    = elapsed + 2^k                        (21 bits)
    q     = recip(d1) >> (24 - k - lz(d1))        (17 bits, 16 fraction bits, at most 1.0)
    c     = min(2^24 - 1, (L * q) >> k)
    rate' = min(2^24 - 1, ((rate * q) >> 16) + c)

Here ``q`` = W / (elapsed + W), and ``rate'`` = (rate x W + L) / (elapsed + W)
in the rate format. A new flow gets ``q`` = 1.0 exactly and ``rate'`` = L / W.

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
chord lies above the curve, so R overestimates 2^17 / (m / 2^16) by at most
about 2^-16 of its value. The unit returns ``R`` and ``lz(x)``.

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
---------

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

    sum_inc   = L << 6                                     (23 bits; L / 1024 in rate units)
    count_inc = min(2^19, floor(L * R2 * 2^lz2 / 2^18))     (20 bits; L / (1024 x rate'), at most 8.0)

Over an epoch a flow of rate r then adds about r to its bin's sum and about 1
to its count, whatever its packet rate. The clamp at 8.0 flows bounds the
weight of a flow that sends less than one packet every eight epochs. Both bin
fields add with saturation.

There are two banks of 32 bins, chosen by ``s[10]`` (the parity of the
descriptor's own epoch). When the slice sees ``hist_req``, it streams the
completed bank (the one whose parity differs from ``time_stamp[10]``) as 32
beats on ``hist_valid``, ``hist_count`` and ``hist_sum``, bin 0 first, one beat
per cycle, and clears each bin as it sends it.

Parameter sets
--------------

A parameter set holds the fair rate, the window exponent, the drop enable and
the stamp from which it applies. The top sends one set per epoch with
``par_valid``. The slice keeps the current set and the next one. A descriptor
uses the next set when one is held and ``(s - par_stamp) mod 2^20 < 2^19``, and
the current set otherwise. The next set becomes the current one once
``(time_stamp - par_stamp) mod 2^20`` lies in [64, 2^19). After a core reset
the current set is a fair rate of all ones, k = 16 and dropping disabled, and
no next set is held.

Ageing
------

Each lane has an ager that walks its 2,048 entries in order (bank-major:
bank 0 rows 0 to 255, then bank 1, and so on). It takes every idle issue slot,
and takes a slot by force when it has had none in the last 63 slots, so it
visits every entry within 2^18 cycles. An ager slot reads the entry through
forwarding like a descriptor and writes it back unchanged, except that it
clears the valid bit when ``(time_stamp - entry.stamp) mod 2^20 >= 2^19``. So
no entry reaches a true age of 2^20, and a returning flow finds its true
elapsed time or starts as a new flow. ``time_stamp`` is the top's timestamp
counter, delivered to every slice with the same delay, so ageing works while a
port is silent.

Flow read
---------

A flow read (probe) names a lane, bank and row by a 12-bit index in the layout
of the hash fold. It takes one issue slot of its lane within four slots of its
arrival, passes through forwarding without writing, and returns the 64-bit
entry on ``probe_rvalid`` and ``probe_rdata``. It does not advance the LFSR.

Initialization
--------------

After a core reset each slice writes zero to every row of every bank (256
cycles, all banks in parallel) and then raises ``init_done``. ``desc_ready``
stays low until then.

Water-filling
-------------

At epoch offset 128 the top raises ``hist_req`` to all four slices on the same
cycle. The four streams are added bin by bin into a table of merged counts
``N(b)`` (31 bits) and sums ``S(b)`` (38 bits). With the capacity ``C`` held
at offset 128::

    Sbelow(k) = S(0) + ... + S(k - 1)
    Nge(k)    = N(k) + ... + N(31)

The scan stops at the first k from 0 upwards with::

    Sbelow(k) * 2^16 + Nge(k) * hi(k) >= C * 2^16

and the fair rate is, in this order of rules:

1. 0 if C = 0;
2. all ones if no k stops the scan (no congestion);
3. all ones if Nge(k) = 0;
4. 0 if Sbelow(k) >= C;
5. otherwise min(2^24 - 1, floor((C - Sbelow(k)) * 2^16 / Nge(k))).

The new set carries this fair rate, the window exponent and drop enable held
at offset 128, and applies from offset 512 of the current epoch.
