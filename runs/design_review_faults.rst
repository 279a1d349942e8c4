Design-review findings as sign-off faults
=========================================

Each finding of the design review that a patch can plant in the RTL was written
as a patch in ``tests/faults`` and named in the sign-off configuration of the
level where its fix lives. Sign-off's faults check plants each patch in a copy
of the project and expects the named test to fail there and pass on the clean
copy. The runs below were ``signoff run ... --only faults`` in a work clone of
``db26a75`` with the patches and tests of ``32302dc``, on four CPUs, on
2026-12-24.

.. code-block:: text

   PASS  faults       2 of 2 items passed, 494 s     (fre_slice)
   pass tag_not_forwarded: caught by bench:run/test=same_flow: BENCH FAIL: 20 errors in test same_flow
   pass hist_first_only: caught by bench:run/test=waterfill: BENCH FAIL: 19 errors in test waterfill
   PASS  faults       2 of 2 items passed, 514 s     (fre_top)
   pass core_reset_read_locked: caught by bench:run/test=reset_core: BENCH FAIL: 4 errors in test reset_core
   pass ahb_reset_stale_result: caught by bench:run/test=reset_ahb: BENCH FAIL: 6 errors in test reset_ahb

``--release`` refuses ``--only``, so the faults marked ``release = true`` were
run by sign-off in a copy of each configuration without the mark:
``gated_reset_probe_data`` (top, ``reset_ahb``), ``stamp_wrap_unaged`` and
``time_from_descriptors`` (slice, the ager's unit test) were caught. The other
five (``count_fraction_8``, ``gated_reset_hist``, ``recip_same_parity``,
``rate_wrap``, ``lfsr_one_step``) failed their named run in a testbench build
of our own and were not run by sign-off.

Two patches first passed every test. ``ahb_reset_stale_result`` and
``gated_reset_probe_data`` went unseen because the old ``reset_ahb`` run never
started a read right after a reset that had cut off another with the same
sequence bit, and the probe data was already 0 before the reset. The run now
walks the second reset across the first read from 2 to 8 ``hclk`` cycles.
``time_from_descriptors`` went unseen because the ager's unit test tied the
descriptor stamp to ``time_stamp``; it now holds the last offered stamp while
the port is silent. A sign-off bench run of the top on the new testbench passed
16 of 16 items in 191 s.

Not planted, and listed as missing tests: a sender reset clearing a crossing's
held data (every bench run passes), water-filling dividing 0 by 0 (passes
``waterfill``, ``reset_core`` and ``config``; cause not found), and a 4-deep
FIFO, which lowers the workload's rate to 1,122.2 M/s but fails only the
``bench_slice_mpps`` goal, and a goal cannot catch a fault. The tap-channel and
shift-mode hold findings would need a new layout in each copy.
