# Abstract and timing views

source [file dirname [info script]]/common.tcl
load_stage 13_final

# Time the views on the routed parasitics, with the tree as built and
# without the port driving cells, which would be counted into every arc
set ::pfe_views 1
set ::clock_tree_built 1
read_constraints
read_spef $::env(FINAL_DIR)/$design.spef

# One corner a session, so that each view keeps its own clock-to-output
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
puts "wrote $view_dir/${design}_$corner.lib"
if {$corner eq "SS"} {
  # Keep the obstructions to the partition's own shapes, grown until they
  # merge. One obstruction over the whole block reached past its edge,
  # where the grid's vias stand 0.04 um out, and closed every pin to the
  # top's wires.
  write_abstract_lef $view_dir/$design.lef
  file copy -force $layout_dir/scan_chains.tsv $view_dir/scan_chains.tsv
  puts "wrote $view_dir/$design.lef and scan_chains.tsv"
}
