# Abstract and timing views

source [file dirname [info script]]/common.tcl
load_stage 13_final

# Time the views on the routed parasitics, with the tree as built and
# without the port driving cells, which would be counted into every arc
set ::pfe_views 1
set ::clock_tree_built 1
read_constraints [list read_spef $::env(FINAL_DIR)/$design.spef]

# One corner a session, so that each view keeps its own clock-to-output
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
puts "wrote $view_dir/${design}_$corner.lib"
if {$corner eq "SS"} {
  # Keep the partition's own shapes exactly within 2 um of its edge and
  # close the rest of each layer in use. Shapes grown until they merged
  # covered the strips between the pins, and the top's wires met them at
  # 264 of its pins. One obstruction over the whole block reached past its
  # edge, where the grid's vias stand 0.04 um out, and closed every pin.
  write_abstract_lef -bloat_factor 0 -edge_detail 2.0 $view_dir/$design.lef
  file copy -force $layout_dir/scan_chains.tsv $view_dir/scan_chains.tsv
  puts "wrote $view_dir/$design.lef and scan_chains.tsv"
}
