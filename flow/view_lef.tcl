# LEF abstract of the block

source [file dirname [info script]]/view_libraries.tcl
set layout_dir $::env(LAYOUT_DIR)
set view_dir $::env(VIEW_DIR)

# write the abstract
# Every layer that the block uses is blocked over the whole die, because the
# cluster routes no signal over the block and meets its supply on M9.
read_db $layout_dir/final.odb
write_abstract_lef -bloat_occupied_layers $view_dir/npe.lef
strip_header $view_dir/npe.lef {^#}
puts "views: wrote $view_dir/npe.lef"
