# ============================================================================
# power_map.tcl
# Instance placement and unit export for the power map
# ============================================================================

source flow/common.tcl

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

set odb_file $::env(POWER_MAP_ODB)
if {![file readable $odb_file]} {
  fail "missing database $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]

# ============================================================================
# Flop owners
# ============================================================================

set flops_file $::env(POWER_MAP_FLOPS)
if {![file readable $flops_file]} {
  fail "missing flops file $flops_file"
}
set file [open $flops_file r]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 2} {
    fail "$flops_file: cannot read line '$line'"
  }
  set owner([plain [lindex $line 0]]) [lindex $line 1]
}
close $file
if {![array size owner]} {
  fail "$flops_file names no flop"
}

# ============================================================================
# Clock tree
# ============================================================================

# Buffers, inverters and gates reached forward from the clock ports are the
# unit 'clock'. They are settled before the cones are traced, so that a flop's
# clock pin does not pull the tree into the flop's unit.
set clock_master {^(BUF|INV|HB|ICG)}
set queue {}
foreach port [list $scan_core_clock $scan_reg_clock] {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on clock port $port"
  }
  lappend queue [$bterm getNet]
}
while {[llength $queue]} {
  set next {}
  foreach net $queue {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [plain [$inst getName]]
      if {[info exists unit($name)] || ![regexp $clock_master [[$inst getMaster] getName]]} {
        continue
      }
      set unit($name) clock
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set queue $next
}
set clock_cells [array size unit]

# ============================================================================
# Units by cone
# ============================================================================

# Macros go by the wrapper that instantiates them
set macro_modules {
  fakeregfile_64x64 tce_sram_64x64
  fakeregfile_32x46 tce_sram_32x46
}

# Output ports by the module that drives them in the RTL
set port_modules {
  tile_ready tce_ingress
  code_      tce_packer
  reg_       tce_reg_if
  bist_      tce_bist
}

set physical_master {^(FILLER|TAPCELL|DECAP)}
set queue {}
set seeded_flops 0
set ownerless_flops 0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[regexp $physical_master $master]} {
    set unit($name) physical
  } elseif {[info exists unit($name)]} {
    continue
  } elseif {[dict exists $macro_modules $master]} {
    set unit($name) [dict get $macro_modules $master]
    lappend queue $inst
  } elseif {[info exists owner($name)]} {
    set unit($name) $owner($name)
    lappend queue $inst
    incr seeded_flops
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    incr ownerless_flops
  }
}

# A few owned flops do not reach the final netlist under their synthesis
# names, so a small mismatch is normal. A flops file of the other lane count
# leaves a fifth of the flops unmatched.
set missing_owners [expr {[array size owner] - $seeded_flops}]
if {$missing_owners > 0.05 * [array size owner] || $ownerless_flops > 0.05 * ($seeded_flops + $ownerless_flops)} {
  fail "$flops_file does not fit $odb_file: $missing_owners owned flops absent, $ownerless_flops flops without owner"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set module thebe_tce
  foreach {prefix port_module} $port_modules {
    if {[string first $prefix [$bterm getName]] == 0} {
      set module $port_module
      break
    }
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver ne "NULL" && ![info exists unit([plain [[$driver getInst] getName]])]} {
    set unit([plain [[$driver getInst] getName]]) $module
    lappend queue [$driver getInst]
  }
}

while {[llength $queue]} {
  set next {}
  foreach inst $queue {
    set module $unit([plain [$inst getName]])
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [plain [[$driver getInst] getName]]
      if {![info exists unit($source)]} {
        set unit($source) $module
        lappend next [$driver getInst]
      }
    }
  }
  set queue $next
}

# ============================================================================
# Table
# ============================================================================

set file [open $::env(POWER_MAP_DATA) w]
set die [$block getDieArea]
puts $file [join [list die {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {format %.3f [microns $value]}]] \t]
puts $file [join [list keepout {*}[lmap value [keepout_box] {format %.3f $value}]] \t]
puts $file [join {instance master x_um y_um width_um height_um unit} \t]

set unassigned 0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![info exists unit($name)]} {
    set unit($name) unassigned
    incr unassigned
  }
  set box [$inst getBBox]
  puts $file [join [list $name [[$inst getMaster] getName] \
    [format %.3f [microns [$box xMin]]] [format %.3f [microns [$box yMin]]] \
    [format %.3f [microns [$box getDX]]] [format %.3f [microns [$box getDY]]] $unit($name)] \t]
}
close $file

puts "power_map: [llength [$block getInsts]] instances, $seeded_flops of [array size owner] owned flops found,\
  $ownerless_flops flops without owner, $clock_cells clock cells, $unassigned unassigned"
