# Scan stitching by placement

source [file dirname [info script]]/common.tcl
source $flow_dir/scan.tcl
load_stage 5_global_place

set block [ord::get_db_block]

# Collect scan flops by clock
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend flops_by_clock [clock_root [$inst findITerm CLK]] $inst
  }
}
dict for {clock flops} $flops_by_clock {
  puts "scan flops on $clock: [llength $flops]"
}

source $flow_dir/scan_stitch_$level.tcl

write_chains $layout_dir/scan_chains.tsv $chain_list

# Compare the scan hops with all signal wiring, by half perimeter
set dbu [$block getDbUnitsPerMicron]
set total_length 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  incr total_length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set scan_length 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach iterm [[$si getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
      incr scan_length [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    }
  }
}
puts [format "scan hops %.0f um against %.0f um of signal nets, %.2f%%" \
  [expr {double($scan_length) / $dbu}] [expr {double($total_length) / $dbu}] \
  [expr {100.0 * $scan_length / $total_length}]]

save_stage 6_scan_stitch
