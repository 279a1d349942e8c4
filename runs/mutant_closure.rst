Closing the last five mutant survivors
======================================

Five mutants of sign-off's draw survived the main testbench with no test to
kill them: the slice's 25 and 99 and the top's 1, 11 and 23. Each is now
written as an RTL edit with the same effect, made in a copy of ``rtl/``. Three
are killed by unit tests (``make unit-mutants``) and two are proved equal to
the RTL from a reset (``make mutant-proofs``). All runs below are on the
working tree of this change, based on ``bb1f28f``, on two or four threads.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Edit
     - Closed by
     - Result
   * - slice 25, entry 3's ager flag stuck at 1
     - ``fre_inflight.sv``: ``entry[3].ager <= 1'b1`` after the shift
     - lane probe run, new SRAM write check
     - killed, 22 s
   * - slice 99, stream start without ``!stream_active``
     - ``fre_hist.sv`` line 46
     - slice unit bench, new stream checks (and the histogram bench)
     - killed, 84 s
   * - top 1, bit 35 of the flow total's sum inverted
     - ``fre_waterfill.sv`` line 277, XOR with 2^35
     - proof on ``fre_waterfill``
     - exit 0, EQUIVALENT, 2,546 s
   * - top 11, spine drop flag without its reset
     - ``fre_spine.sv`` line 108, reset branch loads the flag's data
     - proof on ``fre_spine_counters``, ``test_mode`` held at 0
     - exit 0, EQUIVALENT, 17 s
   * - top 23, link reset one edge late
     - ``fre_ahb_core.sv`` line 78, ``link_rst_n = ahb_ready``
     - AHB unit bench, new reset handshake check
     - killed, 74 s

Slice 25
--------

With entry 3's flag stuck, every probe three or more slots old counts as a
writer. It then writes back, in its own write cycle, the entry that it read
with forwarding, and a younger slot of the same index forwards from it. That
entry is exactly what the last real writer left, and writes stay in issue
order, so no port changes. Nor can a probe taken for an ager slot clear an
aged entry, because the age test reads the ager flag of entry 1, which the
mutant leaves alone. The mutant does break a stated rule, because a
flow read passes through forwarding without writing (specification, Flow
read). The lane bench now checks every SRAM write command after
initialization against its model: one for each descriptor and ager slot, to
its own index 24 cycles after the slot choice, and none for a probe. The
mutant fails at once, because the idle slots from before ``init_done`` also
turn into writers, and then at every probe::

   ERROR cycle 257: SRAM write of banks 00000001 row 0, expected none
   lane: 220 probe rounds
   TEST FAIL: 2500 errors

With the lane bench as it was before this change, the mutant passes the probe
run and the four seeds of the lane run, so its decisions, histogram updates and
probe data are right there, which agrees with the reasoning above. No
equivalence proof was tried on the lane, since the checker compares the SRAMs
at their pins, where the extra writes show.

Slice 99
--------

The RTL ignores a ``hist_req`` in the 32 cycles after the request that started
a stream, and keeps no record of it. The stream runs on to its 32nd beat, and a
request from the 33rd cycle on starts a new stream, one idle cycle after the
last beat. This is now the interface's definition (Ordering and collisions).
The slice bench now and then raises a second request in one of the 35 cycles
after the first, and checks in every cycle that ``hist_valid`` is high exactly
in the 32 beat cycles of the streams that were started, with each beat's
values, bin 0 first. Seeds 1 and 2 send 43 to 51 requests during a stream and
1 to 3 just after one. The mutant restarts the stream::

   ERROR cycle 131: hist_valid 1 outside the beats of the streams started at -100 and 96
   ERROR cycle 131: histogram beat without a request

Top 1
-----

Inverting bit 35 of a 36-bit sum adds 2^35 modulo 2^36. The total is cleared at
``start`` and at reset, updated only at the 32 beats of a merge, and read only in
``LOAD``, which follows the 32nd beat. So the mutant's total equals the
original's plus 2^35 times the low bit of ``beats``, which is 0 whenever the
total is read. Nothing else reads it, and a core reset or a new ``start`` clears
both. No sequence can show it, so it is proved: the edited RTL is synthesized and
checked against the original RTL from a reset, with free registers::

   waterfill_total_bit35: exit 0 in 2546 s: EQUIVALENT (exit 0): the Lean checker
   accepted the certificate of mode reset, from any two power-ups that are alike
   or opposite in paired bits, as paired, with registers free (not paired one to
   one), assuming inputs held at constants: scan_en=0; the run starts from a
   reset, 4 ticks of clk: rst_n=0; ...

A check with paired registers cannot prove it, because the register's next
state differs. Two earlier runs, on a netlist from plain synthesis flags and
with a reset of two cycles, took about 1,340 s with the synthesis stage hints
and 1,269 s without them.

Top 11
------

Without its reset the flag loads ``spine_valid && spine_drop`` at the first edge
of a core reset, which may be 1. At that edge the spine's own registers clear,
so the flag is 0 again after the second edge. The synchronizer holds the core
reset for at least two edges with ``test_mode`` at 0, and the counters, the
flag's only reader in ``fre_top``, are in reset at the second. The proof runs on
``tests/cases/mutant_units/fre_spine_counters.sv``, which holds the top's core
reset synchronizer, four spines and the counters, wired as in ``fre_top``. The
spine has no port number, so the edit takes the reset off the flags of all four
ports together, where the sign-off mutant changes port 3's alone. Each flag
reaches only its own drop counter::

   spine_drop_reset: exit 0 in 17 s: EQUIVALENT (exit 0): ... assuming inputs
   held at constants: test_mode=0; the run starts from a reset, 4 ticks of clk:
   rst_n=0; unset_registers: coupled ...

With ``test_mode`` free the same edit is found different in 3 s (a bad case),
because the synchronizer's test bypass passes a core reset of a single edge.
Such a reset is shorter than the specification's 16 cycles, so no legal test
can show the mutant. Proofs on the whole top, with the slices as black boxes,
did not decide. On a netlist from plain synthesis flags, which merged 164
registers, the check reported NOT-EQUIVALENT at ``u_slice2.par_stamp[13]``
three cycles after the reset, with or without the unreset registers coupled,
and it reports the same for that netlist of the unmutated RTL (139 s), so the
report comes from the setup and not from the mutant. That netlist ran
INCONCLUSIVE after 554 s in mode replace, and a netlist with every register
kept ran INCONCLUSIVE after 1,282 s in mode reset.

Top 23
------

This one does change behaviour. In the first cycle of a core reset
``link_rst_n`` stays high, so a flow-read request that reaches the core's
synchronizer output in that cycle is acknowledged at the first edge of the
reset, and a result in flight can raise its request. The acknowledge lasts one
cycle and the register side may or may not see it. When it does, the request
round ends without the stale probe being run after the reset, so a new read can
finish one round sooner; we did not measure that. The AHB bench's other checks
all pass on the
mutant, but no crossing may take a transfer while the logic behind it is in
reset. The bench now checks that no core-side request or acknowledge rises at
a ``clk`` edge inside a core reset, and its abort run adds a core reset 100 ps
after the request reaches the synchronizer output. The mutant fails that check
five times in the abort run::

   BENCH FAIL 1982175 ps: core-side handshake 0100 rose at a clk edge inside a core reset
   BENCH FAIL 15571374 ps: core-side handshake 0010 rose at a clk edge inside a core reset

Slice 29
--------

Sign-off's draw of the slice also has survivor 29, lane 1's reciprocal
stage-valid bit ``live[1]`` stuck at 1, which the record of run b1 named 31
and counted as closed by mistake. With the bit stuck, the chord and result
stages of ``fre_recip`` load in every cycle. Each stage is loaded in the cycle
after the stage before it, so from the fourth cycle after the first input
following a reset both hold what the original holds. Before that the idle
result is 2^17 in place of 0, with the same shift. Both uses read the result in
the cycle it becomes valid (offset 7 for the rate update, offset 18 for the
drop test, whose input is taken at offset 14; Lane pipeline, Reciprocal). The
only read inside that first window is by an ager or probe slot at offset 7,
whose elapsed time is still 0, so the product is 0 either way. The lane bench
passed on a copy with the edit (8 runs, 81 s).

An equivalence proof of the edit on ``fre_lane``, the smallest unit that holds
the reciprocal, was undecided three times (CPUs 8 to 11 on ``a6b70ee``, then
CPUs 0 to 7 on ``72a6033``)::

   recip_live1_stuck: exit 2 in 3182 s: INCONCLUSIVE (exit 2): budget-exhausted ... no relation between the registers was found
   recip_live1_stuck_boxed (SRAM channel, ager and issue as black boxes): exit 2 in 851 s: INCONCLUSIVE (exit 2)
   recip_live1_stuck: exit 2 in 3502 s: INCONCLUSIVE (exit 2): budget-exhausted ... no relation between the registers was found

The relation it needed ties the two reciprocals to the in-flight table, and
the checker found none within its budget. We now split the claim in two and
prove each part with properties, from a reset and for every input
(``make mutant-properties``, line ``recip_live1_stuck`` of
``tests/cases/mutant_properties.txt``, proof ``tests/formal/recip_read.sby``).
Both parts use the same ``ready`` bit (``fre_recip_ready``), which rises in the
fourth cycle after the first input that follows a reset.

.. list-table::
   :header-rows: 1

   * - Task
     - Unit
     - Proved
     - Method
   * - ``stages``
     - ``fre_recip`` beside its edited copy, on the same inputs
     - the two shifts are equal in every cycle, and the two values are equal
       while ``ready`` is high
     - k-induction, 12 steps (6 cycles)
   * - ``reads``
     - ``fre_lane`` as written, its issue slot driven as the slice drives it,
       for either lane, with any data from its SRAMs
     - while ``ready`` is low, the elapsed time of offset 6 is 0 and no
       descriptor is in offset 18 (``fre_recip_check``)
     - PDR

The reciprocal's outputs reach the lane's state through two loads only: the
rate update's offset 7 stage (elapsed x R1 and 16 - lz, for every slot) and the
drop test's offset 18 stage (fair rate x R2, length x R2 and lz, for
descriptors). Before ``ready`` the first load multiplies by an elapsed time of 0
and takes the same shift, and the second does not happen. From ``ready`` on,
both reciprocals give the same outputs. So both loads take the same data in
every cycle, the two lanes hold the same registers outside the reciprocal, and
their outputs are equal. The edit is made in every lane, so one proof serves
both lanes of every slice.

The flow-table SRAMs are cut out of ``reads`` and return any data, which covers
whatever they hold. The proof's top drives the lane's issue slot exactly as
``fre_slice`` does, from a phase that toggles in every cycle after the reset,
with either lane's polarity; the slice is the lane's only context, and the
lane's own assertion ``slot_alternates``, which every run of sign-off's bench
checks, holds the alternation once the lane runs. A version with the slot free
in every cycle ends in a counterexample against that assertion (step 515), so
the slot's drive is a real assumption, met by the slice's RTL. The
reciprocal's flops that have the same inputs in both copies are merged in
``stages``, which is sound because they are equal from the first clock edge
and that edge comes in reset. The lane's clock gates are simulated with their
latches (the unit tests' cell model) at two steps a cycle.

The check was first also bound into every lane of the main testbench. Its
bench runs passed, and a lane whose reciprocal never takes an input made both
assertions fire, but sign-off's design check refuses a bench that reaches
inside the design (``bench/inside: ... tb/fre_recip_check.sv:54 bind
fre_lane``), so the check lives with the proofs only
(``tests/formal/fre_recip_check.sv``).

``make mutant-properties-cases`` must refute two edits with a counterexample:
the chord stage loading a cycle early (``stages``, both assertions, at step 11)
and the same unfed lane (``reads``, the drop test's read, at step 553, about
270 cycles after the reset once the SRAMs are initialized).

Bad cases
---------

``make mutant-proofs-cases`` must find two mutants different: the water-filling
fair rate leaving reset at 0 and the spine edit above with ``test_mode`` free.
Both came out ``NOT-EQUIVALENT (exit 1)`` in 3 s each. A first choice, bit 0 of
the flow total's sum inverted, was not decided in 2,239 s, because its
difference reaches the fair rate only after a whole merge and scan, so it was
replaced.

Runs
----

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make unit-mutants CPUS=10-11``
     - 9 mutants, every one killed; every test passes unmutated
     - 908 s
   * - ``make unit-mutants-cases CPUS=10-11``
     - bad list refused
     - 62 s
   * - ``make mutant-proofs CPUS=8-9 EQUIV_THREADS=2``
     - 2 mutants, every one proved equal (1,875 s and 22 s)
     - 1,903 s
   * - ``make mutant-proofs-cases CPUS=8-11``, final script
     - 2 mutants, every one found different (4 s and 3 s)
     - 13 s
   * - ``make mutant-proofs CPUS=8-11``, final script, budget 3,600 s
     - 2 mutants, every one proved equal (2,546 s and 17 s)
     - 2,570 s
   * - ``make -C tests/unit/lane``
     - 8 runs pass, with the SRAM write check
     - 85 s

The proofs of slice 29 and their checks ran on the working tree of their
change, based on ``462a0c9``, on CPUs 8 to 11 with four threads or fewer; the
last two rows on the working tree of release 1.1 on CPUs 8 to 14, after the
check moved out of the bench.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make mutant-proofs CPUS=8-11``
     - both equivalence proofs exit 0 (2,741 s and 18 s), then
       ``recip_live1_stuck``: ``stages`` PASS, ``reads`` PASS (343 s); exit 0
     - 3,109 s
   * - ``make mutant-proofs-cases CPUS=8-11``
     - 2 mutants found different (4 s and 3 s), 2 edits refuted
       (``stages`` FAIL in 3 s, ``reads`` FAIL in 121 s)
     - 137 s
   * - ``signoff run signoff/fre_slice.toml --only lock,design,bench``, the
       check bound into the bench
     - bench PASS 15 of 15, design FAIL (``bench/inside``); the same at the top
     - 128 s
   * - ``scripts/mutant_property.sh tests/cases/mutant_properties.txt proved``
     - ``recip_live1_stuck``: ``stages`` PASS, ``reads`` PASS; exit 0
     - 184 s
   * - ``scripts/mutant_property.sh`` on the chord edit alone, five times
     - refuted every time; sby itself ended two of them in ERROR, when the
       induction step's solver failed to write its trace after the base case had
       found the counterexample, which the script now counts as refuted
     - 3 to 4 s each

Sign-off's own mutation check on the build of release 1.1 (run s1 of the run
record Release 1.1) proved mutant 29 equivalent within its minute and drew
mutant 31 in its place, the drop test's reciprocal bit 1 inverted, which the
unit mutant ``ratio_bit1`` already kills (``make -C tests/unit/lane boundary``).
Which of the two a run leaves as a survivor depends on how fast that minute's
proof goes, so both stay closed here. ``make mutant-proofs`` stays out of CI for
its length, 21 to 52 minutes with the machine's load.
