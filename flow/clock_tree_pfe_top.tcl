# Top clock trunk and tree

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the spine between the partition rows
set spine_low [$die yMin]
set spine_high [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > [$die yMax] / 2} {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  } else {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  }
}
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {($spine_low + $spine_high) / 2}]

# Lay the trunk: from the clock pin straight north into the spine, then
# east along the spine's middle line to the die centre, one cell every
# trunk_spacing. The wire over the partition to the first cell cannot be
# avoided, since the pin lies under the south row.
set clock_bterm [$block findBTerm $clock_pin]
set pin_box [$clock_bterm getBBox]
set start_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set spacing [expr {round($trunk_spacing * $dbu)}]
set points [list [list $start_x [expr {$spine_low + round($trunk_inset * $dbu)}]]]
lappend points [list $start_x $middle_y]
for {set x [expr {$start_x + $spacing}]} {$x < $middle_x - $spacing / 2} {incr x $spacing} {
  lappend points [list $x $middle_y]
}
lappend points [list $middle_x $middle_y]

# An inverting trunk needs an even number of cells: split its longest run
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
if {[string match INV* $trunk_buffer] && [llength $points] % 2 == 1} {
  set longest 0
  set longest_length 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points $index] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length > $longest_length} {
      set longest $index
      set longest_length $length
    }
  }
  lassign [lindex $points [expr {$longest - 1}]] x0 y0
  lassign [lindex $points $longest] x1 y1
  set points [linsert $points $longest [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
}

# Insert the trunk between the clock pin and its loads. A net named as
# its cell reads in the extracted SPEF as pins of that cell, and the timer
# then drops the net's parasitics.
set net [$clock_bterm getNet]
set loads [$net getITerms]
set trunk_insts {}
set index 0
foreach point $points {
  set inst [odb::dbInst_create $block $trunk_master clock_trunk_$index]
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block clock_trunk_${index}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  lappend trunk_insts $inst
  incr index
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
detailed_placement
puts [format "clock trunk: %d %s, ends at %.1f, %.1f um" [llength $trunk_insts] $trunk_buffer \
  [expr {double($middle_x) / $dbu}] [expr {double($middle_y) / $dbu}]]

# Build the tree below the trunk and the trees of hclk and tck. The
# partitions' own insertion comes from their timing view, so the top's
# registers are balanced to the partition pin arrival plus that delay. The
# trunk cells are held, or the tree builder would size and rebuild them.
set_dont_touch [get_cells [lmap inst $trunk_insts {$inst getName}]]
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer
report_cts
