# Synthesis of npe

lassign $argv out_dir file_list sdc_file threads ban_list rc_script
if {$threads eq ""} {
  error "usage: gatesyn tools/synth.tcl OUT_DIR FILE_LIST SDC THREADS \[BAN_LIST RC_SCRIPT\]"
}
set top npe
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macros {fakeram7_64x28 fakeram7_256x34 fakeram_256x64 fakeram_256x128}

set_thread_count $threads

# read the slow corner in three flavours, macros last
set liberty_files {}
foreach flavour {LVT RVT SLVT} {
  lappend liberty_files \
    $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
}
foreach macro $macros {
  lappend liberty_files $lib_dir/$macro.lib
}
read_liberty $liberty_files

# list them for the equivalence check
file mkdir $out_dir
set liberty_list [open $out_dir/liberty.f w]
puts $liberty_list [join $liberty_files "\n"]
close $liberty_list

# read cell sizes and wire values for the layout estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
# A grade on the updated kit gives its late wire values.
if {$rc_script eq ""} {
  set rc_script $platform/setRC.tcl
}
flow_source $rc_script

# Keep flops that have a scan twin only, because the scan step swaps every flop after the floorplan.
# Scan flops themselves are left to that step.
set dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDFH* SDFL*}

# leave out the cells that the updated kit bans, for a grade built on it
if {$ban_list ne ""} {
  set stream [open $ban_list]
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend dont_use $line
    }
  }
  close $stream
  puts "synth: [expr {[llength $dont_use] - 5}] banned cells from $ban_list"
}
set_dont_use $dont_use

# keep registers by name and polarity for the equivalence check and the scan step
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the sources
set sources {}
set list [open $file_list]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend sources $line
}
close $list
puts "synth: [llength $sources] source files, top $top"
read_rtl -top $top -ignore_assertions {*}$sources

# constrain and build
read_sdc -read_dir /opt/signoff $sdc_file
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# write the netlist and reports
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt

# count cells by kind and flavour
set counts [dict create total 0 registers 0 macros 0 LVT 0 RVT 0 SLVT 0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  dict incr counts total
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    continue
  }
  switch -glob -- $name {
    *_ASAP7_75t_L  { dict incr counts LVT }
    *_ASAP7_75t_R  { dict incr counts RVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
  }
  if {[string match {DFF*} $name] || [string match {SDF*} $name]} {
    dict incr counts registers
  }
}
set summary [open $out_dir/summary.txt w]
set standard [expr {[dict get $counts total] - [dict get $counts macros]}]
puts $summary "cells [dict get $counts total]"
puts $summary "standard_cells $standard"
puts $summary "macros [dict get $counts macros]"
puts $summary "registers [dict get $counts registers]"
foreach flavour {LVT RVT SLVT} {
  set share [expr {$standard ? 100.0 * [dict get $counts $flavour] / $standard : 0.0}]
  puts $summary [format "%s %d %.1f%%" $flavour [dict get $counts $flavour] $share]
}
close $summary
puts "synth: [dict get $counts total] cells, [dict get $counts registers] registers, [dict get $counts macros] macros"
