# ============================================================================
# swap_slvt.tcl
# Placed database with a third of its cells in SLVT
# ============================================================================

# The floorplan check must fail on this copy on the SLVT share alone. Every
# third RVT or LVT logic cell takes its SLVT twin, which has the same
# footprint, so nothing else changes.
source flow/settings.tcl

# A planted fault names the final database as both input and output
set case_odb [expr {[info exists ::env(CASE_ODB)] ? $::env(CASE_ODB) : "$result_dir/4_place.odb"}]
set case_out [expr {[info exists ::env(CASE_OUT)] ? $::env(CASE_OUT) : "$result_dir/cases/slvt_cells.odb"}]

read_db $case_odb
set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem vt] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [incr count] % 3 == 0} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "Swapped $swapped cells to SLVT"

file mkdir [file dirname $case_out]
write_db $case_out
