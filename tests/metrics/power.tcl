# Standard-cell power of two activity windows

# read the kit at the corner asked for, with the libraries that the flow times with
source flow/settings.tcl
set corner $::env(CORNER)
set libraries [dict get [list SS $liberty_files FF $liberty_files_fast] $corner]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
# The macros have typical views alone, and their power is left out of the ratio.
foreach library $libraries {
  read_liberty $library
}

# read the layout and its constraints
read_def $::env(DEF)
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  puts "power: parasitics from $::env(SPEF)"
  read_spef $::env(SPEF)
} else {
  puts "power: parasitics estimated from the placement"
  source $rc_script
  estimate_parasitics -placement
}

# report each window
foreach {window saif} [list busy $::env(BUSY_SAIF) idle $::env(IDLE_SAIF)] {
  puts "power: $window window at $corner from $saif"
  read_saif -scope $::env(SCOPE) $saif
  report_activity_annotation
  report_power
  report_power -format json > $::env(OUT_DIR)/power_${window}_$corner.json
}
