# Well taps

source [file dirname [info script]]/common.tcl
load_stage 2_pdn

# Tap every row, end caps included
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y
global_connect

# Count row pieces that got no tap
set block [ord::get_db_block]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    lassign [$inst getLocation] tap_x tap_y
    dict lappend taps_by_row $tap_y $tap_x
  }
}
set bare_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach tap_x [dict get $taps_by_row [$box yMin]] {
      if {$tap_x >= [$box xMin] && $tap_x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    incr bare_rows
  }
}
puts "row pieces [llength [$block getRows]], without a tap $bare_rows"
if {$bare_rows > 0} {
  error "$bare_rows row pieces have no tap"
}

save_stage 3_tap
