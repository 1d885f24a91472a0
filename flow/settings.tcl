# Layout settings

# Inputs and outputs
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set netlist_file [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/syn/xdec.v"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set shift_sdc_file [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/shift.sdc"}]
set top_module xdec

# Kit views at the slow corner
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_64x256 fakeregfile_128x64}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
}
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
# The macros have a typical view only, read last because the first library sets the units.
foreach master $macro_masters {
  lappend slow_libs $platform_dir/lib/NLDM/$master.lib
}
# Kit views at the fast corner, for hold from the clock tree on
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_FF_nldm_211120.lib.gz INVBUF_%s_FF_nldm_220122.lib.gz OA_%s_FF_nldm_211120.lib.gz
                 SEQ_%s_FF_nldm_220123.lib SIMPLE_%s_FF_nldm_211120.lib.gz} {
    lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach master $macro_masters {
  lappend fast_libs $platform_dir/lib/NLDM/$master.lib
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set tap_master TAPCELL_ASAP7_75t_R

# Floorplan
set target_utilization 0.52
# The outline frozen at RTL freeze, 332.10 x 166.05 um of core, sized from that scan netlist at the
# target utilization. Later RTL changes keep it, and the floorplan check holds them to the target.
set frozen_core_rows 615
set frozen_core_sites 6150
set core_aspect 2.0
set core_margin 2.16
set row_height 0.27
set site_width 0.054
set macro_y_grid 2.16
set south_band_height 18.0
set column_count 4
set macro_halo 1.08
set data_macro_gap 2.16
set pin_edge_guard 0.20
set pin_keepout_width 5.0
set tap_distance 25
set min_channel_width 30.0

# Pins and routing layers
set pin_hor_layer M4
set pin_ver_layer M5
set transmit_pin_span 24.0
set receive_pin_span 40.0
set receive_lane_pitch 0.384
set receive_clock_gap 2.0
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
set rail_width 0.018
set m5_strap {0.12 5.4 0.300}
set m6_strap {0.288 5.4 0.513}
set m7_strap {0.544 10.8 2.0}
set m8_strap {1.6 21.6 4.0}
set macro_m5_strap {0.12 2.16 0.5}
set upper_cut_pitch 0.078

# Scan
set scan_chain_count 32
set scan_swap_map {DFFHQN SDFH DFFLQN SDFL}
set scan_and_cell AND2x2_ASAP7_75t_R
set scan_stripe_height 10.0

# Placement
set place_density 0.60
set place_seed 1
set port_buffer BUFx12f_ASAP7_75t_R
set transmit_reach 13.0
set transmit_depth 4.0
set capture_depth 3.78
set capture_margin 2.0
set capture_tiers 4
set receive_port_buffer BUFx2_ASAP7_75t_R
set receive_lane_base {HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
set receive_default_pad HB1xp67_ASAP7_75t_R
set receive_pad_cells {HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R}
# The routed receive lanes read 5 to 14 ps later than their placement estimates, because the
# estimates price the capture clock nets about 40% heavier than they route, so the padding
# stage adds this much to every estimated skew.
set receive_route_shift 10.0
set transmit_vt SL
set transmit_flop_size x4
set transmit_output_buffer BUFx3_ASAP7_75t_SL
set transmit_clock_buffer BUFx2_ASAP7_75t_SL
set transmit_side_buffer BUFx2_ASAP7_75t_SL
set place_setup_margin 0.0
set place_slew_margin 20

# Spare cells
# Clusters stand on a grid over the standard-cell area, none within reach of a fenced unit (the
# transmit stage and the receive capture rows, with their clock branches). Each holds the kinds
# that ECO 1 took after mapping, a low tie for all their inputs and a high tie. The flops are scan
# flops of the core clock, so that a register added in metal needs no new branch or chain.
set spare_pitch 30.0
set spare_fence_reach 12.0
set spare_macro_reach 3.0
set spare_min_distance 12.0
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_flop SDFHx1_ASAP7_75t_L
set spare_kinds {
  inv INVx1_ASAP7_75t_L 4
  buf BUFx4f_ASAP7_75t_L 1
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  aoi221 AOI221x1_ASAP7_75t_L 1
  ao33 AO33x2_ASAP7_75t_L 1
  oa211 OA211x2_ASAP7_75t_L 2
  oa33 OA33x2_ASAP7_75t_L 1
  and5 AND5x1_ASAP7_75t_L 1
  or5 OR5x1_ASAP7_75t_L 1
  xor2 XOR2x1_ASAP7_75t_L 1
  xnor2 XNOR2x1_ASAP7_75t_L 1
}
set spare_flop_count 2
set spare_cluster_width 4.0

# Transmit trial
set clock_trunk_buffer BUFx24_ASAP7_75t_R

# Clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set macro_clock_reach 40.0
set macro_register_reach 40.0
set macro_clock_lead 30.0
set macro_tap_buffer BUFx12f_ASAP7_75t_SL
set macro_tap_rounds 2
set macro_tap_delay 25.0
set macro_tap_wire_delay 0.5
set clock_max_skew 40
set capture_buffer BUFx12f_ASAP7_75t_SL
set transmit_leaf_buffer BUFx16f_ASAP7_75t_SL
set transmit_lane_delay 100.0
set transmit_shift_margin 30.0
set capture_group_size 28
set hold_margin 10
set shift_hold_margin 5
set west_input_hold_allowance 100
set scan_balance_buffer BUFx4_ASAP7_75t_R
set scan_balance_step 25.0

# Routing
set routing_adjustment 0.25
set route_setup_floor -60.0
set route_slew_margin 20
set route_setup_margin 5

set filler_cells {}
foreach vt {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${size}_ASAP7_75t_$vt
  }
}

# Trim of the transmit lanes on the routed layout
# Lanes under either floor at SS, on the flow's extraction, get the port buffer or state flop
# master that leaves them the most slack above both. The floors lie about a picosecond above the
# transmit figures of release 1.0 (setup -15.1 ps, hold -1.0 ps), the difference seen between
# the flow's extraction and sign-off's.
set transmit_trim_setup_floor -14.0
set transmit_trim_hold_floor 0.0
set transmit_trim_other_loss 1.5
set transmit_trim_buffers {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL}
set transmit_trim_rise_flops {SDFHx1_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL SDFHx4_ASAP7_75t_L}
set transmit_trim_fall_flops {SDFLx1_ASAP7_75t_SL SDFLx2_ASAP7_75t_SL SDFLx3_ASAP7_75t_SL SDFLx4_ASAP7_75t_SL SDFLx4_ASAP7_75t_L}

# Balance of the transmit lanes on the routed layout
# A lane takes another port buffer master only where the estimate raises its margin above the
# trim floors by at least the gain, and the figure that the swap spends stays the guard above its
# floor. The estimate keeps the routed wires; once the swapped buffers' nets were routed again,
# the lanes read up to 1.2 ps from it, and a swap whose lane then comes out worse is undone. The
# guard covers sign-off's extraction, which read the lanes' hold up to 0.7 ps under the flow's.
set transmit_balance_gain 0.5
set transmit_balance_guard 1.0

# Slew on the routed layout
# Input pins over this share of the kit's slew limit (320 ps) under the shift constraints at SS
# get a buffer halfway along their net.
set slew_route_limit_share 0.9
set slew_route_library_limit 320.0
set slew_route_buffer BUFx4f_ASAP7_75t_R

# Shift hold on the routed layout
# Ends under this hold slack in shift, on extracted wires at either corner, are repaired after
# detailed routing. The stage loads both corners, and the shift budgets then count from one
# register that stands near the mean arrival at both, about 2 ps off the fast corner's own mean;
# sign-off, one corner at a time on its own extraction, read a root-port input up to 3.8 ps
# under the flow's one-corner figure. The margin covers both.
set shift_route_hold_margin 8

# ECO
# The ECO pads only the ends that miss hold, since every buffer it adds costs routing.
set eco_hold_margin 0
