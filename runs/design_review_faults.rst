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
of our own, and were run by sign-off only in the later runs below.

Two patches first passed every test. ``ahb_reset_stale_result`` and
``gated_reset_probe_data`` went unseen because the old ``reset_ahb`` run never
started a read right after a reset that had cut off another with the same
sequence bit, and the probe data was already 0 before the reset. The run now
walks the second reset across the first read from 2 to 8 ``hclk`` cycles.
``time_from_descriptors`` went unseen because the ager's unit test tied the
descriptor stamp to ``time_stamp``; it now holds the last offered stamp while
the port is silent. A sign-off bench run of the top on the new testbench passed
16 of 16 items in 191 s.

Three more findings were planted once their tests were in: a sender reset that
clears a crossing's held data (``sender_reset_clears_held``, caught by the new
crossing unit test ``tests/unit/cdc``), water-filling dividing 0 by 0
(``zero_divide``, caught by ``fair_switch``) and a four-deep FIFO
(``fifo_depth_4``, caught by ``workload``, which now fails below 1,190 million
descriptors per second). Design review gives the reasons. Before sign-off ran
them, each was tried once in a testbench build of our own on four CPUs: the
four-deep FIFO failed ``workload`` at 1,123.5 million a second (the clean RTL
gave 1,226.3 there, at another seed than sign-off's), the 0 by 0 patch failed
``fair_switch`` (drop 0 where every decision of the epoch must be 1) and passed
``waterfill``, ``reset_core`` and ``config``, and the crossing test printed
``CDC FAIL held`` in all three runs (13, 86 and 90 errors) on the sender
patch and ``CDC PASS held`` on the clean RTL, in 13 s.

Then all fifteen faults were run by sign-off, in copies of each configuration
with every ``release`` mark taken out, on the working tree of the commit that
adds the three (``signoff run ... --only faults``, four CPUs each, side by side,
2026-12-24):

.. code-block:: text

   PASS  faults       10 of 10 items passed, 677 s   (fre_slice)
   pass stamp_wrap_unaged: the command exited with 1 and printed 'AGER FAIL sweep'
   pass time_from_descriptors: the command exited with 1 and printed 'AGER FAIL wrap'
   pass count_fraction_8: caught by bench:run/test=waterfill
   pass tag_not_forwarded: caught by bench:run/test=same_flow
   pass hist_first_only: caught by bench:run/test=waterfill
   pass gated_reset_hist: caught by bench:run/test=reset_core
   pass rate_wrap: caught by bench:run/test=config
   pass fifo_depth_4: caught by bench:run/test=workload (lowest slice 1122.2 million a second)
   pass lfsr_one_step: caught by bench:run/test=workload
   pass recip_same_parity: caught by bench:run/test=workload
   PASS  faults       5 of 5 items passed, 416 s     (fre_top)
   pass sender_reset_clears_held: the command exited with 1 and printed 'CDC FAIL held'
   pass ahb_reset_stale_result: caught by bench:run/test=reset_ahb
   pass gated_reset_probe_data: caught by bench:run/test=reset_ahb
   pass zero_divide: caught by bench:run/test=fair_switch
   pass core_reset_read_locked: caught by bench:run/test=reset_core

The tap-channel and shift-mode hold findings are not planted, since each would
need a new layout in every copy.
