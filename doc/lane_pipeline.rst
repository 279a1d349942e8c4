Lane pipeline
=============

A lane (``fre_lane``) keeps 2,048 flow entries in eight single-port banks
(``fre_sram_256x64``) and runs one slot every second cycle: an ager slot, a
flow read (probe) or a descriptor. Each slot reads its entry, passes through a
fixed pipeline and writes the entry back 23 cycles after the read. The slice
drives ``slot`` high in every second cycle, and the two lanes of a slice get
opposite phases. The pipeline never stalls, so every stage sits at a fixed
offset from issue, and a descriptor's result is exactly what the Sardonyx-FRE
specification (Rate update) gives for the lane's slots run one at a time in
issue order.

Offsets count cycles. Offset 0 (issue) is the cycle at whose closing edge the
SRAM registers the read. A register "of offset n" is loaded at the end of
cycle n, so its value is seen in cycle n + 1. The slot is chosen in offset -1,
the cycle in which ``slot`` is high. Since slots are two cycles apart, a
register that only its own slot loads also holds its value through offset
n + 2, and several taps below read it there.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Offset
     - Work
   * - -1
     - Slot choice, ``head_pop`` or ``probe_taken``, issue register, SRAM
       command register (bank enables, row, write enable)
   * - 0
     - SRAM read at the end of the cycle. The issued index is compared with
       the eleven older slots of the in-flight table.
   * - 1
     - Bank mux straight into the read register
   * - 2
     - Forwarding of valid bit, flow tag and stamp (distances 1 to 11) and of
       the rate (distances 6 to 11). Tag compare and elapsed time.
   * - 3
     - elapsed + 2^k into the reciprocal (first use). The ager's age test.
   * - 4 to 6
     - Reciprocal: normalize, chord and slope products, interpolation
   * - 7
     - elapsed x R1 as three partial products
   * - 8
     - Sum of the partial products
   * - 9
     - p = (elapsed x R1) >> (16 - lz), or 0 for ager and probe slots
   * - 10
     - L x p as three partial products
   * - 11
     - c = min(2^24 - 1, (L x 2^24 - L x p + 2^(k + 7)) >> (k + 8)), or 0
       for ager and probe slots. Rate forwarding for distances 2 to 5.
   * - 12
     - Multiply-add, first half: rate x p as four partial products, with the
       rate of distance 1 taken from the loop register
   * - 13
     - Multiply-add, second half: rate' into the loop register
   * - 14
     - rate' into the reciprocal (second use), where a rate' of 0 is taken
       as 1. rate' against the fair rate, and the histogram bin.
   * - 15 to 17
     - Reciprocal
   * - 18
     - fair rate x R2 and L x R2, each as three partial products
   * - 19
     - ratio and count weight, each saturated. The LFSR advances 16 steps.
   * - 20
     - Drop test into the decision and histogram registers
   * - 21
     - ``dec_*`` and ``hist_*`` are high
   * - 22
     - Drop count forwarding (all distances) and update, write command and
       write data registers, flow-read result register
   * - 23
     - SRAM write at the end of the cycle, ``probe_rvalid`` is high

Reads load the command register at the end of offset -1 and writes at the end
of offset 22. Both offsets recur every two cycles with opposite parity, so
each bank sees reads and writes in alternate cycles and the command register
never gets both in one cycle. During the 256 cycles after reset the command
register writes zero to one row of all eight banks at once, and ``init_done``
rises with the last of them.

Issue
-----

In each cycle with ``slot`` high and ``init_done`` set the lane takes, in
this order:

1. an ager slot, when the last 63 slots all went elsewhere,
2. the probe, when ``probe_valid`` is high (``probe_taken`` pulses),
3. the FIFO head, when ``head_valid`` is high (``head_pop`` pulses),
4. an ager slot otherwise.

``head_pop`` and ``probe_taken`` are combinational in the slot cycle and
depend on ``head_valid`` and ``probe_valid`` in that cycle, so neither valid
may depend on them. The head fields and ``head_params`` are sampled in that
cycle. An ager slot samples ``time_stamp`` in its slot cycle for the age test.
Before ``init_done`` no slot issues. Every slot is taken by something once
``init_done`` is set, so under saturated traffic the ager gets exactly one
slot in 64 and walks all 2,048 entries in 2^18 cycles.

Forwarding
----------

An older writer (descriptor or ager slot) writes its entry at the end of its
offset 23. A slot issued d slots later reads at the end of offset 23 - 2d of
the older one, so for d from 1 to 11 it reads the entry from before that
write. The in-flight table (``fre_inflight``) therefore holds the kind and
index of the eleven slots before the newest (``DEPTH`` in ``fre_lane_pkg``),
in a shift register that moves with ``slot``. Its entry j holds the slot
issued j slots ago, at offsets 2j and 2j + 1, and it also gives every stage
the kind of slot it holds. In offset 0 the lane finds the youngest older
writer of the same index and keeps its distance. Probes write nothing, so they
never match.

The distance selects each field of the older writer at a fixed stage, where
that field is already final and still held in the older slot's pipeline. In
cycle x of the younger slot, the older one at distance d is in its own
offset x + 2d.

.. list-table::
   :header-rows: 1

   * - Field
     - Selected in offset
     - Distances
     - Taken from the older slot at offset
   * - valid, flow tag, stamp
     - 2
     - 1 to 11
     - 4 to 24 (header chain, then the write data register)
   * - rate
     - 2
     - 6 to 11
     - 14 to 24 (rate history, then the write data register)
   * - rate
     - 11
     - 2 to 5
     - 15, 17, 19, 21 (rate history)
   * - rate
     - 12
     - 1
     - 14 (loop register)
   * - drop count
     - 22
     - 1
     - 24 (write data register)
   * - drop count
     - 22
     - 2 to 11
     - 26 to 44 (written drop counts, kept for ten more slots)

The valid bit and flow tag are the ones the older slot will write: a
descriptor's own tag with valid set, or for an ager slot the forwarded entry
with valid cleared when it aged out. The ager's age test sits in offset 3, one
cycle after the header register of offset 2 is loaded, so a younger slot at
distance 1 takes the valid bit through the age flag (``header_aged``) and all
later distances take it from the header chain, which is loaded from the same
signal. The tag compare in offset 2 comes after this selection, so two flows
on one index behave as if run one at a time. A new flow forwards nothing: its
rate, drop count and elapsed time are set to 0 in offset 2 and its distance is
cleared.

For example, take two descriptors of one flow in consecutive slots (d = 1),
the older one issued in cycle t. Its rate' is loaded into the loop register at
the end of cycle t + 13. The younger one, issued in cycle t + 2, reaches the
first half of the multiply-add in cycle t + 14 and takes rate' straight from
that register. Its stamp and tag came from the older slot's header chain in
cycle t + 4, and its drop count will come from the older slot's write data
register in cycle t + 24.

Multiply-add loop
-----------------

The window factor is q = 2^24 - p with 24 fraction bits, where
p = (elapsed x R1) >> (16 - lz) comes from the first reciprocal. We never form
q itself. Both products with it are taken as a shift minus a product with p,
so L x q = L x 2^24 - L x p and rate x q = rate x 2^24 - rate x p. A new flow
has an elapsed time of 0 and gets p = 0, which is q = 1.0 exactly. Ager and
probe slots get p = 0 and c = 0, and then rate' = (rate x 2^24 + 2^23) >> 24,
which is rate again. Each of the three products (elapsed x R1, L x p and
rate x p) is split into partial products in one stage and summed in the next.

``fre_rate_update`` computes rate' = min(2^24 - 1, ((rate x q + 2^23) >> 24) + c)
in offsets 12 and 13. The loop is two cycles long, which is the issue
interval, so back-to-back descriptors of one flow run at full rate. The first
half holds the 2:1 forwarding mux and rate x p as four partial products of six
bits of p each. Its loop register is a copy of ``history[0]`` that drives only
this mux, because the other copy also feeds the second reciprocal, the bin, the
history and two forwarding muxes. The second half adds (rate + c) x 2^24, the
rounding term 2^23 and the four partial products with their signs in one sum,
keeps bits 48 to 24 and saturates.

Reciprocal
----------

``fre_recip`` is shared by both uses and has four registers: input,
normalize, chord and slope products, and interpolation. A value presented in
cycle n gives R and lz in cycle n + 4. Its chord and slope tables come from
constant functions of the Reciprocal section of the specification. The first
use loads the input register at the end of offset 3 and the second at the end
of offset 14. In any one cycle all slots in flight sit at offsets of one
parity, so the two uses never meet in a stage. The second use reads rate'
from the loop register in offset 14, one cycle after it was loaded. Any
stages added between the two uses must come in pairs to keep the parities
apart, and the two stages for p are what moved the second use from offset 12
to 14.

Outputs
-------

.. list-table::
   :header-rows: 1

   * - Output
     - Leaves
     - Notes
   * - ``dec_valid``, ``dec_drop``, ``dec_tag``
     - register of offset 20, high in offset 21
     - descriptors only; zero outside the valid cycle
   * - ``hist_valid``, ``hist_bank``, ``hist_bin``, ``hist_count_inc``,
       ``hist_sum_inc``
     - register of offset 20, high in offset 21
     - descriptors only; zero outside the valid cycle; ``hist_bank`` is the
       descriptor's ``stamp[10]``
   * - ``probe_rvalid``, ``probe_rdata``
     - register of offset 22, high in offset 23
     - the entry after forwarding, as an ager slot would write it without the
       age test
   * - ``init_done``
     - flop
     - rises at the 256th clock edge at which ``rst_n`` is high

Because the decision and histogram outputs are zero outside their valid
cycle and the lanes run on opposite phases, the slice can merge its two lanes
with an OR.

Latency from the FIFO head to the lane's decision output is 22 cycles: when
``head_pop`` is high in cycle t, ``dec_valid`` is high in cycle t + 22. A flow
read returns 24 cycles after the cycle in which ``probe_taken`` is high.

Timing and size
---------------

No stage holds more than one multiplier of up to 24 x 6 bits per partial
product, or one multi-operand sum with a shift and a saturation. The SRAM
output passes only the bank mux before the read register, and every macro
input comes from a flop of the command or write data register.

The lane alone was synthesized at the slow corner (22 ps setup uncertainty,
5% late derate, LVT, RVT and SLVT cells, the flow's cell restrictions and
register policy, medium effort), both at 741 ps and at 681 ps to see the
margin. The figures are the synthesis estimate of wires and clock tree
(run ``lane2``).

.. list-table::
   :header-rows: 1

   * - RTL
     - Period
     - Result
     - Cells
     - Registers
   * - 20-cycle lane, 16-bit window factor
     - 741 ps
     - met, 1 ps to spare
     - 11,962
     - 2,218
   * - 20-cycle lane, 16-bit window factor
     - 681 ps
     - met, 1 ps to spare
     - 12,329
     - 2,218
   * - 22-cycle lane
     - 741 ps
     - met, 2 ps to spare
     - 15,839
     - 2,843
   * - 22-cycle lane
     - 681 ps
     - met, 6 ps to spare
     - 16,464
     - 2,843

At 681 ps the worst stages are the first half of the multiply-add
(offset 12), fair rate x R2 (offset 18), elapsed x R1 (offset 7) and the sum
for c (offset 11), all within 1 ps of each other. Without the flow's cell
restrictions (small xp and x1p cells allowed) the synthesis misses 741 ps by
53 ps on elapsed x R1. The single command and write data registers drive all
eight macros, which leaves the buffering of those nets to placement. None of
this was placed, and the SRAM view is typical only, so these are estimates.

Verification
------------

The unit tests in ``tests/unit/lane`` check the reciprocal against its
definition for all 2^24 inputs, and run the lane against a model that takes
its slots one at a time in issue order. The lane test drives bursts of one
flow at every distance from 1 to 11, flows that share an index with other
tags, probes into entries in flight, forced and idle ager slots next to
descriptors of the same index, stamps that jump by up to 2^19 so that the ager
clears entries, and saturating rates. It checks every decision, histogram
update and probe result at its cycle, the slot choice in every slot, zero
outputs outside valid cycles, and ends by reading all 2,048 entries. It fails
if any forwarding distance or any of these cases was never reached. Every run
also checks the SRAM's write commands after initialization: exactly one for
each descriptor and ager slot, to its own index 24 cycles after the slot
choice, and none for a probe. A probe that wrote back the entry it read would
change no port, so only this check can see it.

Before the first input after a reset has passed, the reciprocal's output is
the reset value of its result stage, so no use may depend on it. In those four
cycles only an ager or probe slot in offset 7 can read it, and that slot's
elapsed time is still 0. ``make mutant-properties`` proves, for every input
sequence under the slice's issue phase and any SRAM data, that until the first
result is out the lane has an elapsed time of 0 in offset 6 and no descriptor
in offset 18
(``tests/formal/fre_recip_check.sv``). That proof closes the mutant survivor
that loads the chord and result stages in every cycle. The main testbench
cannot hold the same check, since sign-off's design check refuses a bench that
reaches inside the design.

The window run (``make window``) builds one flow per case at k = 8 with a
length of 128 bytes and a stamp gap g, then runs it at k = 17 or 18 with 64
bytes for 4 x 2^k / g descriptors. It fails if the rate rises at any step or
does not end within 5% of 64 / g B/cycle. The rates end at the upper edge of
the rounding dead band.

.. list-table::
   :header-rows: 1

   * - k
     - Gap (cycles)
     - Start (B/cycle)
     - End (B/cycle)
     - L / gap
   * - 17
     - 1
     - 127.994
     - 65.086
     - 64
   * - 17
     - 2
     - 64.000
     - 32.678
     - 32
   * - 17
     - 3
     - 42.665
     - 21.755
     - 21.333
   * - 17
     - 4
     - 32.000
     - 16.305
     - 16
   * - 18
     - 1
     - 127.994
     - 66.000
     - 64
   * - 18
     - 2
     - 64.000
     - 33.000
     - 32
   * - 18
     - 3
     - 42.665
     - 22.000
     - 21.333
   * - 18
     - 4
     - 32.000
     - 16.565
     - 16

With the earlier window factor (q = W / d1 in 16 fraction bits) the same run
fails at k = 17 and a gap of 1 at its first step, where q is 1.0 and the rate
climbs instead of falling.

The probe run (``make probes``) builds a flow with a drop count of 1 to 6,
issues a new flow of another index in the slot just before a probe of the
flow's index, and follows the probe with a second probe or a descriptor of the
same index at every distance from 1 to 11. A probe writes nothing, so the
second slot must forward from the flow's last real writer.

The boundary run (``make boundary``) starts every descriptor as a new flow at
k = 16, so rate' equals its length, and takes lengths from 2^16 to 2^17 so that
every ratio can be reached. Its fair rate puts the threshold exactly on the
lane's next random value or one above it, so a ratio that is one LSB off
changes the decision.
