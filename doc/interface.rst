Interface
=========

Sardonyx-FRE takes packet descriptors on four ports and gives one drop or pass
decision for each, with the fair rate and the configuration behind them in
AHB-Lite registers. The core runs on ``clk`` (741 ps) and the register block on
``hclk`` (2.0 ns), which is asynchronous to it. ``hclk`` may run at 2.0 ns or
slower. Figures in cycles of either clock assume 2.0 ns, and Clock-domain
crossings gives them in Tc and Th. Both clocks must run during either reset.
Outside a reset, ``hclk`` may stop between transfers. The arithmetic behind
every decision is in the Sardonyx-FRE specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``p<n>_desc_valid``
     - in
     - 1
     - ``clk``
     - a descriptor is offered at port n (n = 0 to 3)
   * - ``p<n>_desc_ready``
     - out
     - 1
     - ``clk``
     - port n takes a descriptor in this cycle if one is offered
   * - ``p<n>_desc_data``
     - in
     - 64
     - ``clk``
     - descriptor (flow hash, length, tag)
   * - ``p<n>_dec_valid``
     - out
     - 1
     - ``clk``
     - a decision for port n
   * - ``p<n>_dec_drop``
     - out
     - 1
     - ``clk``
     - 1 to drop the packet, 0 to pass it
   * - ``p<n>_dec_tag``
     - out
     - 15
     - ``clk``
     - tag of the descriptor decided
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock
   * - ``hresetn``
     - in
     - 1
     - async
     - AHB reset, active low
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - byte address
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - transfer type
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - 1 for a write
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - transfer size (only a word is accepted)
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - write data, in the data phase
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - the previous transfer on the bus has finished
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - this slave's transfer has finished
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers for scan
   * - ``scan_in``, ``scan_out``
     - in, out
     - 46
     - both
     - scan chains, bits 10n to 10n + 9 in slice n, 40 to 44 the top's
       ``clk`` chains, 45 its ``hclk`` chain (outputs low until stitching)

Descriptors and decisions
-------------------------

A descriptor is transferred at a rising ``clk`` edge at which
``p<n>_desc_valid`` and ``p<n>_desc_ready`` are both high. The source may raise,
drop or change a descriptor in any cycle, because only such edges count, and
``p<n>_desc_ready`` may be high while nothing is offered. Each port takes at
most one descriptor per cycle. The descriptor is stamped with the timestamp
counter in the cycle it is transferred.

Every transferred descriptor gets exactly one decision, unless a core reset
comes first. A decision is one cycle with ``p<n>_dec_valid`` high, and
``p<n>_dec_drop`` and ``p<n>_dec_tag`` mean nothing in other cycles. Decisions
have no backpressure, so the queue manager must take one in every cycle. A
decision comes 29 or 30 cycles after its descriptor's transfer when nothing waits
ahead of it in the slice, and never more than 40 in that case. Under load it
can come later.

Registers
---------

The AHB-Lite slave answers every transfer without wait states, except a CONTROL
write, which gets one wait state (below), and an ERROR response, which takes two
cycles. A transfer is taken at a rising ``hclk`` edge with ``hsel``, ``hready``
and ``htrans[1]`` high (NONSEQ or SEQ). IDLE and BUSY transfers get a zero-wait
OKAY and change nothing. Only 32-bit word accesses are accepted. A read that
follows a write to the same register returns the new value, also when its
address phase is held through the write's wait state.

A CONTROL write that no other rule refuses gets one wait state, so that its
response is decided from a register and no output depends on an AHB input in the
same ``hclk`` cycle. Edges E1, E2 and E3 below end the address phase and the
first and second data-phase cycles of the CONTROL write.

.. list-table::
   :header-rows: 1

   * - Data-phase cycle of a CONTROL write
     - ``hreadyout``
     - ``hresp``
     - What the slave does
   * - 1 (wait)
     - 0
     - OKAY
     - At E2 it writes CONTROL from ``hwdata`` if ``hwdata[12:8]`` is in 8 to
       18, and registers the outcome of that check
   * - 2, value in range
     - 1
     - OKAY
     - the transfer ends at E3
   * - 2, value out of range
     - 0
     - ERROR
     - first cycle of the two-cycle ERROR response; nothing was written
   * - 3, value out of range
     - 1
     - ERROR
     - second cycle of the ERROR response

The master holds ``hwdata`` through the wait state, as AHB-Lite requires, and
the slave samples it at E2 only. A CONTROL write that is refused for another
reason (its size or alignment) gets the two-cycle ERROR response at once,
without the wait state, and an address phase held on the bus during the wait
state is taken at the edge at which ``hreadyout`` is high, as for any slave.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x4652_4531
     - identification ("FRE1")
   * - 0x004
     - CONTROL
     - RW
     - 0x0000_1000
     - ``[0]`` drop_enable, ``[12:8]`` window_shift (k, 8 to 18)
   * - 0x008
     - CAPACITY
     - RW
     - 0x0000_0000
     - ``[24:0]`` capacity over all four ports, 16 fraction bits, in bytes per
       cycle
   * - 0x00C
     - STATUS
     - RO
     - 0x0000_0000
     - ``[0]`` core_ready, ``[1]`` probe_pending, ``[2]`` probe_done,
       ``[3]`` probe_aborted, ``[25:16]`` config_epoch
   * - 0x010
     - FAIR_RATE
     - RO
     - 0x0000_0000
     - ``[23:0]`` fair rate of the parameter set launched last (offset 384)
   * - 0x014
     - EPOCH
     - RO
     - 0x0000_0000
     - ``[9:0]`` current epoch number
   * - 0x020 + 8n
     - DESC_COUNT_n
     - RO
     - 0x0000_0000
     - descriptors accepted at port n, 32 bits, wrapping
   * - 0x024 + 8n
     - DROP_COUNT_n
     - RO
     - 0x0000_0000
     - drop decisions at port n, 32 bits, wrapping
   * - 0x040
     - PROBE_INDEX
     - RW
     - 0x0000_0000
     - ``[11:0]`` index in the hash-fold layout, ``[13:12]`` port (a write
       starts a flow read)
   * - 0x048
     - PROBE_DATA_LO
     - RO
     - 0x0000_0000
     - entry ``[31:0]`` of the last completed flow read
   * - 0x04C
     - PROBE_DATA_HI
     - RO
     - 0x0000_0000
     - entry ``[63:32]`` of the last completed flow read

Unused bits read as 0 and are ignored on a write. The reset column gives the
value after an AHB reset, except STATUS.core_ready, which follows the core.

STATUS, FAIR_RATE, EPOCH and the counters are copies of a status image that
the core sends again and again. A read returns a value that the core held at
most 64 ``clk`` cycles before the end of its address phase. After an AHB reset
these fields read 0 until the first image arrives, at most 32 ``hclk`` cycles
after the slave leaves reset. After a core reset the core restarts its counters and epoch at 0 and its
fair rate at all ones (0xFF_FFFF, the set in force after reset), and the next
image carries those values.

The status bits are defined as follows.

.. list-table::
   :header-rows: 1

   * - Bit
     - Set
     - Cleared
   * - core_ready
     - once the core is out of reset and every slice has finished
       initialization
     - by a core reset. A read whose data phase ends at the third ``hclk``
       edge after ``rst_n`` falls, or later in the reset, returns 0
   * - probe_pending
     - by an accepted PROBE_INDEX write, and read as 1 by the next transfer
     - when the result is taken, or the read is aborted
   * - probe_done
     - when the result of the pending read is taken
     - by the next accepted PROBE_INDEX write
   * - probe_aborted
     - when core_ready falls while a read is pending
     - by the next accepted PROBE_INDEX write

config_epoch is the epoch number (``par_stamp[19:10]``) of the first parameter
set that carried the configuration the core holds now. Every configuration
image moves it, so a write of unchanged values also shows when it took effect.

Error responses
~~~~~~~~~~~~~~~

These transfers get the two-cycle ERROR response (``hreadyout`` low and
``hresp`` high, then both high) and change nothing:

* an address that is not in the map, which includes 0x018, 0x01C, 0x044 and
  everything from 0x050 up
* ``haddr[1:0]`` other than 0
* ``hsize`` other than a word (3'b010)
* a write to a read-only register
* a CONTROL write with window_shift outside 8 to 18, after its wait state
* a PROBE_INDEX write while core_ready is 0 or probe_pending is 1.

The read data of an ERROR response is not defined. The window_shift check
depends on ``hwdata``, which is only known in the data phase, so the slave
registers its outcome at the end of the wait state and answers from that register: the ERROR
response of an out-of-range CONTROL write occupies the second and third
data-phase cycles. Every other ERROR response occupies the first and second.

An AHB reset ends a wait state or an ERROR response as soon as ``hresetn``
falls, without a clock edge (Resets): ``hreadyout`` is high and ``hresp`` is
OKAY from then on, as for the rest of the reset. The registers behind them
still run at the first ``hclk`` edge and clear at the second, so a CONTROL write
whose wait state ends at the first edge is written at E2 and then reset, and
CONTROL holds its reset value from the second edge. A master must drop a transfer that
is open when ``hresetn`` falls. A core reset does not touch the slave, so it
changes neither the wait state nor an ERROR response.

Configuration
~~~~~~~~~~~~~

The core uses its own copy of CONTROL and CAPACITY. A write reaches that copy
within 16 ``hclk`` cycles. The epoch scheduler latches the copy at offset 128,
and the set it builds applies from offset 512 of the same epoch. A write that
reaches the core 64 ``clk`` cycles or more before offset 128 is in that
epoch's set. config_epoch shows which set took it.

Flow read
~~~~~~~~~

A flow read returns the 64-bit entry that one slice holds at one index, laid
out as in the specification's flow entry. The index selects the lane
(``[0]``), the bank (``[3:1]``) and the row (``[11:4]``). With LANES = 1 a
flow read ignores index[0].

1. Read STATUS, and wait for core_ready = 1 and probe_pending = 0.
2. Write PROBE_INDEX with the port and the index. probe_pending sets, and
   probe_done and probe_aborted clear.
3. Read STATUS until probe_pending is 0. In normal operation this takes at
   most 50 ``hclk`` cycles.
4. If probe_done is 1, read PROBE_DATA_LO and PROBE_DATA_HI. If probe_aborted
   is 1, the core was reset and the read can be repeated once core_ready is 1.

The data registers change only when a result is taken, so an aborted read
leaves the previous result in place.

Slice ports
-----------

Every slice port is on ``clk``. Inputs are registered next to their pins and
outputs come from flops. The top ties ``slice_id`` to the slice's number.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset from the top, active low
   * - ``slice_id``
     - in
     - 2
     - the slice's number, which seeds the LFSRs
   * - ``desc_valid``
     - in
     - 1
     - a descriptor is offered
   * - ``desc_ready``
     - out
     - 1
     - the slice takes a descriptor in this cycle if one is offered
   * - ``desc_data``
     - in
     - 64
     - descriptor
   * - ``desc_stamp``
     - in
     - 20
     - the descriptor's stamp
   * - ``time_stamp``
     - in
     - 20
     - the top's timestamp counter, with the same delay at every slice
   * - ``dec_valid``
     - out
     - 1
     - a decision
   * - ``dec_drop``
     - out
     - 1
     - 1 to drop
   * - ``dec_tag``
     - out
     - 15
     - tag of the descriptor decided
   * - ``hist_req``
     - in
     - 1
     - one-cycle request to stream the completed histogram bank
   * - ``hist_valid``
     - out
     - 1
     - a histogram beat
   * - ``hist_count``
     - out
     - 29
     - flow count of the bin, 16 fraction bits
   * - ``hist_sum``
     - out
     - 36
     - rate sum of the bin, 16 fraction bits
   * - ``par_valid``
     - in
     - 1
     - one-cycle strobe of a parameter set
   * - ``par_fair_rate``
     - in
     - 24
     - fair rate of the set
   * - ``par_window_shift``
     - in
     - 5
     - window exponent k of the set
   * - ``par_drop_enable``
     - in
     - 1
     - drop enable of the set
   * - ``par_stamp``
     - in
     - 20
     - stamp from which the set applies
   * - ``probe_valid``
     - in
     - 1
     - one-cycle flow-read request
   * - ``probe_index``
     - in
     - 12
     - index to read
   * - ``probe_rvalid``
     - out
     - 1
     - one-cycle flow-read result
   * - ``probe_rdata``
     - out
     - 64
     - the entry read
   * - ``init_done``
     - out
     - 1
     - initialization has finished since the last reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10 each
     - the slice's scan chains

The descriptor handshake and the decisions follow the top's rules. The slice
answers ``hist_req`` with 32 beats of ``hist_valid`` in consecutive cycles, bin
0 first, after a fixed delay that is the same in every slice. The top raises
``hist_req`` once an epoch, so it never meets a running stream, and a request
that does is ignored (Ordering and collisions). A flow read is answered by
one cycle of ``probe_rvalid`` within four lane slots plus the pipeline. The
top sends a new one only after the last result, and only once every slice
reports ``init_done``. ``init_done`` is low from the first cycle of the
slice's reset until its 256 initialization writes have finished, and then
stays high until the next reset.

Ordering and collisions
-----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Descriptors of one flow in flight together
     - Forwarding makes the entry, the decisions and the histogram exactly as
       if the descriptors of the lane ran one at a time in their FIFO order,
       which is their order at the port. Back-to-back descriptors of one flow
       run at one every two cycles, less the ager's forced slot in every 64.
   * - Two flows on one index
     - Both are in the same lane. The entry holds the flow of the last
       descriptor that wrote it, and a descriptor of the other flow finds a
       different flow tag and starts as a new flow. The result is again that
       of one-at-a-time processing in FIFO order.
   * - Decisions of the two lanes of a slice
     - They never meet, because the lanes issue in alternate cycles. Each lane
       keeps its own order, and the order between lanes is free. The tag tells
       the decisions apart.
   * - Decisions of the four ports
     - Each port has its own outputs, so nothing is shared. A new parameter
       set applies from the same stamp in all four.
   * - A flow read against traffic of its lane
     - The read takes one slot and returns the entry as left by every slot of
       its lane before it and by none after it. Which descriptors come before
       is free, so the result can be any state of the entry between the
       PROBE_INDEX write and probe_done. A read never changes an entry or the
       LFSR.
   * - A flow read against the ager
     - The ager slot passes through forwarding like a descriptor, so the read
       sees the entry before or after the ager's visit, and the order is free.
   * - An AHB write against a configuration transfer to the core
     - The register takes the new value at once. An image already crossing
       carries the old values, and a new image with the register values of
       that moment follows as soon as the channel is free. Writes within one
       round can merge into one image, and the core always ends with the last
       written values.
   * - A configuration change against the epoch latch at offset 128
     - A write that reaches the core 64 cycles or more before offset 128 is in
       that epoch's set. Otherwise the order is free and the write is in this
       set or the next. The CONTROL and CAPACITY fields of one image always
       go into the same set, and config_epoch tells which.
   * - Descriptors of epoch e against ``hist_req`` at offset 128 of epoch e + 1
     - Every descriptor reaches its histogram stage less than 64 cycles after
       its stamp, so the stream holds all of epoch e and nothing of e + 1.
   * - A second ``hist_req`` against a running stream
     - A request in the 32 cycles after the one that started the stream is
       ignored and not kept. The stream still gives its 32 beats in
       consecutive cycles, bin 0 first, and no beat follows them. A request in
       the 33rd cycle or later starts a new stream of the bank that is
       complete at that time.
   * - Descriptors in flight against a new parameter set
     - Each descriptor uses the set in force at its own stamp, wherever it is
       in the pipeline.
   * - A status read against a counter update
     - The read returns a value from at most 64 ``clk`` cycles earlier.
   * - A flow read while the core is in reset
     - The PROBE_INDEX write gets ERROR, because core_ready is 0. A read that
       is pending when the core reset starts is aborted.
   * - A flow read against an AHB reset
     - The reset clears probe_pending. The core drops any result of a read
       taken before the reset, even one still inside a slice, so a read
       started after the reset returns its own entry.

Resets
------

``rst_n`` resets the core and the four slices, and ``hresetn`` resets the
AHB-Lite slave. Each is asserted asynchronously and released through a
two-flop reset synchronizer in its own domain. In ``test_mode`` the
synchronizers are bypassed.

No port accepts a transfer while the logic behind it is in reset.
``p<n>_desc_ready`` is low at every ``clk`` edge before which ``rst_n`` has
fallen, through the reset and the slices' initialization. It rises 256 to 300
``clk`` cycles after ``rst_n`` rises, in the same cycle at all four ports,
which is the cycle in which the timestamp counter reads 0. The AHB-Lite slave
keeps answering during a core reset. During an AHB reset it answers nothing,
because ``hresetn`` resets it. ``hreadyout`` is then high, ``hresp`` is OKAY
and no transfer is taken.

The registers behind the decision outputs and behind the slave's outputs take
their reset from the synchronizer through one more register of their own
clock. The reset therefore reaches each of them at a known point of the clock
cycle, and every output of a port clears on the same edge. Each output acts as
follows, with edges counted from the first rising edge of its clock after the
reset falls:

.. list-table::
   :header-rows: 1

   * - Output
     - Reset
     - In the reset
     - After the reset
   * - ``p<n>_desc_ready``
     - ``rst_n``
     - low at once, without a clock edge
     - rises 256 to 300 ``clk`` cycles after ``rst_n`` rises
   * - ``p<n>_dec_valid``, ``p<n>_dec_drop``, ``p<n>_dec_tag``
     - ``rst_n``
     - a whole decision can still leave after the first edge, and
       ``p<n>_dec_valid`` is low from the second edge on
     - low until the decision of a descriptor transferred after the reset
   * - ``hreadyout``, ``hresp``
     - ``hresetn``
     - ``hreadyout`` high and ``hresp`` OKAY at once, without a clock edge,
       and the registers behind them clear at the second edge
     - the first transfer is taken at the fourth rising edge at which
       ``hresetn`` is high, and one offered at the three edges before is
       ignored
   * - STATUS.core_ready in ``hrdata``
     - ``rst_n``
     - 0 in a read whose data phase ends at the third ``hclk`` edge or later
     - 1 again from two ``hclk`` edges after the core is ready

When a reset falls within the setup and hold window of the first edge, the
register can take it one edge later, so every figure of the "In the reset"
column can also be one edge later. A reset that rises within that window of an
edge can likewise add one edge to the "After the reset" column.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - Core alone
     - Descriptors and decisions in flight are lost, and the queue manager
       must treat their tags as lost. The slices clear their histograms and
       LFSRs, write zero to every flow entry and raise ``init_done``. The
       counters, the epoch and the timestamp counter restart at 0, and the
       slices use a fair rate of all ones, k = 16 and dropping disabled until
       the first parameter set applies at stamp 1,536. STATUS.core_ready reads
       0 and a pending flow read is aborted. The register block keeps its
       registers and sends the configuration again when the core is ready, in
       time for the first latch at stamp 1,152.
   * - AHB alone
     - The registers return to their reset values and a pending flow read is
       forgotten. Traffic goes on with the configuration the core holds, and
       the register defaults reach the core after the reset ends in one
       configuration image, so config_epoch moves once. A CONTROL or CAPACITY
       write that ends at most two ``hclk`` edges before the slave's registers
       clear can still send its own image ahead of the defaults, and
       config_epoch can then move twice. A result of a read from
       before the reset is dropped by the core.
   * - Both
     - Each side does as above. The configuration image with the defaults is
       sent once the slave is out of reset and the core is ready.

Minimum lengths
~~~~~~~~~~~~~~~

Both resets must be long enough for every synchronizer, pipeline and
handshake that they clear. The data registers of the crossings are not reset,
and a sender loads them only while its request and its synchronized
acknowledge are both low. A reset must therefore hold the sender until the
receiver has made its last possible capture and lowered its acknowledge. Each
handshake has two synchronizer flops in each direction, and the receiver
captures with one register after them. Tc and Th below are the ``clk`` and
``hclk`` periods.

.. list-table::
   :header-rows: 1

   * - Reset
     - Need
     - Derivation
     - Length
   * - ``rst_n``
     - every flop of the top and the slices is cleared
     - the synchronizer asserts at once and releases two edges after ``rst_n``
       rises, and the flops after it (one for the spine, two in the top and
       the slice's input register for the slices) delay the reset without
       shortening it
     - 1 ``clk`` edge
   * - ``rst_n``
     - the top sees ``init_done`` low before it leaves reset
     - ``init_done`` falls four edges after ``rst_n`` (three reset flops and
       its own), plus one spine register, and the top leaves reset two edges
       after ``rst_n`` rises
     - 3 Tc
   * - ``rst_n``
     - the ``hclk`` side has captured or let go of every status image and
       flow-read result before the core loads a new one
     - the request falls at the first ``clk`` edge, the last capture can come
       three ``hclk`` edges later and the acknowledge falls one edge after
       that, and the core can load again two ``clk`` edges after ``rst_n``
       rises
     - 4 Th - Tc
   * - ``rst_n``
     - the ``hclk`` side sees core_ready low and aborts a pending read
     - core_ready in ``hclk`` is cleared from ``rst_n`` through a reset
       synchronizer and one register in ``hclk``, which hold it low until
       three edges after ``rst_n`` rises
     - any
   * - ``hresetn``
     - every flop of the slave is cleared
     - the synchronizer and the register after it delay the reset without
       shortening it
     - 1 ``hclk`` edge
   * - ``hresetn``
     - the core has captured or let go of every configuration image and
       flow-read request before the slave loads a new one
     - the request falls at the second ``hclk`` edge, the last capture can
       come three ``clk`` edges later and the acknowledge falls one edge after
       that, and the slave can load again three ``hclk`` edges after
       ``hresetn`` rises
     - 4 Tc - Th
   * - ``hresetn``
     - the core drops results in flight and its result channel restarts
       cleanly
     - the core's own synchronizer of ``hresetn`` asserts at once, the
       slave's acknowledge falls at its second edge, and the core must see it
       low through its two acknowledge flops before it leaves reset
     - 2 Th + Tc

The initialization after a core reset needs no cover from the reset itself,
because ``desc_ready`` and core_ready stay low until it has finished.

So ``rst_n`` must be low for at least 16 ``clk`` cycles and at least 4
``hclk`` cycles, and ``hresetn`` for at least 4 ``hclk`` cycles and at least 8
``clk`` cycles. Each figure covers the largest term of its table at any ratio
of the two periods, with margin for a register that the layout may add on
``init_done`` or on the reset tree. The slave's reset register makes the last
``hresetn`` term 2 Th + Tc (4.7 ns at the design's periods), which 4 ``hclk``
cycles still cover, and it moves both ends of the other terms by one edge. A
reset that falls within the setup and hold window of an edge can reach the
spine or the slave one edge later, which shortens a term by no more than that
window. At the design's periods ``rst_n`` needs
11.9 ns (16 Tc) and ``hresetn`` 8.0 ns (4 Th). The testbench applies each reset
at exactly these lengths, alone and together.
