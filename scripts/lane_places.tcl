# ============================================================================
# lane_places.tcl
# Lane, compare and broadcast placement by centroid
# ============================================================================

source flow/common.tcl

read_db $::env(LANES_ODB)
set block [ord::get_db_block]

# Each group's flops and named cells by instance name prefix
set groups {
  lane0 {g_lane[0].} lane1 {g_lane[1].} lane2 {g_lane[2].} lane3 {g_lane[3].}
  lane4 {g_lane[4].} lane5 {g_lane[5].} lane6 {g_lane[6].} lane7 {g_lane[7].}
  compare {u_compare.} broadcast {bc_} packer {u_packer.}
}

set sums [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  foreach {label prefix} $groups {
    if {[string first $prefix $name] == 0} {
      lassign [$inst getLocation] x y
      dict incr sums $label,count
      dict set sums $label,x [expr {[dict exists $sums $label,x] ? [dict get $sums $label,x] + $x : $x}]
      dict set sums $label,y [expr {[dict exists $sums $label,y] ? [dict get $sums $label,y] + $y : $y}]
      break
    }
  }
}

set file [open $::env(LANES_OUT) w]
puts $file [format "%-10s %6s %9s %9s" group cells x_um y_um]
foreach {label prefix} $groups {
  if {![dict exists $sums $label,count]} {
    puts "FAIL no cells named $prefix*"
    exit 1
  }
  set count [dict get $sums $label,count]
  puts $file [format "%-10s %6d %9.1f %9.1f" $label $count \
    [microns [expr {[dict get $sums $label,x] / $count}]] [microns [expr {[dict get $sums $label,y] / $count}]]]
}
close $file
puts "PASS [expr {[llength $groups] / 2}] groups written to $::env(LANES_OUT)"
