# Static drop estimate for top grid trials

source [file dirname [info script]]/common.tcl
read_db $::env(IR_DB)
set block [ord::get_db_block]

# Layer resistances of the platform, with the extraction rules' M8 and M9
source $platform_dir/setRC.tcl
foreach {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

# Rebuild the grid with the trial's settings, on a routed database, where
# signals stay below M8
if {[info exists ::env(IR_GRID)] && $::env(IR_GRID) ne ""} {
  foreach {name value} $::env(IR_GRID) {
    set $name $value
    puts "grid setting $name = $value"
  }
  pdngen -ripup
  pdngen -reset
  set_voltage_domain -name CORE -power VDD -ground VSS
  source $flow_dir/grid_pfe_top.tcl
  pdngen
  foreach obstruction $keep_out {
    odb::dbObstruction_destroy $obstruction
  }
}

# Take each cell's power from a power table, and each partition's from its
# own run
set table [open $::env(IR_POWER)]
gets $table
set powers [dict create]
while {[gets $table line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  if {$total > 0} {
    dict set powers $name $total
  }
}
close $table
set given 0
set total_w 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq $partition} {
    set power $::env(IR_PARTITION_W)
  } elseif {[dict exists $powers [string map {\\ {}} $name]]} {
    set power [dict get $powers [string map {\\ {}} $name]]
  } else {
    continue
  }
  set_pdnsim_inst_power -inst $name -power $power
  incr given
  set total_w [expr {$total_w + $power}]
}
puts [format "powers given: %d instances, %.4f W" $given $total_w]

# Feed each net at its bumps: points every 4 um along each M9 strap
# under a bump's pad. Bump columns alternate VDD and VSS. Without bumps,
# feed along the whole M9 pins.
set out_dir $::env(IR_OUT)
file mkdir $out_dir
set volts 0.7
if {[info exists ::env(IR_BUMPS)] && $::env(IR_BUMPS) ne ""} {
  lassign $::env(IR_BUMPS) bump_x0 bump_y0 bump_pitch bump_pad bump_pattern
} else {
  set bump_pitch 0
}
set die [$block getDieArea]
foreach net_name {VDD VSS} {
  set source_file $out_dir/$net_name.vsrc
  set sources [open $source_file w]
  set net [$block findNet $net_name]
  set volt [expr {$net_name eq "VDD" ? $volts : 0.0}]
  set boxes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend boxes [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
            [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
        }
      }
    }
  }
  set points 0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2.0}]
    if {$bump_pitch == 0} {
      for {set y [expr {$y1 + 1.0}]} {$y < $y2} {set y [expr {$y + 5.0}]} {
        puts $sources [format "%.3f, %.3f, %.3f, %s" $x $y [expr {$x2 - $x1}] $volt]
        incr points
      }
      continue
    }
    set column 0
    for {set bx $bump_x0} {$bx < [$die xMax] / 1000.0} {set bx [expr {$bx + $bump_pitch}]} {
      set row 0
      for {set by $bump_y0} {$by < [$die yMax] / 1000.0} {set by [expr {$by + $bump_pitch}]} {
        set parity [expr {$bump_pattern eq "checker" ? ($column + $row) % 2 : $column % 2}]
        incr row
        set bump_net [expr {$parity == 0 ? "VDD" : "VSS"}]
        if {$bump_net ne $net_name || $x2 < $bx - $bump_pad / 2 || $x1 > $bx + $bump_pad / 2} {
          continue
        }
        for {set y [expr {$by - $bump_pad / 2}]} {$y <= $by + $bump_pad / 2} {set y [expr {$y + 4.0}]} {
          if {$y > $y1 && $y < $y2} {
            puts $sources [format "%.3f, %.3f, %.3f, %s" $x $y [expr {min($x2 - $x1, 4.0)}] $volt]
            incr points
          }
        }
      }
      incr column
    }
  }
  close $sources
  puts "$net_name sources: $points points"
  set_pdnsim_net_voltage -net $net_name -voltage $volt
  analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $out_dir/$net_name.voltage.csv
}
