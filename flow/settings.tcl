# Flow settings of linosa_mee, by stage

# Design
set design linosa_mee
set data_macro sky130_sram_2kbyte_1rw1r_32x512_8
set check_macro sky130_sram_1kbyte_1rw1r_8x1024_8
set macro_parent u_ram_ctrl

# Outline
set target_utilization 0.52
# Final cell area of the first full pass, which fixes the outline from RTL freeze on (mm2)
set frozen_cell_area 1.066
set aspect_ratio 1.3
set notch_fraction 0.3333333
set die_margin_x 10.12
set die_margin_y 10.88
set min_row_width 2670
set min_band_height 200
set min_notch_strip 60

# Macros
set edge_margin 20
set lower_row_offset 20
set pin_channel_height 40
set bank3_west 320
set bank3_spacing 60
set north_margin 20
set lower_row {u_bank0_lo u_bank0_hi u_bank1_lo u_check01}
set upper_row {u_bank1_hi u_bank2_lo u_bank2_hi u_check23}
set north_row {u_bank3_lo u_bank3_hi}
set upper_row_orient MX
set macro_halo 10
# Halo of the macros' sides. The gaps between macros keep 31.9 um of rows, for repeaters.
set gap_halo 5
set macro_met3_keepout 0.5
set narrow_space 30

# Pins
set pin_edge_keepout 100
set pin_pitch_met2 0.92
set pin_pitch_met3 1.36
set pin_depth 2.0

# Taps
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Power grid
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 60.0
# Fed at their ends alone, as a top feeds them, 1.6 um straps dropped 2.5% at the workload's
# power and 5 um straps 1.25% (trials on the routed base of pass_11, 1.60 V, run record "Met5
# straps for a top that feeds their ends").
set met5_strap_width 5.0
set met5_strap_pitch 60.0
# Straps that come within this height of the base's south edge (y = 0) stop at the core's west
# and east edges and carry no pin, so that both revisions have the same supply pins.
set met5_pin_floor $pin_edge_keepout
# Space between the macros and the core's straps, more than half a met5 strap's width
set macro_grid_halo 3.0

# Scan
set chain_count 16
set ring_chain 15

# Placement
set place_density 0.60
set engine_padding 1
# Share of the strip under the notch open to global placement, in percent. At 80 the routed strip
# stood at 0.696 against 0.65 (run pass_9); 74 is 80 scaled by 0.65 / 0.696, and gave 0.655
# routed and a final setup WNS of -0.305 ns in place of -0.534 ns (run strip74).
set strip_max_density 74
# Output budget that placement keeps back for what the bus ports' read data lose after placement:
# the launch registers' late clock (0.4 to 0.5 ns behind the mean), 5% on their insertion and the
# router's detours. pass_11 read +0.66 ns placed and -0.425 ns at sign-off on those outputs. At
# 1.2 ns the timing-driven placement and its repair take the NVM window's read data from +0.66 to
# +1.05 ns placed with the router's overflow at 34,504 tracks (scratch run e5); a region for the
# window's read stage in front of its pins made a wall at its edges instead (commit 5463e40).
set placement_output_margin 1.2
set post_tree_output_margin 0.6
set mouth_depth 40
set mouth_overhang 15

# Buffer trees and repair
set tree_min_fanout 150
set tree_leaf_size 16
set tree_cells {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}
set repair_area_growth 0.06
set repair_area_per_period 10

# Routing
set signal_layers met1-met4
# Clock nets may use every signal layer. Held to met3 and met4, the tree builder made the tree
# deeper (13 levels, 4.23 to 4.35 ns against 3.76 to 3.97 ns on the same placement), and
# sign-off's arrivals came 4.6 to 5.2 ns (base trial at commit 49b6deb).
set clock_layers $signal_layers
# Capacity that global routing keeps back per layer for the detailed router. The vertical layers
# carry the lower row's wires through the gaps of the upper row, about 130 of them through the
# widest-used gap, and were half used elsewhere: kept back there, the global router sent a tenth
# of those wires round by the next gap, up to 3 mm (run pass_7, record "Vertical capacity in the
# gaps"). The horizontal layers, the band's tight ones, keep their reserve.
set layer_adjustments {met1 0.45 met2 0.2 met3 0.1 met4 0.0}

# Targets
set max_region_density 0.65
set max_placed_wns -0.5

# South-edge revision
# The strip is rounded up to whole rows so that the raised core edge stays on the row grid.
set south_strip_fraction 0.03
set south_max_utilization 0.57
# Macro plan of the revision
# Each upper macro stands one channel above the macro below it, not above the taller check macro.
# The channel over the check macro, which has 30 port 0 wires against a data macro's 80, is only
# its two halos. Only the tied port 1 faces the south and north edges, so the lower row and bank 3
# keep just a halo from them.
set south_check_channel_height 20
# At least the macro grid halo, which rows must keep clear of
set south_check_channel_halo 3.0
set south_lower_row_offset 10
set south_north_margin 10
set south_bank3_spacing 20
# The revision's strip under the notch routed at 0.690 with 74% open (run south_10), and 70%
# was set from that. The netlist of the mended RTL left the strip at 0.522 and the band at 0.649
# when placed with 70%, and its detailed route ended with 1,425 violations at the band's corner
# by the notch (run south9). With 80% the placed band is 0.639 and the strip 0.561, and the trial
# global route overflows 64,889 tracks against 75,095 (scratch runs at four threads).
set south_strip_max_density 80
# Seed of the revision's global placement. Beside the notch its logic band is about 5% and its
# strip under the notch 9% lower than the base's, and whether a placement routes there is a draw:
# the router's routability check on the detailed placement of the base12 netlist read 174,298,
# 448,225 and 39,007 first-pass violations for seeds 1, 2 and 3, and judged only seed 3
# routable. Seed 1's detailed route (run south11) stalled at 1,505 violations by the notch's inner
# corner. The changes tried against that corner are in the run record "Scan chains kept to one
# share domain".
set south_place_seed 3
