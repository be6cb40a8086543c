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

# Libraries of each corner in CORNERS, the slow one alone by default.
# CORNER names the one corner of a timing view's session.
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
} elseif {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
} else {
  set corners SS
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set lib_dir $platform_dir/lib/NLDM
foreach corner_name $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner_name] : {}}]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_*_211120 INVBUF_*_220122 OA_*_211120 SIMPLE_*_211120} {
      set pattern [string map [list * ${vt}_${corner_name}_nldm] $group]
      read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_$pattern.lib.gz
    }
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_name}_nldm_220123.lib
  }
  read_liberty {*}$corner_option $lib_dir/$sram_cell.lib
  if {[info exists ::env(PARTITION_DIR)]} {
    read_liberty {*}$corner_option $::env(PARTITION_DIR)/${partition}_$corner_name.lib
  }
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Load a stage's database, then the tool's own settings, if the make
# include names a file of them, since some are kept in the database
proc load_stage {name} {
  read_db $::layout_dir/$name.odb
  if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
    source $::env(LAYOUT_HOOK)
  }
}

proc save_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
  puts "saved $::layout_dir/$name.odb and .def"
  puts [format "stage %s took %.0f s" $name [elapsed_run_time]]
}

# Read the constraints, after the wires' parasitics where a command for
# them is given. Port budgets count from the mean clock arrival at the
# registers, which the SDC works out as it is read: read before the wires,
# the arrival lacked the tree's wire delay (174 ps against about 360 at FF
# at the top), and repair chased port hold and setup misses that sign-off
# never saw. The command runs again after the SDC, whose set_load is timed
# right only once the wires are read again.
proc read_constraints {{parasitics {}}} {
  source $::platform_dir/setRC.tcl
  foreach {layer resistance} $::layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_dont_use $::dont_use

  # The platform prices clock wires at 51 ohm/um, nearly three times the
  # M5 on which the tree is routed
  set_wire_rc -clock -layer $::clock_wire_layer

  if {$parasitics ne ""} {
    uplevel #0 $parasitics
  }
  read_sdc $::env(SDC)
  if {$parasitics ne ""} {
    uplevel #0 $parasitics
  }
}

# Read one extraction at every corner of the session
proc read_corner_spefs {spef} {
  if {[llength $::corners] > 1} {
    foreach corner_name $::corners {
      read_spef -corner $corner_name $spef
    }
  } else {
    read_spef $spef
  }
}

# Each port's own buffer, which sign-off asks of every port that switches,
# and the port's net: repair holds both, since setup repair otherwise
# merges a port buffer into the logic behind it (a partition input, run
# r08) or moves a load onto the port's net (run r10)
proc port_buffers {} {
  set names {}
  set net_names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lappend net_names [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend names [$inst getName]
      }
    }
  }
  return [concat [get_cells [lsort -unique $names]] [get_nets [lsort -unique $net_names]]]
}

# Hold buffers of the level's own threshold voltage. An RVT buffer that
# repairs a hold miss at FF costs 1.9 times its delay at SS, an SLVT one
# 1.6 (run r12).
proc repair_hold {margin} {
  set others {}
  if {$::hold_buffer_vt eq "SL"} {
    set others [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}]
    set_dont_use $others
  }
  repair_timing -hold -hold_margin $margin
  if {[llength $others] > 0} {
    unset_dont_use $others
  }
}
