# Top power grid definition

# Rails and straps of the spine, M7 over everything, and the bump mesh on
# M8 and M9 with VDD and VSS straps alternating
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7] {
  lassign $strap strap_width strap_spacing strap_pitch strap_offset
  add_pdn_stripe -grid core -layer $layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
}
lassign $mesh_m8 m8_width m8_pitch
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset [expr {$m8_pitch / 4 - $m8_width / 2}]
lassign $mesh_m9 m9_width m9_pitch
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset [expr {$m9_pitch / 4 - $m9_width / 2}]

# Vias of the M6 to M7 and M8 to M9 stacks at the pitch the kit's spacing
# rules need; the default arrays put their cuts too close
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $cut_pitch_m6_m7 $cut_pitch_m6_m7]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $cut_pitch_m8_m9 $cut_pitch_m8_m9]

# Join the partitions' M6 supply pins to the M7 straps over them
define_pdn_grid -name partitions -macro -cells $partition -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch [list $cut_pitch_m6_m7 $cut_pitch_m6_m7]

# Keep the top's M5 and M6 straps off the partitions. Their abstract
# closes those layers except within 2 um of the edge, and straps laid into
# the gaps there got via arrays that overlapped at one partition's edge,
# which the router flagged as V6 cut spacing (run r09).
set block [ord::get_db_block]
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} {
    continue
  }
  set box [$inst getBBox]
  foreach layer_name {M5 M6} {
    lappend keep_out [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
