# Liberty timing view of one corner

source [file dirname [info script]]/view_libraries.tcl
set layout_dir $::env(LAYOUT_DIR)
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

# read the routed block with its extracted wires, this corner alone
# With a second corner loaded, the model would take the slow corner's
# clock-to-output delays for the fast view too.
foreach lib [corner_liberty_files $corner] {
  read_liberty $lib
}
read_db $layout_dir/final.odb
read_spef $view_dir/npe_$corner.spef

# read the functional constraints without the input drivers
# A driving cell would be counted into every arc of the model, and the
# cluster adds its own.
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(VIEW_SDC)
read_spef $view_dir/npe_$corner.spef

# write the model
set model $view_dir/npe_$corner.lib
write_timing_model -library_name npe_$corner -cell_name npe $model
strip_header $model {^/\*.*\*/$}
puts "views: wrote $model"
