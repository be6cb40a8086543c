# Top, layout repair in all modes

# Functional clocks with the test pins left free, so that repair also sees
# the scan paths and their hold checks
set ::pfe_mode flow
source [file join [file dirname [info script]] pfe_top.sdc]

# scan_en switches only in shift, where sign-off times its tree against the
# 4 ns cycle (shift mode, setup met in run r18); every other mode holds it
# at 0 by case analysis. At the functional period of this file its tree,
# which repair leaves alone, read 357 ps short at the timing ECO, and setup
# repair stopped on its endpoints with 21,036 others still failing. Its hold
# checks stay, so that repair still mends the shift hold paths.
set_false_path -setup -from [get_ports scan_en]

# test_mode is the TAP's SCAN_MODE register, held at one value for the
# whole of every sign-off mode by case analysis. Left free here, its paths
# into clk registers drew a chain of 13 inverters from setup repair.
set_false_path -from [get_cells {u_ctrl.u_tap.test_mode$*}]
