# Flow settings by stage, lengths in um

# Level, dcmb unless make names another top
set top dcmb
if {[info exists ::env(TOP)]} {
  set top $::env(TOP)
}

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram7_256x256.lef $platform/lef/fakeregfile_128x64.lef]
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libs \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend slow_libs $platform/lib/NLDM/fakeram7_256x256.lib $platform/lib/NLDM/fakeregfile_128x64.lib
set dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set weight_master fakeram7_256x256
set buffer_master fakeregfile_128x64
set weight_macro_count 12
set buffer_macro_count 4

# Floorplan
set utilization 0.63
set aspect_ratio 1.6
set core_margin 2.16
# Outline fixed at RTL freeze (11,360.3 um2 of cells and 34,639.6 um2 of
# macros at 63% and 1.6:1)
set core_width 341.82
set core_height 213.84
set placed_utilization_range {0.63 0.75}
set pin_channel 18.0
# The backs of neighbouring pairs stand twice the halo apart, so no row
# too short for a tap is left between them.
set pair_gap 2.16
set macro_halo 1.08
# The lift leaves a strip under the south row, with the die margin, for
# wires along the row on M2 to M6 below the read pins, since only M6 crosses
# a macro. A lift of 1.08 um moved the overflow into the band.
set south_row_lift 0.54
set buffer_west_offset 24.0
set tap_distance 25
# Macro name patterns
set weight_column_pattern {g_column\[([0-9]+)\]}
set weight_row_pattern {g_row\[([0-9]+)\]}
# Slot of each weight macro in its lane's row of six, from the west, for the
# rows of the lane's first column and then of its second. Slots 2p and 2p+1
# form pair p. A column's macros take neighbouring slots, so the multiplexer
# that reads a column's word spans two pin channels instead of three.
set weight_slots {{0 1 2} {3 4 5}}
set buffer_path_pattern {g_lane\[([0-9]+)\].*u_buffer_(low|high)}
set output_pattern u_output.*
set output_region_width 21.6
set pin_layer_horizontal M4
set pin_layer_vertical M5
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 10.8
set m7_width 0.544
set m7_pitch 10.8
set m8_width 2.0
set m8_pitch 10.8
set m9_width 2.0
set m9_pitch 10.8
set macro_m5_pitch 2.7
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
# The macro grids stop short of the row keep-out, so that the core straps
# still reach the rails next to a macro.
set grid_halo 0.54

# Placement
set place_density 0.70
# Strips of the band along both macro rows under pairs 0 and 1, filled to
# 40% at most in global placement (x0 y0 x1 y1 in um). The store's read
# multiplexers and the lanes' weight selection meet there, and with them
# full the global route kept up to 12 horizontal tracks over the adjusted
# capacity beside the rows' edges at x = 175 to 197 um.
set placement_strips {{160 88 204 98} {160 122 204 132}}
set placement_strip_density 40
set setup_margin 0
set hold_margin 5

# Scan
set scan_chains 16
set reset_ports {rst_n axi_rst_n}

# Clock tree, times in ps
# Port registers must sit within 30 ps of the mean arrival, so the whole
# tree is held to 40 ps.
set cts_max_skew 40
set cts_max_slew 45
set cts_setup_margin 10
set cts_hold_margin 0
# The tree is built of LVT buffers, which cut its insertion delay by a
# fifth for under 1% of the cells.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set axi_clock_delay_cell BUFx2_ASAP7_75t_L
set axi_clock_step 20
set axi_clock_balance_corners fast
set macro_gate_master ICGx4_ASAP7_75t_L
set macro_leaf_buffers(single) BUFx16f_ASAP7_75t_L
set macro_leaf_buffers(shared) BUFx24_ASAP7_75t_L
set port_buffer_cell BUFx6f_ASAP7_75t_L

# Routing, times in ps and s
set route_pin_layers M2-M4
set route_upper_layers M5-M7
set route_pin_layer_adjustment 0.15
set route_upper_layer_adjustment 0.05
set pin_via_keepout 0.2
# Setup on the paths between the clocks read 4 ps worse after detailed
# routing than on the global routes.
set route_setup_margin 10
# Sign-off's extraction read hold 7 ps worse than the flow's at the fast
# corner, and detailed routing read a buffer macro's write data 12 ps
# worse than its global route.
set route_hold_margin 15
# Slew margin, in percent, of the design repair after hold repair
set route_hold_slew_margin 20
set route_slack_floor -36
set route_time_limit 3000

# Finish
# Every Vt flavor brings its own fill, because a gap takes the implant of
# its neighbours.
set fill_cells {}
foreach flavor {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}

# Another level overrides what differs for it
if {$top ne "dcmb"} {
  source flow/settings_$top.tcl
}
