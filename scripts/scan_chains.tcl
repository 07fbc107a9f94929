# ============================================================================
# scan_chains.tcl
# Scan chains traced from a layout, held against stitching
# ============================================================================

# SCAN_ODB is a stitched database, SCAN_RECORD the stitching record of
# flow/scan_stitch.tcl and SCAN_OUT the chain description to write. Prints a
# PASS or FAIL line a chain and exits non-zero on any failure.

set failures 0
set passes 0

proc report {ok chain detail} {
  global failures passes
  incr [expr {$ok ? "passes" : "failures"}]
  puts [format "%-4s chain %2s %s" [expr {$ok ? "PASS" : "FAIL"}] $chain $detail]
}

proc finish {} {
  global failures passes
  puts "$passes passed, $failures failed"
  exit [expr {$failures || !$passes ? 1 : 0}]
}

# ============================================================================
# Inputs
# ============================================================================

if {[catch {
  read_db $::env(SCAN_ODB)
  set file [open $::env(SCAN_RECORD) r]
  set record_lines [split [read $file] "\n"]
  close $file
} message]} {
  report 0 - "could not read the inputs: $message"
  finish
}
set block [ord::get_db_block]

# Stitching record: "chain N CLOCK LENGTH", then one flop a line
set chain ""
foreach line $record_lines {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock length]} {
    set record_clock($chain) $clock
    set record_length($chain) $length
    set record_flops($chain) {}
  } elseif {$chain ne "" && [regexp {^  (\S+)$} $line -> flop]} {
    lappend record_flops($chain) $flop
  } elseif {[string trim $line] ne ""} {
    report 0 - "$::env(SCAN_RECORD): cannot read line '$line'"
    finish
  }
}

# ============================================================================
# Tracing
# ============================================================================

proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  switch -regexp -- $master {
    {^(BUF|HB)} {return buffer}
    {^INV}      {return inverter}
    {^SDF}      {return flop}
  }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Scan inputs and scan_out ports that a net reaches through buffers and
# inverters, each with the inversions on the way. A QN net also feeds the
# functional logic, and some reach output ports through buffers, so only SI
# pins and scan_out ports count as loads.
proc scan_loads {start} {
  set loads {}
  set queue [list [list $start 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend loads [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch [cell_kind $inst] {
        flop {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend loads [list flop $inst $inversions]
          }
        }
        buffer {
          lappend queue [list [output_net $inst] $inversions]
        }
        inverter {
          lappend queue [list [output_net $inst] [expr {$inversions + 1}]]
        }
      }
    }
  }
  return $loads
}

# Clock port of a flop, back through the clock tree and its gates
set clock_of_net [dict create]
proc clock_port {net} {
  global clock_of_net
  set path {}
  set port ""
  while {$net ne "NULL"} {
    if {[dict exists $clock_of_net [$net getId]]} {
      set port [dict get $clock_of_net [$net getId]]
      break
    }
    lappend path [$net getId]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$port ne "" || $driver eq "NULL"} {
      break
    }
    set next "NULL"
    foreach pin {CLK A} {
      set iterm [[$driver getInst] findITerm $pin]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  foreach id $path {
    dict set clock_of_net $id $port
  }
  return $port
}

# One chain from its scan_in port: the flops with the polarity of the bit
# each holds, the clocks met, the port reached and the polarity there
proc trace_chain {scan_in} {
  set flops {}
  set clocks {}
  set visited [dict create]
  set inversions 0
  set net [$scan_in getNet]
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set names [lmap load $loads {[lindex $load 1] getName}]
      set from [expr {[llength $flops] ? "after [lindex $flops end 0]" : "from [$scan_in getName]"}]
      return -code error [string trim "[llength $loads] scan loads $from [join [lrange $names 0 3] {, }]"]
    }
    lassign [lindex $loads 0] kind object path_inversions
    set inversions [expr {$inversions + $path_inversions}]
    if {$kind eq "port"} {
      return [list $flops [lsort -unique $clocks] [$object getName] [expr {$inversions % 2}]]
    }
    set name [$object getName]
    if {[dict exists $visited $name]} {
      return -code error "loops back to $name"
    }
    dict set visited $name 1
    lappend flops [list $name [expr {$inversions % 2}]]
    lappend clocks [clock_port [[$object findITerm CLK] getNet]]
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
}

# ============================================================================
# Chains
# ============================================================================

set scan_ins {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend scan_ins [list $chain $bterm]
  }
}

set traced [dict create]
foreach entry [lsort -integer -index 0 $scan_ins] {
  lassign $entry chain bterm
  if {[catch {trace_chain $bterm} result]} {
    report 0 $chain "cannot be traced: $result"
    dict set traced $chain ""
  } else {
    dict set traced $chain $result
  }
}
if {![dict size $traced]} {
  report 0 - "no scan_in ports in $::env(SCAN_ODB)"
}

set design [$block getName]
set polarity_name {true inverted}
set file [open $::env(SCAN_OUT) w]
puts $file "# ============================================================================"
puts $file "# [file tail $::env(SCAN_OUT)]"
puts $file "# Scan chains of the routed layout in shift order"
puts $file "# ============================================================================"
puts $file "# Written by scripts/scan_chains.tcl (make views) from the routed database of"
puts $file "# $design, traced from each scan_in port to its scan_out port. Flops are"
puts $file "# listed from scan_in on. Polarity is that of the bit a flop holds, or of the"
puts $file "# bit at scan_out, against the bit shifted in at scan_in. It flips at every"
puts $file "# flop because the SDFH cells pass the chain on from QN."
puts $file ""
puts $file [format "# %-6s %-13s %-13s %-9s %6s  %s" chain scan_in scan_out clock length scan_out_polarity]
puts $file [format "#   %6s  %-8s  %s" position polarity flop]

foreach chain [lsort -integer [dict keys $traced]] {
  set result [dict get $traced $chain]
  if {$result eq ""} {
    continue
  }
  lassign $result flops clocks scan_out out_polarity
  set clock [join $clocks ,]

  puts $file ""
  puts $file [format "chain %2d %-13s %-13s %-9s %6d  %s" $chain "scan_in\[$chain\]" $scan_out $clock \
    [llength $flops] [lindex $polarity_name $out_polarity]]
  set position 0
  foreach flop $flops {
    lassign $flop name polarity
    puts $file [format "  %6d  %-8s  %s" [incr position] [lindex $polarity_name $polarity] $name]
  }

  # Held against the stitching record
  set names [lmap flop $flops {lindex $flop 0}]
  if {$scan_out ne "scan_out\[$chain\]"} {
    report 0 $chain "ends at $scan_out"
  } elseif {[llength $clocks] != 1 || $clock eq ""} {
    report 0 $chain "clocked by '$clock'"
  } elseif {![info exists record_clock($chain)]} {
    report 0 $chain "is not in the stitching record"
  } elseif {$record_clock($chain) ne $clock} {
    report 0 $chain "clocked by $clock, recorded $record_clock($chain)"
  } elseif {$record_length($chain) != [llength $record_flops($chain)]} {
    report 0 $chain "recorded as $record_length($chain) flops with [llength $record_flops($chain)] listed"
  } elseif {[llength $names] != $record_length($chain)} {
    report 0 $chain "[llength $names] flops traced, $record_length($chain) recorded"
  } elseif {[set differ [lsearch -exact -not [lmap a $names b $record_flops($chain) {expr {$a eq $b}}] 1]] >= 0} {
    report 0 $chain "flop [expr {$differ + 1}] is [lindex $names $differ], recorded [lindex $record_flops($chain) $differ]"
  } else {
    report 1 $chain [format "%-13s %-13s %-9s %4d flops" "scan_in\[$chain\]" $scan_out $clock [llength $names]]
  }
}
close $file

foreach chain [lsort -integer [array names record_clock]] {
  if {![dict exists $traced $chain]} {
    report 0 $chain "is recorded but has no scan_in port"
  }
}
finish
