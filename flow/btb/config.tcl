# Lubango-BTB layout settings

# kit and views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set release_dir $::env(RELEASE_DIR)
set macro_lib_dir $::env(MACRO_LIB_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
# The memory plan's shape list, the one source of the shapes that the build
# reads: the Liberty copies, the macro views loaded here, the GDS merge and
# the band's check take it, and the sign-off's macro entries are held to it.
# Release 4.0 uses the 256x64 alone.
set macro_shapes {fakeram_256x64}
set macro_lefs [lmap shape $macro_shapes { file join $release_dir lef $shape.lef }]

# corners, each with the planned shapes' macro copies
proc corner_libs {corner} {
  set code [dict get {slow SS fast FF} $corner]
  set files {}
  foreach vt {LVT SLVT} {
    lappend files \
      $::lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  foreach shape $::macro_shapes { lappend files $::macro_lib_dir/$shape.lib }
  return $files
}
set corners {slow fast}
set func_sdc $::env(FUNC_SDC)
# SLVT stays on the list until the structural fixes of the 1.2 GHz grade
# are in, so that the first runs show the structural misses undisguised.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQN* DFFHQx4* DFFLQ* DFFASRHQN* ICGx*DC* *_ASAP7_75t_SL}
set threads $::env(PNR_THREADS)

# floorplan
set site_name asap7sc7p5t
set target_utilization 0.63
set aspect_ratio 1.5
set core_margin 2.16

# Release 3.0's die, worked out by scripts/outline_plan.py from release
# 2.2's placement (runs/outline_plan.rpt): the largest die on the site grid
# within the locked area goal and aspect window, a core of 4,171 sites by
# 552 rows with 2.2's margin. The utilization above only sets the first
# estimate and is recorded, not met.
set die_size {229.554 153.360}
set signal_layers M1-M7

# macro band
set band_height 86.16
# Keep abutting macros apart: their M4 obstructions and the pins at their
# edges broke the router's spacing rule when they touched or stood 0.02 um
# apart. The stack gap stays a multiple of the row height and the M4 pitch.
set back_gap 0.5
set stack_gap 2.16
# A level-2 stack covers the rows that a 256x128 of releases 3.x covered
# with its halo, so that the rows above and below keep their cells and the
# abstract's implant shapes stay release 3.0's. Its macros stand two M4
# tracks apart, the wide-metal spacing of their M4 obstructions, and the
# stack starts one track below the band's floor.
set level2_stack_gap 0.096
set level2_stack_drop 0.048
set channel_min 10.0
set channel_max 12.0
set side_min 0.0
# Depth of the south band, from each band's placed cell area in release 2.2
# at one density (runs/outline_plan.rpt), on the band's 2.16 um grid
set south_depth 8.64
set macro_halo 1.0
# Each pair of columns faces one channel, and a column is one macro or a
# stack listed from north to south. A level-2 bank takes a pair, ways 0
# and 1 west of the channel and ways 2 and 3 east of it, the order with
# the most way-select slack at the first placement (runs/sram64.rst).
set band_order {
  {{u_l2/u_bank0_way0 u_l2/u_bank0_way1} {u_l2/u_bank0_way2 u_l2/u_bank0_way3}}
  {{u_l2/u_bank1_way0 u_l2/u_bank1_way1} {u_l2/u_bank1_way2 u_l2/u_bank1_way3}}
  {{u_l1/u_copy_a_way0 u_l1/u_copy_a_way1} {u_l1/u_copy_b_way0 u_l1/u_copy_b_way1}}
  {{u_l2/u_bank2_way0 u_l2/u_bank2_way1} {u_l2/u_bank2_way2 u_l2/u_bank2_way3}}
  {{u_l2/u_bank3_way0 u_l2/u_bank3_way1} {u_l2/u_bank3_way2 u_l2/u_bank3_way3}}
}
# pins: each keeps its edge, layer and order from release 2.2's abstract
# (release 2.2 kept release 2.1's views), at positions derived for this die
set pin_reference views/2.1/btb.lef
# the kit's track pitch across the edge, of each pin layer
set pin_track_pitch {M4 0.048 M5 0.048}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_keepout 5.0
set fetch_pin_share 0.5
set update_pin_share 0.8
set side_pin_reach 20.0

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_halo 1.08
set tap_row_min_width 2.0

# power grid
set strap_pitch_m5 5.4
set strap_pitch_m6 5.4
set strap_pitch_top 10.8
set strap_width_top 1.6

# Spare cells (release 3.1): clusters on a grid of about this pitch over
# the north band, the south band and each channel between the macros, each
# with the mix below, fixed before global placement. A cluster keeps this
# far from the core's edge under the fe_ and up_ pins, so that their access
# stays free, and every standard cell is to have each kind within the reach.
set spare_prefix spare
set spare_pitch 30.0
set spare_channel_min 5.0
set spare_pin_keepout 4.32
set spare_pin_groups {north fe_* south up_*}
set spare_reach 21.0
# each spare of a copy of the planned change within this of its taps, twice
set spare_map_reach 40.0
# kind, master, count, and the tie of its logic inputs; three rows a cluster
set spare_mix {
  sdfh  SDFHx1_ASAP7_75t_L  2 lo
  nand2 NAND2x1_ASAP7_75t_L 2 hi
  nor2  NOR2x1_ASAP7_75t_L  2 lo
  inv   INVx1_ASAP7_75t_L   2 lo
  aoi22 AOI22x1_ASAP7_75t_L 1 hi
  oai22 OAI22x1_ASAP7_75t_L 1 lo
  ao21  AO21x1_ASAP7_75t_L  1 hi
  oa21  OA21x2_ASAP7_75t_L  1 lo
  xnor2 XNOR2x1_ASAP7_75t_L 1 lo
  buf   BUFx4_ASAP7_75t_L   1 lo
  tielo TIELOx1_ASAP7_75t_L 1 -
  tiehi TIEHIx1_ASAP7_75t_L 1 -
}
set spare_rows {
  {sdfh_0 sdfh_1}
  {aoi22_0 oai22_0 xnor2_0 nand2_0 nand2_1}
  {nor2_0 nor2_1 ao21_0 oa21_0 buf_0 inv_0 tielo_0 tiehi_0 inv_1}
}

# placement
set place_density 0.70
set scan_core_chain_count 7
set scan_register_chain 7

# clock trees
set shift_sdc $::env(SHIFT_SDC)
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_cluster_size 20
set cts_max_skew 25
set cts_max_slew 50
set macro_clock_pin clk
# Each SRAM clock pin hangs one level above the nearest ungated leaf, by a
# buffer sized for the pin, and the buffer that drives that level is sized
# up to the same master. With a copy of the leaf itself the SRAM clocks
# came 74 ps after the way select's capture register, which ended 10.6 ps
# short. The new loads on a BUFx4 of the tree made the FA's branch late,
# 42.3 ps from the mean at a port register, until its driver was sized up.
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_clock_levels_up 1
set sram_clock_driver_size 1

# timing repair, in ps
set setup_margin 10
set hold_margin 10
set hold_buffer_percent 40

# The routed round's own extraction read hold on the SRAM data pins about
# 3 ps more kindly than sign-off, so it repairs hold up to this margin.
set eco_hold_margin 5
set eco_reroute_passes 2

# downsizing after the routed round, in ps
# The sizing takes back every change unless it can first lift the worst
# path above its margin. On release 2.1 that path (SRAM to the level-2
# result) stood at 9.4 ps on the flow's extraction and the sizing held
# only at 6 ps or less. Routing the changed nets again cost another 4 ps
# there, and sign-off read the result at +9.5 ps.
# Release 4.0 meets the logic-power goal without the sizing and keeps its
# setup slack for later metal changes instead. On its first routed layout
# the sizing to a 14 ps margin took the routed round's +34.5 ps to -18.7 ps
# once the changed nets were routed again, and to +0.8 ps after the setup
# repair that follows (runs/sram64.rst), for 1.3% of the design's power.
set downsize_percent 0
set downsize_setup_margin 14
set downsize_passes 3

# redirect branch hold delay, ahead of the next-address mux
set redirect_hold_buffer BUFx2_ASAP7_75t_L
set redirect_hold_rounds 6
set redirect_hold_extra 5
set redirect_setup_keep 40

# Update port hold delay, a delay cell a round (about 28 ps at FF) on each
# bit still short of the hold margin by this much, the rest left to repair
set port_hold_delay_ports {up_valid up_data[*]}
set port_hold_delay_cell HB4xp67_ASAP7_75t_L
set port_hold_delay_rounds 2
set port_hold_delay_short 25

# routing
set route_layers M2-M7
set clock_route_layers M4-M7
set route_adjustment 0.25
set route_iterations 64
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set rcx_rules $platform_dir/rcx_patterns.rules
