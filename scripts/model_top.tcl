# ============================================================================
# model_top.tcl
# Port timing of the block's models in a one-instance top
# ============================================================================

# Run by sta. Fails with a line starting FAIL on anything that keeps it from
# running.

foreach name {CORNER MODEL_MAX MODEL_MIN MODEL_DIR MODEL_READING} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}

source scripts/model_ports.tcl

set corner    $::env(CORNER)
set model_dir $::env(MODEL_DIR)
set reading   $::env(MODEL_READING)
set figures_file $model_dir/top_${corner}_$reading.txt
file delete -force $figures_file

proc fail {reason} {
  puts "FAIL model $::corner: $reason"
  exit 1
}

# ============================================================================
# Top with the models
# ============================================================================

# The model alone, or the model for setup with its min-delay companion for
# hold
if {[catch {
  if {$reading eq "alone"} {
    read_liberty $::env(MODEL_MAX)
  } else {
    read_liberty -max $::env(MODEL_MAX)
    read_liberty -min $::env(MODEL_MIN)
  }
  read_verilog $model_dir/top_$corner.v
  link_design thebe_tce_top
} error]} {
  fail "session: $error"
}

# ============================================================================
# Port constraints of the check
# ============================================================================

# The same zero delays and load as the block's own session, on ideal top
# clocks propagated into the model's clock tree figures
foreach {clock period} $model_periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_load $model_load [all_outputs]
model_port_delays

# ============================================================================
# Figures
# ============================================================================

set figures [model_port_figures]
set file [open $figures_file.new w]
puts $file "# Written by scripts/model_top.tcl from the models at $corner, read $reading, in ps"
puts $file [format "%-16s %-9s %-3s %-8s %9s %9s" port interface dir clock setup hold]
dict for {port row} $figures {
  puts $file [format "%-16s %-9s %-3s %-8s %9s %9s" $port {*}$row]
}
close $file
file rename -force $figures_file.new $figures_file
puts "model $corner: [dict size $figures] ports timed on the models, read $reading"
