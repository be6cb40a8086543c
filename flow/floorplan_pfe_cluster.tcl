# Partition floorplan

source [file dirname [info script]]/common.tcl

read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area, scan flops at their scan twin's size
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if {[regsub {^DFF([HL])QN} $name {SDF\1} twin_name]} {
    set twin [[ord::get_db] findMaster $twin_name]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "cell area %.1f um2 with scan flops, macro area %.1f um2 in %d macros" \
  $cell_area $macro_area [llength $macros]]

# Find the template memory and the six local buffers
set sram_master [[ord::get_db] findMaster $sram_cell]
set macro_width [expr {double([$sram_master getWidth]) / $dbu}]
set macro_height [expr {double([$sram_master getHeight]) / $dbu}]
set template {}
set buffers {}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match $template_pattern $name]} {
    lappend template $inst
  } elseif {[regexp $buffer_index_regexp $name -> index]} {
    lappend buffers [list $index $inst]
  } else {
    error "macro $name is neither the template memory nor a local buffer"
  }
}
if {[llength $template] != 1 || [llength $buffers] != 6} {
  error "expected one template memory and six local buffers, found [llength $template] and [llength $buffers]"
}
set buffers [lsort -integer -index 0 $buffers]

# Derive the outline. The buffer strip sets the least width: three pairs,
# each with its pin channel. Rows in a channel must be 14 um wide or wider
# to get taps, so the halo comes on top of that.
set halo_x [lindex $macro_halo 0]
set halo_y [lindex $macro_halo 1]
set channel_min [expr {max($pin_channel, 14.0 + 2 * $halo_x)}]
set width_min [expr {6 * $macro_width + 3 * $channel_min}]
set height_min [expr {2 * $macro_height + $outer_band + $template_gap}]
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set width [expr {max(sqrt($core_area * $width_to_height), $width_min)}]
  set height [expr {max($core_area / $width, $height_min)}]
  set taps [expr {($height / 0.27) * (ceil($width / (2.0 * $tap_distance)) + 2)}]
  set core_area [expr {($cell_area * $growth + $macro_area + $taps * $tap_area) / $utilization}]
}

# Snap each pair's width to sites and M5 tracks, the height to row pairs
# and M4 and M6 tracks
set width [expr {ceil($width / 1.296) * 1.296}]
set height [expr {ceil($height / 2.16) * 2.16}]
puts [format "outline %.3f x %.3f um, %.1f um2 of core for %.0f taps" $width $height \
  [expr {$width * $height}] $taps]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# Place the buffer pairs under the outer band. The left macro of a pair is
# mirrored so that both pin edges face the channel between them.
set buffer_y [expr {floor(($height - $outer_band - $macro_height) / 2.16) * 2.16}]
set pair_width [expr {$width / 3.0}]
for {set pair 0} {$pair < 3} {incr pair} {
  set left_x [expr {$pair * $pair_width}]
  set right_x [expr {($pair + 1) * $pair_width - $macro_width}]
  set left [lindex $buffers [expr {2 * $pair}] 1]
  set right [lindex $buffers [expr {2 * $pair + 1}] 1]
  place_macro -macro_name [$left getName] -location [list $left_x $buffer_y] -orientation MY -exact
  place_macro -macro_name [$right getName] -location [list $right_x $buffer_y] -orientation R0 -exact
  lappend pair_spans [list $left_x [expr {$right_x + $macro_width}]]
  puts [format "pair %d: %s and %s, channel %.2f um" $pair [$left getName] [$right getName] \
    [expr {$right_x - $left_x - $macro_width}]]
}

# Put the template memory in the southwest corner, pins facing east
place_macro -macro_name [[lindex $template 0] getName] -location {0 0} -orientation MY -exact
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Give each core's ports its own stretch of the outer edge, above its pair
set core_pins [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match $outer_pins $name]} {
    continue
  }
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> bus bit
  dict lappend bus_bits $bus [expr {$bit eq "" ? 0 : $bit}]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match $outer_pins $name]} {
    continue
  }
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> bus bit
  set field [expr {[llength [dict get $bus_bits $bus]] / 6}]
  set core [expr {($bit eq "" ? 0 : $bit) / $field}]
  dict lappend core_pins $core $name
}
for {set core 0} {$core < 6} {incr core} {
  lassign [lindex $pair_spans [expr {$core / 2}]] span_left span_right
  set half [expr {($span_right - $span_left) / 2.0}]
  set begin [expr {$span_left + ($core % 2) * $half + 0.5}]
  set end [expr {$begin + $half - 1.0}]
  set_io_pin_constraint -pin_names [dict get $core_pins $core] \
    -region [format "%s:%.2f-%.2f" $outer_edge $begin $end]
}

# Clock in the middle of the spine edge on an M5 track, the rest of the
# spine ports beside it
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
set track_x0 [expr {double([lindex [$track_grid getGridX] 0]) / $dbu}]
set track_pitch [expr {double([lindex [$track_grid getGridX] 1] - [lindex [$track_grid getGridX] 0]) / $dbu}]
set clock_x [expr {$track_x0 + round(($width / 2 - $track_x0) / $track_pitch) * $track_pitch}]
place_pin -pin_name $clock_pin -layer $pin_layer -location [list $clock_x 0]
set spine_split [expr {$width / 2}]
set template_end [expr {$macro_width + $halo_x + 1.0}]
set west_names {}
set east_names {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name eq $clock_pin || [string match $outer_pins $name]} {
    continue
  }
  if {[matches_any $name $spine_west_pins]} {
    lappend west_names $name
  } elseif {[matches_any $name $spine_east_pins]} {
    lappend east_names $name
  } else {
    lappend unplaced $name
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a side: [lrange $unplaced 0 20]"
}
set_io_pin_constraint -pin_names $west_names \
  -region [format "%s:%.2f-%.2f" $spine_edge $template_end [expr {$spine_split - 1.0}]]
set_io_pin_constraint -pin_names $east_names \
  -region [format "%s:%.2f-%.2f" $spine_edge [expr {$spine_split + 1.0}] [expr {$width - 1.0}]]
# Keep the pins clear of the M5 supply straps, which the grid stage runs to
# the die edge, and of the via stacks under them. The pin placer does not
# see the straps, since they come later.
lassign $strap_m5 strap_width strap_spacing strap_pitch strap_offset
set strap_span [expr {2 * $strap_width + $strap_spacing}]
set strap_excludes {}
for {set x $strap_offset} {$x < $width} {set x [expr {$x + $strap_pitch}]} {
  foreach edge [list $outer_edge $spine_edge] {
    lappend strap_excludes -exclude [format "%s:%.3f-%.3f" $edge [expr {max(0, $x - $strap_clearance)}] \
      [expr {min($width, $x + $strap_span + $strap_clearance)}]]
  }
}
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $pin_spacing_tracks \
  -min_distance_in_tracks -exclude left:* -exclude right:* \
  -exclude [format "%s:0-%.2f" $spine_edge $template_end] {*}$strap_excludes

report_design_area
save_stage 1_floorplan
