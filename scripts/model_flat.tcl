# ============================================================================
# model_flat.tcl
# Port timing of the routed block for the model check
# ============================================================================

# Fails with a line starting FAIL on anything that keeps it from running.

foreach name {CORNER VIEWS_DIR MODEL_DIR RESULT_DIR KIT_DIR THREADS FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}

source flow/common.tcl
source scripts/model_ports.tcl

set corner    $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set model_dir $::env(MODEL_DIR)
file mkdir $model_dir
file delete -force $model_dir/flat_$corner.txt

proc fail {reason} {
  puts "FAIL model $::corner: $reason"
  exit 1
}

set sdc  $views_dir/sdc_$corner/[file tail [dict get $mode_sdcs func]]
set spef $views_dir/${design}_$corner.spef
foreach path [list $result_dir/6_final.odb $sdc $spef] {
  if {![file readable $path]} {
    fail "missing $path"
  }
}

# ============================================================================
# Block as the model was written
# ============================================================================

# Database, parasitics and constraints exactly as flow/views.tcl reads them
# for write_timing_model
if {[catch {
  read_db $result_dir/6_final.odb
  foreach lib [concat [cell_libs $corner] [macro_libs]] {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
  set_clock_latency -source 0 [all_clocks]
} error]} {
  fail "session: $error"
}

# ============================================================================
# Port constraints of the check
# ============================================================================

# The model holds no port delay, uncertainty or exception on a port, so the
# block is timed here with the same zero delays as the one-instance top
set ports {}
foreach {interface clock direction patterns} $model_port_groups {
  lappend ports {*}[get_ports $patterns]
}
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
unset_clock_uncertainty [all_clocks]
foreach port $ports {
  unset_path_exceptions -from $port
  unset_path_exceptions -to $port
}
model_port_delays

# ============================================================================
# Figures with and without the derates
# ============================================================================

# With the block's 5% derates, for the integration notes only
set derated [model_port_figures]

# write_timing_model sets the derates aside, so the model compares with the
# block timed without them
unset_timing_derate
set nominal [model_port_figures]

# Shortest clock-to-output of each edge, for the min-delay library, and the
# wire delay from the last driver to each output pin on its longest path
proc edge_figure {port edge} {
  set slack [model_slack out $port min $edge]
  return [expr {$slack eq "none" ? "none" : [format %.2f $slack]}]
}

proc pin_wire {port} {
  set ends [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return none
  }
  set points [get_property [lindex $ends 0] points]
  set last   [get_property [lindex $points end] arrival]
  set driver [get_property [lindex $points end-1] arrival]
  return [format %.2f [expr {$last - $driver}]]
}

set file [open $model_dir/flat_$corner.txt.new w]
puts $file "# Written by scripts/model_flat.tcl from the routed database, corner $corner, in ps, output load $model_load fF"
puts $file [format "%-16s %-9s %-3s %-8s %9s %9s %9s %9s %9s %9s %9s" \
  port interface dir clock setup hold setup_ocv hold_ocv min_rise min_fall pin_wire]
dict for {port row} $nominal {
  lassign $row interface direction clock setup hold
  lassign [dict get $derated $port] - - - setup_ocv hold_ocv
  set min_rise none
  set min_fall none
  set wire none
  if {$direction eq "out"} {
    set min_rise [edge_figure [get_ports $port] rise]
    set min_fall [edge_figure [get_ports $port] fall]
    set wire     [pin_wire [get_ports $port]]
  }
  puts $file [format "%-16s %-9s %-3s %-8s %9s %9s %9s %9s %9s %9s %9s" \
    $port $interface $direction $clock $setup $hold $setup_ocv $hold_ocv $min_rise $min_fall $wire]
}
close $file

# ============================================================================
# One-instance top
# ============================================================================

# A top module with the block's ports, each joined to the model's pin of the
# same name, for the model's own session
set widths [dict create]
set directions [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set base $name
  set width 0
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    set width [expr {$index + 1}]
  }
  if {![dict exists $widths $base] || [dict get $widths $base] < $width} {
    dict set widths $base $width
  }
  dict set directions $base [string tolower [$bterm getIoType]]
}
set names [lsort [dict keys $widths]]
set file [open $model_dir/top.v.new w]
puts $file "// Written by scripts/model_flat.tcl: one instance of the $design model"
puts $file "module ${design}_top ([join $names {, }]);"
foreach name $names {
  set width [dict get $widths $name]
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $file "  [dict get $directions $name] $range$name;"
}
set connections {}
foreach name $names {
  lappend connections ".$name\($name\)"
}
puts $file "  $design u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file

file rename -force $model_dir/flat_$corner.txt.new $model_dir/flat_$corner.txt
file rename -force $model_dir/top.v.new $model_dir/top_$corner.v
puts "model $corner: [dict size $nominal] ports timed on the routed database"
