source flow/settings.tcl

set views_dir $build_dir/views
if {[info exists ::env(VIEW_DIR)]} {
  set views_dir $::env(VIEW_DIR)
}

read_db $build_dir/final.odb

# each layer in use is blocked over the whole outline, so TopMetal2, which the block
# leaves unused, stays free for the top's grid
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
