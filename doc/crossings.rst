Clock-domain crossings
======================

The AHB-Lite registers run on ``hclk`` (2.0 ns) and the rest of the design on
``clk`` (741 ps). The two clocks are asynchronous, and they meet only inside
the register block ``u_ahb`` of ``fre_top``. Four crossings join them, and each
carries a whole image from a register in one domain to a register in the other
through a four-phase request and acknowledge:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Bits
     - Image
     - Sent
   * - Configuration
     - hclk to clk
     - 31
     - drop enable, window exponent, capacity
     - after every write to CONTROL or CAPACITY, when core ready rises in
       hclk, and once after an AHB reset
   * - Flow-read request
     - hclk to clk
     - 15
     - sequence bit, port, index
     - after every accepted write to PROBE_INDEX
   * - Flow-read result
     - clk to hclk
     - 65
     - sequence bit, 64-bit entry
     - when the core returns the entry of a read that is still wanted
   * - Status
     - clk to hclk
     - 300
     - the eight counters, fair rate, epoch, configuration epoch
     - continuously, one round after another

Only two signals of each crossing pass a synchronizer: the request into the
receiver and the acknowledge back into the sender, each through a two-flop
``fre_sync``. The image itself is never synchronized. It is held stable in the
sender from the request until the sender has seen the acknowledge fall, and the
receiver captures it only in that window.

Handshake
---------

Every crossing uses the same two halves, ``fre_cdc_sender`` and
``fre_cdc_receiver``. The sender takes a new image only while its request is
low and its synchronized acknowledge is low, that is once the previous round
has fully returned to zero. It loads the image and raises the request on the
same edge. The held register has no reset, so a reset of the sender can never
change it. The receiver captures when its synchronized request is high and its
acknowledge is low, and raises the acknowledge on the capture edge.

The configuration crossing below shows a full round. Edges are counted in
each clock from the load. The capture edge can come one edge earlier when the
request arrives just before a ``clk`` edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Sender (hclk)
     - Receiver (clk)
   * - hclk 0
     - image loaded, ``req`` rises
     -
   * - clk 1 and 2
     -
     - ``req`` passes the synchronizer
   * - clk 3
     -
     - image captured, ``ack`` rises, ``cfg_valid`` high in the next cycle
   * - hclk 1 and 2
     - ``ack`` passes the synchronizer
     -
   * - hclk 3
     - ``req`` falls
     -
   * - clk 4 to 6
     -
     - ``ack`` falls after ``req`` is seen low
   * - hclk 4 to 6
     - idle once ``ack`` is seen low, and the next image can be loaded
     -

On the ``clk`` side the configuration is applied on the capture edge.
``cfg_valid`` is high for exactly one cycle, and ``cfg_drop_enable``,
``cfg_window_shift`` and ``cfg_capacity`` hold the image until the next one.
Their values under the core reset are 0, 16 and 0. The status sender loads a
new image as soon as it is idle, so the status registers in ``hclk`` are
renewed at least every 19.41 ns (one round, derived below). The status registers are reset to 0 by the AHB
reset and read 0 until the first image after it arrives.

Flow read
---------

A flow read spans both request and result crossings with the core between them.
A write to PROBE_INDEX sets STATUS.probe_pending, clears done and aborted,
toggles the sequence bit and sends the request image with the new bit. The core
side takes a request only while no read is out and the result crossing is idle.
It then pulses ``probe_req_valid`` for one cycle with ``probe_req_port`` and
``probe_req_index``, and remembers the sequence bit. The top must answer every
``probe_req_valid`` with exactly one ``probe_res_valid`` unless a core reset
intervenes, in which case it answers none. The result image carries the
remembered sequence bit.

The register side takes a result only while a read is pending, core ready is
high and the result carries the sequence bit of the pending request. It then
loads PROBE_DATA_LO and PROBE_DATA_HI, clears pending and sets done. Any other
result is acknowledged and dropped, and the data registers keep the entry of
the last completed read.

Two rules cover the resets:

* A core reset makes core ready fall in ``hclk``. A read that is pending then
  is marked aborted (pending cleared, aborted set). Its request image can still
  be captured after the reset and its result can come back later, but that
  result carries the old sequence bit and is dropped.
* An AHB reset clears the sequence bit, so a new read after it can carry the
  same bit as a read from before it. The core side therefore marks a read that
  is out while it sees the AHB reset as stale and drops its result when it
  returns. A new request waits until that result is back. The result crossing
  and the request receiver are held in reset with the AHB side.

Resets and core ready
---------------------

.. list-table::
   :header-rows: 1

   * - Instance in ``u_ahb``
     - Clock
     - Input
     - Resets
   * - ``u_hclk_reset``
     - hclk
     - ``hresetn``
     - ``slave_rst_n``
   * - ``slave_rst_n`` (register)
     - hclk
     - ``u_hclk_reset``
     - every register of the AHB side (``fre_ahb_regs``)
   * - ``u_core_reset_hclk``
     - hclk
     - raw ``rst_n``
     - ``core_ready_rst_n``
   * - ``core_ready_rst_n`` (register)
     - hclk
     - ``u_core_reset_hclk``
     - the synchronizer of ``core_ready`` and its edge history
       ``core_ready_last``
   * - ``u_core_ready_sync``
     - hclk
     - ``core_ready``
     - gives core ready in hclk (STATUS.core_ready)
   * - ``u_ahb_reset_clk``
     - clk
     - ``hresetn``
     - the request receiver and result sender, through one more register
   * - top reset synchronizer (``core_rst_n``)
     - clk
     - raw ``rst_n``
     - every register of the core side

A reset synchronizer's output falls at any time in the cycle, because its
flops are cleared asynchronously. The registers behind ``hrdata``,
``hreadyout`` and ``hresp`` therefore take each ``hclk`` reset through one more
plain ``hclk`` flop (``slave_rst_n``, ``core_ready_rst_n``). Its output changes
just after an edge and is timed against ``hclk`` like any other path, so every
register of the slave clears on the same edge, the second after ``hresetn``
falls. In ``test_mode`` these flops are ordinary scan flops.

Core ready in ``hclk`` is the output of a two-flop synchronizer of
``core_ready`` whose reset comes from ``rst_n`` through a reset synchronizer and
``core_ready_rst_n``. It therefore falls at the second ``hclk`` edge after
``rst_n`` falls, without waiting for ``init_done`` to fall and cross, and it
rises two ``hclk`` edges after ``core_ready`` rises. On the ``clk`` side the
synchronized ``hresetn`` is registered once more before use, because it asserts
at any time and every user must see it in the same cycle.

The slave sends the configuration again when core ready rises, which it sees
as core ready high while the register ``core_ready_last`` still holds it low.
That register takes the same reset as the synchronizer, ``core_ready_rst_n``,
so both clear together in a core reset and an AHB reset touches neither. An
AHB reset therefore shows no rise, and the defaults go out in one image. If
the AHB reset cleared ``core_ready_last`` alone, the first edge after it would
see a rise that never happened, while the image of the reset loads on that same
edge, and a second image would follow one round later.

A reset of one side alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A reset clears the request of a sender and the acknowledge and synchronizers of
a receiver from the first edge at which it reaches them (the first edge after
``rst_n`` falls on the ``clk`` side, the second after ``hresetn`` falls on the
``hclk`` side), so no request or acknowledge of the side in reset rises at an
edge at which its reset is asserted, and no transfer is taken in that edge. The
held image is never reset. The outcome depends on the phase the crossing is in
when the reset arrives:

.. list-table::
   :header-rows: 1

   * - Phase
     - Sender reset alone
     - Receiver reset alone
   * - idle
     - nothing is lost. A configuration or status image is sent again after
       the reset
     - nothing happens
   * - request high, not yet captured
     - the request falls and the transfer is dropped. The configuration is
       sent again after the reset and the status in the next round
     - the receiver captures after its reset ends, since the request is still
       high
   * - captured, acknowledge high
     - the request falls, and the receiver has the image already
     - the receiver can capture a second time, the same image (a repeat)
   * - request low, acknowledge not yet low
     - the round completes as normal
     - the round completes early, and the next image is seen as a new request

A configuration repeat gives a second ``cfg_valid`` with the same values. A
status repeat changes nothing. A request repeat is only possible after a core
reset, which has also flushed the first probe in the top, so one probe is still
answered once.

During a core reset alone, the AHB side keeps answering, STATUS.core_ready
reads 0 and a PROBE_INDEX write gets ERROR. The status registers keep the last
image until the counters restart at 0. During an AHB reset alone the core keeps
its configuration, and the register defaults reach it after the reset ends. The
AHB side is held in reset up to the third ``hclk`` edge after ``hresetn``
rises and runs again from the fourth. A transfer whose address phase ends at
the third edge or before is answered OKAY and has no effect.

Minimum reset lengths
---------------------

The derivation uses ``Tc`` = 0.741 ns, ``Th`` = 2.0 ns and ``d`` = 0.741 ns, the
largest delay of any crossing path (the set_max_delay below). A raw reset low
for ``L`` passes a reset synchronizer that asserts at once and releases on the
second edge after the input rises. The registers behind it see the reset from
the first edge after the fall (edge ``a``) until the first edge at which they
run again (edge ``e``), and ``e - a > L + T`` for a clock of period ``T``. The
slave's registers take the reset through ``slave_rst_n``, so for them ``a`` and
``e`` are both one edge later and the relation holds as well. A reset that
falls within the setup and hold window of edge ``a`` can reach them one edge
later still, which shortens ``e - a`` by no more than that window. The figures
below leave far more margin than that.

A signal launched on an edge of one clock is acted on by the other, after its
two synchronizer flops, at most ``d + 3T`` later, with ``T`` the receiver's
period. That is 2.964 ns into ``clk`` and 6.741 ns into ``hclk``.

Sender reset alone. The request falls at ``a``. The receiver's acknowledge is
low at most ``d + 3Tr`` later, and that must reach the sender before ``e``,
because the sender's acknowledge synchronizer starts from 0 at ``e`` and a new
image may be loaded on that edge. A later acknowledge would be taken for the
new image. So ``L + Ts >= 2d + 3Tr``, which also covers the receiver's last
possible capture at ``a + d + 2Tr``.

Receiver reset alone. The receiver must not leave reset while the request of a
round whose acknowledge it has just lost is still high, or it could capture
while the sender loads the next image. The sender drops that request at most
``d + 2Ts`` after the acknowledge was cleared at ``a``, and the fall must reach
the receiver by ``e``. So ``L + Tr >= 2d + 2Ts``.

Both sides together (``hresetn`` on the flow-read crossings). The hclk request
falls at most ``2Th`` after ``hresetn`` falls, at the slave's second edge, and
must reach the clk receiver before it runs again, at least ``3Tc`` after
``hresetn`` rises. So ``L >= 2Th + d - 3Tc``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Case
     - Condition
     - L at least
   * - ``rst_n``
     - status and result sender (clk) alone
     - ``L + Tc >= 2d + 3Th``
     - 6.741 ns
   * - ``rst_n``
     - configuration and request receiver (clk) alone
     - ``L + Tc >= 2d + 2Th``
     - 4.741 ns
   * - ``hresetn``
     - configuration sender (hclk) alone
     - ``L + Th >= 2d + 3Tc``
     - 1.705 ns
   * - ``hresetn``
     - status receiver (hclk) alone
     - ``L + Th >= 2d + 2Tc``
     - 0.964 ns
   * - ``hresetn``
     - flow-read crossings, both sides
     - ``L >= 2Th + d - 3Tc``
     - 2.518 ns

For the crossings, ``rst_n`` must therefore be low for at least 6.741 ns, which
is 10 ``clk`` cycles and 4 ``hclk`` cycles, and ``hresetn`` for at least
2.518 ns, which is 4 ``clk`` cycles and 2 ``hclk`` cycles. Core ready in
``hclk`` adds nothing: ``core_ready`` falls at most five ``clk`` cycles after
``rst_n`` (two top flops, the slice input register, ``init_done`` and the top's
register), well before the ``hclk`` synchronizer leaves reset. The figure in
use, ``rst_n`` low for at least 16 ``clk`` and 4 ``hclk`` cycles (11.86 ns) and
``hresetn`` low for at least 4 ``hclk`` and 8 ``clk`` cycles (8.0 ns), covers
all of these and is confirmed. The 16 ``clk`` cycles also cover the slices'
reset pipeline: a probe result that a slice sends out before its reset arrives
reaches ``u_ahb`` while ``core_rst_n`` is still low and is ignored, as long as
the slice delay (3 cycles) and the top's return registers together stay below
16 cycles.

The unit testbench runs these lengths and also 6.8 ns and 2.6 ns. A core reset
of 3.0 ns makes its hold check fail within a few microseconds (run ``random``,
seeds 11 to 13).

Latency
-------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst case
   * - CONTROL or CAPACITY write, crossing idle
     - capture edge, ``cfg_valid`` high in the next cycle
     - ``Th + d + 3Tc`` = 4.96 ns
   * - the same, crossing busy with the previous image
     - the same
     - one round (``2(d + 3Tc) + 2(d + 3Th)`` = 19.41 ns) more, 22.37 ns
   * - ``core_ready`` rising in clk
     - configuration captured again
     - ``d + 4Th + d + 3Tc`` = 11.71 ns
   * - PROBE_INDEX write
     - STATUS.probe_done set
     - 11.71 ns + (``L`` + 1) ``clk`` cycles, and up to 3.2 ns more when a
       read follows another at once
   * - status load in clk
     - replaced in the hclk registers
     - 26.15 ns (35.3 ``clk`` cycles)

``L`` is the number of ``clk`` cycles from the cycle in which
``probe_req_valid`` is high to the cycle in which ``probe_res_valid`` is high,
which the top and the slice set. A configuration reaches traffic only through
the next parameter set (the capacity, exponent and drop enable are latched at
epoch offset 128 and apply from offset 512), so the register write is a small
part of the delay that software sees. In the unit run ``registers`` (seed 1) a
configuration write reached ``cfg_valid`` in 4.79 ns and a flow read with a
core latency of 23 cycles took 28.0 ns, and over all runs the status image was
at most 25 ``clk`` cycles old.

Timing constraints
------------------

The constraints need these entries for the crossings. There is no multicycle
path, and no path inside one clock is excepted.

.. list-table::
   :header-rows: 1

   * - Paths
     - Constraint
     - Reason
   * - every path from ``clk`` to ``hclk`` and from ``hclk`` to ``clk``
     - ``set_max_delay`` of 0.741 ns (one ``clk`` period) with
       ``-ignore_clock_latency``, in both directions
     - bounds ``d`` in the derivations above. The held images must arrive
       within two receiver periods of their request, which this covers by far
   * - the same paths
     - ``set_false_path -hold``
     - the receiver samples them only through a synchronizer or inside the
       hold window of the handshake
   * - from ``rst_n`` and ``hresetn``
     - ``set_max_delay`` of 0.741 ns with ``-ignore_clock_latency``, and
       ``set_false_path -hold``
     - they reach the asynchronous clear of the reset synchronizers (and, in
       test, the bypass), and each release is synchronized in its own domain.
       A bound rather than a full false path keeps them timed

Every path between the clocks starts or ends inside ``u_ahb``. They are the
requests and acknowledges into the first flop of each ``fre_sync``
(``u_req_sync``, ``u_ack_sync`` and ``u_core_ready_sync``), the held images
into the capture registers (``cfg_*``, ``probe_req_*``, the status registers
and PROBE_DATA), and the result's sequence bit, which enters the capture
enable of PROBE_DATA and the flow-read state in the capture cycle only. Clock
groups must not be declared asynchronous, since that would override the
maximum delays and leave these paths untimed.

In release 1.1 the window-exponent check made ``hwdata`` reach ``hresp`` and
``hreadyout`` within one cycle, through the range compare and one AND-OR. With
0.9 ns of input and output delay that path had 0.2 ns, and a trial synthesis at
the slow corner met it by 98 ps before wiring, so the block was placed next to
its AHB pins. The check is now registered at the end of a CONTROL write's wait
state, so both outputs come from ``hclk`` registers alone, apart from the raw
``hresetn`` that idles them (Interface, Registers and Resets).

No scan chain may end on the first flop of a synchronizer (``meta`` in every
``fre_sync`` and ``fre_reset_sync`` above).
