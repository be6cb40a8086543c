# Timing ECO on the routed database

source [file dirname [info script]]/common.tcl
source $flow_dir/scan.tcl
load_stage 11_detail_route
set report_dir $layout_dir/reports
file mkdir $report_dir

# Extract the routed wires once and read them at each corner, so that
# repair sees the detailed route and not the guides
set spef $layout_dir/11_detail_route.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
set ::clock_tree_built 1
read_constraints [list read_corner_spefs $spef]

# Note where every cell stands before repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set report $report_dir/eco.rpt
file delete $report
set timing_commands {{report_worst_slack -max} {report_tns -max} {report_worst_slack -min} {report_tns -min}}
puts "eco: timing before repair"
foreach command $timing_commands {
  tee -file $report -append $command
}

# Repair hold, then setup, on the extracted wires. The scan enable tree
# stays out of repair, as in the earlier stages.
set scan_enable_nets [scan_enable_nets]
set_dont_touch $scan_enable_nets

set port_buffers [port_buffers]
set_dont_touch $port_buffers
puts "eco: port buffers held: [llength $port_buffers]"
repair_hold $eco_hold_margin
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_touch $port_buffers
unset_dont_touch $scan_enable_nets
detailed_placement
check_placement

# Nets of new, resized or moved cells lose their wires and are routed
# again. The rest keep theirs.
set changed_nets [dict create]
set new_cells 0
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name]} {
    incr new_cells
  } elseif {[dict get $before $name] ne $now} {
    incr moved_cells
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed_nets [$net getName] $net
    }
  }
}
puts "eco: $new_cells new cells, $moved_cells changed or moved, [dict size $changed_nets] nets to route again"

# Route the changed nets again, within the level's layers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
file delete $report_dir/eco_drc.rpt
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

set violations 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set drc_file [open $report_dir/eco_drc.rpt]
  foreach line [split [read $drc_file] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $drc_file
}
puts "router violations: $violations"

# Report on the new extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner_name $corners {
  read_spef -corner $corner_name $spef
}
puts "eco: timing after repair"
foreach command $timing_commands {
  tee -file $report -append $command
}
file delete $spef

save_stage 12_eco
