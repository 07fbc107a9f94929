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

# ============================================================================
# Pin order
# ============================================================================

# Interfaces in the order of the port table
set pin_interfaces {clock tile code register bist test}

proc port_interface {name} {
  set base [regsub {\[.*} $name ""]
  switch -glob -- $base {
    core_clk - core_rst_n - reg_clk - reg_rst_n {return clock}
    tile_*                                      {return tile}
    code_*                                      {return code}
    reg_*                                       {return register}
    bist_*                                      {return bist}
    test_mode - scan_*                          {return test}
  }
  error "port $name belongs to no interface"
}

proc signal_bterms {} {
  set bterms {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend bterms $bterm
    }
  }
  return $bterms
}

# Each signal port's edge, offset of its centre along the edge from the die's
# south-west corner, and layer, with its order along the edge
proc pin_table {} {
  set die [[ord::get_db_block] getDieArea]
  set rows {}
  foreach bterm [signal_bterms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
      error "port [$bterm getName] has [llength $boxes] pin shapes"
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
      set edge west
      set offset $y
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
      set offset $y
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
      set offset $x
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
      set offset $x
    } else {
      error "port [$bterm getName] is not on the die edge"
    }
    lappend rows [list [$bterm getName] $edge $offset [[$box getTechLayer] getName]]
  }

  foreach edge {west east south north} {
    set order 0
    foreach row [lsort -integer -index 2 [lsearch -all -inline -index 1 $rows $edge]] {
      lassign $row name edge offset layer
      dict set table $name [list [port_interface $name] $edge [incr order] [microns $offset] $layer]
    }
  }
  return $table
}

proc write_pin_order {path} {
  set table [pin_table]

  # The pin order source's own banner and notes head the table
  set source [open $::pin_order r]
  set header {}
  foreach line [split [read $source] "\n"] {
    if {[string match "interface *" $line]} {
      break
    }
    lappend header $line
  }
  close $source

  set file [open $path w]
  puts $file [join $header "\n"]
  puts $file [format "%-10s %-6s %5s %10s  %-5s %s" interface edge order offset_um layer port]
  foreach interface $::pin_interfaces {
    set rows {}
    dict for {name row} $table {
      if {[lindex $row 0] eq $interface} {
        lappend rows [list $name {*}$row]
      }
    }
    foreach row [lsort -integer -index 3 [lsort -index 2 $rows]] {
      lassign $row name interface edge order offset layer
      puts $file [format "%-10s %-6s %5d %10.3f  %-5s %s" $interface $edge $order $offset $layer $name]
    }
  }
  close $file
}

# Rows of a pin order file: interface, edge, order, offset, layer, port
proc read_pin_order {path} {
  set file [open $path r]
  set rows {}
  set header 1
  foreach line [split [read $file] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {$header} {
      if {$line ne [format "%-10s %-6s %5s %10s  %-5s %s" interface edge order offset_um layer port]} {
        error "$path: the column header is missing"
      }
      set header 0
      continue
    }
    if {[llength $line] != 6} {
      error "$path: cannot read line '$line'"
    }
    lappend rows $line
  }
  close $file
  return $rows
}

# Every signal port from the pin order, on its edge at its offset, with the
# layer's pin shape. Fails on a port that the file does not list, on a row
# that names no port, and on any pin that does not land where listed.
proc place_ports_from {path} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set ports [dict create]
  foreach bterm [signal_bterms] {
    dict set ports [$bterm getName] $bterm
  }
  set listed [dict create]
  foreach row [read_pin_order $path] {
    lassign $row interface edge order offset layer name
    if {![dict exists $ports $name]} {
      error "pin order: $name matches no port"
    }
    if {[dict exists $listed $name]} {
      error "pin order: $name is listed twice"
    }
    if {$interface ne [port_interface $name]} {
      error "pin order: $name is listed under $interface"
    }
    dict set listed $name $row
  }
  set unlisted {}
  foreach name [dict keys $ports] {
    if {![dict exists $listed $name]} {
      lappend unlisted $name
    }
  }
  if {[llength $unlisted]} {
    error "pin order: [llength $unlisted] ports not listed, [join [lrange [lsort -dictionary $unlisted] 0 5] {, }]"
  }

  dict for {name row} $listed {
    lassign $row interface edge order offset layer
    lassign [dict get $::pin_shapes $layer] depth width
    switch $edge {
      west    {set location [list [expr {[microns [$die xMin]] + $depth / 2}] $offset]}
      east    {set location [list [expr {[microns [$die xMax]] - $depth / 2}] $offset]}
      south   {set location [list $offset [expr {[microns [$die yMin]] + $depth / 2}]]}
      default {error "pin order: $name is on the $edge edge"}
    }
    set size [expr {$edge eq "south" ? [list $width $depth] : [list $depth $width]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
  }

  set table [pin_table]
  set moved {}
  dict for {name row} $listed {
    lassign $row interface edge order offset layer
    set listed_row [list $interface $edge $order [format %.3f $offset] $layer]
    lassign [dict get $table $name] interface edge order offset layer
    set placed_row [list $interface $edge $order [format %.3f $offset] $layer]
    if {$placed_row ne $listed_row} {
      lappend moved "$name $placed_row"
    }
  }
  if {[llength $moved]} {
    error "pin order: [llength $moved] pins not where listed, [lrange $moved 0 3]"
  }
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
