# Fill and final database

source [file dirname [info script]]/common.tcl
load_stage 12_eco

# Fill every gap in the rows and tie the fillers to the supplies
filler_placement $fill_cells
global_connect
check_placement
report_design_area

# Write the final database, DEF and netlist before extraction, which would
# drop the router's patches
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir
save_stage 13_final
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $fill_cells $final_dir/$design.v
puts "wrote $final_dir/$design.odb, .def and .v"

# Extract the routed wires for the views and the hand-off
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
puts "wrote $final_dir/$design.spef"
