# ==========================================================================
# settings.tcl  Floorplan, grid and placement targets for rptr
# ==========================================================================

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

set core_utilization  0.45
set core_aspect       4.5
set utilization_slack 0.005
set core_margin       10.0

# --------------------------------------------------------------------------
# Macro row
# --------------------------------------------------------------------------

set macro_master sky130_sram_1kbyte_1rw1r_32x256_8

# West to east, with the channel to the next macro in um
set macro_row {
    u_deskew/u_sram_lane0/u_macro    R0   60
    u_deskew/u_sram_lane1/u_macro    R0  100
    u_decoder0/u_delay_sram/u_macro  MX   60
    u_decoder1/u_delay_sram/u_macro  MX  100
    u_reframe/u_sram_lane0/u_macro   R0   60
    u_reframe/u_sram_lane1/u_macro   R0    0
}

set macro_halo_x 10.0
set macro_halo_y  5.44
set band_minimum 100.0

# Global routing tiles are 15 met2 pitches. SRAM rows whose top edge sat
# about 0.8 um above a tile line routed, others overflowed at the pins.
set gcell_size      6.9
set macro_top_phase 0.8
set macro_row_shift 4

set tap_distance 14

# --------------------------------------------------------------------------
# Reserved met3 tracks
# --------------------------------------------------------------------------

# The met3 grid is moved by half a pitch so that one track runs exactly
# along the middle of every row, away from the rail via stacks.
set reserved_layer        met3
set reserved_track_offset 0.68
set reserved_track_pitch  0.68
set reserved_period       4

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

set pin_layer_side  met3
set pin_layer_north met2
set pin_layer_clock met4
set pin_pitch_side  3
set pin_pitch_north 4

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# Port indices of the chains in each clock domain
set scan_chains {
    rx_clk   {0 1 2 3 4}
    tx_clk   {5 6}
    ring_clk {7}
}
set scan_strip 40.0

# --------------------------------------------------------------------------
# Padding
# --------------------------------------------------------------------------

set padding_min_inputs 4
set padding_sites      1
set padding_extra      {sky130_fd_sc_hd__conb_1}

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

# The grid is sized for the 3% static drop with the SRAMs at 4 mW each and
# the logic at the estimate below, fed only from the west and east edges.
set supply_volts      1.8
set drop_limit        0.03
set sram_power_mw     4.0
set logic_power_mw    80.0
set met5_drop_share   0.5

set rail_width    0.48
set strap4_width  1.6
set strap4_pitch  108.8
set strap5_width  3.2
set strap5_pitch  54.4

# --------------------------------------------------------------------------
# Placement and routing layers
# --------------------------------------------------------------------------

set place_density       0.50
set dont_use_cells      {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
set port_buffer         sky130_fd_sc_hd__buf_4
set signal_layer_bottom met1
set signal_layer_top    met4
set clock_layer_bottom  met1
set clock_layer_top     met5
set supply_layer_top    met5
