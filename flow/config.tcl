# ----------------------------------------------------------------------------
# config.tcl  Flow settings by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design            ds_mapper
set platform          $::env(FLOW_HOME)/platforms/asap7
set site_name         asap7sc7p5t
set tap_master        TAPCELL_ASAP7_75t_R
# The make command's THREADS binds the layout steps too.
set threads           [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set target_utilization  0.53
set target_aspect       1.4
set outline_tolerance   0.01
# Core outline fixed at RTL freeze, from the derivation on that netlist. While
# both are empty the outline is derived from each new netlist. Release 2.1's
# gated netlist (cells 5,318.4 um2, macros 9,480.2 um2) derives a core of
# 145.692 x 191.700 um at 53 %, in a die of 150.012 x 196.020 um.
set frozen_core_width   145.692
set frozen_core_height  191.700
set core_margin         2.16
set macro_halo_x        0.432
set macro_halo_y        0.54
set min_row_width       14.0
set queue_channel       15.12
set page_channel        15.12
set length_gap          20.0
set tap_distance        25
set queue_master        fakeram_256x128
set small_master        fakeram7_256x32

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer_side      M4
set pin_layer_top       M5
set pin_table           [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) :
                               [file join [file dirname [info script]] pins_release_2_1.tsv]}]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width          0.018
set rail_pitch          0.54
set m5_width            0.12
set m5_spacing          0.072
set m5_pitch            5.4
set m5_offset           0.3
set m6_width            0.288
set m6_spacing          0.096
set m6_pitch            5.4
set m6_offset           0.513
set m7_width            0.544
set m7_spacing          0.544
set m7_pitch            10.8
set m7_offset           2.0
set m8_width            1.6
set m8_spacing          1.0
set m8_pitch            10.0
set m8_offset           5.0
set m9_width            1.6
set m9_spacing          1.0
set m9_pitch            10.0
set m9_offset           5.0
set v6_cut_pitch        {0.34 0.08}
set v8_cut_pitch        {0.114 0.114}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set signal_layers       M2-M7
set clock_layers        M4-M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Release 2.2's netlist, with the ID register and the spare groups, left 14
# to 22 tracks of first global-route overflow at 0.62 (seeds 1 to 3), all at
# the north mouth of the middle channel by bank 4's read outputs. At 0.58
# seeds 1 and 3 left 6 and 11 tracks, and at 0.55 seed 1 left 3.
set place_density       0.55
# Cell density at each queue channel's north mouth, in percent, from this far
# below the bank tops to this far above them (um)
set mouth_density       40
set mouth_depth         10.0
set mouth_rise          12.0
set place_seed          1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains         8
set scan_cell_pattern   SDFH*
set scan_stripe_height  5.0
set scan_clock_order    {clk_core clk_div2 clk_div4 pclk}
set scan_out_buffer     BUFx2_ASAP7_75t_R
set clock_gate_pattern  ICG*
set divider_gates {
    u_clock_reset.u_gate_core.u_icg
    u_clock_reset.u_gate_div2.u_icg
    u_clock_reset.u_gate_div4.u_icg
}
set scan_flop_map {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
set port_buffer         BUFx2_ASAP7_75t_R
# The port buffers that the clock tree stage adds itself are kept from
# repair, and repair builds no tree behind an input held by case analysis:
# scan_mode's 16 loads behind a BUFx2 came to 0.40 ns of slew at SS, over
# the 0.32 ns limit.
set held_port_buffer    BUFx6f_ASAP7_75t_R
set cts_root_buffer     BUFx12f_ASAP7_75t_L
set cts_buffers         {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew        40
set cts_cluster_size    24
set cts_cluster_span    40
set clock_wire_layer    M5
set memory_clock_pin    clk
set memory_clock_buffer BUFx12f_ASAP7_75t_L
set pclk_delay_cell     HB4xp67_ASAP7_75t_R
set pclk_delay_limit    12
set hold_margin         15
# An east leaf whose registers come within this of the core mean (SS) goes one
# more level up the tree.
set east_lead           15
# ... unless that would take its earliest east register further ahead of the
# mean than this, which the port skew limit of 47 ps leaves room for. A leaf
# held back at 36.3 ps left its latest east register 1.1 ps after the mean
# at FF, so the guard keeps 10 ps from the limit rather than 12.
set east_early          37
set setup_margin        10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set layer_adjustments {
    M2  0.45
    M3  0.30
    M4  0.25
    M5  0.20
    M6  0.15
    M7  0.15
}
set antenna_margin      10
# Global-route overflow in tracks over the adjusted capacity, after the
# router's own rounds and again after the incremental route. Release 1.1 left 4.
# Over placement seeds 1 to 3, the queue band with its read outputs to the north
# left 0 to 4 tracks, and run r39's band, read outputs to the south, 23 to 44 at
# bank 4's pins. The limit lies between the two.
# ROUTE_OVERFLOW_LIMIT overrides it only for the stop's failing form.
set route_overflow_limit [expr {[info exists ::env(ROUTE_OVERFLOW_LIMIT)] ? $::env(ROUTE_OVERFLOW_LIMIT) : 12}]
set route_seed          0

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
set fill_masters {
    FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_R
    DECAPx1_ASAP7_75t_R
    DECAPx2_ASAP7_75t_R
    DECAPx4_ASAP7_75t_R
    DECAPx6_ASAP7_75t_R
    DECAPx10_ASAP7_75t_R
    FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_L
    DECAPx1_ASAP7_75t_L
    DECAPx2_ASAP7_75t_L
    DECAPx4_ASAP7_75t_L
    DECAPx6_ASAP7_75t_L
    DECAPx10_ASAP7_75t_L
}

# ----------------------------------------------------------------------------
# Changes on the routed layout
# ----------------------------------------------------------------------------
# Hold repair pads every end under its margin. The routed layout is timed from
# extraction, so the smaller margin serves there and spares buffers.
set eco_hold_margin     5

# ----------------------------------------------------------------------------
# Streaming and pictures
# ----------------------------------------------------------------------------
set gds_pin_datatype    251
set picture_width       480
