# ============================================================================
# settings.tcl
# Flow settings for Thebe-TCE by stage
# ============================================================================

# ============================================================================
# Design and folders
# ============================================================================

set design        thebe_tce
set result_dir    $::env(RESULT_DIR)
set kit_dir       $::env(KIT_DIR)
set threads       $::env(THREADS)
set platform_dir  $::env(FLOW_HOME)/platforms/asap7

# ============================================================================
# Kit
# ============================================================================

set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set site          asap7sc7p5t
set row_height    0.270
set site_width    0.054

# Threshold flavours, R first: it gives the flops and the tie cells.
# Synthesis maps to RVT and LVT, and repair may also take SLVT on critical
# paths, within a quarter of the cells.
set vts           {R L SL}
set synth_vts     {R L}
set cell_groups   {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

set macro_masters {fakeregfile_64x64 fakeregfile_32x46}

# Liberty files of one corner (SS, TT or FF), unpacked under the kit folder
proc cell_libs {corner {vts ""}} {
  if {$vts eq ""} {
    set vts $::vts
  }
  set libs {}
  foreach vt $vts {
    foreach {group release} $::cell_groups {
      lappend libs $::kit_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release.lib
    }
  }
  return $libs
}

proc macro_libs {} {
  set libs {}
  foreach master $::macro_masters {
    lappend libs $::kit_dir/$master.lib
  }
  return $libs
}

proc cell_lefs {} {
  set lefs {}
  foreach vt $::vts {
    lappend lefs $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $::macro_masters {
    lappend lefs $::platform_dir/lef/$master.lef
  }
  return $lefs
}

# ============================================================================
# Synthesis
# ============================================================================

set synth_corner  SS
set dff_lib       $kit_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# The platform's small drives and scan cells stay out of mapping. DFFHQx4 has
# no scan twin, so the mapper must take the DFFHQN flops instead.
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set tie_high      {TIEHIx1_ASAP7_75t_R H}
set tie_low       {TIELOx1_ASAP7_75t_R L}
set abc_period_ps 1000
set abc_driver    BUFx2_ASAP7_75t_R
set abc_load_ff   3.898

# Synchronizer modules, whose flops stay out of scan
set sync_modules  {tce_sync tce_reset_sync}

# ============================================================================
# Floorplan
# ============================================================================

set utilization           0.52
set die_size              {177.12 112.32}
set utilization_tolerance 0.02
set east_utilization_max  0.60
set aspect_ratio          1.6
set core_margin           2.16

# Grid for macros: rows (0.27) and M4 tracks (0.048) meet every 2.16 um
set macro_grid            2.16
set macro_halo            2.16
set macro_channel         10.0

# Hold buffers on the switching macro inputs, allowed for in the area
set hold_buffers_per_pin  3
set hold_buffer_cell      BUFx2_ASAP7_75t_R

# Thermal sensor keep-out, north-east corner of the die
set keepout_size          17.0
set keepout_layers        {M1 M2 M3 M4}
set keepout_clearance     0.108

# Pins, placed from the committed pin order. Each layer's pin shape is its
# depth into the die and its width along the edge.
set pin_order             constraints/thebe_tce.pins
set pin_layers_west_east  {M4 M6}
set pin_layers_south      {M5 M7}
set pin_shapes {
  M4 {0.084 0.024}
  M5 {0.084 0.024}
  M6 {0.069 0.032}
  M7 {0.069 0.032}
}

# Regions, west to east above the south strip, by the modules whose flops
# and logic cones they hold
set regions {
  west   {tce_ingress tce_tile_buffer tce_sram_64x64 tce_cluster}
  middle {tce_cand_banks tce_sram_32x46 tce_search_seq tce_planar}
  east   {tce_lane tce_compare tce_packer}
  south  {tce_reg_if tce_csr tce_bist tce_sync tce_reset_sync thebe_tce}
}
set region_macros {
  west   fakeregfile_64x64
  middle fakeregfile_32x46
}
set region_ports {
  west   {tile_data tile_tag tile_valid tile_ready}
  east   {code_data code_error code_tag code_mode code_valid code_ready}
}

# Taps
set tap_cell              TAPCELL_ASAP7_75t_R
set tap_distance          25

# Scan swap, by master name pattern
set scan_swap_from        {^DFFHQNx([123])_ASAP7_75t_([RL])$}
set scan_swap_to          {SDFHx\1_ASAP7_75t_\2}
set scan_enable_port      scan_en

# ============================================================================
# Routing layers
# ============================================================================

set min_routing_layer     M2
set max_routing_layer     M7
set min_clock_layer       M4
set layer_adjustment      0.25

# ============================================================================
# Power grid
# ============================================================================

set rail_width            0.018
set rail_pitch            0.54
set m5_width              0.12
set m5_spacing            0.072
set m5_pitch              5.4
set m6_width              0.288
set m6_spacing            0.096
set m6_pitch              5.4
set m9_width              1.6
set m9_spacing            0.32
set m9_pitch              21.6
set m9_offset             4.0

# M7 straps join M6 to M8 over the whole core. At 10.8 um a pair they take
# about an eighth of the M7 tracks, and under 0.64 um each they keep to the
# deck's maximum M7 width.
set m7_width              0.544
set m7_spacing            0.512
set m7_pitch              10.8
set m7_offset             2.7
set m8_width              1.6
set m8_spacing            3.8
set m8_pitch              21.6
set m8_offset             2.0
set macro_m5_pitch        2.16
set macro_grid_halo       1.08

# Via arrays above M6 break the deck's cut spacing at the default pitch
set cut_pitch_m6_m7       {0.078 0.078}
set cut_pitch_m7_m8       {0.078 0.078}
set cut_pitch_m8_m9       {0.114 0.114}

# ============================================================================
# Placement
# ============================================================================

# Repair keeps to the synthesis cells and may resize scan flops
set place_dont_use        {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL*}
set place_density         0.62
set region_placed_max     0.75
set place_pad_global      1
set place_pad_detail      0
set setup_margin_ps       0
set tns_end_percent       100

# ============================================================================
# Scan
# ============================================================================

set scan_chains           16
set scan_chain_max        800
set scan_reg_chain        15
set scan_reg_clock        reg_clk
set scan_core_clock       core_clk

# Each scan port gets a buffer of its own, as every other port has
set scan_port_buffer      BUFx2_ASAP7_75t_R

# ============================================================================
# Timing
# ============================================================================

set flow_sdc              constraints/thebe_tce_flow.sdc
set mode_sdcs {
  func  constraints/thebe_tce_func.sdc
  bist  constraints/thebe_tce_bist.sdc
  shift constraints/thebe_tce_shift.sdc
}

# Wire parasitics from the platform, plus M8 and M9, which it leaves without
# resistance and which the power analysis then refuses
proc set_wire_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Kit, macros and a database or netlist in a fresh session
proc read_kit {corner} {
  read_lef $::tech_lef
  foreach lef [cell_lefs] {
    read_lef $lef
  }
  foreach lib [cell_libs $corner] {
    read_liberty $lib
  }
  foreach lib [macro_libs] {
    read_liberty $lib
  }
}

# ============================================================================
# Derivative
# ============================================================================

# A derivative's own outline, pin order and regions, set after the release's
if {[info exists ::env(VARIANT_SETTINGS)] && $::env(VARIANT_SETTINGS) ne ""} {
  source $::env(VARIANT_SETTINGS)
}
