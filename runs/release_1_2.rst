Release 1.2
===========

Release 1.2 is ECO 1: a CONTROL write is answered after one wait state, from a register, so
that no output of the block depends on an AHB input in the same ``hclk`` cycle (Interface,
Registers). It is a metal-only change of release 1.1's top. Release 1.1's RTL and scripts
rebuild its routed top, a script on that database connects 15 of the top's spare cells and
routes the changed nets on M2 to M4, and the RTL and testbench changes are patches in
``eco/eco1`` that make applies to a copy of the sources. The slice and its views do not change.
These runs built and checked it. Every run used 8 threads on CPUs 0 to 7 unless it says
otherwise; run e1 is the development build of this change, on commits ``4854ac0`` to
``6c59158``, whose layouts every later commit rebuilds file for file, and run r3 is the release
run of commit ``63e5572``.

Cells (eco/eco1/cells.txt)
--------------------------

The cells were listed before the script was written. The nets that ECO 1 taps were found in
release 1.1's final netlist by tracing back from the ``hreadyout`` and ``hresp`` port buffers
and from ``error_second``'s D. Synthesis left no net for the window-exponent range check alone
(it is folded into ``hreadyout``'s AO32), so ECO 1 builds it again from the ``hwdata`` input
buffers and two of the old path's nets. Two AHB groups next to the slave's registers give every
cell: g01 at (58.9, 51.0) um and g00 at (38.6, 51.0) um.

.. list-table::
   :header-rows: 1

   * - Spare
     - Group
     - Term
     - Inputs
   * - ``flop_h`` (SDFHx1)
     - g01
     - ``control_wait``
     - D from ``control_wait_d``; CLK, SE, SI and QN as release 1.1 stitched them
   * - ``flop_h`` (SDFHx1)
     - g00
     - ``control_bad``
     - D from ``control_bad_d``; CLK, SE, SI and QN unchanged
   * - ``nor2``
     - g01
     - ``wait_cycle`` = ``control_check`` and not ``refused``
     - ``control_check`` inverted, ``refused``
   * - ``select`` (AO22)
     - g01
     - ``control_wait_d`` = ``rst_n`` and ``wait_cycle``
     - B1 and B2 stay on the tie
   * - ``inv_large``, ``aoi21``
     - g01
     - ``shift_upper_ok``: ``hwdata[11:8]`` at most 2
     - ``hwdata[8]``, ``hwdata[9]``, and release 1.1's ``hwdata[10]`` and ``hwdata[11]`` both low
   * - ``aoi21``
     - g00
     - ``control_illegal`` = ``control_check`` and window exponent out of 8 to 18
     - ``hwdata[12]``, ``shift_upper_ok``, release 1.1's term ``hwdata[11]`` and not
       ``hwdata[12]``, or ``control_check`` low
   * - ``select`` (AO22)
     - g00
     - ``control_bad_d`` = ``rst_n`` and ``control_illegal``
     - ``reset_n`` (below)
   * - ``inv_small``
     - g00
     - ``reset_n`` = ``rst_n``
     - release 1.1's inverted ``rst_n`` of the slave, which drove only NOR2s
   * - ``oai21``
     - g01
     - ``error_now`` = ``refused`` or (``control_wait`` and ``control_bad``)
     - both new flops' QN, ``refused`` inverted
   * - ``inv_small``
     - g01
     - ``error_now`` inverted
     -
   * - ``nor2``
     - g00
     - ``hreadyout`` = not (``error_now`` or ``wait_cycle``)
     - drives the ``hreadyout`` port buffer
   * - ``nand2``
     - g01
     - ``hresp`` = ``error_now`` or ``error_second``
     - ``error_second`` inverted; drives the ``hresp`` port buffer
   * - ``nand2``, ``inv_large``
     - g00
     - ``error_second``'s D = ``rst_n`` and ``error_now``
     -

Three pins of release 1.1's cells move: the A inputs of the ``hreadyout`` and ``hresp`` port
buffers (``output2493``, ``output2494``) and ``error_second``'s D. The old path's gates stay
connected; the AO32 that made ``hreadyout`` still feeds the commit term through its other load,
and the NAND2 that made ``hresp`` and the AND2 that made ``error_second``'s D now drive nothing.
No reset-kind spare is used. The two flops keep their places in the ``hclk`` chain.

The change (run e1)
-------------------

``make eco1`` checks that the start is release 1.1's own layout, then runs four steps on it
(``flow/eco1``), each redone only when its inputs change:

.. code-block:: text

   eco_start: PASS: fre_top/fre_top.gds from build/fre_top/6_final.gds: 200800096 bytes, 7e513da5...
   eco_start: PASS: fre_top/fre_top.v from build/fre_top/6_final.v: 47876882 bytes, ce729370...
   ECO 1: 43 pins moved, 13 new nets, 5 nets lost a pin, 12 gained pins
   ECO 1: 26159 nets held with 441425 shapes, 30 nets to route
   splice: 13 new, 3 rerouted and 12 branched nets into build/fre_top_eco1/3_splice.def;
           2 changed nets have one pin and no wire
   router markers after the ECO: 0                    (the router's check of the whole layout)
   report_open_nets: 0 of 26155 nets unrouted

A net that lost a pin (the two used groups' tie nets, and the three nets that lost a port
buffer or ``error_second``'s D) is routed anew; none of them had wire above M4. A net that only
gained pins keeps its wire, shape for shape, and gains a branch: in the scratch session its old
wire and pins stand on a holder net of their own, and the branch is routed from the old pin
nearest the new ones. This keeps, for example, the M5 wire that carries ``control_check`` from
the slave's registers down to the AHB pins. The scratch route added 636 um of wire (M2 2 um, M3
395 um, M4 238 um) and 260 vias (71 V1, 83 V2, 106 V3), in under 6 s. Its own report lists 24
markers, all between a branch and the holder of its own net at the anchor pin, where the
spliced layout has one net; the router's check of the spliced layout finds none. The longest
branches run 40 to 61 um from the ``hwdata`` input buffers and the old path's gates at the
south edge up to the groups.

.. image:: fre_top_eco1_window.png
   :width: 300
   :alt: ECO 1's window of the top, x 34 to 70 um, y 0 to 56 um

Made with ``make eco1-image``: the spares that ECO 1 took (bright red) and the wiring it added
(M3 green, M4 yellow), x 34 to 70 um and y 0 to 56 um. The AHB fence west of the slave's
registers holds almost no cells (Floorplan and clocking, Regions), so the branches cross it.

``make equiv-eco1`` proved the ECO's routed netlist equal to the patched RTL (EQUIVALENT, mode
replace, with the two used spare flops compared under the names of the registers they hold),
and ``make equiv-eco1-cases`` found release 1.1's routed netlist and an ECO netlist with one
gate changed both different from it.

Testbench
---------

The bench patch (``eco/eco1/tb.patch``) was written from the interface document's new text.
With it, the twelve runs pass on ECO 1's RTL in 19.4 s of simulation (release 1.1's bench took
18.4 s). Sign-off's coverage is 98.97% of lines and 99.21% of branches, and nothing in
``fre_ahb_regs.sv`` is uncovered. In sign-off's draw of mutants, 27 of 30 are caught and 17 of
20 in control logic. The six survivors are release 1.1's six at the same lines (the flow total's
bit 35, the spine's drop flag reset, the link reset, the FIFO gate's reset term, the ager's
``taken`` and the config sender's ``idle``), in modules that ECO 1 does not change, and each is
closed as for release 1.1 (runs/mutant_closure.rst, ``make unit-mutants``, ``make
mutant-proofs``). None is in the new logic.

On release 1.1's RTL (a copy with only the bench patch) all twelve runs fail. The new wait
check fails in every run (``write of 0x004 took 0 wait states, expected 1``: 51 times in
``registers``, 8 in ``reset_core``, 3 in ``reset_ahb``), and ``reset_ahb`` also finds writes
that ended before a reset in their second and third cycle. Every other new check sits in a case
that fails there through the wait check: the read-back values after a write, reads held through
the wait, IDLE and deselected cycles after a write, size- and alignment-refused writes, refused
transfers after a CONTROL write, the core reset leaving the response and CONTROL alone, a write
on its own reaching the core, CONTROL's reset value after an AHB reset, and the transfers
ignored at the first two edges after it.

The plan review's three bench findings are planted as faults of the ECO's configuration
(``tests/faults/eco1_*.patch``), each caught:

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
     - First message
   * - ``eco1_hold_on_hready``: ``control_wait`` and ``control_bad`` load only while ``hready``
       is high
     - ``registers`` (also ``config``, ``reset_core``, ``reset_ahb``)
     - ``CONTROL write with window exponent 0: error 0``
   * - ``eco1_late_write``: CONTROL written at E3
     - ``registers``
     - ``port 0 tag 12 stamp 4696: drop 1, model 0``
   * - ``eco1_reset_survives``: the new registers left out of the reset
     - ``reset_ahb``
     - ``hreadyout 0, hresp 1 outside a data phase``

The late write shows only at the core, since the configuration image is loaded from the old
value at E3; the ``registers`` run gained a CONTROL write on its own, followed by traffic, for
that.

Sign-off of ECO 1 (run e1)
--------------------------

``make signoff-eco1 RECORD=fre_top_eco1`` on the development build (commit ``6c59158``, 79 min)
wrote sign-off's figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       18 of 18 items passed
   PASS  faults       6 of 6 items passed
   PASS  goals        8 of 8 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=30
   SIGNOFF PASS fre_top_eco1: 31 passed; not applicable: antenna, rebuilt, record

``frozen`` judged every item that ``signoff/fre_top_eco1.toml`` keeps against release 1.1's
final DEF: the ports, the clock tree, the base layers, the pins and their order, the outline
and each layer from V4 up, with no change on any of them. Before the bench patch existed, run
e0, sign-off's logic, timing, layout, decks and project groups on the same layout, had passed
``frozen``, ``equiv``, ``rtl``, ``drc``, ``lvs`` and the timing checks the same way. It failed
``power`` and ``ir`` (release 1.1's workload run refused the wait state of its first CONTROL
write), ``faults`` (two reset runs of release 1.1's bench failed without any fault), ``goals``
(no bench figure, since the bench was not in the run) and ``record`` (no row yet). The six
mutant survivors of the draw are the ones named under Testbench; coverage is 98.97% of lines and
99.21% of branches.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 top (run s1)
     - ECO 1 (run e1)
   * - Setup / hold slack, worst mode and corner (ps)
     - +12.1 / +10.3
     - +12.1 / +10.3
   * - Power at TT, sign-off's workload (mW)
     - 439.4
     - 439.4
   * - Static IR drop of the top (``ir_drop_pct``)
     - 1.13%
     - 1.13%
   * - Wire length (um)
     - 287,483
     - 288,092
   * - Timed endpoints
     - 32,054
     - 32,059
   * - Cells of the synthesized netlist (``synth_cells``; the layout is release 1.1's)
     - 16,851
     - 16,714

The worst paths are release 1.1's; the ECO's own paths have margin to spare. Sign-off's
``synth_cells`` counts the patched copy's own synthesis, which only the equivalence checks
read.

The project's own checks (run e1)
---------------------------------

``make checks-eco1`` ran the project's checks on ECO 1's layout, with sign-off's netlist and
extraction of run e1, and passed every one:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 (run s1)
     - ECO 1 (run e1)
   * - Scan shift through every chain (``scan-sim``)
     - 46 chains: 1,233 flops a slice chain, 1,117 or 1,118 in 40 to 44, 492 in 45
     - the same lengths, every chain passes
   * - Four-state simulation on the RTL (``fourstate``)
     - pass
     - pass, on the patched copy
   * - Flat timing, SS setup / FF hold, ``func``
     - +4.2 ps (``hwdata[12]`` to ``hreadyout``) / +8.0 ps
     - +4.8 ps (``p0_desc_valid`` to ``out_data[49]``, release 1.1's too) / +8.0 ps
   * - Paths from an AHB input to ``hreadyout`` or ``hresp``, every mode and corner
     - 2
     - 0
   * - Least ``hclk`` path in flat timing, SS
     - +4.2 ps, ``hwdata[12]`` to ``hreadyout``
     - +37.7 ps, ``hwdata[12]`` to ``control_bad``
   * - Slice port budgets (``port-budgets``)
     - least +12.3 ps (``u_slice1/probe_rdata[41]``)
     - the same
   * - SLVT share, slice / top / all
     - 20.2% / 9.1% / 18.9%
     - the same
   * - IR sum, VDD / VSS (``ir-sum``)
     - 1.62% / 1.94%
     - 1.62% / 1.94%
   * - Routing and keep-out (``check-route``)
     - no marker, no open net, no shape in the keep-out
     - the same; 0 markers after the ECO, final slack +7.3 / +8.0 ps (release 1.1: +5.3 /
       +8.0 ps)
   * - Spare cells (``check-spares-eco1``)
     - every spare in place and tied
     - the 15 used spares on their listed nets, the other 385 in place and tied

``make flat-timing-eco1-cases`` ran the summary with the ECO's bar on release 1.1's flat timing
logs, and it failed with two paths from the AHB inputs in every mode and corner, as it must.
``make eco1-cases`` refused a start build that is ECO 1's own and a scratch route with one
segment on M5. ``scripts/gds_layers.py`` on release 1.0's and release 1.1's merged GDS (a change
of the base layers) failed on the cells that only one of them holds and on the moved
placements, as it must.

Masks and views
---------------

``make eco1-masks`` compared release 1.1's and ECO 1's merged GDS in 91 s: all 265 cells below
the top are equal, every cell placement in the top is equal, and in the top cell M1, V1, M2, V2,
M3, V3 and M4 change while 45 layers do not (Integration notes, Changes from release 1.1). M1
changes only by the pads of the added V1 vias.

``make handoff`` built release 1.2's views (ABSTRACT PASS, MODEL PORTS PASS). The model
comparison ran on ECO 1's top, with the margins of the reset and test pins as measured on
release 1.1 (``doc/model_margins.csv``), which still hold. The top's LEF abstract is release
1.1's file, byte for byte, once ``flow/top/abstract.py`` puts the supply pins last: the
writer lists pins in the database's order, and ECO 1's database, read from its spliced DEF, has
them first. The slice's ten files are release 1.1's. The top's Liberty lost the combinational
arcs from ``hwdata[8]`` to ``hwdata[12]`` to ``hreadyout`` and ``hresp``.

CI (commit 6c59158)
-------------------

``.ci/run`` on a clean clone of ``6c59158``, with an empty HOME and ``CPUS=8-14``, passed in
4,613 s beside run e1 on CPUs 0 to 7 (runs/ci_6c59158.rst). By the files' times, the ECO's
steps took about 8 minutes of it: 3.5 for the patched copy's design and bench checks, and 4 for
the ECO stage on CI's own routed top with its start check (3 minutes, most of it the GDS
merge), the spare check and its bad cases, the copy's synthesis and the equivalence proof.
CI is far above the requirements' aim of 30 minutes; the flow of both levels is most of it.
A second clean-clone run, of ``7ae7cdf`` (the ECO's stage rules kept out of the makes that read
its layout as the top), passed in 4,916 s on the same CPUs, beside the release-bar run of ECO 1
below.

Release bars on ECO 1 alone (run e2)
------------------------------------

As a check ahead of the release run, ``signoff run signoff/fre_top_eco1.toml --release`` on the
same development build (commit ``7ae7cdf``, its layout run e1's) ran every check with the
release bars, beside the CI run of ``7ae7cdf`` on CPUs 8 to 14, in 2 h 8 min (the rule check
alone 6,738 s with CI beside it):

.. code-block:: text

   PASS  faults       8 of 8 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS fre_top_eco1: 32 passed; not applicable: antenna, rebuilt

The two faults marked ``release`` were caught as well, and every figure equalled run e1's
record. This is not the release run: it neither rebuilt from a clean checkout nor signed off the
slice and release 1.1's top in the same command.

Release run (run r3)
--------------------

Release 1.2 is commit ``63e5572``. On 2026-12-25 we cloned it into a fresh checkout beside the
project's locked limits, with an empty build folder, and ran two commands on eight threads (CPUs
0 to 7), with a clean-clone CI run of the same commit on CPUs 8 to 14 beside the first
(runs/ci_63e5572.rst):

.. code-block:: text

   CPUS=0-7 make signoff RELEASE=1     rc 0, 12,661 s (13:21 to 16:52)
   CPUS=0-7 make handoff               rc 0, 94 s

   SIGNOFF PASS fre_slice: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS fre_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS fre_top_eco1: 32 passed; not applicable: antenna, rebuilt

   fre_slice     PASS lock 2 of 2, rebuilt 4 of 4, mutants 2 of 2, faults 10 of 10 (545 s),
                 record 17 of 17
   fre_top       PASS lock 2 of 2, mutants 2 of 2, levels 1 of 1, goals 3 of 3,
                 faults 5 of 5 (299 s), record 17 of 17
   fre_top_eco1  PASS lock 2 of 2, frozen 18 of 18, mutants 2 of 2, levels 1 of 1,
                 goals 8 of 8, faults 8 of 8 (860 s), record 17 of 17
   ABSTRACT PASS
   MODEL PORTS PASS

The one command built the slice, release 1.1's top and ECO 1 to GDS in 14 minutes (ECO 1's
start check passed on the rebuilt top), signed off all three with the release bars, and then
ran the project's own checks on release 1.1's top (``make checks``) and on ECO 1's (``make
checks-eco1``). Nothing was open under ``--release``: no pending list exists, all eight faults of
ECO 1's configuration were caught (the plan review's E1 to E3 among them), and ``frozen`` passed
with 0 cells added, removed, moved or resized and 30 nets rerouted. Sign-off's figures equal the
record at every level: setup +12.1 ps and hold +10.3 ps at the top and at ECO 1, +20.8 and
+7.9 ps in the slice, 439.4 mW at the top.

The layouts are run e1's, file for file: the SHA-256 of the slice's and release 1.1's top's
final GDS and DEF, and of ECO 1's spliced DEF, final DEF, GDS, netlist and SPEF, equal those of
the development build. The hand-off's manifest equals the one that the integration notes list
for release 1.2, all twenty sizes and hashes, so the notes now name this run. The table of
changed masks, made again from this run's two merged GDS (``make eco1-masks``, 108 s), is run
e1's table, and ``doc/eco1_masks.rst`` now names run r3.

Every check of the project's own passed on both tops, with run e1's figures on ECO 1:

.. code-block:: text

   scan-sim          46 chains; 1,233 flops in each slice chain, 1,117 to 1,118 in 40 to 44,
                     492 in chain 45 (hclk), on both tops
   four-state        30,704 checks, 0 unknown, on both tops
   flat timing       release 1.1: least setup +4.2 ps (func SS), 2 AHB-input-to-response
                     paths in every mode and corner; ECO 1: +4.8 ps, 0 such paths; hold +8.0 ps
                     at FF on both
   SLVT share        20.17% slice, 9.12% top, 18.91% over all
   IR sum            VDD 1.62%, VSS 1.94%
   routing           0 of 1,308,211 DEF shapes (release 1.1) and 0 of 1,308,896 (ECO 1)
                     in the keep-out
   port budgets      344 budgeted pins of 4 slices, every margin 0 or better, on both tops
   spares            release 1.1's spares all in their state; ECO 1's 15 used as listed

The slice's sign-off took 2,287 s to its IR check, release 1.1's top 3,363 s and ECO 1 3,955 s
to their DRC checks, the longest items. The build folder, sampled every three minutes, held
25.7 GB at its largest sample (25.5 GB at the end, before the hand-off).

The ``hclk`` clock arrivals of both tops, read on this run's layouts with ``make
eco1-arrivals`` (a commit after the release), show why the hand-off SDC of ECO 1 names
``u_config.held[23]`` where release 1.1's named ``held[10]``: ECO 1's wires add 0.24 fF to the
``hclk`` tree's root net and 0.64 fF to one leaf net, every ``hclk`` register's clock arrives
0.14 to 0.91 ps later at SS, the mean 0.36 ps later, and ``held[23]``'s clock arrives 0.08 ps
before ``held[10]``'s:

.. code-block:: text

   hclk: 515 registers in both layouts
   arrival shift (midway between early and late), ps: min +0.142 median +0.219 max +0.910
   mean arrival, ps: 205.751 -> 206.113 (+0.362)
   reference register: u_ahb.u_regs.u_config.held[10]$_DFF_P_/CLK -> u_ahb.u_regs.u_config.held[23]$_DFF_P_/CLK
   hclk clock nets whose total capacitance changed: 8
     clknet_leaf_2_hclk          3.506 ->    4.148 fF (+18.3%)
     clknet_0_hclk               1.643 ->    1.882 fF (+14.5%)

Runs that failed on the way
---------------------------

- The first ``make equiv-eco1`` ended with no answer (exit 2, no relation found between the
  registers): the used spare flops kept their spare names, which the checker could not pair
  with ``control_wait`` and ``control_bad``. The checker's copy of the netlist now gives them
  their registers' names from the cell list.
- The first ``make equiv-eco1-cases`` passed release 1.1's netlist as equal, because make
  expanded the ECO's own database into the command. With the database an argument, release
  1.1's netlist is found different.
- The first ECO run of ``make checks-eco1`` failed flat timing on its own summary, which read
  the new paths line as a second figures line; the figures lines are now matched with their
  space.
- The CI run of ``63e5572`` at the end of the session that made it failed after 2,963 s, when
  the router could not write ECO 1's spliced database for want of disk space; old build folders
  filled the disk. A clean-clone run of the same commit passed in 4,414 s beside run r3
  (runs/ci_63e5572.rst), and ``.ci/run`` now checks the free space first.
- The first ``gds_layers.py`` with the vias' pads took over 2 minutes a layer, walking every via
  of the top for each layer; it now walks only the added and removed vias (91 s in all).

Not run
-------

- ``make mutant-proofs`` on the patched copy: the six survivors lie in modules that ECO 1 does
  not change, where their proofs and unit tests stand as for release 1.1.
- Gate-level simulation of the ECO's netlist beyond sign-off's ``gatesim`` (the twelve runs on
  the synthesized and the final netlist, from three random starts and all ones).
