# ============================================================================
# floorplan.tcl
# Outline, regions, macros, keep-out, pins, taps and scan swap
# ============================================================================

source flow/common.tcl

read_kit SS
read_verilog $result_dir/1_synth.v
link_design $design
read_sdc $flow_sdc

set block [ord::get_db_block]

# ============================================================================
# Region of every cell
# ============================================================================

# Flops carry their module from synthesis. Macros go by master, and each logic
# cell joins the region of the first flop, macro or port its cone reaches.
set owners [dict create]
set file [open $result_dir/1_synth.flops r]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 2} {
    dict set owners [lindex $line 0] [lindex $line 1]
  }
}
close $file

set module_region [dict create]
foreach {region modules} $regions {
  foreach module $modules {
    dict set module_region $module $region
  }
}

set region_of [dict create]
set queue {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach {region macro} $region_macros {
    if {$master eq $macro} {
      dict set region_of $name $region
    }
  }
  if {[dict exists $owners $name]} {
    dict set region_of $name [dict get $module_region [dict get $owners $name]]
  }
  if {[dict exists $region_of $name]} {
    lappend queue $inst
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set port [regsub {\[.*} [$bterm getName] ""]
  set region south
  foreach {edge ports} $region_ports {
    if {$port in $ports} {
      set region $edge
    }
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver ne "NULL" && ![dict exists $region_of [[$driver getInst] getName]]} {
    dict set region_of [[$driver getInst] getName] $region
    lappend queue [$driver getInst]
  }
}

while {[llength $queue]} {
  set next {}
  foreach inst $queue {
    set region [dict get $region_of [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && ![dict exists $region_of [[$driver getInst] getName]]} {
        dict set region_of [[$driver getInst] getName] $region
        lappend next [$driver getInst]
      }
    }
  }
  set queue $next
}

# ============================================================================
# Region areas
# ============================================================================

set file [open $result_dir/1_synth.sync r]
set sync_flops [split [string trim [read $file]] "\n"]
close $file

set db [ord::get_db]
set hold_area [master_area [$db findMaster $hold_buffer_cell]]
set area [dict create west 0.0 middle 0.0 east 0.0 south 0.0]
set scan_flops 0
set hold_pins 0

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set region [expr {[dict exists $region_of $name] ? [dict get $region_of $name] : "south"}]
  set cell_area [master_area $master]

  # Scan twin of each flop that the swap will replace
  if {[regexp $scan_swap_from [$master getName]] && [lsearch -exact $sync_flops $name] < 0} {
    set twin [$db findMaster [regsub $scan_swap_from [$master getName] $scan_swap_to]]
    set cell_area [master_area $twin]
    incr scan_flops
  }

  # Hold buffers on each macro input that switches
  if {[is_macro $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [string match *clk [[$iterm getMTerm] getName]]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        incr hold_pins
        set cell_area [expr {$cell_area + $hold_buffers_per_pin * $hold_area}]
      }
    }
  }

  dict set area $region [expr {[dict get $area $region] + $cell_area}]
}

# ============================================================================
# Outline
# ============================================================================

set macro_64 [$db findMaster fakeregfile_64x64]
set macro_32 [$db findMaster fakeregfile_32x46]
set width_64  [microns [$macro_64 getWidth]]
set height_64 [microns [$macro_64 getHeight]]
set width_32  [microns [$macro_32 getWidth]]
set height_32 [microns [$macro_32 getHeight]]

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Macro columns face one channel, which holds both columns' pin-side channels.
# Stacked macros are two halos apart, so no row is left between them.
set block_width_west  [expr {2 * $width_64 + 2 * $macro_channel + 2 * $macro_halo}]
set block_height_west [expr {3 * $height_64 + 3 * 2 * $macro_halo}]
set block_width_mid   [expr {2 * $width_32 + 2 * $macro_channel + 2 * $macro_halo}]
set block_height_mid  [expr {4 * $height_32 + 4 * 2 * $macro_halo}]

# Each region's share of the width is its own area at the target
# utilization, the east region's with the keep-out's corner of the core
set keepout_core [expr {pow($keepout_size - $core_margin, 2)}]
set need_west   [expr {[dict get $area west] / $utilization}]
set need_middle [expr {[dict get $area middle] / $utilization}]
set need_east   [expr {[dict get $area east] / $utilization + $keepout_core}]
set need_south  [expr {[dict get $area south] / $utilization}]
set need_upper  [expr {$need_west + $need_middle + $need_east}]

# The outline that the target utilization gives at 1.6:1 is reported only.
# The die stays at its size at RTL freeze, since the pin order depends on it.
set core_area         [expr {$need_upper + $need_south}]
set arithmetic_height [expr {[snap [expr {sqrt($core_area / $aspect_ratio)}] $row_height] + 2 * $core_margin}]
set arithmetic_width  [expr {[snap [expr {$aspect_ratio * ($arithmetic_height - 2 * $core_margin)}] $site_width] + 2 * $core_margin}]
lassign $die_size die_width die_height
set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]

# A region whose macro block is wider than its share takes the block's
# width, and the others share the rest by their areas
set need [dict create west $need_west middle $need_middle east $need_east]
set block_width [dict create west $block_width_west middle $block_width_mid east 0.0]
set south_height [snap [expr {$need_south / $core_width}] $row_height]
set upper_height [expr {$core_height - $south_height}]

set width [dict create]
set free_width $core_width
set free_need $need_upper
set settled 0
while {!$settled} {
  set settled 1
  foreach region {west middle east} {
    if {[dict exists $width $region]} {
      continue
    }
    set share [expr {$free_width * [dict get $need $region] / $free_need}]
    if {$share < [dict get $block_width $region]} {
      dict set width $region [dict get $block_width $region]
      set free_width [expr {$free_width - [dict get $block_width $region]}]
      set free_need [expr {$free_need - [dict get $need $region]}]
      set settled 0
    }
  }
}
foreach region {west middle east} {
  if {![dict exists $width $region]} {
    dict set width $region [expr {$free_width * [dict get $need $region] / $free_need}]
  }
}
set west_width   [dict get $width west]
set middle_width [dict get $width middle]
set east_width   [dict get $width east]

# The region left to the logic alone must stay placeable
set east_utilization [expr {[dict get $area east] / ($east_width * $upper_height - $keepout_core)}]
if {$east_utilization > $east_utilization_max || \
    $upper_height < max($block_height_west, $block_height_mid)} {
  error "the die of [join $die_size { x }] um is too small for the regions"
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site

source $platform_dir/openRoad/make_tracks.tcl

# Region boxes, kept in the database for placement and the checks
set x0 $core_margin
set y0 $core_margin
set y_upper [expr {$y0 + $south_height}]
set x_middle [expr {$x0 + $west_width}]
set x_east [expr {$x_middle + $middle_width}]
set region_boxes [dict create \
  south  [list $x0 $y0 [expr {$x0 + $core_width}] $y_upper] \
  west   [list $x0 $y_upper $x_middle [expr {$y0 + $core_height}]] \
  middle [list $x_middle $y_upper $x_east [expr {$y0 + $core_height}]] \
  east   [list $x_east $y_upper [expr {$x0 + $core_width}] [expr {$y0 + $core_height}]]]
dict for {region box} $region_boxes {
  odb::dbStringProperty_create $block region_$region $box
}

# ============================================================================
# Macros
# ============================================================================

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lsort -dictionary -index 0 $found]
}

# Two columns around the region's centre line: the west column mirrored so its
# pins face east, the east column unrotated with its pins facing west. A
# column that would leave rows too short for taps against the core edge is
# moved onto the edge.
proc place_columns {macros region_box width height rows} {
  lassign $region_box rx1 ry1 rx2 ry2
  set centre_x [expr {($rx1 + $rx2) / 2}]
  set west_x [expr {$centre_x - $::macro_channel - $width}]
  set gap [expr {$west_x - $::macro_halo - $rx1}]
  if {$gap > 0 && $gap < 14.0 && $rx1 <= $::core_margin} {
    set west_x [expr {$west_x - $gap}]
  }
  set west_x [expr {floor($west_x / $::macro_grid) * $::macro_grid}]
  set east_x [expr {$west_x + $width + 2 * $::macro_channel}]
  set east_x [expr {ceil($east_x / $::macro_grid - 1e-9) * $::macro_grid}]

  set pitch [expr {$height + 2 * $::macro_halo}]
  set stack [expr {$rows * $height + ($rows - 1) * 2 * $::macro_halo}]
  set bottom [expr {($ry1 + $ry2 - $stack) / 2}]
  set bottom [expr {floor($bottom / $::macro_grid) * $::macro_grid}]

  set index 0
  foreach entry $macros {
    set inst [lindex $entry 1]
    set column [expr {$index / $rows}]
    set row [expr {$index % $rows}]
    set y [expr {ceil(($bottom + $row * $pitch) / $::macro_grid - 1e-9) * $::macro_grid}]
    if {$column == 0} {
      place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation MY
    } else {
      place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0
    }
    $inst setPlacementStatus FIRM
    incr index
  }
}

place_columns [macros_of fakeregfile_64x64] [dict get $region_boxes west] $width_64 $height_64 3
place_columns [macros_of fakeregfile_32x46] [dict get $region_boxes middle] $width_32 $height_32 4

# ============================================================================
# Keep-out
# ============================================================================

lassign [keepout_box] kx1 ky1 kx2 ky2
create_blockage -region [list $kx1 $ky1 $kx2 $ky2]

# Rows that reach the keep-out keep only their part west of it. The rails
# and end caps of the rows left stay clear of its obstructions.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [dbu [expr {$ky1 - $keepout_clearance}]] || [$box xMax] <= [dbu $kx1]} {
    continue
  }
  set site [$row getSite]
  set sites [expr {([dbu [expr {$kx1 - $keepout_clearance}]] - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  set x [$box xMin]
  set y [$box yMin]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
  }
}
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
    [dbu $kx1] [dbu $ky1] [dbu $kx2] [dbu $ky2]
}

# ============================================================================
# Taps
# ============================================================================

# Rows are cut around the macros' halos and the keep-out before the taps go in
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ============================================================================
# Pins
# ============================================================================

place_ports_from $pin_order

# ============================================================================
# Scan swap
# ============================================================================

source flow/scan_swap.tcl

# The swap makes every flop anew, so the lane region's group is formed after it
if {[info exists lane_region_modules]} {
  source flow/lane_region.tcl
}

# ============================================================================
# Save
# ============================================================================

write_db $result_dir/2_floorplan.odb

set lines [list \
  die_um          [format "%.3f x %.3f" $die_width $die_height] \
  core_um         [format "%.3f x %.3f" $core_width $core_height] \
  die_at_target   [format "%.3f x %.3f" $arithmetic_width $arithmetic_height]]
foreach region {west middle east south} {
  lappend lines area_${region}_um2 [format %.1f [dict get $area $region]]
}
lappend lines \
  width_west_um    [format %.2f $west_width] \
  width_middle_um  [format %.2f $middle_width] \
  width_east_um    [format %.2f $east_width] \
  util_east        [format %.3f $east_utilization] \
  height_south_um  [format %.2f $south_height] \
  hold_pins        $hold_pins \
  swapped_flops    $swapped
write_summary 2_floorplan [concat $lines [figure_lines]]
