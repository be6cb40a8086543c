# Partition abstract and timing view

source [file dirname [info script]]/common.tcl
load_stage 8_detail_place

# Time the view without the port driving cells, which would otherwise be
# counted into every arc
set ::pfe_views 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set view_dir $layout_dir/abstract
file mkdir $view_dir
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
puts "wrote $view_dir/${design}_$corner.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  file copy -force $layout_dir/scan_chains.tsv $view_dir/scan_chains.tsv
  puts "wrote $view_dir/$design.lef and scan_chains.tsv"
}
