`verilator_config

// The top's own scan chains are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/pfe_top.sv" -match "*scan_in*"

// Package parameters that one unit does not use
lint_off -rule UNUSEDPARAM -file "*rtl/common/pfe_pkg.sv"
