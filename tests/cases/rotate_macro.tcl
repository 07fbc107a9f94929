# ============================================================================
# rotate_macro.tcl
# Placed database with one macro turned R180
# ============================================================================

# The floorplan check must fail on this copy: the macro's pins then face
# away from its channel and its orientation is neither R0 nor MY.
source flow/settings.tcl

read_db $result_dir/4_place.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [lindex $macro_masters 0]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    puts "Turned [$inst getName] to R180"
    break
  }
}

file mkdir $result_dir/cases
write_db $result_dir/cases/rotated_macro.odb
