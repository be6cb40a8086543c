# Layout picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
if {[info exists ::env(PARTITION_DIR)]} {
  read_lef $::env(PARTITION_DIR)/pfe_cluster.lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros, pins and the upper straps; the rails and tracks would
# cover everything at this scale
proc draw_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  foreach layer $::env(PICTURE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
  set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
  save_image -resolution [expr {$height / $::env(PICTURE_HEIGHT)}] $::env(PICTURE)
}

gui::show draw_picture false
puts "wrote $::env(PICTURE)"
