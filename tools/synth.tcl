# Synthesis of one level

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
puts "synthesis: $top into $out"

set_thread_count $env(SYNTH_THREADS)

# Read the slow corner, macros last
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)

# Read the RTL, hardened blocks as boxes
set boxes {}
foreach box $env(SYNTH_BLACKBOX) {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$env(SYNTH_RTL)

# Keep every register of the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Group cells by module without closing the borders
set_keep_hierarchy -all -across

# Time against the mode's constraints
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, which the
# constraints find only once the tree is built. Take the tree as ideal here,
# or every output would lose its depth and every input gain it.
set_clock_latency 0 [all_clocks]

# Aim inside the clock by the level's margin. Synthesis spends every
# picosecond it sees on area, and placement then loses 50 to 100 ps on wires.
if {[info exists env(SYNTH_MARGIN)] && $env(SYNTH_MARGIN) > 0} {
    set margin $env(SYNTH_MARGIN)
    puts "synthesis: setup margin $margin ps"
    set_clock_uncertainty -setup [expr {20 + $margin}] [get_clocks clk]
}

synthesize -effort high -stages $out/stages
write_netlist -flat -paths $out/$top.v
puts "synthesis: wrote $out/$top.v"

# Write the reports
report_results > $out/$top.results.rpt
report_cell_usage -flat > $out/$top.usage.rpt
report_checks -path_count 20 > $out/$top.paths.rpt
report_estimate -path_count 4 > $out/$top.estimate.rpt

# Count cells by kind and threshold voltage
set kinds {total 0 registers 0 latches 0 clock_gates 0 buffers 0 inverters 0 macros 0 other 0}
set flavours {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr kinds total
    if {[get_property $cell is_macro]} {
        dict incr kinds macros
        continue
    }
    if {[string match DFF* $master] || [string match SDF* $master]} {
        dict incr kinds registers
    } elseif {[string match D?Lx* $master]} {
        dict incr kinds latches
    } elseif {[string match ICG* $master]} {
        dict incr kinds clock_gates
    } elseif {[get_property $cell is_buffer]} {
        dict incr kinds buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr kinds inverters
    } else {
        dict incr kinds other
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        dict incr flavours $flavour
    }
}
set standard [expr {[dict get $kinds total] - [dict get $kinds macros]}]
set report [open $out/$top.cells.rpt w]
puts $report "design $top"
dict for {kind count} $kinds {
    puts $report [format "%-12s %8d" $kind $count]
}
dict for {flavour count} $flavours {
    puts $report [format "%-12s %8d %6.1f%%" vt_$flavour $count [expr {100.0 * $count / max(1, $standard)}]]
}
close $report
puts "synthesis: cell counts in $out/$top.cells.rpt"
