# Scan flop swap

source [file dirname [info script]]/common.tcl
source $flow_dir/scan.tcl
load_stage 3_tap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [port_net scan_en]

# Replace each scanned flop by its SDFH or SDFL twin under the same name.
# The masters differ in their pins, so the instance is made anew.
set swapped [dict create]
set kept [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x\d+_ASAP7_75t_\w+)$} $master_name -> edge tail]} {
    continue
  }
  set name [plain_name $inst]
  set domain [clock_root [$inst findITerm CLK]]
  if {$domain eq "" || $domain in $unscanned_clocks || [matches_any $name $unscanned_patterns]} {
    dict incr kept [expr {$domain eq "" ? "no clock" : $domain}]
    continue
  }
  set twin [$db findMaster SDF$edge$tail]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set full_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $full_name]
  foreach pin {CLK D QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  dict incr swapped $domain
}
global_connect

# Report by clock
dict for {domain count} $swapped {
  puts "scan flops on $domain: $count"
}
dict for {domain count} $kept {
  puts "flops left out of scan on $domain: $count"
}
foreach master_name {DFFHQx4 DFFLQx4 DFFASRHQNx1} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match ${master_name}_* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  if {$count > 0} {
    puts "registers of $master_name, which has no scan twin: $count"
  }
}

save_stage 4_scan_swap
