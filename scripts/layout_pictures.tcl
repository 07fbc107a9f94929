# ============================================================================
# layout_pictures.tcl
# Geometry, netlist and congestion export for the layout pictures
# ============================================================================

# PICTURES_MODE is "layout" for the cells, pins and nets of a routed database,
# or "congestion" for a fresh global route of a placed one.
source flow/settings.tcl

set mode $::env(PICTURES_MODE)
if {$mode ni {layout congestion}} {
  error "unknown PICTURES_MODE $mode"
}
set out_file $::env(PICTURES_DATA)
read_db $::env(PICTURES_ODB)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

proc dbu {microns} {
  return [expr {round($microns * $::units)}]
}

proc box_um {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# ============================================================================
# Outline, keep-out, macros and pins
# ============================================================================

set file [open $out_file w]
set die [$block getDieArea]
puts $file "die [box_um $die]"
set keepout_x [expr {[$die xMax] - [dbu $keepout_size]}]
set keepout_y [expr {[$die yMax] - [dbu $keepout_size]}]
puts $file "keepout [um $keepout_x] [um $keepout_y] [um [$die xMax]] [um [$die yMax]]"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $file "macro [plain [$inst getName]] [[$inst getMaster] getName] [box_um [$inst getBBox]]"
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    puts $file "pin [plain [$bterm getName]] [$bterm getIoType] [box_um [$bpin getBBox]]"
  }
}

# ============================================================================
# Cells and nets
# ============================================================================

if {$mode eq "layout"} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      puts $file "cell [plain [$inst getName]] [[$inst getMaster] getName] [box_um [$inst getBBox]]"
    }
  }

  # Driver first, then the sinks as instance/pin or port:name
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      set pin "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        set driver $pin
      } else {
        lappend sinks $pin
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver port:[plain [$bterm getName]]
      } else {
        lappend sinks port:[plain [$bterm getName]]
      }
    }
    if {$driver ne "" && [llength $sinks]} {
      puts $file "net $type $driver [join $sinks]"
    }
  }
}

# ============================================================================
# Global route
# ============================================================================

# Each GCell's capacity and usage on every routing layer, one line a row
proc write_grid {file key} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  set routing 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set name [$layer getName]
    if {$name eq $::min_routing_layer} {
      set routing 1
    }
    if {$routing} {
      if {$key eq "usage"} {
        puts $file "layer $name [$layer getDirection]"
      }
      for {set row 0} {$row < $rows} {incr row} {
        set capacity {}
        set usage {}
        for {set column 0} {$column < $columns} {incr column} {
          lappend capacity [expr {int([$grid getCapacity $layer $column $row])}]
          lappend usage [expr {int([$grid getUsage $layer $column $row])}]
        }
        if {$key eq "usage"} {
          puts $file "capacity $name $row $capacity"
        }
        puts $file "$key $name $row $usage"
      }
    }
    if {$name eq $::max_routing_layer} {
      set routing 0
    }
  }
}

# The route only measures demand, so congestion is allowed and nothing is
# written back. Pin access is left out: it takes minutes and moves the
# demand of a GCell by a track or so.
if {$mode eq "congestion"} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
  global_route -congestion_iterations 50 -allow_congestion -verbose

  set grid [$block getGCellGrid]
  puts $file "gcell_x [lmap x [$grid getGridX] {um $x}]"
  puts $file "gcell_y [lmap y [$grid getGridY] {um $y}]"
  write_grid $file usage

  # The router stores wires plus blocked tracks as a GCell's usage. A second
  # route of the same session without signal nets leaves the blocked tracks
  # alone: power grid, macros, keep-out and the layer adjustment.
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      odb::dbNet_destroy $net
    }
  }
  global_route -allow_congestion
  write_grid $file blocked
}

close $file
puts "wrote $out_file"
