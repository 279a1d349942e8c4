# Synthesis of one level at the slow corner: gatesyn tools/synth.tcl TOP OUT_DIR SDC FILES..
lassign $argv top out sdc
set files [lrange $argv 3 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Libraries: three Vt flavours at SS, the SRAM last because its units are ns and pF
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef

# Cells kept out of the netlist
# DFFHQx4 and the falling-edge flops have no scan twin with the same output, and the
# scan flops themselves are swapped in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDF* ICG*}

# Registers stay as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $::env(THREADS)

# Sources; the slice is a black box at the top
foreach box [split [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]] {
  if {$box ne ""} { read_rtl -blackbox $box }
}
read_rtl -top $top {*}$files
read_sdc -read_dir /opt/signoff -read_dir constraints $sdc

# High effort: at medium the top missed the clock by 2.1% of the period, within what it mends
synthesize -effort high -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
write_netlist $out/synth.v
