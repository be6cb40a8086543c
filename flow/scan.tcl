# Scan procedures

# Port at the root of the clock that reaches a register's clock pin, through
# buffers, inverters and clock gates, or empty if there is none
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set input {}
    foreach pin [$inst getITerms] {
      set mterm [$pin getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] in {CLK A}} {
        set input $pin
      }
    }
    if {$input eq ""} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# Net on a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Instance name as written in chain files and reports
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Order instances along bands of the given axis, ascending or descending,
# each band walked in the other direction from the one before
proc snake {insts axis ascending band} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set bands [dict create]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if {$axis eq "y"} {
      set along $y
      set across $x
    } else {
      set along $x
      set across $y
    }
    dict lappend bands [expr {int(floor(double($along) / ($band * $dbu)))}] [list $across $inst]
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$ascending} {
    set keys [lreverse $keys]
  }
  set order {}
  set forward 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $bands $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    foreach item $row {
      lappend order [lindex $item 1]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

# Sort instances by one coordinate
proc sort_by {insts axis} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend keyed [list [expr {$axis eq "x" ? $x : $y}] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

# Cut a list into count pieces whose lengths differ by one at most
proc cut_evenly {items count} {
  set pieces {}
  set total [llength $items]
  set start 0
  for {set piece 0} {$piece < $count} {incr piece} {
    set end [expr {($piece + 1) * $total / $count}]
    lappend pieces [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $pieces
}

# A flop may close a chain if it is rising-edge, no synchronizer's first
# stage, and its output net carries no port
proc may_end_chain {inst} {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    return 0
  }
  if {[matches_any [plain_name $inst] $::sync_first_stage_patterns]} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
    return 0
  }
  return 1
}

# Falling-edge flops first, and an eligible flop last
proc arrange_ends {chain} {
  set falling {}
  set rising {}
  foreach inst $chain {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set chain [concat $falling $rising]
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {[may_end_chain [lindex $chain $index]]} {
      set last [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $last]]
    }
  }
  error "no flop of the chain may end it"
}

# Output net of a flop, made if the output is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[plain_name $inst]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Wire scan inputs along the chain from in_net and return the last output net
proc wire_chain {chain in_net} {
  set net $in_net
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $inst QN]
  }
  return $net
}

# Lockup latch on the clock of the flop before it, placed beside that flop
proc add_lockup {name after_inst in_net} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_cell] $name]
  [$latch findITerm CLK] connect [[$after_inst findITerm CLK] getNet]
  [$latch findITerm D] connect $in_net
  set out_net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out_net
  lassign [$after_inst getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $latch
}

# Lockup latch on a given clock net, placed at a point
proc add_lockup_at {name clock_net point in_net} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_cell] $name]
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $in_net
  set out_net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out_net
  $latch setLocation {*}$point
  $latch setPlacementStatus PLACED
  return $latch
}

# Centre of a port's or pin's shape
proc pin_point {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Take from a pool of flops the ones nearest to points at most scan_step
# apart on the way from one point to another, the end points included as
# asked. The flops leave the pool and are noted in stepped.
set ::stepped [dict create]
proc take_steppers {pool_name from to with_from with_to} {
  upvar $pool_name pool
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $from from_x from_y
  lassign $to to_x to_y
  set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {max(1, int(ceil(double($distance) / ($::scan_step * $dbu))))}]
  set first [expr {$with_from ? 0 : 1}]
  set last [expr {$with_to ? $count : $count - 1}]
  set steppers {}
  for {set step $first} {$step <= $last} {incr step} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / double($count)}]
    set y [expr {$from_y + ($to_y - $from_y) * $step / double($count)}]
    set best -1
    set best_distance 0
    set index 0
    foreach inst $pool {
      lassign [$inst getLocation] flop_x flop_y
      set gap [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best < 0 || $gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    set stepper [lindex $pool $best]
    lappend steppers $stepper
    dict set ::stepped $stepper 1
    set pool [lreplace $pool $best $best]
  }
  return $steppers
}

# Drive an output port from a net, removing the tie cell and buffers that
# drove its old net
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old_net ne "NULL" && $old_net ne $net} {
    remove_unloaded $old_net
  }
}

# Remove a net that nothing reads, with the tie cells, buffers and
# inverters that drive it, and go on up their inputs. Synthesis may put
# buffers between a tied port and its tie cell, so one cell is not enough.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {![regexp {^(TIE|BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

# Chain definition: one line for each scan cell and lockup latch, in shift
# order from the scan input, with the inversion seen at the cell's output
proc write_chains {file_name chains} {
  set out [open $file_name w]
  puts $out [join {chain scan_in scan_out position kind instance cell clock edge inverted} \t]
  foreach chain $chains {
    lassign $chain index scan_in scan_out elements
    set inverted 0
    set position 0
    foreach element $elements {
      lassign $element kind name cell clock
      if {$kind eq "flop"} {
        set inverted [expr {!$inverted}]
      }
      set edge [expr {[string match SDFL* $cell] || $kind eq "lockup" ? "fall" : "rise"}]
      puts $out [join [list $index $scan_in $scan_out $position $kind $name $cell $clock $edge $inverted] \t]
      incr position
    }
  }
  close $out
  puts "wrote $file_name"
}

# Chain elements of instances in this design
proc chain_elements {insts} {
  set elements {}
  foreach inst $insts {
    set kind [expr {[string match DLL* [[$inst getMaster] getName]] ? "lockup" : "flop"}]
    lappend elements [list $kind [plain_name $inst] [[$inst getMaster] getName] \
      [clock_root [$inst findITerm CLK]]]
  }
  return $elements
}

# Nets of the scan enable tree, level by level from the port
proc scan_enable_levels {} {
  set levels {}
  set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $nets] > 0} {
    lappend levels $nets
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [matches_any [[$inst getMaster] getName] {BUF* INV*}]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $levels
}

# Timing nets of the scan enable tree
proc scan_enable_nets {} {
  set nets {}
  foreach level [scan_enable_levels] {
    foreach net $level {
      lappend nets [get_nets [$net getName]]
    }
  }
  return $nets
}
