# Partition chains

if {[dict keys $flops_by_clock] ne {clk}} {
  error "partition scan flops must all be on clk, found [dict keys $flops_by_clock]"
}

# Cut the partition into one strip per chain, of equal flop counts. Each
# chain runs north through the west half of its strip and back south
# through the east half, so that both ends lie near the spine edge.
set strips [cut_evenly [sort_by [dict get $flops_by_clock clk] x] $scan_chains]
set chain_list {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [cut_evenly [sort_by [lindex $strips $chain] x] 2] west east
  set order [concat [snake $west y 1 $scan_band] [snake $east y 0 $scan_band]]
  set order [arrange_ends $order]
  set last_net [wire_chain $order [port_net scan_in\[$chain\]]]
  drive_port scan_out\[$chain\] $last_net
  lappend chain_list [list $chain scan_in\[$chain\] scan_out\[$chain\] [chain_elements $order]]
  puts "chain $chain: [llength $order] flops"
}
