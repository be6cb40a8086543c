# Fill and final database

source [file dirname [info script]]/common.tcl
load_stage 12_eco
set block [ord::get_db_block]

# Fill every gap in the rows, decap cells of each threshold voltage first,
# widest first, and single fillers in what is left. Single fillers alone
# made 3.7 million of the top's instances and two thirds of its database
# (run r11). M1 carries no signal wire at either level, only via landings
# on cell pins, so the decaps' M1 shapes meet no routing.
set decap_cells {}
foreach size {10 6 4 2 1} {
  foreach vt {R L SL} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$vt
  }
}
set fill_cells [concat $decap_cells $fill_cells]
filler_placement $fill_cells
global_connect
check_placement
report_design_area

# Give every port's net the port's name. A buffer that repair puts at an
# output port gets a new net to the pin, while the port's old net, still
# named after the port, stays on the driver's side; a reader that joins
# pins and nets by name then finds that net driven twice (the top's
# partition scan outputs, run r09).
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name} {
    continue
  }
  set other [$block findNet $name]
  if {$other ne "NULL"} {
    set suffix 0
    while {[$block findNet ${name}_int$suffix] ne "NULL"} {
      incr suffix
    }
    $other rename ${name}_int$suffix
  }
  $net rename $name
  incr renamed
}
puts "nets renamed after their ports: $renamed"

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
