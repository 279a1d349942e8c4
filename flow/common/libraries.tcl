# Cell and SRAM views of the kit, by corner
set platform $::env(PLATFORM_DIR)

proc corner_libraries {corner} {
  set lib_dir $::platform/lib/NLDM
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  lappend files $lib_dir/fakeram_256x64.lib
  return $files
}

proc read_technology {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::platform/lef/fakeram_256x64.lef
}

# One session times one corner; slow unless the run names another
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
