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
set ocv_derate 0.05
set_timing_derate -early -cell_delay -net_delay [expr {1 - $ocv_derate}]
set_timing_derate -late -cell_delay -net_delay [expr {1 + $ocv_derate}]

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

# Port budgets count from the mean clock arrival at the registers. With
# one corner loaded, as in sign-off, each delay is offset by that mean.
# Sessions of several corners can give a delay only one value for all of
# them, so they take the register nearest the mean as the reference
# instead. That register's own clock path then takes the late derate on
# the launch side of an input and the early one on the capture side of an
# output, with no common part to credit. Each delay there is moved back by
# that share of the slowest corner's mean arrival for the late checks and
# of the fastest corner's for the early ones, so that repair mends the
# ports as sign-off times them (run r23).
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
lassign [port_reference clk] clk_outside clk_in_late clk_in_early clk_out_late clk_out_early

# Spine ports
set spine_ports {rst_n test_mode scan_* dsp_* req_* ret_* rel_* cfg_* bist_*}
set spine_inputs [get_ports -filter "direction == input" $spine_ports]
set spine_outputs [get_ports -filter "direction == output" $spine_ports]
set_input_delay {*}$clk_outside -max [expr {$clk_in_late + 400}] $spine_inputs
set_input_delay {*}$clk_outside -min $clk_in_early $spine_inputs
set_output_delay {*}$clk_outside -max [expr {400 - $clk_out_late}] $spine_outputs
set_output_delay {*}$clk_outside -min [expr {-$clk_out_early}] $spine_outputs

# Repair times the test inputs at the functional period. Give scan_en and
# test_mode no outside delay there, so that it builds their trees and mends
# the shift hold paths without chasing a budget that only shift has to
# meet. The scan inputs and outputs keep their budget, which the functional
# modes hold them to. Without it, one scan input missed by 25 ps at
# sign-off (run r04).
if {$::pfe_mode eq "flow"} {
    set test_inputs [get_ports {scan_en test_mode}]
    set_input_delay {*}$clk_outside -max $clk_in_late $test_inputs
}

# Core ports
set core_inputs [get_ports -filter "direction == input" core_*]
set core_outputs [get_ports -filter "direction == output" core_*]
set_input_delay {*}$clk_outside -max [expr {$clk_in_late + 300}] $core_inputs
# The core inputs run from the top's pins straight to these ports with no
# cell between, so the top cannot mend their hold. Each capturing
# register's clock path there runs through the top's tree as well, whose
# late derate at FF, and the register's place against the top's mean,
# ask for more hold than this level alone. They are repaired here with
# 20 ps in hand. With 50 ps, set for flat timing against a reference
# register (runs r08, r09), the top's timing at FF left them 39 ps of hold
# to spare while their setup at SS missed by 12.7 ps (run r23).
set core_hold_margin 20
set_input_delay {*}$clk_outside -min [expr {$clk_in_early - $core_hold_margin}] $core_inputs
set_output_delay {*}$clk_outside -max [expr {300 - $clk_out_late}] $core_outputs
set_output_delay {*}$clk_outside -min [expr {-$clk_out_early}] $core_outputs
