# Top layout settings

set design pfe_top
set partition pfe_cluster
set sram_cell fakeram7_64x256
# The platform gives M8 and M9 no resistance, which stops grid analysis:
# take the extraction rules' values
set layer_resistance {M8 8.4e-3 M9 8.9e-3}
# Clock gates may be sized in SLVT only, the threshold voltage of the tree
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG*_ASAP7_75t_R ICG*_ASAP7_75t_L ICG*DC* DFFHQx4* DFFLQx4*}

# Floorplan
set channel_width 10.0
set channel_max 12.0
set die_ratio 2.0
set spine_min 120.0
set edge_margin 2.16
set macro_halo {5.3 1.08}
set partition_index_regexp {\[(\d+)\]}
set core_pins {core_*}
set east_pins {bank_*}
set west_pins {hdr_* ahb_* hclk hresetn tap_* tck trst_n scan_* rst_n}
# The clock pin sits on M7, above the partition's own layers, in the
# southwest corner and clear of the first M7 strap
set clock_pin clk
set clock_pin_layer M7
set clock_pin_x 1.5
set pin_layer M5
set side_pin_layers {M4 M6}
set pin_spacing_tracks 1
set strap_clearance 0.2
set signal_layers M2-M7

# Power grid. M8 and M9 form a dense mesh under the bumps, VDD and VSS
# straps alternating, so that every 16 um bump pad lands on straps of its
# own supply. With a strap of each supply every 100 um the top read a
# static drop of 6% without the partitions' current (run r11).
set supply_pin_layer M9
set rail_pitch 0.54
set strap_m5 {0.12 0.072 5.4 0.30}
# The tree's cells stay within this far (um) of an M5 strap at a row end
set strap_reach 2.0
# Threshold voltage of the hold buffers
set hold_buffer_vt R
set strap_m6 {0.288 0.096 5.4 0.513}
set strap_m7 {0.544 0.544 10.8 3.0}
set mesh_m8 {2.0 6.0}
set mesh_m9 {2.0 10.0}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan
set scan_chains 4
set scan_first_chain 24
set scan_balance 0.05
set unscanned_clocks {tck}
set unscanned_patterns {*reset_sync*}
set sync_first_stage_patterns {*sync*stage\[0\]*}
set scan_band 2.0
set lockup_cell DLLx1_ASAP7_75t_R
# A chain crosses the top through stepping flops at most this far apart
# (um), so that every hop from a pin or a lockup latch is short and each
# long one has a whole cycle in the functional modes
set scan_step 250.0

# Global placement
# The target density stays a little above the regions' own, so that the
# crossbars spread over their whole region. At 0.65 they gathered in its
# middle, where the global route overflowed.
set place_density 0.55
set channel_density 0
# Each port band held its partition's 839 port and stage cells in about 4%
# of its area at 30 um. At 12 um the middle band grows to about 134 um,
# and the crossbars' east-west wiring gets over a third more tracks.
set stage_band 12.0
# The bank port registers keep a band of 30 um along the east edge. At 12 um
# their 2,496 cells overflowed the global route where the bank wires turn
# into the crossbars.
set east_band_width 30.0
# The crossbars filled their region at 0.65 and the global route overflowed
# there, while the middle of the spine stayed sparse. At 0.5 the east
# region spread about 290 um along the spine, and its stores still
# overflowed all tracks on two edges once the partitions' views changed
# (run r23). At 0.45, about 320 um, the stores' gated clock subtrees of a
# later netlist came out up to 676 ps late with 160 ps of skew (run r27).
# 0.40 spreads the region about 360 um and keeps them within 650 and 120 ps.
set region_density 0.40
set spine_regions {
  {^g_part\[(\d)\]\.u_port\.} port
  {^g_part\[(\d)\]\.g_\w+\[(\d)\]\.} stage
  {^u_req_xbar\.bank_req_} east_edge
  {^u_ret_xbar\.pin_} east_edge
  {^u_dispatcher\.} west
  {^u_ctrl\.} west
  {^u_req_xbar\.} east
  {^u_ret_xbar\.} east
}

# Repair
set direct_ports {core_*}
set scan_enable_fanout 32
set repair_setup_margin 0.0

# Clock tree. The trunk's upper levels run on M6 and M7, which have the
# least resistance under the mesh.
set clock_wire_layer M5
set clock_layers M6-M7
set clock_buffer BUFx12f_ASAP7_75t_SL
set trunk_buffer INVx13_ASAP7_75t_SL
set trunk_spacing 70.0
set trunk_inset 3.0
set hold_margin 5

# Timing ECO on the routed top. Hold is repaired with 10 ps in hand:
# flat timing of both levels read the bank inputs 4.4 ps short at FF
# after a repair with 5 ps (run r09).
set eco_hold_margin 10
set eco_setup_margin 0.0

# Routing
set layer_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
