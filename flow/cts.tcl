# Clock tree and repair

source [file dirname [info script]]/common.tcl
source $flow_dir/scan.tcl
load_stage 8_detail_place
read_constraints
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock before the tree is built. The tree
# builder would give them a macro tree of their own, clocked well before
# the registers, and hold repair would pay for the gap.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_cell} {
    set pin [$inst findITerm clk]
    lappend sram_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
}
puts "SRAM clock pins taken off: [llength $sram_pins]"

# Move the clock gates to SLVT, the threshold voltage of the tree buffers,
# where the tree builder may size them. With the RVT gates that synthesis
# instantiates, the partition's insertion came out 40 ps longer at SS.
set swapped 0
foreach inst [$block getInsts] {
  if {[regsub {^(ICGx\d+)_ASAP7_75t_[RL]$} [[$inst getMaster] getName] {\1_ASAP7_75t_SL} twin_name]} {
    $inst swapMaster [[ord::get_db] findMaster $twin_name]
    incr swapped
  }
}
puts "clock gates moved to SLVT: $swapped"

# Build the tree, with its upper levels on the layers kept for clock trunks
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/clock_tree_$level.tcl

# Hang each SRAM on the nearest leaf of the register tree, so that it sees
# the arrival of the registers beside it. Only leaves reached from the
# clock pin through tree buffers count, since a leaf behind a clock gate
# would stop the SRAM's clock with the gate.
set leaves {}
set nets [list [[$block findBTerm $clock_pin] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    set flops 0
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[matches_any $master_name {BUF*}]} {
        lappend next [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[matches_any $master_name {DFF* SDF*}]} {
        incr flops
      }
    }
    set driver [$net getFirstOutput]
    if {$flops > 0 && $driver ne "NULL"} {
      lappend leaves [list $net {*}[[$driver getInst] getLocation]]
    }
  }
  set nets $next
}
foreach item $sram_pins {
  lassign $item pin old_net
  if {$old_net eq "NULL"} {
    continue
  }
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "SRAM %s on %s, %.1f um from its driver" [[$pin getInst] getName] [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Keep the tree's buffers and clock gates off the ends of row pieces that
# no M5 strap crosses. Such an end, beside a macro's halo, is fed along
# the thin rails from the first strap, and two large clock buffers there
# dropped 9 mV (run r08).
set strap_x {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
        continue
      }
      if {[$wire getDY] > [$wire getDX]} {
        lappend strap_x [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
}
set strap_x [lsort -integer -unique $strap_x]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($strap_reach * $dbu)}]
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set inside [lmap x $strap_x {expr {$x >= [$box xMin] && $x <= [$box xMax] ? $x : [continue]}}]
  if {[llength $inside] == 0} {
    continue
  }
  lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [lindex $inside 0] [lindex $inside end]]
}
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match clkbuf_* [$inst getName]] && ![string match ICG* [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  foreach piece $pieces {
    lassign $piece x_low y_row x_high first last
    if {$y != $y_row || $x + $width <= $x_low || $x >= $x_high} {
      continue
    }
    if {$first - $x_low > $reach && $x < $first} {
      $inst setLocation $first $y
      incr moved
    } elseif {$x_high - $last > $reach && $x + $width > $last} {
      $inst setLocation [expr {$last - $width}] $y
      incr moved
    }
    break
  }
}
puts "clock cells moved off strap-free row ends: $moved"

# Centre each large tree buffer on the nearest pair of M5 straps. Three
# BUFx16f standing in adjacent rows halfway between two strap pairs drew
# their current along 2.7 um of thin rails and dropped 0.667% on VSS
# (run r17). The detailed placement after repair makes the spots legal.
if {[info exists clock_buffers_on_straps] && $clock_buffers_on_straps} {
  set pair_x {}
  set previous {}
  foreach x $strap_x {
    if {$previous ne "" && $x - $previous < round(1.0 * $dbu)} {
      lappend pair_x [expr {($x + $previous) / 2}]
      set previous {}
    } else {
      set previous $x
    }
  }
  set first_row [lindex [$block getRows] 0]
  set site_width [[$first_row getSite] getWidth]
  set site_origin [lindex [$first_row getOrigin] 0]
  set centred 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match clkbuf_* [$inst getName]] || [$master getName] ne $clock_buffer} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set centre [expr {$x + $width / 2}]
    set best {}
    foreach pair $pair_x {
      if {$best eq "" || abs($pair - $centre) < abs($best - $centre)} {
        set best $pair
      }
    }
    if {$best eq ""} {
      continue
    }
    set new_x [expr {$best - $width / 2}]
    set new_x [expr {$site_origin + round(double($new_x - $site_origin) / $site_width) * $site_width}]
    if {$new_x != $x} {
      $inst setLocation $new_x $y
      incr centred
    }
  }
  puts "tree buffers centred on M5 strap pairs: $centred ([llength $pair_x] pairs)"
  detailed_placement
}

# Read the constraints again, now that port budgets can count from the
# mean arrival at the registers
set ::clock_tree_built 1
read_constraints {estimate_parasitics -placement}

# Repair setup and hold at every corner of the session. The scan enable
# tree stays out of setup repair, as at placement, since it only has to
# meet the shift cycle.
repair_design
set scan_enable_nets [scan_enable_nets]
set_dont_touch $scan_enable_nets
set port_buffers [port_buffers]
set_dont_touch $port_buffers
repair_timing -setup -setup_margin $repair_setup_margin
unset_dont_touch $scan_enable_nets
repair_hold $hold_margin
unset_dont_touch $port_buffers
detailed_placement
check_placement
estimate_parasitics -placement

# Report the tree and timing over all corners
set report_dir $layout_dir/reports
file mkdir $report_dir
set report $report_dir/cts.rpt
file delete $report
foreach command {
  report_clock_latency
  report_clock_skew
  {report_worst_slack -max}
  {report_tns -max}
  {report_worst_slack -min}
  {report_tns -min}
  report_design_area
} {
  tee -file $report -append $command
}

save_stage 9_cts
