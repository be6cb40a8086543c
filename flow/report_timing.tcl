# Timing of one stage at one corner

source [file dirname [info script]]/common.tcl
set stage $::env(STAGE)
load_stage $stage
set ::clock_tree_built 1
if {[info exists ::env(SPEF)]} {
  read_constraints [list read_spef $::env(SPEF)]
} else {
  read_constraints {estimate_parasitics -placement}
}

# The internal latency is the partition's own tree, from its timing view,
# so that the top's figures span both levels
set report $layout_dir/reports/timing_${stage}_$corner.rpt
file delete $report
foreach command {
  {report_clock_latency -include_internal_latency}
  {report_clock_skew -include_internal_latency}
  {report_worst_slack -max}
  {report_tns -max}
  {report_worst_slack -min}
  {report_tns -min}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}}
  {report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout}}
} {
  tee -file $report -append $command
}
puts "wrote $report"
