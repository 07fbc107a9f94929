# ============================================================================
# named_paths.tcl
# Worst setup paths between named endpoints
# ============================================================================

source flow/common.tcl

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set out  $::env(PATHS_OUT)

read_db $::env(PATHS_ODB)
foreach lib [concat [cell_libs SS] [macro_libs]] {
  read_liberty $lib
}

# A routed database is timed with its extracted parasitics and built tree
if {[info exists ::env(PATHS_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc [dict get $mode_sdcs $mode]
  set_propagated_clock [all_clocks]
  read_spef $::env(PATHS_SPEF)
} else {
  read_sdc [dict get $mode_sdcs $mode]
  set_wire_parasitics
  estimate_parasitics -placement
}

# ============================================================================
# Paths by name
# ============================================================================

# Each row: label, start pins or ports, end pins
set groups {
  tag_read      {sel_block_id*_reg/CLK}                {code_tag*_reg/D}
  code_ready    {code_ready}                           {occupancy*_reg/D}
  broadcast     {bc_*_reg/CLK}                         {g_lane*/D}
  compare_tree  {g_lane*/CLK}                          {u_compare.level_*/D}
}

set file [open $out w]
puts $file [format "%-14s %10s  %s" path slack_ps "start -> end"]
foreach {label from to} $groups {
  set starts [get_pins -quiet $from]
  if {[llength $starts] == 0} {
    set starts [get_ports -quiet $from]
  }
  set ends [get_pins -quiet $to]
  if {[llength $starts] == 0 || [llength $ends] == 0} {
    puts "FAIL $label: no pins match $from or $to"
    exit 1
  }
  set paths [find_timing_paths -path_delay max -from $starts -to $ends -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL $label: no timed path from $from to $to"
    exit 1
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $file [format "%-14s %10.1f  %s -> %s" $label [get_property $path slack] $start $end]
  report_checks -path_delay max -from $starts -to $ends -fields {input_pin slew cap fanout} -digits 1 > $out.$label
}
close $file
puts "PASS [expr {[llength $groups] / 3}] path groups written to $out"
