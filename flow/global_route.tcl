# Global route and repair

source [file dirname [info script]]/common.tcl
source $flow_dir/scan.tcl
load_stage 9_cts
set ::clock_tree_built 1
read_constraints {estimate_parasitics -placement}

set report_dir $layout_dir/reports
file mkdir $report_dir
file delete $report_dir/congestion.rpt $report_dir/congestion_repair.rpt

# Route globally. Overflow stops the stage, with the congestion map in
# the reports.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# Repair on global route wires, then route the changed nets again. Setup
# is repaired once more after hold, whose buffers on the SRAM data inputs
# left those paths 35 ps short in the partition. The scan enable tree stays
# out of repair, as at placement.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
set scan_enable_nets [scan_enable_nets]
set_dont_touch $scan_enable_nets
set port_buffers [port_buffers]
set_dont_touch $port_buffers
repair_timing -setup -setup_margin $repair_setup_margin
repair_hold $hold_margin
repair_timing -setup -setup_margin $repair_setup_margin
unset_dont_touch $port_buffers
unset_dont_touch $scan_enable_nets
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

# Count the gcell edges over the reserved capacity, and those over the
# full capacity that the reserve was taken from. Only the second kind stops
# the stage, before the database is saved, so that detailed routing never
# starts on it. The first kind is reported with its map.
set over_reserve 0
set over_tracks 0
if {[file exists $report_dir/congestion_repair.rpt]} {
  set congestion_file [open $report_dir/congestion_repair.rpt]
  foreach line [split [read $congestion_file] \n] {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      incr over_reserve
      if {$usage > round($capacity / (1.0 - $layer_adjustment))} {
        incr over_tracks
      }
    }
  }
  close $congestion_file
}
puts "global route overflow: $over_reserve gcell edges over the reserve, $over_tracks over all tracks"
if {$over_tracks > 0} {
  error "global route overflows all tracks on $over_tracks gcell edges; see $report_dir/congestion_repair.rpt"
}

# Report timing on global route wires
estimate_parasitics -global_routing
set report $report_dir/global_route.rpt
file delete $report
foreach command {
  report_clock_skew
  {report_worst_slack -max}
  {report_tns -max}
  {report_worst_slack -min}
  {report_tns -min}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  report_design_area
} {
  tee -file $report -append $command
}

save_stage 10_global_route
