# Synthesis of a change onto spare cell types

lassign $argv out_dir source top types_file period
if {$period eq ""} {
  error "usage: gatesyn tools/spare_map.tcl OUT_DIR SOURCE TOP TYPES_FILE PERIOD_NS"
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# read the slow corner of the spares' flavour
read_liberty [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz]

# bar every cell that no spare group holds
set stream [open $types_file]
set types [split [string trim [read $stream]]]
close $stream
set barred {}
foreach cell [get_lib_cells *] {
  set name [get_property $cell name]
  if {$name ni $types} {
    lappend barred $name
  }
}
set_dont_use $barred

# build for a period between its ports, since the change joins paths that are already timed
read_rtl -top $top $source
synthesize -goal balanced -period $period
file mkdir $out_dir
write_netlist -flat -noattr $out_dir/$top.v
report_cell_usage > $out_dir/cell_usage.txt
puts "spare_map: [llength [get_cells *]] cells"
