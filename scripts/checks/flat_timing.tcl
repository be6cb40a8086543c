# Flat timing across the hierarchy

# Read the settings and stop at the first missing input
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set top $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
set inputs [list \
  "top netlist" $::env(FLAT_TOP_NETLIST) \
  "top parasitics" $::env(FLAT_TOP_SPEF) \
  "partition netlist" $::env(FLAT_PARTITION_NETLIST) \
  "partition parasitics" $::env(FLAT_PARTITION_SPEF) \
  "constraints of $mode" $::env(FLAT_SDC)]
set missing {}
foreach {what path} $inputs {
  if {$path eq "" || ![file isfile $path]} {
    lappend missing "$what ($path)"
  }
}
if {[llength $missing] > 0} {
  puts "flat timing: FAIL, missing [join $missing {, }]"
  exit 1
}
puts "flat timing: $top with $partition, mode $mode, corner $corner"

# Technology, cells and the corner's libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
foreach vt {RVT LVT SLVT} {
  foreach group {AO_*_211120 INVBUF_*_220122 OA_*_211120 SIMPLE_*_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list * ${vt}_${corner}_nldm] $group].lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib

# Link the top with the partition's own netlist in every copy
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $top

# Find the copies by the partition's module in the top netlist
set copies {}
set netlist [open $::env(FLAT_TOP_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp "^\\s*$partition\\s+(\\\\\\S+|\\S+)\\s*\\(" $line -> name]} {
    lappend copies [string map {\\ {}} $name]
  }
}
close $netlist
if {[llength $copies] == 0} {
  puts "flat timing: FAIL, the top netlist has no instance of $partition"
  exit 1
}
puts "flat timing: [llength $copies] copies of $partition: [join $copies {, }]"

# Parasitics of each copy, then of the top
foreach copy $copies {
  read_spef -path $copy $::env(FLAT_PARTITION_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# Constraints of the mode, on the built trees
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The partition constraints give the macro, which has a typical view only,
# a 10% derate. The top's constraints have no macro of their own, so the
# derate is set again here for the macros inside the copies.
set macros [get_lib_cells -quiet */fakeram7_64x256]
if {[llength $macros] > 0} {
  set_timing_derate -early -cell_delay 0.90 $macros
  set_timing_derate -late -cell_delay 1.10 $macros
}

# Slack, then clock latency without derates, as the clock plan counts it
file mkdir [file dirname $report]
file delete $report
with_output_to_variable setup {report_worst_slack -max -digits 2}
with_output_to_variable hold {report_worst_slack -min -digits 2}
tee -file $report -append {report_tns -max -digits 2}
tee -file $report -append {report_tns -min -digits 2}
tee -file $report -append {report_checks -path_delay max -group_path_count 3 -digits 2}
tee -file $report -append {report_checks -path_delay min -group_path_count 3 -digits 2}
unset_timing_derate
with_output_to_variable latency {report_clock_latency -digits 2}
set out [open $report a]
puts $out $setup
puts $out $hold
puts $out $latency
close $out

# Summary line for each clock: setup and hold WNS, then latency and skew
set summary [open [file rootname $report].tsv w]
regexp {worst slack max\s+(-?[0-9.]+)} $setup -> setup_wns
regexp {worst slack min\s+(-?[0-9.]+)} $hold -> hold_wns
if {![info exists setup_wns] || ![info exists hold_wns]} {
  puts "flat timing: FAIL, no worst slack in the report"
  exit 1
}
set clock {}
set latencies [dict create]
foreach line [split $latency \n] {
  regexp {^Clock (\S+)} $line -> clock
  if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $line -> low high] && $clock ne ""} {
    if {[dict exists $latencies $clock]} {
      lassign [dict get $latencies $clock] old_low old_high
      set low [expr {min($low, $old_low)}]
      set high [expr {max($high, $old_high)}]
    }
    dict set latencies $clock [list $low $high]
  }
}
if {[dict size $latencies] == 0} {
  puts "flat timing: FAIL, no clock latency in the report"
  exit 1
}
foreach clock [dict keys $latencies] {
  lassign [dict get $latencies $clock] low high
  puts $summary [join [list $mode $corner $clock $setup_wns $hold_wns $low $high [format %.2f [expr {$high - $low}]]] \t]
  puts [format "flat timing: %s %s %s: setup WNS %s, hold WNS %s, insertion %s to %s ps, skew %.2f ps" \
    $mode $corner $clock $setup_wns $hold_wns $low $high [expr {$high - $low}]]
}
close $summary
puts "flat timing: wrote $report"

# Judge the slack
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "flat timing: FAIL, $mode at $corner has setup WNS $setup_wns and hold WNS $hold_wns ps"
  exit 1
}
puts "flat timing: pass $mode at $corner"
