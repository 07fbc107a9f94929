# ============================================================================
# timing.tcl
# Slow-corner timing of one stage in one mode
# ============================================================================

source flow/common.tcl

set mode  $::env(MODE)
set stage $::env(STAGE)
set base  $result_dir/$stage.$mode

read_db $result_dir/$stage.odb
foreach lib [concat [cell_libs SS] [macro_libs]] {
  read_liberty $lib
}
read_sdc [dict get $mode_sdcs $mode]
set_wire_parasitics
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

set fields {input_pin slew cap fanout}
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields $fields -digits 1 > $base.paths
report_checks -path_delay max -sort_by_slack -format end -group_path_count 200 -digits 1 > $base.ends
report_checks -path_delay min -group_path_count 5 -fields $fields -digits 1 > $base.hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.drv
check_setup -verbose > $base.setup

set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set failing 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0] {
  incr failing
}

set file [open $base.summary w]
puts $file [format "%-28s %.1f" ${mode}_wns_ps $worst]
puts $file [format "%-28s %.1f" ${mode}_tns_ps $total]
puts $file [format "%-28s %d"   ${mode}_failing_endpoints $failing]
close $file
