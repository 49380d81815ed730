# Layout settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeram_256x64.lef]
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                 SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz} {
    lappend slow_libs $lib_dir/asap7sc7p5t_[subst $group]
  }
}
lappend slow_libs $lib_dir/fakeram_256x64.lib
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
# Keep repairs off SLVT, which the specification caps at 35% of cells
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* *_ASAP7_75t_SL}

# Floorplan
set target_utilization 0.53
set aspect_ratio 5.0
set core_margin 0.54
set channel_width 5.0
set macro_halo 0.5
set west_end_share 0.52
set macro_master fakeram_256x64
set tap_distance 25

# Hold the core at its size at RTL freeze: a 5:1 die at 53% of the scan-inserted cells and the macros
set frozen_core {431.46 85.86}

# Pins
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5 M7}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set route_threads 8
# Leave the global router every track. At the platform's 0.25 it overflowed in the
# gcell row along the north edge above the reference channels, where the detailed
# router still found free tracks and finished without a violation.
set routing_adjustment 0.0
set route_setup_margin 5
set route_iterations 64
set filler_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Power grid
set rail_pitch 0.54
set strap_pitch_m5 5.4
set strap_pitch_m6 5.4
set strap_pitch_m7 10.8
set strap_pitch_top 21.6

# Scan
set scan_chains 8
set scan_column_width 20.0
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_excluded {u_bist_sync.*}
set lockup_cell DLLx1_ASAP7_75t_R

# Spare cells, one cluster at each point of the grid below. Each group gives
# columns and rows of cluster centres in core coordinates (um), denser over the
# control logic: sample selector, loop controller, BIST engine and AXI slave.
set spare_grid {
  {{10.0 30.0 50.0}    {10.8 32.4 54.0 75.6}}
  {{75.0 110.0 140.0}  {10.8 32.4}}
  {{158.0 176.0 194.0} {10.8 32.4}}
  {{230.0 265.0 300.0} {10.8 32.4}}
  {{335.0 355.0}       {10.8 32.4}}
  {{388.0 408.0 425.0} {10.8 32.4 54.0 75.6}}
}
# Kind, cell and count of each cluster, and the tie that holds its inputs. The kit has
# no MUX2 cell, so an AO22 serves as the multiplexer with an inverter on its select.
set spare_cluster {
  dff   SDFHx1_ASAP7_75t_R  2 low
  nand2 NAND2x1_ASAP7_75t_R 2 low
  nor2  NOR2x1_ASAP7_75t_R  2 high
  and2  AND2x2_ASAP7_75t_R  1 low
  or2   OR2x2_ASAP7_75t_R   1 high
  ao21  AO21x1_ASAP7_75t_R  1 low
  oa21  OA21x2_ASAP7_75t_R  1 high
  aoi22 AOI22x1_ASAP7_75t_R 1 low
  oai22 OAI22x1_ASAP7_75t_R 1 high
  mux2  AO22x1_ASAP7_75t_R  1 low
  xor2  XOR2x1_ASAP7_75t_R  1 high
  inv   INVx1_ASAP7_75t_R   2 low
  invx3 INVx3_ASAP7_75t_R   1 low
  buf   BUFx2_ASAP7_75t_R   1 low
  bufx4 BUFx4_ASAP7_75t_R   1 low
  tiehi TIEHIx1_ASAP7_75t_R 1 -
  tielo TIELOx1_ASAP7_75t_R 1 -
}
# Smaller cluster at mid-height in each macro pin channel
set macro_channels 8
set spare_channel_cluster {
  dff   SDFHx1_ASAP7_75t_R  1 low
  nand2 NAND2x1_ASAP7_75t_R 1 low
  nor2  NOR2x1_ASAP7_75t_R  1 high
  and2  AND2x2_ASAP7_75t_R  1 low
  or2   OR2x2_ASAP7_75t_R   1 high
  ao21  AO21x1_ASAP7_75t_R  1 low
  oa21  OA21x2_ASAP7_75t_R  1 high
  mux2  AO22x1_ASAP7_75t_R  1 low
  inv   INVx1_ASAP7_75t_R   1 low
  bufx4 BUFx4_ASAP7_75t_R   1 low
  tiehi TIEHIx1_ASAP7_75t_R 1 -
  tielo TIELOx1_ASAP7_75t_R 1 -
}
# Largest distance from a cluster's centre to any of its cells (um)
set spare_spread 6.0
# Largest distance from a standard cell to the nearest cluster centre (um,
# Manhattan): half the widest column gap (35 um) and half the row gap (21.6 um)
# make 28.3 um in the band, and half the channel height (21 um) and half its
# width make about 23 um in the channels
set spare_reach 30.0
set spare_reach_channel 25.0

# Placement
set place_density 0.62
set setup_margin 0.0

# Clock trees
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_slew 40
# Trunk to the macro clock gates, along the foot of the macro row
set macro_trunk_buffer BUFx8_ASAP7_75t_L
set macro_channel_buffer BUFx4_ASAP7_75t_L
set macro_trunk_offset 2.0
# Aim the macros at the registers' mean arrival. A 30 ps lead, two levels up the
# tree, cost 67 ps of setup slack into the macros for 6 ps out of them on a dev
# layout, by the shorter clock path that they share with the registers.
set macro_clock_lead 0
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_step 20
set cts_setup_margin 5
set hold_margin 15
