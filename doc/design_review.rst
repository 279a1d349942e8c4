Design review
=============

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Every fault found came with a failing case, and
the plan was fixed before the RTL was written. A second review of the fixed
plan found three more cases, which are fixed as well. The table keeps the
result and the test or run that covers each fix. Names beginning with ``+test``
are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 30 9 30 17 14

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Fault
   * - A flow counted in the histogram only at its first descriptor of an
       epoch. With 1,000 flows per port in 1,500-byte packets, a flow appears
       in about 5% of epochs, so the merged histogram showed 14.6 B/cycle of
       demand against a true 296 and no congestion at a capacity of 148.
     - serious
     - Every descriptor adds L / 1024 to its bin's rate sum and
       L / (1024 x rate') to a fixed-point flow count, so a flow adds its rate
       and about one flow per epoch.
     - ``+test=waterfill``, ``+test=workload``
     - ``hist_first_only``
   * - The flow tag was not forwarded. Back-to-back descriptors of a new flow
       took the forwarded rate but compared against the tag still in the SRAM,
       so ten in a row counted as ten new flows, and a flow behind another on
       its index took that flow's history.
     - serious
     - The in-flight descriptor's own tag and valid bit are forwarded, and the
       tag compare follows forwarding.
     - ``+test=same_flow``, ``+test=shared_index``
     - ``tag_not_forwarded``
   * - The 20-bit stamps wrap under an unaged table. A flow idle for
       2^20 + 1,000 cycles saw an elapsed time of 1,000 and kept 98% of its
       rate (7.9 instead of 0.47 B/cycle at W = 2^16), so its next packet was
       dropped with probability 0.5 to 0.75.
     - serious
     - An ager in each lane visits every entry within 2^18 cycles and clears
       entries 2^19 cycles old or more.
     - unit test ``tests/unit/ager``
     - ``stamp_wrap_unaged``
   * - A core reset during a flow read flushed the request, so the register
       side stayed pending and every later read got ERROR. Its copy of core
       ready was an image from logic held in reset, and the configuration
       was not sent again after the reset.
     - serious
     - core_ready comes from the core reset through an ``hclk`` reset
       synchronizer and the slices' ``init_done``, a core reset aborts a
       pending read, requests wait for ``init_done``, and the configuration
       is sent again whenever the core becomes ready.
     - ``+test=reset_core``, ``+test=probe``
     - ``core_reset_read_locked``
   * - With read A pending, an AHB reset cleared the register side while the
       core kept A's result, and a read B started after the reset took A's
       entry as its own.
     - serious
     - Each request carries a sequence bit that its result must match, and
       the core drops results in flight when it sees the synchronized
       ``hresetn``.
     - ``+test=reset_ahb``
     - ``ahb_reset_stale_result``
   * - A core reset at offset 600 left a histogram bank's counts in place,
       because its clock gate was closed and a synchronous reset acts only on
       an edge. Water-filling then counted flows from before the reset.
       Register banks behind write-strobe gates kept old values through
       ``hresetn`` in the same way.
     - serious
     - Every clock gate's enable includes its domain's reset.
     - four-state simulation (gated banks cleared), ``+test=reset_core``
     - ``gated_reset_hist``, ``gated_reset_probe_data``
   * - A lane serves one descriptor every two cycles, so a uniformly hashed
       stream at one per cycle queues without bound and the slice sustains
       less than one per cycle.
     - serious
     - None to the structure, which the requirements fix. The capacity is one
       descriptor per cycle, and the specification's figure is the sustained
       rate at saturation, 1,254 million per second with depth-8 FIFOs
       against 1,190 needed (Sardonyx-FRE specification, Margins).
     - ``+test=workload``, which fails below 1,190 million per second
     - ``fifo_depth_4``
   * - Both uses of the reciprocal fell on odd offsets, 8 apart, so
       descriptors issued four slots apart collided on it.
     - moderate
     - One register on rate' before the second use puts the uses on offsets
       of opposite parity. Latency becomes 30 cycles at most.
     - ``+test=workload``, ``+test=latency``
     - ``recip_same_parity``
   * - A new flow of length 65,536 at W = 2^8 gave rate' = 256.0, which
       wrapped to 0. Eight back-to-back 9,000-byte descriptors at W = 2^8
       wrapped at 276.5. A capacity of 256 with one flow at 200 B/cycle gave
       a fair rate of 256, which truncated to 0 and dropped everything.
     - moderate
     - rate', the fair rate and every histogram field saturate at all ones,
       and bin 31's upper edge is the all-ones rate.
     - ``+test=config``, ``+test=waterfill``
     - ``rate_wrap``
   * - With capacity 0 and no flow in the epoch, as in every first epoch
       after a reset, the scan stopped at bin 0 and divided 0 by 0.
     - moderate
     - No flow at or above the stopping bin gives the all-ones rate before
       the division, and a capacity of 0 gives 0.
     - ``+test=fair_switch`` (capacity 0 from reset, empty first epoch),
       unit test ``tests/unit/top`` (water-filling cases)
     - ``zero_divide``
   * - Rows shorter than 14 um beside a macro get no tap cells, so every cell
       in a 10 to 12 um SRAM channel failed the tap rule.
     - moderate
     - Channels are at least 14 um wide (a lane's block is about 95 um of the
       slice's 147 um), or taps are placed by script.
     - floorplan check (channel width and tap rule), placed timing of the
       SRAM read path
     - none
   * - With ``scan_en`` held at 1, no edge passes a clock gate whose test
       enable is 1, so a flow that repairs hold in the shift mode leaves the
       gated registers' shift paths unrepaired while sign-off times them.
     - moderate
     - The flow's constraints leave ``scan_en`` free, and only sign-off's
       shift mode holds it at 1.
     - sign-off hold timing in the shift mode
     - none
   * - A 16-bit LFSR shifted once per descriptor gave a drop probability of
       0.50 after a drop, at drop probabilities of 1/16 and 1/4, so a heavy
       flow lost its packets in pairs.
     - moderate
     - The LFSR advances 16 steps per descriptor, stated bit-exactly.
     - ``+test=workload``, ``+test=fair_switch``
     - ``lfsr_one_step``
   * - With 8 fraction bits in the flow count, a flow of 32 B/cycle in
       64-byte frames added half an LSB per descriptor, which truncated to 0,
       so the flow was never counted. (second review)
     - serious
     - The count has 16 fraction bits (29 bits per slice, 33 merged), and
       each increment is 27 bits (Specification, Histogram bounds).
     - ``+test=waterfill``
     - ``count_fraction_8``
   * - A reset of the sending side of a crossing could change the held data
       while the receiver was still able to capture it. (second review)
     - serious
     - The crossings' data registers are not reset, the sender loads them
       only while its request and synchronized acknowledge are both low, and
       each reset's minimum length covers the receiver's last capture.
     - unit test ``tests/unit/cdc`` (sender reset at its minimum length in
       every phase of a transfer), ``+test=reset_core``, ``+test=reset_ahb``,
       ``+test=reset_both``
     - ``sender_reset_clears_held``
   * - A slice saw time only in descriptor stamps, so on a silent port the
       ager never aged its entries and the stamps could wrap under them.
       (second review)
     - serious
     - Each slice gets the top's timestamp counter as ``time_stamp``, through
       the same register depth to all four. The ager, the promotion of
       parameter sets and the choice of histogram bank use it.
     - unit test ``tests/unit/ager`` (a flow idle past the 2^20-cycle wrap on
       a silent port)
     - ``time_from_descriptors``

Each named fault is a patch in ``tests/faults`` that plants its row's failing
case back into the RTL. Sign-off's faults check applies every patch to a copy
of the project and requires the named testbench run, unit test or goal, which
passes on the RTL as it stands, to fail on the copy, so a test that stops
seeing its failing case fails sign-off. The faults are listed at the end of the
configuration of the level whose RTL holds the fix, and those marked
``release`` run only in a release sign-off, because the bench, rebuilt for
each, takes about two minutes a fault. The two layout findings have no fault,
because planting them means a new slice floorplan or new flow constraints
followed by a rebuilt slice layout in the copy, which is far slower than the
other faults. The floorplan check and sign-off's hold timing of the shift mode
still cover them on every build.

Three findings had no test that saw them when their faults were first
planted, and each now has one. A sender reset that clears the held data leaves
zeros for one capture, which all twelve bench runs pass: after a core reset a status image of
zeros is also a correct one, and after an AHB reset the configuration is sent
again at once. The crossing's unit test, ``tests/unit/cdc``, puts a sender and a
receiver on unrelated clocks, resets the sender at its minimum length at 300
offsets across the handshake, and requires every captured image to be the one
last loaded. A four-deep FIFO lowered the ``+test=workload`` figure to
1,122.2 million per second while the run still passed, so the run now fails
below the 1,190 that a port needs. An earlier patch for the empty histogram
passed every run and was not kept. The patch kept now removes both rules and
also the stop at a room of 0, which gives 0 without the division, so that 0 by
0 reaches the divider, whose saturated quotient is the all-ones rate.
``+test=fair_switch`` fails on it, since it starts at capacity 0 from reset with
an empty first epoch and requires every descriptor of the next epoch to be
dropped, and the water-filling unit test fails its case of capacity 0 with no
flow.

The resets are covered further by ``+test=reset_core``, ``+test=reset_ahb``
and ``+test=reset_both``, which apply each reset at its minimum length from a
random start state and in each cycle of a crossing transfer, and make an
access in the first cycle after each reset. ``+test=registers`` covers every
register and error response, and the reciprocal's unit test covers its table
and error bound.

Release 1.1 plan review
-----------------------

The plan for release 1.1, spare cells in both levels for metal-only changes, was read once
against the flow as released, looking for what would make a later metal-only change impossible
or the release's sign-off fail. Five faults were found and fixed in the plan before it was
built. Each row names the run or check that shows it handled on the build of run s1 (run
record Release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 30 9 30 31

   * - Finding
     - Severity
     - Fix
     - Shown handled by
   * - R1. Spare scan flops made after the scan swap are taken by the stitcher with their
       scan enable tied low, so in shift they load their tied D and the chains read constants;
       left out, the chain check, which counts every scan flop, fails.
     - serious
     - Spare flops have their scan enable on ``scan_en`` and only D tied, and are stitched like
       every other flop; hold repair covers their hops, and the chain lengths are published.
     - ``make check-spares`` (final: every spare scan flop's SE on ``scan_en``, SI and QN in a
       chain); ``make scan-sim`` through all 10 and 46 chains; the lengths in Integration notes,
       Test mode and scan
   * - R2. ``dont_touch`` on every spare stops the clock tree builder at the first spare flop.
     - serious
     - ``dont_touch`` on spare gates, ties and tie nets only; the flops stay free.
     - The clock stages of both levels; ``make check-spares`` (final: every spare in its
       place, tied, each spare flop on its own clock with no clock gate); sign-off's clocks
       check
   * - R3. The AHB and water-filling fences are exclusive and filled by instance name, so
       spares are kept out of them, and the AHB block's ``hclk`` registers need spare flops on
       ``hclk``.
     - serious
     - A group inside a fence joins its group; a group near ``hclk`` registers carries flops on
       both clocks; the distance check measures each register against spare flops on its own
       clock.
     - ``make check-spares`` (distance: every ``hclk`` register within 23.1 um of a spare flop
       on ``hclk``; final: the two groups inside the AHB fence stay inside it)
   * - R4. With slice survivor 29's proof undecided, its own-key row blocks ``--release``, and a
       fallback row for spares would do the same.
     - serious
     - No row for spares, whose failures are faults to mend; the release run is made whatever
       that row says, and the README states the verdict as it came.
     - ``signoff/pending``, which has no spare row; the release run of run record Release 1.1
   * - R5. Spare flops on the spine's leaf trees move the spine registers' mean, so an offset
       traced on release 1.0's build would go stale.
     - serious
     - The offset is settled on the build with spares, with the stage count, offset and least
       budget margin of both builds.
     - ``make port-clocks`` and ``make port-budgets`` on run s1 (Floorplan and clocking,
       Clocking; run record Spine clock offset)

Building the plan found one more thing that the review had not. The fences hold only the cells
that the scan swap does not replace, because the swap makes each flop anew outside any group, so
the AHB block's registers and the water-filling unit stand in the spine (Floorplan and clocking,
Regions). Putting the swapped flops back into their groups stopped the clock tree builder, so
the fences stay as built, and the README lists this as open.

Release 1.2 plan review
-----------------------

The plan for release 1.2, ECO 1 (a CONTROL write answered after one wait state from a
register, made in metal only on release 1.1's top), was read once against the RTL, testbench,
flow and sign-off configuration as released, looking for cases that break the AHB-Lite
behaviour, the resets, scan, or a metal-only change that passes sign-off. Five faults were found
and fixed in the plan before it was built. Each row names the test or run that shows it handled
on the build of run e1 (run record Release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 30 9 30 31

   * - Finding
     - Severity
     - Fix
     - Shown handled by
   * - E1. The address-phase registers load at every edge from a term that holds ``hready``,
       which is low in the wait state: a legal CONTROL write loses its data phase at E2, and if
       they hold instead, a refused write answers ERROR for ever.
     - serious
     - The write stays at E2 through release 1.1's commit term; cycles 2 and 3 are keyed on two
       new registers, ``control_wait`` and ``control_bad``, never on ``hready``.
     - Fault ``eco1_hold_on_hready`` (those registers load only while ``hready`` is high), caught
       by ``+test=registers``; the back-to-back cases of ``+test=registers``
   * - E2. An AHB reset in the new response: CONTROL was to stay unchanged, against the reset
       of every register, and the master failed a correct slave when a reset cut a transfer.
     - serious
     - The response ends at the first ``hclk`` edge after ``hresetn`` falls and CONTROL takes
       its reset value (Interface, Error responses); the master drops an open transfer with its
       checks when ``hresetn`` falls.
     - ``+test=reset_ahb`` (a reset in each cycle of the wait and the ERROR response, then the
       first access); fault ``eco1_reset_survives`` (the new registers not reset), caught by
       ``+test=reset_ahb`` in release 1.2 (the reset's guard on the response leaves it no
       effect from release 1.3 on), and fault ``ahb_reset_outputs_unguarded`` (below)
   * - E3. The master drives an address phase only with no data phase open, so no address
       phase is held through a wait, and a slave that wrote CONTROL one edge late would pass.
     - serious
     - A pipelined transfer task that holds the next address phase through the wait, used by the
       back-to-back cases.
     - Fault ``eco1_late_write`` (CONTROL written at E3), caught by ``+test=registers``
   * - E4. Routing on the routed database moves neighbouring nets and the clock trees, and a
       lower top layer stops at the old guides, so the frozen layers and the bound on rerouted
       nets would fail.
     - serious
     - Only the changed nets are routed, in a scratch session from the DEF with every other net
       held as special wire, and spliced into the patched DEF; the used groups' tie nets are
       counted, the port nets and port buffers kept.
     - Sign-off's ``frozen`` on run e1: no change on the base layers, the clock tree, the pins or
       any layer from V4 up, and 30 rerouted nets, as the cell list touches
   * - E5. The bench already has the twelve runs that sign-off takes at most.
     - serious
     - The new cases go into ``registers``, ``reset_ahb`` and ``reset_core``.
     - Sign-off's ``bench`` on run e1: twelve runs in 19.4 s of simulation

The review's minor points were taken as well: the spare check reads ECO 1's cell list
(``make check-spares-eco1``), a used spare flop's QN keeps driving the next scan input (the
chain lengths of ``make scan-sim`` are release 1.1's), the ``htrans[0]`` allowance gives a
reason that no longer calls the slave zero-wait, and the interface document and the integration
notes describe the new response.

Release 1.3 review
------------------

Release 1.3 mends three defects of release 1.2: flows slower than one packet in eight epochs
counted less than once an epoch, so a bin's sum outran its count and the fair rate fell to 0
or rose to all ones; an AHB reset queued a second configuration image; and the decision
outputs could take the core reset's assertion on different edges. The mends were read once,
after they were written and before layout, by working cases through the documents and
confirming them on the RTL and the model. Three faults were found.

.. list-table::
   :header-rows: 1
   :widths: 30 9 30 31

   * - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1. With the slave's reset one ``hclk`` flop later, a CONTROL write with window_shift
       31 whose wait state meets the fall of ``hresetn`` drove ``hreadyout`` low and ``hresp``
       high at the second edge and OKAY at the third: a one-cycle ERROR during a reset, where
       the slave must keep ``hreadyout`` high.
     - moderate
     - The raw ``hresetn`` idles ``hreadyout`` and ``hresp`` at once, as the raw ``rst_n``
       does ``p<n>_desc_ready``, one edge before the registers behind them clear (Interface,
       Error responses). Idling them from the slave's reset flop instead put that flop, which
       samples the synchronizer's untimed fall, behind the two ports, and
       ``make check-reset-timing`` refused it.
     - ``+test=reset_ahb``: the master requires ``hreadyout`` high and OKAY outside a data
       phase from the first edge after the fall; fault ``ahb_reset_outputs_unguarded``
   * - V2. A CAPACITY write that ends at the slave's last edge before its registers clear
       still sends its own image, and the defaults follow, so config_epoch can move twice
       when the two straddle the latch at offset 128.
     - minor
     - None: the write was done, and holding its image back would need the reset's untimed
       assertion again. Interface (Resets) states the case.
     - Interface, Resets, row AHB alone
   * - V3. The merge's raise overstates the flows by up to 0.8% in an even bin (3% in bin 31),
       so flows offering 0.3% less than C (four flows at 47.9 B/cycle against 192) are scanned
       to a fair rate of 47.75 and lose about 0.3% of their descriptors, where release 1.2 gave
       all ones.
     - minor
     - None: the binning itself makes larger errors of this kind, and a closer factor costs a
       wider constant product in the merge. Specification, Water-filling states it.
     - Specification, Water-filling

The review also found two sentences of the specification that overstated (the saturation of a
bin's count, and rule 5 at the lower edge) and one of the integration notes on ``test_mode``,
and they are corrected.
