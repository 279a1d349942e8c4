# Rate-estimator top with its four hardened slices
include = ["signoff/fre_top.limits.toml", "signoff/fre_top_common.toml"]
design = "designs/fre_top.json"

[files]
synth = "build/fre_top/synth.v"
def = "build/fre_top/6_final.def"
gds = "build/fre_top/6_final.gds"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats SEQ like NONSEQ and BUSY like IDLE, since it keeps no burst state and its one wait state comes from the transfer's own address, so only htrans[1] decides whether a transfer starts"

# Design review findings, each planted back into the top's RTL
[[fault]]
patch = "tests/faults/core_reset_read_locked.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/faults/ahb_reset_stale_result.patch"
fails = "bench:run/test=reset_ahb"

[[fault]]
patch = "tests/faults/gated_reset_probe_data.patch"
fails = "bench:run/test=reset_ahb"
release = true

[[fault]]
patch = "tests/faults/sender_reset_clears_held.patch"
command = "bash tests/unit/cdc/run.sh"
says = "CDC FAIL held"

[[fault]]
patch = "tests/faults/zero_divide.patch"
fails = "bench:run/test=fair_switch"
release = true

# Plan review findings of the one-wait CONTROL write, planted back
[[fault]]
patch = "tests/faults/eco1_hold_on_hready.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/eco1_late_write.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/ahb_reset_outputs_unguarded.patch"
fails = "bench:run/test=reset_ahb"

# Release 1.2's defects, planted back
[[fault]]
patch = "tests/faults/ahb_reset_second_image.patch"
fails = "bench:run/test=reset_ahb"

[[fault]]
patch = "tests/faults/decision_reset_untimed.patch"
command = "env BENCHES=tb_top_core bash tests/unit/top/run.sh"
says = "tb_top_core: FAIL"

[[fault]]
patch = "tests/faults/waterfill_no_count_guard.patch"
command = "env BENCHES=tb_waterfill bash tests/unit/top/run.sh"
says = "tb_waterfill: FAIL"
release = true

# Release 1.3's defect, planted back
[[fault]]
patch = "tests/faults/waterfill_bin0_at_edge.patch"
fails = "bench:run/test=waterfill"
