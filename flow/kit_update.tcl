# Settings of the updated kit

# A block built on the kit as the late update left it takes its late wire
# values in every estimate and extraction, and none of its banned cells.
set kit_update_dir $::env(KIT_UPDATE_DIR)
set rc_script $kit_update_dir/setRC_late.tcl
set rc_rules $kit_update_dir/rcx_late.rules
set stream [open $kit_update_dir/ban_list.txt]
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend dont_use_cells $line
  }
}
close $stream
