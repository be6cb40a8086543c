# Top power grid

source [file dirname [info script]]/common.tcl
load_stage 1_floorplan

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source [file dirname [info script]]/grid_pfe_top.tcl
pdngen
foreach obstruction $keep_out {
  odb::dbObstruction_destroy $obstruction
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_pdn
