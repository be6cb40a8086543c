# Top chains and the segments ahead of the partition chains

foreach clock [dict keys $flops_by_clock] {
  if {$clock ni {clk hclk}} {
    error "scan flops on an unexpected clock: $clock"
  }
}
set clk_flops [expr {[dict exists $flops_by_clock clk] ? [dict get $flops_by_clock clk] : {}}]
set hclk_flops [expr {[dict exists $flops_by_clock hclk] ? [dict get $flops_by_clock hclk] : {}}]

# Read the partition chains
set partition_chains [dict create]
set chain_file [open $::env(PARTITION_DIR)/scan_chains.tsv]
gets $chain_file
while {[gets $chain_file line] >= 0} {
  set fields [split $line \t]
  dict lappend partition_chains [lindex $fields 0] $fields
}
close $chain_file
set partition_lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
  set flops 0
  foreach fields [dict get $partition_chains $chain] {
    incr flops [expr {[lindex $fields 4] eq "flop"}]
  }
  lappend partition_lengths $flops
}
puts "partition chain lengths: $partition_lengths"

# Find the partitions by index
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    regexp $partition_index_regexp [plain_name $inst] -> index
    dict set partitions $index $inst
  }
}

# Share the top flops out so that all 28 chains come out alike. The top
# chains get an equal share; what is left goes in segments ahead of the
# partition chains, each segment bringing its chain up to the same length.
set top_count [expr {[llength $clk_flops] + [llength $hclk_flops]}]
set partition_total [expr {6 * [tcl::mathop::+ {*}$partition_lengths]}]
set target [expr {($top_count + $partition_total) / 28}]
set segment_sizes [dict create]
set segment_total 0
foreach index [dict keys $partitions] {
  for {set chain 0} {$chain < 4} {incr chain} {
    set size [expr {max(0, $target - [lindex $partition_lengths $chain])}]
    dict set segment_sizes $index $chain $size
    incr segment_total $size
  }
}
if {$segment_total > [llength $clk_flops]} {
  error "segments need $segment_total clk flops, the top has [llength $clk_flops]"
}
puts "top scan flops $top_count, in segments $segment_total"

# Take the segments from the east, column by column, north row first; the
# top chains keep the west end, where the scan and AHB pins are
set by_x [sort_by $clk_flops x]
set top_clk [lrange $by_x 0 end-$segment_total]
if {$segment_total == 0} {
  set top_clk $by_x
}
set rest [lrange $by_x [llength $top_clk] end]
set segments [dict create]
foreach column {0 1 2} {
  set north $column
  set south [expr {$column + 3}]
  set column_size 0
  foreach index [list $north $south] {
    foreach chain {0 1 2 3} {
      incr column_size [dict get $segment_sizes $index $chain]
    }
  }
  set group [lrange $rest 0 [expr {$column_size - 1}]]
  set rest [lrange $rest $column_size end]
  set by_height [lreverse [sort_by $group y]]
  foreach index [list $north $south] {
    set size 0
    foreach chain {0 1 2 3} {
      incr size [dict get $segment_sizes $index $chain]
    }
    set own [sort_by [lrange $by_height 0 [expr {$size - 1}]] x]
    set by_height [lrange $by_height $size end]
    foreach chain {0 1 2 3} {
      set count [dict get $segment_sizes $index $chain]
      dict set segments $index $chain [lrange $own 0 [expr {$count - 1}]]
      set own [lrange $own $count end]
    }
  }
}

# Stepping flops come from the top chains' share, and only flops that may
# end a chain serve, since the last one before each scan_out pin is one
set step_pool {}
foreach inst $top_clk {
  if {[may_end_chain $inst]} {
    lappend step_pool $inst
  }
}
set stepper_count 0

# Stitch each partition chain behind its segment and a lockup latch. The
# chain reaches its segment, and then the partition, through stepping
# flops, and leaves the partition through a second lockup latch and
# stepping flops to its scan_out pin on the west edge.
set chain_list {}
foreach index [lsort -integer [dict keys $partitions]] {
  set inst [dict get $partitions $index]
  set prefix [plain_name $inst]
  for {set chain 0} {$chain < 4} {incr chain} {
    set global [expr {4 * $index + $chain}]
    set pin [[dict get $partitions $index] findITerm scan_in\[$chain\]]
    set pin_box [$pin getBBox]
    set feed [port_net scan_in\[$global\]]
    set in_point [pin_point [$block findBTerm scan_in\[$global\]]]
    set order {}
    set segment [dict get $segments $index $chain]
    if {[llength $segment] > 0} {
      set order [snake $segment x 1 $scan_band]
      lassign [[lindex $order 0] getLocation] first_x first_y
      lassign [[lindex $order end] getLocation] last_x last_y
      if {abs($first_x - [$pin_box xMin]) < abs($last_x - [$pin_box xMin])} {
        set order [lreverse $order]
      }
      set order [arrange_ends $order]
      set head [take_steppers step_pool $in_point [[lindex $order 0] getLocation] 1 0]
      set approach [take_steppers step_pool [[lindex $order end] getLocation] [pin_point $pin] 0 1]
    } else {
      set head {}
      set approach [take_steppers step_pool $in_point [pin_point $pin] 1 1]
    }
    incr stepper_count [expr {[llength $head] + [llength $approach]}]
    set order [concat $head $order $approach]
    set last_net [wire_chain $order $feed]
    set latch [add_lockup scan_lockup_$global [lindex $order end] $last_net]
    set elements [chain_elements [concat $order [list $latch]]]
    $pin disconnect
    $pin connect [[$latch findITerm Q] getNet]

    foreach fields [dict get $partition_chains $chain] {
      lassign $fields - - - - kind name cell clock
      lappend elements [list $kind $prefix/$name $cell $clock]
    }

    # Leave the partition on its own clock through a lockup latch beside
    # the pin, then cross to the west edge
    set out_pin [$inst findITerm scan_out\[$chain\]]
    set out_net [$out_pin getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block scan_${prefix}_out_$chain]
      $out_pin connect $out_net
    }
    set out_point [pin_point $out_pin]
    set clock_net [[$inst findITerm clk] getNet]
    set out_latch [add_lockup_at scan_lockup_out_$global $clock_net $out_point $out_net]
    set tail [take_steppers step_pool $out_point [pin_point [$block findBTerm scan_out\[$global\]]] 1 1]
    incr stepper_count [llength $tail]
    set last_net [wire_chain $tail [[$out_latch findITerm Q] getNet]]
    drive_port scan_out\[$global\] $last_net
    lappend elements {*}[chain_elements [concat [list $out_latch] $tail]]
    lappend chain_list [list $global scan_in\[$global\] scan_out\[$global\] $elements]
  }
}
puts "stepping flops: $stepper_count"

# The top chains keep the flops that did not step
set top_clk [lmap inst $top_clk {expr {[dict exists $::stepped $inst] ? [continue] : $inst}}]

# Top chains: hclk flops fill the last chains first, so that few chains
# cross between the clocks. A chain takes its hclk flops first, from the
# west edge, and then its clk flops behind a lockup latch, in a loop out
# from the west edge and back, so that a clk flop drives scan_out. The
# hclk tree is some 500 ps shorter, and an hclk flop last missed the
# output's hold in shift by 421 ps.
set sizes [cut_evenly [lrepeat [expr {[llength $top_clk] + [llength $hclk_flops]}] 0] $scan_chains]
set hclk_left [sort_by $hclk_flops x]
set clk_sizes {}
set hclk_parts {}
foreach piece [lreverse $sizes] {
  set take [expr {min([llength $piece], [llength $hclk_left])}]
  lappend hclk_parts [lrange $hclk_left 0 [expr {$take - 1}]]
  set hclk_left [lrange $hclk_left $take end]
  lappend clk_sizes [expr {[llength $piece] - $take}]
}
set by_height [sort_by $top_clk y]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set global [expr {$scan_first_chain + $scan_chains - 1 - $chain}]
  set count [lindex $clk_sizes $chain]
  set own [lrange $by_height 0 [expr {$count - 1}]]
  set by_height [lrange $by_height $count end]
  lassign [cut_evenly $own 2] low high
  set order [concat [snake $low x 1 $scan_band] [snake $high x 0 $scan_band]]
  set hclk_order [snake [lindex $hclk_parts $chain] x 1 $scan_band]
  set feed [port_net scan_in\[$global\]]
  if {[llength $order] > 0 && [llength $hclk_order] > 0} {
    set hclk_order [arrange_ends $hclk_order]
    set last_net [wire_chain $hclk_order $feed]
    set latch [add_lockup scan_lockup_$global [lindex $hclk_order end] $last_net]
    set order [arrange_ends $order]
    set last_net [wire_chain $order [[$latch findITerm Q] getNet]]
    set members [concat $hclk_order [list $latch] $order]
  } else {
    set members [arrange_ends [concat $order $hclk_order]]
    set last_net [wire_chain $members $feed]
  }
  drive_port scan_out\[$global\] $last_net
  lappend chain_list [list $global scan_in\[$global\] scan_out\[$global\] [chain_elements $members]]
}

# Report the balance
set lengths {}
foreach chain $chain_list {
  set flops 0
  foreach element [lindex $chain 3] {
    incr flops [expr {[lindex $element 0] eq "flop"}]
  }
  lappend lengths $flops
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "chain lengths: $lengths"
puts [format "longest %d, shortest %d, %.1f%% under the longest" $longest $shortest \
  [expr {100.0 * ($longest - $shortest) / $longest}]]
set chain_list [lsort -integer -index 0 $chain_list]
