source flow/settings.tcl

read_db $build_dir/final.odb

# each layer in use is blocked over the whole outline, so TopMetal2, which the block
# leaves unused, stays free for the top's grid
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
