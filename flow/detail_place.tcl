# Detailed placement

source [file dirname [info script]]/common.tcl
load_stage 7_repair
read_constraints

detailed_placement
optimize_mirroring
check_placement -verbose

# Report area and slow-corner timing on estimated wires
estimate_parasitics -placement
set report_dir $layout_dir/reports
file mkdir $report_dir
file delete $report_dir/place.rpt
foreach command {
  report_design_area
  {report_worst_slack -max}
  {report_tns -max}
  {report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew}}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -file $report_dir/place.rpt -append $command
}

save_stage 8_detail_place
