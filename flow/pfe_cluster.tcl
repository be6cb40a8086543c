# Partition layout settings

set design pfe_cluster
set sram_cell fakeram7_64x256
set layer_resistance {}
# Clock gates may be sized in SLVT only, the threshold voltage of the tree
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG*_ASAP7_75t_R ICG*_ASAP7_75t_L ICG*DC* DFFHQx4* DFFLQx4*}

# Floorplan. The outline keeps the 245 x 118 um first estimate's shape and
# grows by 15% over the scan-swapped cell area for repair and the tree.
set utilization 0.62
set growth 1.15
set width_to_height 2.076
set pin_channel 15.0
set outer_band 12.0
set template_gap 10.0
# The halo leaves 2 um beside each macro's pin edge free of cells, where the
# global route overflowed on the M4 pin escapes with 0.5 um
set macro_halo {2.0 1.08}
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
set strap_clearance 0.2
set signal_layers M2-M6

# Power grid
set supply_pin_layer M6
set rail_pitch 0.54
set strap_m5 {0.12 0.072 5.4 0.30}
# The tree's cells stay within this far (um) of an M5 strap at a row end
set strap_reach 2.0
# Threshold voltage of the hold buffers
set hold_buffer_vt SL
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

# Global placement. At a density of 0.70 the logic piled up in the middle
# and in the pin channels, and the global route overflowed there. The
# channels between facing pin edges, and their mouths below the macros,
# are held to 40% cells.
set place_density 0.60
set channel_density 0.4
set channel_mouth 12.0

# Repair
set direct_ports {}
set scan_enable_fanout 32
# Repair keeps 10 ps of setup in hand, which the extracted wires took from
# the port paths after routing
set repair_setup_margin 10.0

# Clock tree. BUFx16f in SLVT holds the slew at the registers near 50 ps at
# SS, under the 60 ps limit, with one level fewer than BUFx12f.
set clock_wire_layer M5
set clock_buffer BUFx16f_ASAP7_75t_SL
# and is centred on an M5 strap pair (run r17: 0.667% on VSS between pairs)
set clock_buffers_on_straps 1
# Hold repair keeps 6 ps in hand, since hold inside a partition reads a few
# ps worse in flat timing of both levels than in the partition alone
set hold_margin 6

# Timing ECO on the routed partition. Detailed routing took up to 8 ps of
# hold from the fast corner (run r04), so the ECO keeps 8 ps in hand.
set eco_hold_margin 8
set eco_setup_margin 5.0

# Routing. The clock trunks keep to M4 and above, and every layer keeps a
# quarter of its capacity for the detailed router.
set clock_layers M4-M6
set layer_adjustment 0.25
# Each threshold voltage has its own implant, so each has its own fillers
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
