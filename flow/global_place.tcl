# Global placement

source [file dirname [info script]]/common.tcl
load_stage 4_scan_swap
read_constraints

# Cap the cell density between facing macro pin edges, and in the mouth
# of each channel below the macros, where the pin wires turn into the
# logic
if {$channel_density > 0} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sram_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_cell} {
      lappend sram_boxes [$inst getBBox]
    }
  }
  foreach left $sram_boxes {
    foreach right $sram_boxes {
      set gap [expr {[$right xMin] - [$left xMax]}]
      if {$gap > 0 && $gap < 30 * $dbu && [$left yMin] == [$right yMin]} {
        create_blockage -max_density [expr {int($channel_density * 100)}] -region [list \
          [expr {double([$left xMax]) / $dbu}] [expr {double([$left yMin]) / $dbu - $channel_mouth}] \
          [expr {double([$right xMin]) / $dbu}] [expr {double([$right yMax]) / $dbu}]]
      }
    }
  }
}

# Guide the spine logic to where the data flow puts it: each partition's
# port registers and the spine stages of its own column in a band along its
# spine edge, the bank port registers in a band along the east edge, and
# the dispatcher, control and crossbars at their ends of the spine between
# the bands. The regions
# must not overlap, and each end region is sized for its cells at the
# region density, which leaves room for repair and routing.
if {[info exists spine_regions]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set spine_low [$die yMin]
  set spine_high [$die yMax]
  set spans [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
      regexp $partition_index_regexp [string map {\\ {}} [$inst getName]] -> index
      set box [$inst getBBox]
      if {$index < 3} {
        set spine_high [expr {min($spine_high, [$box yMin])}]
      } else {
        set spine_low [expr {max($spine_low, [$box yMax])}]
      }
      dict set spans $index [list [$box xMin] [$box xMax]]
    }
  }
  set halo [expr {round([lindex $macro_halo 1] * $dbu)}]
  set band [expr {round($stage_band * $dbu)}]
  set east_band [expr {round($east_band_width * $dbu)}]
  set middle_low [expr {$spine_low + $halo + $band}]
  set middle_high [expr {$spine_high - $halo - $band}]

  # Sort the cells into their groups
  set members [dict create]
  set areas [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach {pattern kind} $spine_regions {
      if {[regexp $pattern $name -> index column]} {
        if {$kind eq "stage" && $column != $index % 3} {
          break
        }
        set key [expr {$kind in {port stage} ? "port_$index" : $kind}]
        set master [$inst getMaster]
        dict lappend members $key $inst
        dict incr areas $key [expr {[$master getWidth] * [$master getHeight]}]
        break
      }
    }
  }

  dict for {key insts} $members {
    if {[string match port_* $key]} {
      set index [string range $key 5 end]
      lassign [dict get $spans $index] x_low x_high
      if {$index < 3} {
        set box [list $x_low [expr {$spine_high - $halo - $band}] $x_high [expr {$spine_high - $halo}]]
      } else {
        set box [list $x_low [expr {$spine_low + $halo}] $x_high [expr {$spine_low + $halo + $band}]]
      }
    } else {
      set width [expr {round([dict get $areas $key] / $region_density / ($middle_high - $middle_low))}]
      set east_end [expr {[$die xMax] - ([dict exists $members east_edge] ? $east_band : 0)}]
      switch $key {
        west {set box [list [$die xMin] $middle_low [expr {[$die xMin] + $width}] $middle_high]}
        east {set box [list [expr {$east_end - $width}] $middle_low $east_end $middle_high]}
        east_edge {set box [list $east_end $middle_low [$die xMax] $middle_high]}
      }
    }
    set region [odb::dbRegion_create $block spine_$key]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region spine_$key]
    foreach inst $insts {
      $group addInst $inst
    }
    lassign $box x_low y_low x_high y_high
    puts [format "region spine_%s: %d cells in %.1f x %.1f um at %.1f, %.1f" $key [llength $insts] \
      [expr {double($x_high - $x_low) / $dbu}] [expr {double($y_high - $y_low) / $dbu}] \
      [expr {double($x_low) / $dbu}] [expr {double($y_low) / $dbu}]]
  }
}

# Keep the placer's own buffering off scan_en, which the flow constraints
# time at the functional clock; the repair stage builds its tree
set scan_enable_net [get_nets [[[[ord::get_db_block] findBTerm scan_en] getNet] getName]]
set_dont_touch $scan_enable_net
global_placement -timing_driven -routability_driven -density $place_density
unset_dont_touch $scan_enable_net

# Drop the channel blockages once they have guided the placement. They
# cover the taps, which detailed placement would then report as illegal.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Drop the spine regions once they have guided the placement. Repair and
# legalization treat a region as closed to other cells, and would move the
# new buffers and all cells of no group out of it.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

report_design_area
save_stage 5_global_place
