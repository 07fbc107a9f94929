# ============================================================================
# lane_region.tcl
# Lane and compare region in the east region's north-east
# ============================================================================

# Sourced by the floorplan when the settings name lane_region_modules. The
# group holds each listed module's flops and the logic cells of their cones,
# by the rule of the region areas: each logic cell joins the module of the
# first flop, macro or port its cone reaches. The database escapes the
# brackets of hierarchical flop names, which the owner list gives plain.

# ============================================================================
# Module of every cell
# ============================================================================

set module_of [dict create]
set queue {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set flop [string map {\\ {}} $name]
  if {[dict exists $owners $flop]} {
    dict set module_of $name [dict get $owners $flop]
  } elseif {[is_macro $inst]} {
    dict set module_of $name [[$inst getMaster] getName]
  }
  if {[dict exists $module_of $name]} {
    lappend queue $inst
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver ne "NULL" && ![dict exists $module_of [[$driver getInst] getName]]} {
    dict set module_of [[$driver getInst] getName] port
    lappend queue [$driver getInst]
  }
}

while {[llength $queue]} {
  set next {}
  foreach inst $queue {
    set module [dict get $module_of [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && ![dict exists $module_of [[$driver getInst] getName]]} {
        dict set module_of [[$driver getInst] getName] $module
        lappend next [$driver getInst]
      }
    }
  }
  set queue $next
}

# ============================================================================
# Members and their area
# ============================================================================

# The placer pads every cell by place_pad_global sites on each side, so the
# region is sized on padded widths. Placement removes the synthesis buffers
# first, so they count on neither side and join no group.
set members {}
set member_area 0.0
set padded_area 0.0
set blocked_area [keepout_core_area]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_macro $inst]} {
    set blocked_area [expr {$blocked_area + ([microns [$master getWidth]] + 2 * $macro_halo) * \
                                            ([microns [$master getHeight]] + 2 * $macro_halo)}]
    continue
  }
  if {[$inst isFixed]} {
    set blocked_area [expr {$blocked_area + [master_area $master]}]
    continue
  }
  if {[string match BUF* [$master getName]]} {
    continue
  }
  set padded_width [expr {[microns [$master getWidth]] + 2 * $place_pad_global * $site_width}]
  set cell_area [expr {$padded_width * [microns [$master getHeight]]}]
  set padded_area [expr {$padded_area + $cell_area}]
  set name [$inst getName]
  if {[dict exists $module_of $name] && [dict get $module_of $name] in $lane_region_modules} {
    set member_area [expr {$member_area + $cell_area}]
    lappend members $inst
  }
}

# The placer holds the cells outside the region to the rest of the core, so
# the region takes the members' share of the free area, and both sides are
# placed at the same density. The placer inflates pin-dense cells on top of
# the padding, which shifts both sides alike.
set core [$block getCoreArea]
set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $blocked_area}]
set lane_region_free [expr {$free_area * $member_area / $padded_area}]

# ============================================================================
# Region box
# ============================================================================

# The east region less a column along the east edge, which is left to the
# packer and the port buffers, from the top of the core down as far as the
# members need. The keep-out's corner lies inside.
lassign [dict get $region_boxes east] ex1 ey1 ex2 ey2
set ex2 [expr {$ex2 - $lane_region_column}]
set lane_region_height [expr {($lane_region_free + [keepout_core_area]) / ($ex2 - $ex1)}]
set lane_region_height [expr {ceil($lane_region_height / $row_height) * $row_height}]
set ly1 [expr {max($ey1, $ey2 - $lane_region_height)}]

set lane_region [odb::dbRegion_create $block lanes]
odb::dbBox_create $lane_region [dbu $ex1] [dbu $ly1] [dbu $ex2] [dbu $ey2]
set lane_group [odb::dbGroup_create $lane_region lanes]
foreach inst $members {
  $lane_group addInst $inst
}
odb::dbStringProperty_create $block region_lanes [list $ex1 $ly1 $ex2 $ey2]

puts [format "lane region: %d cells, %.1f of %.1f um2 padded, %.1f of %.1f um2 free, box %.2f %.2f %.2f %.2f" \
  [llength $members] $member_area $padded_area $lane_region_free $free_area $ex1 $ly1 $ex2 $ey2]
