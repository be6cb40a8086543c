# Detailed route

source [file dirname [info script]]/common.tcl
load_stage 10_global_route
set ::clock_tree_built 1
read_constraints

set report_dir $layout_dir/reports
file mkdir $report_dir
file delete $report_dir/route_drc.rpt

# Route on the global route's guides, within the level's layers
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

# Count what the router left and what the antenna rules find. The ASAP7
# technology LEF states no antenna rules, so the second count is expected
# to be 0.
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
  set drc_file [open $report_dir/route_drc.rpt]
  foreach line [split [read $drc_file] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $drc_file
}
puts "router violations: $violations"
set antenna_nets [check_antennas -report_file $report_dir/antenna.rpt]
puts "antenna violations: $antenna_nets"

save_stage 11_detail_route
