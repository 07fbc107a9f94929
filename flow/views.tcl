# ============================================================================
# views.tcl
# Hand-off views: timing and parasitics, abstract, netlist, pins
# ============================================================================

source flow/common.tcl

set corner    $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

read_db $result_dir/6_final.odb
set block [ord::get_db_block]

# Comment line ahead of a written view, naming where it comes from
set origin "Written by flow/views.tcl (make views) from the routed database of $design"
proc add_header {path line} {
  set file [open $path r]
  set text [read $file]
  close $file
  set file [open $path w]
  puts $file $line
  puts -nonewline $file $text
  close $file
}

# ============================================================================
# Abstract, netlist and pin order
# ============================================================================

if {$corner eq "none"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

  # The chip places its thermal sensor and process monitor in the keep-out,
  # so the abstract leaves that corner open below M5 and on the base layers
  lassign [keepout_box] keepout_x keepout_y
  lassign [list [microns [[$block getDieArea] xMax]] [microns [[$block getDieArea] yMax]]] die_x die_y
  set file [open $views_dir/$design.lef r]
  set lines [split [read $file] "\n"]
  close $file
  set abstract {}
  set obstruction 0
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
      set obstruction 0
    }
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {$obstruction && [regexp {^(\s*)RECT\s+0\s+0\s} $line -> indent]
        && ($layer in $keepout_layers || ![regexp {^M[0-9]$} $layer])} {
      lappend abstract [format "%sRECT  0 0 %g %g ;" $indent $keepout_x $die_y]
      lappend abstract [format "%sRECT  %g 0 %g %g ;" $indent $keepout_x $die_x $keepout_y]
      continue
    }
    lappend abstract $line
  }
  set file [open $views_dir/$design.lef w]
  puts -nonewline $file [join $abstract "\n"]
  close $file
  add_header $views_dir/$design.lef "# $origin"
  puts [exec python3 scripts/check_abstract.py $views_dir/$design.lef]
  write_verilog -remove_cells [list FILLER* TAPCELL*] $views_dir/$design.v

  write_pin_order $views_dir/$design.pins
  exit
}

# ============================================================================
# Constraints of one mode
# ============================================================================

# Each mode's SDC written out whole, with its sourced files in it
if {$corner eq "sdc"} {
  set mode $::env(MODE)
  foreach lib [concat [cell_libs SS] [macro_libs]] {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_sdc [dict get $mode_sdcs $mode]
  write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
  add_header $views_dir/${design}_$mode.sdc "# $origin, $mode mode"
  exit
}

# ============================================================================
# Timing and parasitics of one corner
# ============================================================================

# A run-time copy of the constraints without set_driving_cell. Otherwise the
# model counts the clock port's driver into every arc and the top reads hold
# from the block better than flat timing does.
set sdc_dir $views_dir/sdc_$corner
file mkdir $sdc_dir
foreach sdc [glob constraints/*.sdc] {
  set file [open $sdc r]
  set text [read $file]
  close $file
  set file [open $sdc_dir/[file tail $sdc] w]
  foreach line [split $text "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
      puts $file $line
    }
  }
  close $file
}

foreach lib [concat [cell_libs $corner] [macro_libs]] {
  read_liberty $lib
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${design}_$corner.spef

set ::clock_tree_built 1
read_sdc $sdc_dir/[file tail [dict get $mode_sdcs func]]
set_propagated_clock [all_clocks]
read_spef $views_dir/${design}_$corner.spef

# The model holds the tree's latency, not the source's
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
add_header $views_dir/${design}_$corner.lib "/* $origin, $corner corner */"
