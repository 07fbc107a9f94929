# ============================================================================
# place.tcl
# Timing-driven placement, repair and scan stitching
# ============================================================================

source flow/common.tcl

open_stage 3_pdn
set block [ord::get_db_block]
set_dont_use $place_dont_use
remove_buffers

# One tie cell for each constant pin, placed beside it
foreach tie [list $tie_high $tie_low] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# ============================================================================
# Global placement
# ============================================================================

buffer_ports
global_placement \
  -timing_driven \
  -routability_driven \
  -density $place_density \
  -pad_left $place_pad_global \
  -pad_right $place_pad_global

# The lane region holds its cells through global placement only, so that
# repair, port and clock buffers are legalized beside their loads
set lane_group [$block findGroup lanes]
if {$lane_group ne "NULL"} {
  set lane_region [$lane_group getRegion]
  odb::dbGroup_destroy $lane_group
  odb::dbRegion_destroy $lane_region
}

estimate_parasitics -placement
repair_design
report_worst_slack -max

# ============================================================================
# Detailed placement and timing repair
# ============================================================================

set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $tns_end_percent
detailed_placement
optimize_mirroring

# ============================================================================
# Scan chains
# ============================================================================

source flow/scan_stitch.tcl

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ============================================================================
# Save
# ============================================================================

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $result_dir/4_place.odb
write_def $result_dir/4_place.def

write_summary 4_place [concat [figure_lines] [list \
  flow_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  flow_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]]]
