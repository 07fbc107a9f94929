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

# ============================================================================
# Abstract, netlist and pin order
# ============================================================================

if {$corner eq "none"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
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
