First whole sign-off of both levels
===================================

The routed slice and the routed top went through ``signoff run`` whole, each from a clean
build of the flow (slice 1 min, top 2 to 3 min, floorplan to GDS). The slice passed on its
third run. The top's first run failed on six checks, and the fixes below followed from its
reports. Both final runs are recorded in Final runs below.

Slice, run 1
------------

Verdict FAIL on gatesim and structure (18 min 14 s, 8 threads). Every gate-level run failed
from the all-ones start, on the synthesized and the final netlist alike::

   [0] ERROR: port 0: decision with tag 32767 that no open descriptor has

The message came at time 0, before any reset. The testbench read the slice netlist's
decision register, which starts at all ones, as a decision. The scoreboard now ignores
decisions until the first core reset has been applied and released. The structure check
failed on ``test_mode``, which the slice does not read, because it has no asynchronous reset
and its clock gates open on ``scan_en``. It is listed under ``[[allow]]`` with that reason.

Slice, runs 2 and 3
-------------------

Run 2 (15 min 18 s) failed only because the two pending rows of run 1 covered nothing any
more, and it wrote ``runs/signoff.csv``. With the rows removed, run 3 gave::

   SIGNOFF PASS fre_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Top, run 1
----------

Verdict FAIL on mutants, gatesim, rtl, ir, levels and record (36 min 2 s, of which DRC took
most). The causes were these.

.. list-table::
   :header-rows: 1

   * - Check
     - Report
     - Cause and fix
   * - crossings (found in a partial run before)
     - ``hresetn reaches u_ahb.u_regs.u_config.u_held_gate.u_icg.ENA, which is no flip-flop``
       and 2,507 more
     - Synthesis built the reset synchronizer's bypass mux as an OA222 with a consensus term,
       so the raw reset stayed in the logic behind every synchronizer even with ``test_mode``
       held at 0. The bypass is now ``held || (test_mode && arst_n)``, which equals the mux
       because ``arst_n`` clears ``held`` at once, and the signed-off functional mode holds
       ``test_mode`` at 0. Crossings then passed 8 of 8
   * - rtl, mutants
     - ``rtl/fre_reset_sync.sv:26:14: error: multiple asynchronous loads unsupported``
     - A first fix set the last stage through its set pin, which the reader of the RTL
       refuses. The OR form above replaced it
   * - gatesim
     - ``fre_fifo.sv:92: Assertion failed in fre_tb.dut.u_u_slice3.g_lane[1].u_fifo``,
       from seeds 2 and 3 and all ones
     - The design's assertions ran from time 0, before the first reset, on random state. The
       testbench now turns assertions on once the first core reset is released
   * - ir
     - ``drop/VDD: 3.241 % (at most 2), 22.7 mV at u_slice3``
     - The drop lay inside the slices, between the top's M7 straps every 21.6 um and the
       slices' M6 pins. M7 straps every 5.4 um over the slices and M8 every 10.8 um gave
       1.14% (VDD) and 1.03% (VSS) in a run of the ir check alone
   * - levels
     - ``build/signoff/fre_slice/report.json says PASS, but changed since: rtl/fre_reset_sync.sv``
     - the slice must be signed off again on the final RTL
   * - record
     - ``runs/signoff.csv has no row for fre_top``
     - the final run records it

The top also passed structure only after ``htrans[0]`` and ``hwdata[31:25]`` were listed as
unread inputs, since a zero-wait-state slave treats SEQ as NONSEQ and no register field lies
above bit 24.

After the IR change the top's final stage showed a hold miss of -6.5 ps at the fast corner, on
``scan_in[45]`` into the first flop of the ``hclk`` chain. The global route had left it with
+12.8 ps, and raising the global-route hold margin to 12 ps still left -6.1 ps, so we added an
ECO stage on the routed database. One round of repair on extracted wires put in 81 hold
buffers and ended at setup +6.5 ps and hold +13.1 ps.

.. list-table::
   :header-rows: 1

   * - Top, final stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - VDD drop (sign-off ir)
   * - run 1 (21.6 um M7, no ECO)
     - +0.9
     - +9.2
     - 3.24%
   * - denser M7 and M8, no ECO
     - +6.5
     - -6.5
     - 1.14%
   * - with the ECO stage
     - +6.5
     - +13.1
     - not run on this layout

Top, run 2
----------

Run 2, on a clean build of the fixes above, passed bench, coverage, rtl, gatesim, crossings,
slack, power, ir and mutants, and was stopped after 16 minutes because electrical had failed::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: hresetn

Repair in the clock tree stage had taken out the buffer that ``buffer_ports`` put on
``hresetn`` and hung a synchronizer flop straight on the pin. The input port nets are now
dont_touch once the buffers are in, and every used input drives exactly one cell in the final
DEF. The final stage then read setup +8.5 ps and hold +10.6 ps.

A CI run on a clean clone in between failed the placement slack check: the placed top read
-3.1 ps with ideal clocks. Placement is held to 5% of the period (-37 ps), so the check now
takes that floor at placement and keeps 0 for the routed levels.

Final runs
----------

Both final runs are on a clean build of commit 3aaebda (``make all``, 4 min 55 s), slice
first, then the top, each with ``--record``:

.. code-block:: text

   SIGNOFF PASS fre_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fre_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The slice run took 14 min 15 s and the top run 61 min 46 s, beside other jobs, of which DRC
took 19 minutes. The lock check reads N/A because the build folder lies outside the project's
home, where the locked limits are compared.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup / hold slack, worst mode and corner (ps)
     - +22.4 / +6.3
     - +20.0 / +10.1
   * - Cells at synthesis / placed
     - 41,801 / 48,447
     - 16,851 / 22,822 (183,963 over all levels)
   * - Utilization, fill excluded
     - 67.9%
     - 77.5%
   * - Static IR drop, worst rail
     - 0.94%
     - 1.13%
   * - Power at the workload
     - 107.1 mW
     - 440.0 mW
   * - Coverage, lines / branches
     - 100% / 100%
     - 98.97% / 99.21%
   * - Mutants caught, all / control
     - 26 of 30 / 19 of 20
     - 27 of 30 / 17 of 20
   * - DRC and router markers
     - 0 / 0
     - 0 / 0

The project's own checks on the same layouts:

.. code-block:: text

   flat timing, sign-off extraction of both levels
   corner  clocks       setup WNS  setup TNS  hold WNS  hold TNS  no RC
   SS      propagated         7.8        0.0      17.8       0.0      0
   FF      propagated        76.8        0.0       6.3       0.0      0

   rail          slice %    top %    sum %
   VDD              0.58     1.13     1.70
   VSS              0.94     1.02     1.96

   scan-sim: PASS: slice, 10 chains
   scan-sim: PASS: top, 46 chains
   FOURSTATE checks 30704 unknown 0 cycles 3000
   slvt-share: PASS: 20.93% slice, 13.43% top alone, 20.14% over all

Flat timing is 12.2 ps worse in setup at SS than the top's own run (+20.0 ps), because the top times the
slice by its view, and the slice's hold at FF is the same in both. The port clock report is in
Floorplan and clocking.

The three mutants that survive at the top change no port or register. Inverting bit 35 of the
water-filling flow total adds 2^35 at each of its 32 updates, which cancels modulo 2^36 before
the total is read. The spine's drop flag without its reset is overwritten at the second edge
of every core reset, which lasts at least two edges. The AHB core's link reset starting one
edge late can only let a flow read after a core reset finish one round sooner, within its
bound of 50 ``hclk`` cycles.
