# Parasitics for the hand-off views

set layout_dir $::env(LAYOUT_DIR)
set view_dir $::env(VIEW_DIR)
set rules $::env(VIEW_RULES)

# extract the routed block as the flow does after routing
read_db $layout_dir/final.odb
source $::env(VIEW_RC)
puts "views: extracting $layout_dir/final.odb with $rules"
extract_parasitics -ext_model_file $rules
write_spef $view_dir/npe.spef
puts "views: wrote $view_dir/npe.spef"
