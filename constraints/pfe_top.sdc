# Top constraints

# Clock periods. In shift the tester drives clk and hclk in phase at 250 MHz.
if {$::pfe_mode eq "shift"} {
    set clk_period 4000.0
    set hclk_period 4000.0
} else {
    set clk_period 666.6
    set hclk_period 2000.0
}
set tck_period 20000.0

# clk
create_clock -name clk -period $clk_period [get_ports clk]

# hclk
create_clock -name hclk -period $hclk_period [get_ports hclk]

# tck
create_clock -name tck -period $tck_period [get_ports tck]

# Uncertainty
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Test pins: scan_en and test_mode in each mode
set mode_pins {func {0 0} shift {1 1} capture {0 1} mbist {0 0}}
if {[dict exists $mode_pins $::pfe_mode]} {
    lassign [dict get $mode_pins $::pfe_mode] scan_en_value test_mode_value
    # scan_en is held for the whole of a test mode, so only that mode's paths are timed
    set_case_analysis $scan_en_value [get_ports scan_en]
    # Hold test_mode at the TAP's SCAN_MODE register. QN of a flop carries
    # the inverse of its value.
    set test_mode_register [get_cells {u_ctrl.u_tap.test_mode$*}]
    foreach pin [get_pins -of_objects $test_mode_register -filter "direction == output"] {
        set value [expr {[get_name $pin] eq "QN" ? !$test_mode_value : $test_mode_value}]
        # test_mode is a static setting of the TAP for the whole of a mode
        set_case_analysis $value $pin
    }
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers. With
# one corner loaded, as in sign-off, each delay is offset by that mean.
# Sessions of several corners take the register nearest the mean as the
# reference instead, whose own clock path then takes the early and late
# derates with no common part to credit, about 95 ps at SS (run r12).
source /opt/signoff/sdc.tcl
proc port_reference {clock} {
  if {[llength [sta::scenes]] > 1} {
    return [list [at_mean_arrival $clock] 0.0]
  }
  return [list [list -clock $clock] [mean_clock_arrival $clock]]
}
lassign [port_reference clk] clk_outside clk_mean
lassign [port_reference hclk] hclk_outside hclk_mean
lassign [port_reference tck] tck_outside tck_mean

# Header input
set header_inputs [get_ports -filter "direction == input" hdr_*]
set header_outputs [get_ports -filter "direction == output" hdr_*]
set_input_delay {*}$clk_outside -max [expr {$clk_mean + 235}] $header_inputs
set_input_delay {*}$clk_outside -min $clk_mean $header_inputs
set_output_delay {*}$clk_outside -max [expr {235 - $clk_mean}] $header_outputs
set_output_delay {*}$clk_outside -min [expr {-$clk_mean}] $header_outputs

# Core ports
set core_inputs [get_ports -filter "direction == input" core_*]
set core_outputs [get_ports -filter "direction == output" core_*]
set_input_delay {*}$clk_outside -max [expr {$clk_mean + 300}] $core_inputs
set_input_delay {*}$clk_outside -min $clk_mean $core_inputs
set_output_delay {*}$clk_outside -max [expr {300 - $clk_mean}] $core_outputs
set_output_delay {*}$clk_outside -min [expr {-$clk_mean}] $core_outputs

# Bank ports
set bank_inputs [get_ports -filter "direction == input" bank_*]
set bank_outputs [get_ports -filter "direction == output" bank_*]
set_input_delay {*}$clk_outside -max [expr {$clk_mean + 365}] $bank_inputs
set_input_delay {*}$clk_outside -min $clk_mean $bank_inputs
set_output_delay {*}$clk_outside -max [expr {365 - $clk_mean}] $bank_outputs
set_output_delay {*}$clk_outside -min [expr {-$clk_mean}] $bank_outputs

# AHB-Lite slave
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$hclk_outside -max [expr {$hclk_mean + 800}] $ahb_inputs
set_input_delay {*}$hclk_outside -min $hclk_mean $ahb_inputs

# hresetn is released on an hclk edge by the fabric, so it is timed as a bus input
set_input_delay {*}$hclk_outside -max [expr {$hclk_mean + 800}] [get_ports hresetn]
set_input_delay {*}$hclk_outside -min $hclk_mean [get_ports hresetn]
set_output_delay {*}$hclk_outside -max [expr {800 - $hclk_mean}] $ahb_outputs
set_output_delay {*}$hclk_outside -min [expr {-$hclk_mean}] $ahb_outputs

# TAP
set tap_inputs [get_ports -filter "direction == input" tap_*]
set_input_delay {*}$tck_outside -max [expr {$tck_mean + 10000}] $tap_inputs
set_input_delay {*}$tck_outside -min $tck_mean $tap_inputs

# tap_tdo is launched on the falling edge of tck, so its budget counts
# against that edge. Against the rising edge the 10 ns outside would leave
# no time inside the block.
set_output_delay {*}$tck_outside -clock_fall -max [expr {10000 - $tck_mean}] [get_ports tap_tdo]
set_output_delay {*}$tck_outside -clock_fall -min [expr {-$tck_mean}] [get_ports tap_tdo]

# Scan pins. They carry data only in shift. The other modes hold them to
# the same share of the cycle, half, so that the chains stay timed there.
if {$::pfe_mode eq "shift"} {
    set scan_budget 2000.0
} else {
    set scan_budget [expr {$clk_period / 2}]
}
# The top's last chain starts on the hclk flops, so its scan input counts
# against hclk alone. An input delay with a reference pin cannot be
# replaced, so scan_in[27] stays out of the clk group.
set hclk_scan_input [get_ports {scan_in[27]}]
set scan_inputs [get_ports scan_en]
for {set chain 0} {$chain < 27} {incr chain} {
    lappend scan_inputs [get_ports "scan_in\[$chain\]"]
}
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$clk_outside -max [expr {$clk_mean + $scan_budget}] $scan_inputs
set_input_delay {*}$clk_outside -min $clk_mean $scan_inputs
set_output_delay {*}$clk_outside -max [expr {$scan_budget - $clk_mean}] $scan_outputs

# scan_in[27] against hclk
set_input_delay {*}$hclk_outside -max [expr {$hclk_mean + $scan_budget}] $hclk_scan_input
set_input_delay {*}$hclk_outside -min $hclk_mean $hclk_scan_input

# Repair times scan_en at the functional period. Give it no outside delay
# there, so that repair builds its tree and mends the shift hold paths
# without chasing a budget that only shift has to meet. The scan inputs
# keep theirs, which the functional modes hold them to.
if {$::pfe_mode eq "flow"} {
    set_input_delay {*}$clk_outside -max $clk_mean [get_ports scan_en]
}
set_output_delay {*}$clk_outside -min [expr {-$clk_mean}] $scan_outputs

# Reset pins assert asynchronously and are released through a synchronizer,
# so each is bounded by its domain's period and has no hold check
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# rst_n, as above
set_false_path -hold -from [get_ports rst_n]
# trst_n clears the TAP at once, as IEEE 1149.1 asks, and is released with tck stopped or tms high
set_max_delay -ignore_clock_latency -from [get_ports trst_n] $tck_period
# trst_n, as above
set_false_path -hold -from [get_ports trst_n]

# Asynchronous crossings. Data crosses through synchronizers or is held
# under a synchronized flag, so each path is bounded by the faster period
# and has no hold check.
if {$::pfe_mode ne "shift"} {
    # AHB transfers into clk
    set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $clk_period
    # AHB transfers into clk, as above
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
    # Responses back to hclk
    set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $clk_period
    # Responses back to hclk, as above
    set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
}
# In shift the hclk tree reaches its registers some 500 ps before the clk
# tree, and scan_en selects the scan input of every scan flop, so a clk
# flop's D input captures nothing from hclk there
if {$::pfe_mode eq "shift"} {
    set clk_flop_inputs [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == D"]
    # AHB crossings into clk capture nothing at a clk flop's D input in shift
    set_false_path -hold -from [get_clocks hclk] -to $clk_flop_inputs
}
# TAP requests into clk
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $clk_period
# TAP requests into clk, as above
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# Status captured into the TAP
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $clk_period
# Status captured into the TAP, as above
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
