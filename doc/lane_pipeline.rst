Lane pipeline
=============

A lane (``fre_lane``) keeps 2,048 flow entries in eight single-port banks
(``fre_sram_256x64``) and runs one slot every second cycle: an ager slot, a
flow read (probe) or a descriptor. Each slot reads its entry, passes through a
fixed pipeline and writes the entry back 21 cycles after the read. The slice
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
       the ten older slots of the in-flight table.
   * - 1
     - Bank mux straight into the read register
   * - 2
     - Forwarding of valid bit, flow tag and stamp (distances 1 to 10) and of
       the rate (distances 5 to 10). Tag compare, elapsed time, the ager's age
       test.
   * - 3
     - elapsed + 2^k into the reciprocal (first use)
   * - 4 to 6
     - Reciprocal: normalize, chord and slope products, interpolation
   * - 7
     - q = R >> (24 - k - lz), or 1.0 for ager and probe slots
   * - 8
     - L x q, and rate forwarding for distances 2 to 4
   * - 9
     - Multiply-add, first half: rate x q as two partial products, with the
       rate of distance 1 taken from the loop register. c = min(2^24 - 1,
       (L x q) >> k), or 0 for ager and probe slots.
   * - 10
     - Multiply-add, second half: rate' into the loop register
   * - 11
     - rate' against the fair rate, and the histogram bin
   * - 12
     - rate' into the reciprocal (second use); a rate' of 0 is taken as 1
   * - 13 to 15
     - Reciprocal
   * - 16
     - fair rate x R2 and L x R2
   * - 17
     - ratio and count weight, each saturated. The LFSR advances 16 steps.
   * - 18
     - Drop test into the decision and histogram registers
   * - 19
     - ``dec_*`` and ``hist_*`` are high
   * - 20
     - Drop count forwarding (all distances) and update, write command and
       write data registers, flow-read result register
   * - 21
     - SRAM write at the end of the cycle, ``probe_rvalid`` is high

Reads load the command register at the end of offset -1 and writes at the end
of offset 20. Both offsets recur every two cycles with opposite parity, so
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
offset 21. A slot issued d slots later reads at the end of offset 21 - 2d of
the older one, so for d from 1 to 10 it reads the entry from before that
write. The in-flight table (``fre_inflight``) therefore holds the kind and
index of the ten slots before the newest, in a shift register that moves with
``slot``. Its entry j holds the slot issued j slots ago, at offsets 2j and
2j + 1, and it also gives every stage the kind of slot it holds. In offset 0
the lane finds the youngest older writer of the same index and keeps its
distance. Probes write nothing, so they never match.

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
     - 1 to 10
     - 4 to 22 (header chain, then the write data register)
   * - rate
     - 2
     - 5 to 10
     - 12 to 22 (rate history, then the write data register)
   * - rate
     - 8
     - 2 to 4
     - 12, 14, 16 (rate history)
   * - rate
     - 9
     - 1
     - 11 (loop register)
   * - drop count
     - 20
     - 1
     - 22 (write data register)
   * - drop count
     - 20
     - 2 to 10
     - 24 to 40 (written drop counts, kept for nine more slots)

The valid bit and flow tag are the ones the older slot will write: a
descriptor's own tag with valid set, or for an ager slot the forwarded entry
with valid cleared when it aged out. The tag compare in offset 2 comes after
this selection, so two flows on one index behave as if run one at a time. A
new flow forwards nothing: its rate, drop count and elapsed time are set to 0
in offset 2 and its distance is cleared.

For example, take two descriptors of one flow in consecutive slots (d = 1),
the older one issued in cycle t. Its rate' is loaded into the loop register at
the end of cycle t + 10. The younger one, issued in cycle t + 2, reaches the
first half of the multiply-add in cycle t + 11 and takes rate' straight from
that register. Its stamp and tag came from the older slot's header chain in
cycle t + 4, and its drop count will come from the older slot's write data
register in cycle t + 22.

Multiply-add loop
-----------------

``fre_rate_update`` computes rate' = min(2^24 - 1, ((rate x q) >> 16) + c) in
offsets 9 and 10. The loop is two cycles long, which is the issue interval, so
back-to-back descriptors of one flow run at full rate. The first half holds
the 2:1 forwarding mux and the multiplier. We split q into its high nine and
low eight bits and keep two partial products, so the final carry chain of the
product moves into the second half. That half adds both partial products and
c x 2^16 in one sum, shifts it right by 16 and saturates.

Reciprocal
----------

``fre_recip`` is shared by both uses and has four registers: input,
normalize, chord and slope products, and interpolation. A value presented in
cycle n gives R and lz in cycle n + 4. Its chord and slope tables come from
constant functions of the Reciprocal section of the specification. The first
use loads the input register at the end of offset 3 and the second at the end
of offset 12. In any one cycle all slots in flight sit at offsets of one
parity, so the two uses never meet in a stage. The second use reads rate'
from the loop register in offset 12, one cycle after it was loaded, because
the next slot replaces it only at the end of that cycle. Had rate' gone into
the input in offset 11, both uses would load it at odd offsets and slots two
issue intervals apart would collide.

Outputs
-------

.. list-table::
   :header-rows: 1

   * - Output
     - Leaves
     - Notes
   * - ``dec_valid``, ``dec_drop``, ``dec_tag``
     - register of offset 18, high in offset 19
     - descriptors only; zero outside the valid cycle
   * - ``hist_valid``, ``hist_bank``, ``hist_bin``, ``hist_count_inc``,
       ``hist_sum_inc``
     - register of offset 18, high in offset 19
     - descriptors only; zero outside the valid cycle; ``hist_bank`` is the
       descriptor's ``stamp[10]``
   * - ``probe_rvalid``, ``probe_rdata``
     - register of offset 20, high in offset 21
     - the entry after forwarding, as an ager slot would write it without the
       age test
   * - ``init_done``
     - flop
     - rises at the 256th clock edge at which ``rst_n`` is high

Because the decision and histogram outputs are zero outside their valid
cycle and the lanes run on opposite phases, the slice can merge its two lanes
with an OR.

Latency from the FIFO head to the lane's decision output is 20 cycles: when
``head_pop`` is high in cycle t, ``dec_valid`` is high in cycle t + 20. A flow
read returns 22 cycles after the cycle in which ``probe_taken`` is high.

Timing and size
---------------

No stage is deeper than one multiplier of up to 24 x 18 bits (offsets 9 and
16 have two side by side), or one adder and a mux. The SRAM output passes only the bank mux before the read register,
and every macro input comes from a flop of the command or write data
register.

A trial synthesis of ``fre_lane`` alone at the slow corner (741 ps, 22 ps
setup uncertainty, 5% late derate, LVT, RVT and SLVT cells) gave 11,545
cells, of which 2,217 are registers and 40 are clock gates, with 21.8% SLVT.
By the synthesis estimate of wires and clock tree it met the period with no
slack to spare. The worst stages were fair rate x R2 (offset 16), the first
half of the multiply-add (offset 9), the header forwarding (offset 2) and the
reciprocal's chord stage. These figures are estimates: the SRAM view is
typical only, and nothing was placed.

Verification
------------

The unit tests in ``tests/unit/lane`` check the reciprocal against its
definition for all 2^24 inputs, and run the lane against a model that takes
its slots one at a time in issue order. The lane test drives bursts of one
flow at every distance from 1 to 10, flows that share an index with other
tags, probes into entries in flight, forced and idle ager slots next to
descriptors of the same index, stamps that jump by up to 2^19 so that the ager
clears entries, and saturating rates. It checks every decision, histogram
update and probe result at its cycle, the slot choice in every slot, zero
outputs outside valid cycles, and ends by reading all 2,048 entries. It fails
if any forwarding distance or any of these cases was never reached.
