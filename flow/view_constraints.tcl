# Constraints view and clock reference of one mode and corner

source [file dirname [info script]]/view_libraries.tcl
set layout_dir $::env(LAYOUT_DIR)
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set sdc_file $::env(VIEW_SDC)

# read the routed block with its extracted wires
foreach lib [corner_liberty_files $corner] {
  read_liberty $lib
}
read_db $layout_dir/final.odb
read_spef $view_dir/npe_$corner.spef

# read the constraints as sign-off does, after the wires
# The ports' loads and drivers are timed only once the wires are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $view_dir/npe_$corner.spef

# write the constraints as the timer holds them
# The written file sources nothing, so it reads without the sign-off's helper.
set written $view_dir/work/npe_${mode}_$corner.sdc
write_sdc -digits 4 $written
strip_header $written {^#}
puts "views: wrote $written"

# find the register that the port budgets count from, and its clock arrival
set file [open $written]
set text [read $file]
close $file
set rows {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set pattern [format {-clock \[get_clocks \{%s\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $clock]
  set pins [lsort -unique [lmap {match pin} [regexp -all -inline -- $pattern $text] {set pin}]]
  if {[llength $pins] != 1} {
    error "$clock: the budgets count from [llength $pins] reference pins, not one"
  }
  set pin [lindex $pins 0]
  with_output_to_variable arrival [list report_arrival -digits 3 [get_pins $pin]]
  if {![regexp -- [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $arrival -> early late]} {
    error "$clock: no rising arrival at $pin in '$arrival'"
  }
  set mean [format %.3f [mean_clock_arrival $clock]]
  lappend rows [join [list $mode $corner $clock $mean $pin $early $late] ,]
  puts "views: $mode $corner $clock mean $mean ps, reference $pin early $early late $late ps"
}
set file [open $view_dir/work/clocks_${mode}_$corner.csv w]
puts $file [join $rows \n]
close $file
