# Top floorplan

source [file dirname [info script]]/common.tcl

read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the partitions and their indexes
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp $partition_index_regexp $name -> index]} {
    error "partition $name has no index"
  }
  lappend partitions [list $index $inst]
}
if {[llength $partitions] != 6} {
  error "expected six partitions, found [llength $partitions]"
}
set partitions [lsort -integer -index 0 $partitions]

# Derive the die: three partition widths and two channels on a common
# site and M5 track grid, twice as wide as it is high. The core stops short of the north and south edges by the
# margin that the core port wires need.
set master [[ord::get_db] findMaster $partition]
set part_width [expr {double([$master getWidth]) / $dbu}]
set part_height [expr {double([$master getHeight]) / $dbu}]
set channel [expr {ceil($channel_width / 0.432) * 0.432}]
set width [expr {3 * $part_width + 2 * $channel}]
set height [expr {ceil($width / $die_ratio / 2.16) * 2.16}]
set spine [expr {$height - 2 * ($part_height + $edge_margin)}]
puts [format "die %.3f x %.3f um, partitions %.3f x %.3f um, channels %.3f um, spine %.2f um" \
  $width $height $part_width $part_height $channel $spine]
if {$spine < $spine_min} {
  error [format "spine of %.2f um is under %.2f um" $spine $spine_min]
}

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $edge_margin $width [expr {$height - $edge_margin}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# Partitions 0 to 2 on the north row as drawn, 3 to 5 on the south row
# mirrored, so that core ports face the die edge and spine pins the spine
foreach item $partitions {
  lassign $item index inst
  set column [expr {$index % 3}]
  set x [expr {$column * ($part_width + $channel)}]
  if {$index < 3} {
    set y [expr {$height - $edge_margin - $part_height}]
    set orientation R0
  } else {
    set y $edge_margin
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Keep the top's M4 to M5 vias off the partitions. The partitions' own
# vias on their pins, which the abstract leaves out, stand 24 nm inside
# the edge, and top vias dropped onto the same pins broke the V4 cut
# spacing at 39 places (run r11). The top reaches each M5 pin on M5.
set cut_keep_out 0.1
set margin [expr {round($cut_keep_out * [[ord::get_db_block] getDbUnitsPerMicron])}]
foreach item $partitions {
  set box [[lindex $item 1] getBBox]
  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer V4] \
    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# Remove the rows from the channels, which stay plain, and keep a strip
# free along the spine edges
lassign $macro_halo halo_x halo_y
if {2 * $halo_x < $channel} {
  error "a halo of $halo_x um leaves rows in the channels"
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Put each core port pin on the die edge straight over its partition pin
set core_count 0
foreach bterm [$block getBTerms] {
  if {![string match $core_pins [$bterm getName]]} {
    continue
  }
  set target {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $partition} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "core port [$bterm getName] reaches no partition pin"
  }
  set box [$target getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMin] > $height * $dbu / 2 ? $height : 0}]
  place_pin -pin_name [$bterm getName] -layer $pin_layer -location [list $x $y]
  incr core_count
}
puts "core port pins: $core_count"

# Clock in the southwest corner on an M7 track, above the partition's own
# layers
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $clock_pin_layer]]
set track_x0 [expr {double([lindex [$track_grid getGridX] 0]) / $dbu}]
set track_pitch [expr {double([lindex [$track_grid getGridX] 1] - [lindex [$track_grid getGridX] 0]) / $dbu}]
set clock_x [expr {$track_x0 + round(($clock_pin_x - $track_x0) / $track_pitch) * $track_pitch}]
place_pin -pin_name $clock_pin -layer $clock_pin_layer -location [list $clock_x 0]

# Bank ports on the east end of the spine, the rest on the west end
set spine_low [expr {$edge_margin + $part_height + 1.0}]
set spine_high [expr {$height - $edge_margin - $part_height - 1.0}]
set east_names {}
set west_names {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name eq $clock_pin || [string match $core_pins $name]} {
    continue
  }
  if {[matches_any $name $east_pins]} {
    lappend east_names $name
  } elseif {[matches_any $name $west_pins]} {
    lappend west_names $name
  } else {
    lappend unplaced $name
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a side: [lrange $unplaced 0 20]"
}
set_io_pin_constraint -pin_names $east_names -region [format "right:%.2f-%.2f" $spine_low $spine_high]
set_io_pin_constraint -pin_names $west_names -region [format "left:%.2f-%.2f" $spine_low $spine_high]

# Keep the side pins off the M6 straps, which run out to both edges and
# shorted 146 pins on M6 in the first routed top. The grid comes later,
# so the strap positions are worked out from its settings: the offset
# gives the centre line of the first strap of each pair.
lassign $strap_m6 strap_width strap_spacing strap_pitch strap_offset
set strap_span [expr {2 * $strap_width + $strap_spacing}]
set strap_excludes {}
for {set y [expr {$edge_margin + $strap_offset - $strap_width / 2}]} {$y < $height} {set y [expr {$y + $strap_pitch}]} {
  foreach edge {left right} {
    lappend strap_excludes -exclude [format "%s:%.3f-%.3f" $edge [expr {max(0, $y - $strap_clearance)}] \
      [expr {min($height, $y + $strap_span + $strap_clearance)}]]
  }
}
place_pins -hor_layers $side_pin_layers -ver_layers $pin_layer -min_distance $pin_spacing_tracks \
  -min_distance_in_tracks -exclude top:* -exclude bottom:* {*}$strap_excludes

report_design_area
save_stage 1_floorplan
