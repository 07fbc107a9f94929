# ============================================================================
# common.tcl
# Session set-up and reports shared by the OpenROAD stages
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

# Previous stage's database with the kit's slow views and the flow constraints
proc open_stage {stage} {
  read_db $::result_dir/$stage.odb
  foreach lib [concat [cell_libs SS] [macro_libs]] {
    read_liberty $lib
  }
  read_sdc $::flow_sdc
  set_wire_parasitics
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
  set_global_routing_layer_adjustment $::min_routing_layer-$::max_routing_layer $::layer_adjustment
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc is_macro {inst} {
  return [expr {[lsearch -exact $::macro_masters [[$inst getMaster] getName]] >= 0}]
}

# Standard cells by kind, macros and utilization over the core less the keep-out
proc design_figures {} {
  set block [ord::get_db_block]
  set figures [dict create cells 0 cells_logic 0 buffers 0 ties 0 taps 0 flops 0 scan_flops 0 \
    vt_R 0 vt_L 0 vt_SL 0 cell_area 0.0 macro_area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[is_macro $inst]} {
      dict set figures macro_area [expr {[dict get $figures macro_area] + [master_area $master]}]
      continue
    }
    dict set figures cell_area [expr {[dict get $figures cell_area] + [master_area $master]}]
    if {[string match TAPCELL* $name]} {
      dict incr figures taps
      continue
    }
    dict incr figures cells
    if {[string match BUF* $name]} {
      dict incr figures buffers
    } elseif {[string match TIE* $name]} {
      dict incr figures ties
    } else {
      dict incr figures cells_logic
    }
    if {[string match DFF* $name] || [string match SDF* $name]} {
      dict incr figures flops
    }
    if {[string match SDF* $name]} {
      dict incr figures scan_flops
    }
    dict incr figures vt_[regsub {.*_ASAP7_75t_} $name ""]
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]] - [keepout_core_area]}]
  dict set figures core_area $core_area
  dict set figures utilization [expr {([dict get $figures cell_area] + [dict get $figures macro_area]) / $core_area}]
  return $figures
}

# Keep-out box in microns, north-east corner of the die
proc keepout_box {} {
  set die [[ord::get_db_block] getDieArea]
  set x2 [microns [$die xMax]]
  set y2 [microns [$die yMax]]
  return [list [expr {$x2 - $::keepout_size}] [expr {$y2 - $::keepout_size}] $x2 $y2]
}

proc keepout_core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [keepout_box] x1 y1 x2 y2
  set dx [expr {min($x2, [microns [$core xMax]]) - max($x1, [microns [$core xMin]])}]
  set dy [expr {min($y2, [microns [$core yMax]]) - max($y1, [microns [$core yMin]])}]
  return [expr {max($dx, 0.0) * max($dy, 0.0)}]
}

# Pins by edge: tile interface west, code interface east below the keep-out,
# clocks and resets at the middle of the south edge, the rest south
proc place_ports {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set centre [expr {[microns [$die xMax]] / 2}]
  set east_top [expr {[microns [$die yMax]] - $::keepout_size}]

  set_io_pin_constraint -pin_names [ports_named [dict get $::region_ports west]] -region left:*
  set_io_pin_constraint -pin_names [ports_named [dict get $::region_ports east]] -region right:0-$east_top
  set_io_pin_constraint -pin_names [ports_named $::pin_ports_south_clock] \
    -region bottom:[expr {$centre - 5}]-[expr {$centre + 5}]
  set_io_pin_constraint -pin_names [ports_named $::pin_ports_south] -region bottom:*

  place_pins \
    -hor_layers $::pin_layers_west_east \
    -ver_layers $::pin_layers_south \
    -exclude top:* \
    -exclude right:$east_top-[microns [$die yMax]]
}

proc ports_named {bases} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regsub {\[.*} [$bterm getName] ""] in $bases} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Summary lines, one figure a line, for the run records
proc write_summary {stage lines} {
  set file [open $::result_dir/$stage.summary w]
  foreach {key value} $lines {
    puts $file [format "%-28s %s" $key $value]
  }
  close $file
}

proc figure_lines {} {
  set figures [design_figures]
  return [list \
    cells          [dict get $figures cells] \
    cells_logic    [dict get $figures cells_logic] \
    buffers        [dict get $figures buffers] \
    ties           [dict get $figures ties] \
    taps           [dict get $figures taps] \
    flops          [dict get $figures flops] \
    scan_flops     [dict get $figures scan_flops] \
    rvt            [dict get $figures vt_R] \
    lvt            [dict get $figures vt_L] \
    slvt           [dict get $figures vt_SL] \
    slvt_share     [format %.4f [expr {double([dict get $figures vt_SL]) / [dict get $figures cells]}]] \
    cell_area_um2  [format %.1f [dict get $figures cell_area]] \
    macro_area_um2 [format %.1f [dict get $figures macro_area]] \
    core_area_um2  [format %.1f [dict get $figures core_area]] \
    utilization    [format %.4f [dict get $figures utilization]]]
}
