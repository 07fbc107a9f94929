# ============================================================================
# worst_paths.tcl
# Worst paths of one mode and corner, by group and interface
# ============================================================================

# Reads the final database with the parasitics that sign-off extracted, one
# mode and one corner a session, and writes short path reports:
#   MODE=func CORNER=SS PATHS_ODB=... PATHS_SPEF=... PATHS_OUT=... \
#   openroad -no_init -exit scripts/worst_paths.tcl

source flow/common.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)
set out    $::env(PATHS_OUT)
set base   $out/${mode}_$corner
file mkdir $out

foreach input [list $::env(PATHS_ODB) $::env(PATHS_SPEF)] {
  if {![file readable $input]} {
    puts "FAIL cannot read $input"
    exit 1
  }
}

read_db $::env(PATHS_ODB)
foreach lib [concat [cell_libs $corner] [macro_libs]] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc [dict get $mode_sdcs $mode]
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

set fields {slew cap fanout}
set check [expr {$corner eq "FF" ? "min" : "max"}]

# ============================================================================
# Block's worst paths
# ============================================================================

report_checks -path_delay $check -group_path_count 3 -endpoint_path_count 1 \
  -fields $fields -digits 1 > $base.worst

# ============================================================================
# Interfaces
# ============================================================================

# The ports are budgeted in func only
set summary [open $base.summary w]
if {$mode ne "func"} {
  close $summary
  puts "PASS ${mode}_$corner: worst paths only"
  exit
}

set interfaces [list \
  west_in   [list -from [get_ports {tile_data* tile_tag* tile_valid}]] \
  west_out  [list -to [get_ports tile_ready]] \
  east_in   [list -from [get_ports code_ready]] \
  east_out  [list -to [get_ports {code_data* code_error* code_tag* code_mode* code_valid}]] \
  south_in  [list -from [get_ports {reg_req reg_we reg_addr* reg_wdata*}]] \
  south_out [list -to [get_ports {reg_ack reg_rdata*}]]]

foreach {name selection} $interfaces {
  report_checks -path_delay $check {*}$selection -fields $fields -digits 1 > $base.$name
  set paths [find_timing_paths -path_delay $check {*}$selection]
  if {[llength $paths] == 0} {
    puts "FAIL $name: no path"
    exit 1
  }
  set path [lindex $paths 0]
  puts $summary [format "%-10s %8.1f  %s -> %s" $name [sta::time_sta_ui [$path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary
puts "PASS ${mode}_$corner: [glob -tails -directory $out ${mode}_$corner.*]"
