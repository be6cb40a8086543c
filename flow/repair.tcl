# Electrical and timing repair

source [file dirname [info script]]/common.tcl
source $flow_dir/scan.tcl
load_stage 6_scan_stitch
read_constraints
estimate_parasitics -placement

# Leave the direct ports as plain wires to the partition pins straight
# beside them, for good. The die edge has no rows, so a buffer or repeater
# there would stand in the spine and drag each wire across a partition.
if {[llength $direct_ports] > 0} {
  set_dont_touch [get_nets -of_objects [get_ports $direct_ports]]
}

# Give every other port a buffer of its own beside its pin, which sign-off
# asks of each port that switches
buffer_ports -inputs -outputs

# Build the scan enable tree with the slew and load repair
set_max_fanout $scan_enable_fanout [get_ports scan_en]
repair_design

# Hold the scan enable tree out of timing repair. scan_en is constant in
# every mode but shift, whose 4 ns cycle the tree meets, while the flow
# constraints time it at the functional clock and would have the repair
# rebuild it many times over.
set tree_nets [scan_enable_nets]
set_dont_touch $tree_nets
set port_buffers [port_buffers]
set_dont_touch $port_buffers
puts "port buffers held: [llength $port_buffers]"
repair_timing -setup -setup_margin $repair_setup_margin
unset_dont_touch $port_buffers
unset_dont_touch $tree_nets

# Report the scan enable tree
set levels [scan_enable_levels]
set cells 0
set widest 0
foreach level $levels {
  foreach net $level {
    set widest [expr {max($widest, [llength [$net getITerms]])}]
  }
  incr cells [llength $level]
}
puts "scan_en tree: [expr {$cells - 1}] buffers and inverters in [expr {[llength $levels] - 1}] levels, largest fanout $widest"

report_design_area
report_worst_slack -max
report_tns
save_stage 7_repair
