# Partition layout settings

set design pfe_cluster
set sram_cell fakeram7_64x256
set layer_resistance {}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}

# Floorplan. The outline keeps the 245 x 118 um first estimate's shape and
# grows by 15% over the scan-swapped cell area for repair and the tree.
set utilization 0.62
set growth 1.15
set width_to_height 2.076
set pin_channel 15.0
set outer_band 12.0
set template_gap 10.0
set macro_halo {0.5 1.08}
set template_pattern {*templ*}
set buffer_index_regexp {\[(\d+)\]}
set outer_edge top
set spine_edge bottom
set outer_pins {core_*}
set spine_west_pins {scan_* rst_n test_mode bist_* cfg_* dsp_* rel_*}
set spine_east_pins {req_* ret_*}
set clock_pin clk
set pin_layer M5
set pin_spacing_tracks 2
set signal_layers M2-M6

# Power grid
set supply_pin_layer M6
set rail_pitch 0.54
set strap_m5 {0.12 0.072 5.4 0.30}
set strap_m6 {0.288 0.096 5.4 0.513}

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan. A band of 2 um keeps the hops to about 3% of the signal wiring.
set scan_chains 4
set scan_balance 0.05
set unscanned_clocks {tck}
set unscanned_patterns {*reset_sync*}
set sync_first_stage_patterns {*sync*stage\[0\]*}
set scan_band 2.0
set lockup_cell DLLx1_ASAP7_75t_R

# Global placement
set place_density 0.70
set channel_density 0

# Repair
set scan_enable_fanout 32
set repair_setup_margin 0.0
