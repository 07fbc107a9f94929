# ============================================================================
# named_paths.tcl
# Worst paths between named endpoints, and from the BIST active flop
# ============================================================================

source flow/common.tcl

# One corner a session, as in sign-off. PATHS_SDC replaces the mode's
# constraints, so that a database can be timed under an earlier copy of them.
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(PATHS_CORNER)] ? $::env(PATHS_CORNER) : "SS"}]
set sdc    [expr {[info exists ::env(PATHS_SDC)] ? $::env(PATHS_SDC) : [dict get $mode_sdcs $mode]}]
set out    $::env(PATHS_OUT)

read_db $::env(PATHS_ODB)
foreach lib [concat [cell_libs $corner] [macro_libs]] {
  read_liberty $lib
}

# A routed database is timed with its extracted parasitics and built tree
if {[info exists ::env(PATHS_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(PATHS_SPEF)
} else {
  read_sdc $sdc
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

# ============================================================================
# Clock gate enables
# ============================================================================

# Every gate's own worst enable path, then the worst of each kind and from
# tile_valid and the core reset synchronizer. A database without register
# gates shows those rows as absent, and a gated one must time every row.
source scripts/clock_levels.tcl
set kinds [gate_kinds [clock_sinks $scan_core_clock]]

set gate_file [open $out.gates w]
puts $gate_file [format "%-8s %10s  %-52s %s" kind slack_ps gate start]
set enables [dict create macro {} register {}]
set untimed {}
foreach gate [lsort -dictionary [dict keys $kinds]] {
  set kind [dict get $kinds $gate]
  set enable [get_pins $gate/ENA]
  set name   [regsub {/ENA$} [get_full_name $enable] ""]
  dict lappend enables $kind $enable
  set paths [find_timing_paths -path_delay max -to $enable -group_path_count 1]
  if {![llength $paths]} {
    lappend untimed $name
    puts $gate_file [format "%-8s %10s  %-52s %s" $kind - $name untimed]
    continue
  }
  set path [lindex $paths 0]
  puts $gate_file [format "%-8s %10.1f  %-52s %s" $kind [get_property $path slack] $name \
    [get_full_name [get_property $path startpoint]]]
}
close $gate_file

set register_gates [llength [dict get $enables register]]
set enable_groups [list \
  macro_gates    {}                                     [dict get $enables macro] \
  register_gates {}                                     [dict get $enables register] \
  tile_valid     [get_ports tile_valid]                 [concat {*}[dict values $enables]] \
  core_reset     [get_pins u_core_reset.stage*_q_reg/CLK] [concat {*}[dict values $enables]]]
foreach {label starts ends} $enable_groups {
  set from [expr {[llength $starts] ? [list -from $starts] : {}}]
  set paths [expr {[llength $ends] ? [find_timing_paths -path_delay max {*}$from -to $ends -group_path_count 1] : {}}]
  if {![llength $paths]} {
    if {$register_gates} {
      puts "FAIL $label: no timed path to a clock gate enable"
      exit 1
    }
    puts $file [format "%-14s %10s  %s" $label - "no path, the database has no register gates"]
    continue
  }
  set path [lindex $paths 0]
  puts $file [format "%-14s %10.1f  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay max {*}$from -to $ends -fields {input_pin slew cap fanout} -digits 1 > $out.$label
}

# ============================================================================
# BIST active flop
# ============================================================================

# The flop switches at a core edge at the start and at the end of a BIST
# run, with tiles flowing. Its worst late and early path to each kind of
# load, in this mode and at this corner: the tile_ready port, the ingress
# occupancy, STATUS bit 9 in the register read data, the macro clock gate
# enables, the macro wrappers' enable, address and write data pins, and any
# endpoint. A row that no path reaches is written as untimed, and fails.
set bist_clock [get_pins -quiet bist_active_reg/CLK]
if {[llength $bist_clock] != 1} {
  puts "FAIL bist_active: no pin bist_active_reg/CLK"
  exit 1
}
set macro_insts [get_cells -quiet -filter "ref_name =~ fakeregfile_*" *]
set macro_inputs [get_pins -quiet -of_objects $macro_insts -filter "direction == input"]
set bist_groups [list \
  bist_ready    [get_ports tile_ready] \
  bist_accept   [get_pins -quiet occupancy*_reg/D] \
  bist_status   [get_pins -quiet {u_reg_if.core_rdata_q?9?_reg/D}] \
  bist_gates    [dict get $enables macro] \
  bist_macros   $macro_inputs \
  bist_any      {}]
puts $file ""
puts $file [format "BIST active flop, mode %s, corner %s" $mode $corner]
puts $file [format "%-14s %10s %10s  %s" path setup_ps hold_ps "worst setup end; worst hold end"]
set bist_untimed {}
foreach {label ends} $bist_groups {
  if {$label ne "bist_any" && ![llength $ends]} {
    puts "FAIL $label: no endpoint pins in this database"
    exit 1
  }
  set to [expr {[llength $ends] ? [list -to $ends] : {}}]
  set row [list $label]
  set names {}
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -from $bist_clock {*}$to -group_path_count 1]
    if {![llength $paths]} {
      lappend row untimed
      lappend names -
      lappend bist_untimed "$label $delay"
      continue
    }
    set path [lindex $paths 0]
    lappend row [format %.1f [get_property $path slack]]
    lappend names [get_full_name [get_property $path endpoint]]
    report_checks -path_delay $delay -from $bist_clock {*}$to -fields {input_pin slew cap fanout} -digits 1 \
      > $out.$label.$delay
  }
  puts $file [format "%-14s %10s %10s  %s" {*}$row [join $names "; "]]
}
close $file

if {[llength $bist_untimed]} {
  puts "FAIL [llength $bist_untimed] BIST active flop rows untimed: [join $bist_untimed {, }]"
  exit 1
}
if {[llength $untimed]} {
  puts "FAIL [llength $untimed] clock gate enables untimed: [join [lrange $untimed 0 3] {, }]"
  exit 1
}
puts "PASS [expr {[llength $groups] / 3}] path groups and [dict size $kinds] clock gate enables written to $out"
