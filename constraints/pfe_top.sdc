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
set ocv_derate 0.05
set_timing_derate -early -cell_delay -net_delay [expr {1 - $ocv_derate}]
set_timing_derate -late -cell_delay -net_delay [expr {1 + $ocv_derate}]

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
# Sessions of several corners can give a delay only one value for all of
# them, so they take the register nearest the mean as the reference
# instead. That register's own clock path then takes the late derate on
# the launch side of an input and the early one on the capture side of an
# output, with no common part to credit: about 5% of the insertion more
# than the mean asks for, on each side (run r12). Each delay there is
# moved back by that share of the slowest corner's mean arrival for the
# late checks and of the fastest corner's for the early ones, so that
# repair mends the ports' hold and setup as sign-off times them.
source /opt/signoff/sdc.tcl
proc port_reference {clock} {
  global ocv_derate
  set scenes [sta::scenes]
  if {[llength $scenes] > 1} {
    set means [lmap scene $scenes { mean_clock_arrival $clock [$scene name] }]
    set late_shift [expr {$ocv_derate * [tcl::mathfunc::max {*}$means]}]
    set early_shift [expr {$ocv_derate * [tcl::mathfunc::min {*}$means]}]
    # -clock and -reference_pin; input late and early, output late and early offsets
    return [list [at_mean_arrival $clock] [expr {-$late_shift}] $early_shift $late_shift [expr {-$early_shift}]]
  }
  set mean [mean_clock_arrival $clock]
  return [list [list -clock $clock] $mean $mean $mean $mean]
}
# Each port's budget in the form of the session, as above
proc port_budget {clock inputs outputs budget} {
  global port_offsets
  lassign [dict get $port_offsets $clock] outside in_late in_early out_late out_early
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max [expr {$in_late + $budget}] $inputs
    set_input_delay {*}$outside -min $in_early $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max [expr {$budget - $out_late}] $outputs
    set_output_delay {*}$outside -min [expr {-$out_early}] $outputs
  }
}
set port_offsets [dict create]
foreach clock {clk hclk tck} {
  dict set port_offsets $clock [port_reference $clock]
}

# Header input
set header_inputs [get_ports -filter "direction == input" hdr_*]
set header_outputs [get_ports -filter "direction == output" hdr_*]
port_budget clk $header_inputs $header_outputs 235

# Core ports
set core_inputs [get_ports -filter "direction == input" core_*]
set core_outputs [get_ports -filter "direction == output" core_*]
port_budget clk $core_inputs $core_outputs 300

# Bank ports
set bank_inputs [get_ports -filter "direction == input" bank_*]
set bank_outputs [get_ports -filter "direction == output" bank_*]
port_budget clk $bank_inputs $bank_outputs 365

# AHB-Lite slave
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
port_budget hclk $ahb_inputs $ahb_outputs 800

# hresetn is released on an hclk edge by the fabric, so it is timed as a bus input
port_budget hclk [get_ports hresetn] {} 800

# TAP
set tap_inputs [get_ports -filter "direction == input" tap_*]
port_budget tck $tap_inputs {} 10000

# tap_tdo is launched on the falling edge of tck, so its budget counts
# against that edge. Against the rising edge the 10 ns outside would leave
# no time inside the block.
lassign [dict get $port_offsets tck] tck_outside - - tck_out_late tck_out_early
set_output_delay {*}$tck_outside -clock_fall -max [expr {10000 - $tck_out_late}] [get_ports tap_tdo]
set_output_delay {*}$tck_outside -clock_fall -min [expr {-$tck_out_early}] [get_ports tap_tdo]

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
lassign [dict get $port_offsets clk] clk_outside clk_in_late clk_in_early clk_out_late clk_out_early
set_input_delay {*}$clk_outside -max [expr {$clk_in_late + $scan_budget}] $scan_inputs
set_input_delay {*}$clk_outside -min $clk_in_early $scan_inputs
set_output_delay {*}$clk_outside -max [expr {$scan_budget - $clk_out_late}] $scan_outputs

# scan_in[27] against hclk
port_budget hclk $hclk_scan_input {} $scan_budget

# Repair times scan_en at the functional period. Give it no outside delay
# there, so that repair builds its tree and mends the shift hold paths
# without chasing a budget that only shift has to meet. The scan inputs
# keep theirs, which the functional modes hold them to.
if {$::pfe_mode eq "flow"} {
    set_input_delay {*}$clk_outside -max $clk_in_late [get_ports scan_en]
}
set_output_delay {*}$clk_outside -min [expr {-$clk_out_early}] $scan_outputs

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
