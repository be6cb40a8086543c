# Layout set-up common to every stage

set level $::env(LEVEL)
set layout_dir $::env(LAYOUT_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $flow_dir/$level.tcl

# Technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_cell.lef
if {[info exists ::env(PARTITION_DIR)]} {
  read_lef $::env(PARTITION_DIR)/$partition.lef
}

# Libraries of one corner, the slow one unless CORNER names another
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_*_211120 INVBUF_*_220122 OA_*_211120 SIMPLE_*_211120} {
    set pattern [string map [list * ${vt}_${corner}_nldm] $group]
    read_liberty $lib_dir/asap7sc7p5t_$pattern.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/$sram_cell.lib
if {[info exists ::env(PARTITION_DIR)]} {
  read_liberty $::env(PARTITION_DIR)/${partition}_$corner.lib
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc load_stage {name} {
  read_db $::layout_dir/$name.odb
}

proc save_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
  puts "saved $::layout_dir/$name.odb and .def"
  puts [format "stage %s took %.0f s" $name [elapsed_run_time]]
}

proc read_constraints {} {
  read_sdc $::env(SDC)
  source $::platform_dir/setRC.tcl
  foreach {layer resistance} $::layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_dont_use $::dont_use
}
