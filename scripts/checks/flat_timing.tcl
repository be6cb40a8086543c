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
# Insertion spans both edges. Skew is taken within one edge (rise to rise,
# fall to fall), since the registers see the same edge of the clock: the
# spread from the earliest rising to the latest falling arrival is no skew.
set clock {}
set latencies [dict create]
foreach line [split $latency \n] {
  regexp {^Clock (\S+)} $line -> clock
  if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $line -> low high] && $clock ne ""} {
    set skew [expr {$high - $low}]
    if {[dict exists $latencies $clock]} {
      lassign [dict get $latencies $clock] old_low old_high old_skew
      set low [expr {min($low, $old_low)}]
      set high [expr {max($high, $old_high)}]
      set skew [expr {max($skew, $old_skew)}]
    }
    dict set latencies $clock [list $low $high $skew]
  }
}
if {[dict size $latencies] == 0} {
  puts "flat timing: FAIL, no clock latency in the report"
  exit 1
}
foreach clock [dict keys $latencies] {
  lassign [dict get $latencies $clock] low high skew
  puts $summary [join [list $mode $corner $clock $setup_wns $hold_wns $low $high [format %.2f $skew]] \t]
  puts [format "flat timing: %s %s %s: setup WNS %s, hold WNS %s, insertion %s to %s ps, skew %.2f ps within an edge" \
    $mode $corner $clock $setup_wns $hold_wns $low $high $skew]
}
close $summary
puts "flat timing: wrote $report"

# Port registers against their level's mean clock arrival (DR-14): at
# the top, the top's registers that an input port reaches or that reach an
# output port, against the mean of the top's registers; in each copy of
# the partition, those of its own ports, against the copy's mean. Clock,
# reset and test enable pins lead to every register and are left out.
set skip_pins {clk hclk tck rst_n trst_n scan_en test_mode}
set ports_file [open [file rootname $report].ports w]
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  # Rising-edge arrival at each register, midway between its early and
  # late value; macros are no registers here
  set arrival [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} {
      continue
    }
    set early [$pin arrival rise min]
    set late [$pin arrival rise max]
    if {abs($early) > 1e-6 || abs($late) > 1e-6} {
      continue
    }
    dict set arrival [get_full_name $cell] [expr {($early + $late) / 2 * 1e12}]
  }
  if {[dict size $arrival] == 0} {
    continue
  }
  foreach level [concat top $copies] {
    if {$level eq "top"} {
      set inputs [get_ports -filter "direction == input" *]
      set outputs [get_ports -filter "direction == output" *]
      set inside {name {expr {[string first / $name] < 0}}}
    } else {
      set inputs [get_pins -quiet $level/* -filter "direction == input"]
      set outputs [get_pins -quiet $level/* -filter "direction == output"]
      set inside [list name [format {string match {%s/*} $name} $level]]
    }
    set inputs [lmap pin $inputs {
      set bare [regsub {\[\d+\]$} [lindex [split [get_full_name $pin] /] end] {}]
      if {$bare in $skip_pins} continue
      set pin
    }]
    # Mean of the level's registers
    set times {}
    dict for {name time} $arrival {
      if {[apply $inside $name]} {
        lappend times $time
      }
    }
    if {[llength $times] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    # Registers on the level's port paths
    set port_registers [dict create]
    if {[llength $inputs] > 0} {
      foreach pin [get_fanout -from $inputs -endpoints_only] {
        set name [get_full_name [$pin instance]]
        if {[dict exists $arrival $name] && [apply $inside $name]} {
          dict set port_registers $name 1
        }
      }
    }
    if {[llength $outputs] > 0} {
      foreach pin [get_fanin -to $outputs -startpoints_only] {
        if {[$pin is_top_level_port]} {
          continue
        }
        set name [get_full_name [$pin instance]]
        if {[dict exists $arrival $name] && [apply $inside $name]} {
          dict set port_registers $name 1
        }
      }
    }
    set worst 0.0
    set worst_name ""
    foreach name [dict keys $port_registers] {
      set offset [expr {[dict get $arrival $name] - $mean}]
      if {$worst_name eq "" || abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
      }
    }
    if {$worst_name eq ""} {
      continue
    }
    puts $ports_file [join [list $mode $corner $clock $level [dict size $port_registers] \
      [format %.2f $mean] [format %.2f $worst] $worst_name] \t]
    puts [format "flat timing: %s %s %s port registers of %s: %d, worst %+.2f ps from the level's mean of %.2f ps, at %s" \
      $mode $corner $clock $level [dict size $port_registers] $worst $mean $worst_name]
  }
}
close $ports_file

# The sign-off command's clocks and constrained checks have no verdict at
# the top (signoff/pending), so two of their parts are judged here on the
# whole engine. First, the slew at every register's clock pin, against the
# bar that sign-off holds at the typical corner; the slow corner's slews
# are the larger, so this is the stricter reading there.
set clock_slew_max 60.0
set other_failures 0
set worst_slew -1.0
set worst_slew_pin ""
set clock_pins 0
set over_slew 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  incr clock_pins
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $clock_slew_max} {
    incr over_slew
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
if {$clock_pins == 0} {
  puts "flat timing: FAIL, $mode at $corner: no register clock pin found"
  incr other_failures
} elseif {$over_slew > 0} {
  puts [format "flat timing: FAIL, %s at %s: clock pin slew %.2f ps at %s, over %.0f ps at %d of %d pins" \
    $mode $corner $worst_slew $worst_slew_pin $clock_slew_max $over_slew $clock_pins]
  incr other_failures
} else {
  puts [format "flat timing: %s %s clock pin slew at most %.2f ps (%s), %d pins, limit %.0f ps" \
    $mode $corner $worst_slew $worst_slew_pin $clock_pins $clock_slew_max]
}

# Second, the timer's own setup check must be clean: every endpoint
# constrained, every register clocked by one clock, no loop. An input
# without an input delay passes only where its paths are bounded by
# set_max_delay, as asynchronous resets are. Each warning of check_setup
# opens with "Warning:" and lists its objects on indented lines; any
# other line fails the check.
with_output_to_variable setup_check {check_setup -verbose}
set findings [dict create]
set heading ""
foreach line [split $setup_check \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Warning: (.*)$} $line -> heading]} {
    dict set findings $heading {}
  } elseif {[regexp {^\s+(\S.*)$} $line -> object] && $heading ne ""} {
    dict lappend findings $heading [string trim $object]
  } else {
    puts "flat timing: FAIL, $mode at $corner: unread line of check_setup: $line"
    incr other_failures
  }
}
set bounded 0
dict for {heading objects} $findings {
  if {[string match "*input port* missing set_input_delay*" $heading] && [llength $objects] > 0} {
    set left {}
    foreach name $objects {
      set ends [sta::find_timing_paths -path_delay max -from [get_ports $name]]
      set unbounded [expr {[llength $ends] == 0}]
      foreach end $ends {
        if {![$end is_path_delay]} {
          set unbounded 1
        }
      }
      if {$unbounded} {
        lappend left $name
      } else {
        incr bounded
      }
    }
    set objects $left
    if {[llength $objects] == 0} {
      continue
    }
  }
  puts "flat timing: FAIL, $mode at $corner: check_setup: $heading [join [lrange $objects 0 4] {, }]"
  incr other_failures
}
puts "flat timing: $mode $corner check_setup: [dict size $findings] warnings, $bounded inputs bounded by set_max_delay alone"

# Judge the slack, then the rest
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "flat timing: FAIL, $mode at $corner has setup WNS $setup_wns and hold WNS $hold_wns ps"
  exit 1
}
if {$other_failures > 0} {
  exit 1
}
puts "flat timing: pass $mode at $corner"
