# Netlist of one unit for a mutant's proof: gatesyn mutant_synth.tcl TOP OUT_DIR FILES..
lassign $argv top out
set files [lrange $argv 2 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

# Registers as written, so that the checker pairs all but the mutated ones
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(THREADS)

foreach box [split [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]] {
  if {$box ne ""} { read_rtl -blackbox $box }
}
read_rtl -top $top {*}$files
synthesize -stages $out/stages
write_netlist $out/net.v
