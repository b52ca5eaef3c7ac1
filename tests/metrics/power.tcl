# Standard-cell power of two activity windows

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_64x28}

# read the kit at the typical corner
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform_dir/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]
    if {[llength $files] != 1} {
      error "power: expected one typical $group $vt library, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro $macros {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# read the layout and its constraints
read_def $::env(DEF)
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  puts "power: parasitics from $::env(SPEF)"
  read_spef $::env(SPEF)
} else {
  puts "power: parasitics estimated from the placement"
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# report each window
foreach {window saif} [list busy $::env(BUSY_SAIF) idle $::env(IDLE_SAIF)] {
  puts "power: $window window from $saif"
  read_saif -scope $::env(SCOPE) $saif
  report_activity_annotation
  report_power
  report_power -format json > $::env(OUT_DIR)/power_$window.json
}
