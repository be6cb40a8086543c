# Netlist of a layout database

set database $::env(CHECK_DB)
set netlist $::env(CHECK_NETLIST)
if {![file exists $database]} {
  puts "write_netlist: missing database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
puts "write_netlist: [$block getName] from $database, [llength [$block getInsts]] instances"

# Leave out the cells without logic, which have no ports
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "write_netlist: wrote $netlist"
