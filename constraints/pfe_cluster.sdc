# Partition constraints

# clk
if {$::pfe_mode eq "shift"} {
    set clk_period 4000.0
} else {
    set clk_period 666.6
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The macro has a typical view only, so its delays carry a 10% derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Test pins: scan_en and test_mode in each mode
set mode_pins {func {0 0} shift {1 1} capture {0 1} mbist {0 0}}
if {[dict exists $mode_pins $::pfe_mode]} {
    lassign [dict get $mode_pins $::pfe_mode] scan_en_value test_mode_value
    # scan_en is held for the whole of a test mode, so only that mode's paths are timed
    set_case_analysis $scan_en_value [get_ports scan_en]
    # test_mode is a static setting of the TAP, held for the whole of a mode
    set_case_analysis $test_mode_value [get_ports test_mode]
}

# Port drivers and loads. Timing views for the top are written without the
# driver, which would otherwise be counted into every arc of the view.
if {![info exists ::pfe_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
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

# Spine ports
set spine_ports {rst_n test_mode scan_* dsp_* req_* ret_* rel_* cfg_* bist_*}
set spine_inputs [get_ports -filter "direction == input" $spine_ports]
set spine_outputs [get_ports -filter "direction == output" $spine_ports]
set_input_delay {*}$clk_outside -max [expr {$clk_mean + 400}] $spine_inputs
set_input_delay {*}$clk_outside -min $clk_mean $spine_inputs
set_output_delay {*}$clk_outside -max [expr {400 - $clk_mean}] $spine_outputs
set_output_delay {*}$clk_outside -min [expr {-$clk_mean}] $spine_outputs

# Repair times the test inputs at the functional period. Give scan_en and
# test_mode no outside delay there, so that it builds their trees and mends
# the shift hold paths without chasing a budget that only shift has to
# meet. The scan inputs and outputs keep their budget, which the functional
# modes hold them to. Without it, one scan input missed by 25 ps at
# sign-off (run r04).
if {$::pfe_mode eq "flow"} {
    set test_inputs [get_ports {scan_en test_mode}]
    set_input_delay {*}$clk_outside -max $clk_mean $test_inputs
}

# Core ports
set core_inputs [get_ports -filter "direction == input" core_*]
set core_outputs [get_ports -filter "direction == output" core_*]
set_input_delay {*}$clk_outside -max [expr {$clk_mean + 300}] $core_inputs
# The core inputs run from the top's pins straight to these ports with no
# cell between. Their hold is repaired here with 50 ps in hand, for the
# flat timing of both levels, where the clock path of the budget's
# reference register and that of the capturing register differ over the
# whole 530 ps of insertion: with 60 ps, flat timing left 16.9 ps of hold
# slack at these inputs at FF, and the setup of 23 of them missed by up
# to 3.9 ps at SS (runs r08, r09).
set_input_delay {*}$clk_outside -min [expr {$clk_mean - 50}] $core_inputs
set_output_delay {*}$clk_outside -max [expr {300 - $clk_mean}] $core_outputs
set_output_delay {*}$clk_outside -min [expr {-$clk_mean}] $core_outputs
