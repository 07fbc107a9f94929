# ============================================================================
# eco1.tcl
# Release 1.1 HOLD register, edited into the routed block
# ============================================================================

source flow/common.tcl

set start_odb      $::env(ECO_START)
set patched_v      $::env(ECO_NETLIST)
set start_scan     $::env(ECO_START_SCAN)

# ============================================================================
# Change
# ============================================================================

# The new register, the registers whose input cones are taken whole from the
# patched netlist, and the port whose ready gate takes the new term
set new_flop       ctrl_hold_reg
set copied_cones   [list [list $new_flop D] [list {u_reg_if.core_rdata_q\[0\]_reg} D]]
set gated_port     tile_ready
set gate_cell      AND2x2_ASAP7_75t_R

set scan_flop      SDFHx1_ASAP7_75t_R
set scan_chain     14
set cell_prefix    eco1_
set fill_prefix    ECO1_FILLER_

# Largest displacement from a new cell's target, in microns
set max_displacement 6

# Start nets rerouted with the changed ones: the router stopped on each when
# it ripped it up (DRT-1231), in a run that left it routed as before. A run
# that stops on another one adds it to the reopen file and runs again.
set reopen_nets    {_09886_}
set reopen_file    $result_dir/5_3_eco.reopen
if {[file exists $reopen_file]} {
  set file [open $reopen_file r]
  lappend reopen_nets {*}[read $file]
  close $file
}

set setup_margin_ps 10
set hold_margin_ps  10
set hold_buffer_cell BUFx2_ASAP7_75t_R

read_db $start_odb
set db    [ord::get_db]
set block [ord::get_db_block]

define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat [cell_libs $corner] [macro_libs]] {
    read_liberty -corner $corner $lib
  }
}

# Flat names: an escaped Verilog name keeps its brackets, escaped in odb
proc db_name {name} {
  if {[string index $name 0] eq "\\"} {
    return [string map {[ \\[ ] \\]} [string range $name 1 end]]
  }
  return $name
}

# ============================================================================
# Patched netlist
# ============================================================================

set file [open $patched_v r]
set text [read $file]
close $file

set netlist_master [dict create]
set netlist_pins   [dict create]
set netlist_driver [dict create]

set name ""
foreach line [split $text "\n"] {
  if {[regexp {^  ([A-Za-z0-9_]+) +(\S+) +\($} $line -> master name]} {
    set name [db_name $name]
    set pins [dict create]
  } elseif {$name ne "" && [regexp {^ +\.([A-Za-z0-9_]+)\((.*)\),?$} $line -> pin net]} {
    set net [string trim $net]
    dict set pins $pin $net
    set mterm [[$db findMaster $master] findMTerm $pin]
    if {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"} {
      dict set netlist_driver $net [list $name $pin]
    }
  } elseif {$name ne "" && $line eq "  );"} {
    dict set netlist_master $name $master
    dict set netlist_pins $name $pins
    set name ""
  }
}
unset text
puts "Patched netlist: [dict size $netlist_master] cells"

if {![dict exists $netlist_master $new_flop]} {
  error "the patched netlist has no register $new_flop"
}
if {[$block findInst $new_flop] ne "NULL"} {
  error "the start database already holds $new_flop"
}

# ============================================================================
# Fillers
# ============================================================================

# The start's fillers come out for the whole ECO and go back after routing,
# each with its name and place. With them in, the detailed router found no
# access point on an untouched flop pin (DRT-1231), since the flow routed the
# block before it was filled.
set start_fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lappend start_fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
puts "Fillers taken out: [llength $start_fillers]"

# The global router keeps the start routing and takes up only the nets whose
# wires are removed below. Pin access is left to the detailed router: its
# incremental update crashed on the cells that the ECO removes.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
global_route -start_incremental

proc is_sequential {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|fakeregfile)} $master]
}

# ============================================================================
# Start design
# ============================================================================

set added   {}
set removed {}
set changed_nets [dict create]

proc mark_net {net} {
  global changed_nets
  if {$net ne "NULL"} {
    dict set changed_nets [$net getName] $net
  }
}

proc new_net {} {
  global block cell_prefix
  set index 0
  while {[$block findNet ${cell_prefix}net_$index] ne "NULL"} {
    incr index
  }
  set net [odb::dbNet_create $block ${cell_prefix}net_$index]
  mark_net $net
  return $net
}

proc new_cell {master name} {
  global db block added
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name ($master)"
  }
  lappend added $inst
  return $inst
}

# A start net for a net of the patched netlist that a register, macro or
# port drives
proc start_net {netlist_net} {
  global block netlist_driver
  if {![dict exists $netlist_driver $netlist_net]} {
    set bterm [$block findBTerm $netlist_net]
    if {$bterm eq "NULL"} {
      error "$netlist_net has no driver in the patched netlist and is no port"
    }

    # An input port's logic hangs behind its port buffer
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        return [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    error "port $netlist_net has no port buffer"
  }
  lassign [dict get $netlist_driver $netlist_net] name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "register $name of the patched netlist is not in the start database"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [new_net]
  }
  return [$iterm getNet]
}

# ============================================================================
# Ready gate
# ============================================================================

# The ready gate is the first driver behind the port's buffers. Its output
# net is the existing ready net, which feeds the port and the accept logic.
set net [[$block findBTerm $gated_port] getNet]
while 1 {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "$gated_port has no driving gate"
  }
  set ready_gate [$driver getInst]
  if {![string match BUF* [[$ready_gate getMaster] getName]]} {
    break
  }
  set net [[$ready_gate findITerm A] getNet]
}
set ready_net $net
lassign [$ready_gate getLocation] ready_x ready_y
puts "Ready gate: [$ready_gate getName] ([[$ready_gate getMaster] getName]) on [$ready_net getName]"

# ============================================================================
# HOLD flop
# ============================================================================

set hold [new_cell $scan_flop $new_flop]
$hold setLocation $ready_x $ready_y
set hold_qn [new_net]
[$hold findITerm QN] connect $hold_qn

# ============================================================================
# Copied cones
# ============================================================================

# Each cone runs back from the register pin through the patched netlist's
# gates to registers, macros and ports, whose nets the start design already
# has. Its gates are new cells, named afresh.
set copied [dict create]
set copy_map [dict create]

proc copy_net {netlist_net} {
  global block netlist_driver netlist_master netlist_pins copy_map copied cell_prefix
  global new_flop hold_qn
  if {[dict exists $copy_map $netlist_net]} {
    return [dict get $copy_map $netlist_net]
  }
  if {![dict exists $netlist_driver $netlist_net]} {
    set net [start_net $netlist_net]
    dict set copy_map $netlist_net $net
    return $net
  }
  lassign [dict get $netlist_driver $netlist_net] name pin
  set master [dict get $netlist_master $name]
  if {$name eq $new_flop} {
    set net $hold_qn
  } elseif {[is_sequential $master]} {
    set net [start_net $netlist_net]
  } else {
    set inst [new_cell $master $cell_prefix[dict size $copied]]
    dict set copied $name $inst
    set net [new_net]
    [$inst findITerm $pin] connect $net
    dict set copy_map $netlist_net $net
    dict for {input input_net} [dict get $netlist_pins $name] {
      if {$input ne $pin} {
        [$inst findITerm $input] connect [copy_net $input_net]
      }
    }
  }
  mark_net $net
  dict set copy_map $netlist_net $net
  return $net
}

set old_cones {}
foreach target $copied_cones {
  lassign $target name pin
  set inst [$block findInst $name]
  set netlist_net [dict get $netlist_pins $name $pin]
  set net [copy_net $netlist_net]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    mark_net $old
    $iterm disconnect
    lappend old_cones $old
  }
  $iterm connect $net
  mark_net $net
}
puts "Copied cones: [dict size $copied] gates for [llength $copied_cones] register inputs"

# ============================================================================
# Ready term
# ============================================================================

# One AND gate with the HOLD flop's QN on the ready net, ahead of all its
# loads, so that the port and accept cones keep their buffering
set gate [new_cell $gate_cell ${cell_prefix}ready_hold]
$gate setLocation $ready_x $ready_y
set gated_net [new_net]
foreach iterm [$ready_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $gated_net
  }
}
foreach bterm [$ready_net getBTerms] {
  error "the ready net drives port [$bterm getName] directly"
}
[$gate findITerm A] connect $ready_net
[$gate findITerm B] connect $hold_qn
[$gate findITerm Y] connect $gated_net
mark_net $ready_net

# ============================================================================
# Dead cells
# ============================================================================

# Gates of the replaced cones that now drive nothing, back to the first gate
# that still has a load
proc sweep {net} {
  global block removed
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {[is_sequential [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    mark_net $input
    sweep $input
  }
}

foreach net $old_cones {
  sweep $net
}
puts "Removed: [llength $removed] cells"

# A net that lost every cell is gone from the list
foreach name [dict keys $changed_nets] {
  if {[$block findNet $name] eq "NULL"} {
    dict unset changed_nets $name
  }
}

# ============================================================================
# Targets
# ============================================================================

# Each copied gate starts at the mean of the pins it connects to, so that
# legalization takes it into the cone's own neighbourhood
proc pin_location {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] eq "NONE"} {
    return {}
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach pass {1 2 3} {
  foreach inst [dict values $copied] {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          set location [pin_location $other]
          if {[llength $location]} {
            lappend xs [lindex $location 0]
            lappend ys [lindex $location 1]
          }
        }
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
    }
  }
}
$hold setPlacementStatus PLACED
$gate setPlacementStatus PLACED

# ============================================================================
# Clock
# ============================================================================

# The HOLD flop takes the nearest leaf buffer of the core clock's register
# tree, found by tracing each leaf back to the port through buffers only
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set best_leaf "NULL"
set best_distance 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [clock_root $net] ne $scan_core_clock} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $ready_x) + abs($y - $ready_y)}]
  if {$best_leaf eq "NULL" || $distance < $best_distance} {
    set best_leaf $net
    set best_distance $distance
  }
}
if {$best_leaf eq "NULL"} {
  error "no leaf buffer of $scan_core_clock"
}
[$hold findITerm CLK] connect $best_leaf
mark_net $best_leaf
puts [format "HOLD clock: leaf %s, buffer %.1f um away" [$best_leaf getName] [microns $best_distance]]

# ============================================================================
# Scan
# ============================================================================

# The enable comes from the nearest scan flop's SE net
set best_enable "NULL"
foreach inst [$block getInsts] {
  if {$inst eq $hold || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $ready_x) + abs($y - $ready_y)}]
  if {$best_enable eq "NULL" || $distance < $best_distance} {
    set best_enable [[$inst findITerm SE] getNet]
    set best_distance $distance
  }
}
[$hold findITerm SE] connect $best_enable
mark_net $best_enable

# Chain order from the stitching record of the start design
set file [open $start_scan r]
set record [split [string trimright [read $file]] "\n"]
close $file
set chains [dict create]
set chain_heads {}
foreach line $record {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock length]} {
    dict set chains $chain {}
    dict set chain_heads $chain [list $clock $length]
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend chains $chain $name
  } else {
    error "$start_scan: cannot read '$line'"
  }
}
set flops [dict get $chains $scan_chain]
if {[lindex [dict get $chain_heads $scan_chain] 0] ne $scan_core_clock} {
  error "chain $scan_chain is not on $scan_core_clock"
}

# The flop goes where it adds the least wire: between two neighbours of the
# chain, or between its last flop and the scan output's buffer
proc inst_xy {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan flop $name is not in the start database"
  }
  return [$inst getLocation]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc port_buffer_xy {flop_name} {
  global block
  foreach iterm [[[[$block findInst $flop_name] findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "scan flop $flop_name drives no port buffer"
}
set here [list $ready_x $ready_y]
set last [inst_xy [lindex $flops end]]
set port [port_buffer_xy [lindex $flops end]]
set best_position [llength $flops]
set best_cost [expr {[distance $last $here] + [distance $here $port] - [distance $last $port]}]
for {set position 1} {$position < [llength $flops]} {incr position} {
  set before [inst_xy [lindex $flops [expr {$position - 1}]]]
  set after [inst_xy [lindex $flops $position]]
  set cost [expr {[distance $before $here] + [distance $here $after] - [distance $before $after]}]
  if {$cost < $best_cost} {
    set best_cost $cost
    set best_position $position
  }
}

set before [$block findInst [lindex $flops [expr {$best_position - 1}]]]
set shift_net [[$before findITerm QN] getNet]
if {$best_position < [llength $flops]} {
  set next_si [[$block findInst [lindex $flops $best_position]] findITerm SI]
} else {
  set next_si ""
  foreach iterm [$shift_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set next_si $iterm
    }
  }
  if {$next_si eq ""} {
    error "chain $scan_chain ends in no port buffer"
  }
}
[$hold findITerm SI] connect $shift_net
$next_si disconnect
$next_si connect $hold_qn
mark_net $shift_net
puts [format "Scan: %s after flop %d of chain %d, %.1f um more wire" \
  $new_flop $best_position $scan_chain [microns $best_cost]]

set flops [linsert $flops $best_position [string map {[ \\[ ] \\]} $new_flop]]
dict set chains $scan_chain $flops
dict set chain_heads $scan_chain [list $scan_core_clock [llength $flops]]
set file [open $result_dir/5_3_eco.scan w]
dict for {chain names} $chains {
  puts $file "chain $chain [lindex [dict get $chain_heads $chain] 0] [llength $names]"
  foreach name $names {
    puts $file "  $name"
  }
}
close $file

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ============================================================================
# Placement
# ============================================================================

# Every start cell is locked, so only the new cells move, and each gets its
# old status back afterwards
set targets [dict create]
foreach inst $added {
  dict set targets [$inst getName] [$inst getLocation]
}

set statuses [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement [list $max_displacement $max_displacement]
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

set moved_most 0.0
foreach inst $added {
  set moved [microns [distance [$inst getLocation] [dict get $targets [$inst getName]]]]
  set moved_most [expr {max($moved_most, $moved)}]
}
puts [format "Placed %d new cells, moved at most %.1f um from target" [llength $added] $moved_most]
write_db $result_dir/5_3_eco_edit.odb

# ============================================================================
# Global route of the changed nets
# ============================================================================

foreach name [lsort -unique $reopen_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "reopened net $name is not in the start database"
  }
  mark_net $net
}
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $result_dir/5_3_eco.congestion.rpt

# ============================================================================
# Repair round
# ============================================================================

# Setup at SS and hold at FF on paths through the new cells and the changed
# nets, with global-route parasitics. Only new cells are resized, and a hold
# miss gets a buffer at its endpoint.
set_wire_parasitics
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

proc eco_pins {insts} {
  set pins {}
  foreach inst $insts {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] ne "internal"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Paths through the new cells' pins take in the other changed endpoints
set endpoints [get_pins [list $new_flop/D $new_flop/SI]]

proc changed_paths {delay scene margin_ps} {
  global added endpoints
  set ends [find_timing_paths -path_delay $delay -through [eco_pins $added] -scenes $scene \
    -group_path_count 200 -endpoint_path_count 1 -slack_max [expr {$margin_ps * 1e-12}]]
  lappend ends {*}[find_timing_paths -path_delay $delay -to $endpoints -scenes $scene \
    -group_path_count 200 -endpoint_path_count 1 -slack_max [expr {$margin_ps * 1e-12}]]
  return $ends
}

proc worst_changed {delay scene} {
  global added endpoints
  set worst ""
  foreach query [list [list -through [eco_pins $added]] [list -to $endpoints]] {
    foreach path_end [find_timing_paths -path_delay $delay {*}$query -scenes $scene -group_path_count 1] {
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set start_setup_ps [worst_changed max SS]
set start_hold_ps  [worst_changed min FF]
puts [format "Changed paths before repair: setup %.1f ps at SS, hold %.1f ps at FF" $start_setup_ps $start_hold_ps]

# Setup: new cells on a late path take the next faster flavour
proc faster_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem vt]} {
    return "NULL"
  }
  return [[ord::get_db] findMaster $stem[dict get {R L L SL} $vt]]
}

set swapped 0
foreach path_end [changed_paths max SS $setup_margin_ps] {
  foreach pin [[$path_end path] pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [lsearch -exact $added $inst] < 0} {
      continue
    }
    set twin [faster_master [$inst getMaster]]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr swapped
    }
  }
}

# Hold: one buffer ahead of each early endpoint
set hold_buffers {}
foreach path_end [changed_paths min FF $hold_margin_ps] {
  set pin [[$path_end path] pin]
  set iterm [sta::sta_to_db_pin $pin]
  set name ${cell_prefix}hold_[llength $hold_buffers]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $hold_buffer_cell -load_pins [list $pin] \
    -buffer_name $name -net_name ${name}_net -location [list [microns $x] [microns $y]]
  set buffer [$block findInst $name]
  lappend added $buffer
  lappend hold_buffers $buffer
}
puts "Repair round: $swapped cells swapped, [llength $hold_buffers] hold buffers"

if {[llength $hold_buffers]} {
  global_route -start_incremental
  foreach buffer $hold_buffers {
    dict set targets [$buffer getName] [$buffer getLocation]
  }
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $hold_buffers $inst] < 0} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement [list $max_displacement $max_displacement]
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement -verbose
  global_connect
  foreach buffer $hold_buffers {
    foreach iterm [$buffer getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        mark_net $net
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental -congestion_report_file $result_dir/5_3_eco.congestion.rpt
  estimate_parasitics -global_routing
}

set end_setup_ps [worst_changed max SS]
set end_hold_ps  [worst_changed min FF]
puts [format "Changed paths after repair: setup %.1f ps at SS, hold %.1f ps at FF" $end_setup_ps $end_hold_ps]
report_checks -path_delay max -through [eco_pins $added] -scenes SS -group_path_count 5 \
  -fields {slew cap fanout} -digits 1 > $result_dir/5_3_eco.setup
report_checks -path_delay min -through [eco_pins $added] -scenes FF -group_path_count 5 \
  -fields {slew cap fanout} -digits 1 > $result_dir/5_3_eco.hold

# ============================================================================
# Detailed route
# ============================================================================

# The router can stop on a start net that it rips up near a changed one,
# finding no access point on one of its pins (DRT-1231). Such a net is added
# to the reopen list and the stage runs again in a fresh session, which
# routes it anew with the changed nets. The pin is read back from this
# stage's log, since the error carries only its number.
if {[catch {detailed_route -output_drc $result_dir/5_3_eco.drc -drc_report_iter_step 10 -verbose 1} message]} {
  if {[string match *DRT-1231* $message]} {
    set file [open $result_dir/5_3_eco.log r]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} [read $file]]
    close $file
    lassign [lrange $pins end-1 end] name pin
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
      set file [open $reopen_file a]
      puts $file [[[$inst findITerm $pin] getNet] getName]
      close $file
    }
  }
  error $message
}

set markers 0
if {[file exists $result_dir/5_3_eco.drc]} {
  set file [open $result_dir/5_3_eco.drc r]
  foreach line [split [read $file] "\n"] {
    if {[string match "*violation type:*" $line]} {
      incr markers
    }
  }
  close $file
}

# ============================================================================
# Fill
# ============================================================================

# Figures without the fillers
set cell_lines [figure_lines]

# Each start filler goes back unless a new cell now covers part of it. The
# gaps that those leave take fillers of their own prefix, so that no start
# filler is renamed.
set new_boxes [dict create]
foreach inst $added {
  set box [$inst getBBox]
  dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach entry $start_fillers {
  lassign $entry name master x y orient status
  set cell [$db findMaster $master]
  set covered 0
  if {[dict exists $new_boxes $y]} {
    set x2 [expr {$x + [$cell getWidth]}]
    foreach span [dict get $new_boxes $y] {
      if {[lindex $span 0] < $x2 && [lindex $span 1] > $x} {
        set covered 1
      }
    }
  }
  if {$covered} {
    lappend removed [list $name $master $x $y]
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
puts "Fillers restored: $restored of [llength $start_fillers]"

# filler_placement fills every row afresh, over the restored fillers too, so
# the rows of the new cells are filled here, gap by gap, widest filler first.
# A sliver narrower than a site beside a macro stays open, as in the start.
set fill_masters [lmap name {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R} {$db findMaster $name}]
set row_spans [dict create]
set row_height [dbu $row_height]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box getDY] <= $row_height} {
    if {[dict exists $new_boxes [$box yMin]]} {
      dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    continue
  }
  foreach y [dict keys $new_boxes] {
    if {[$box yMin] < $y + $row_height && [$box yMax] > $y} {
      dict lappend row_spans $y [list [$box xMin] [$box xMax]]
    }
  }
}
set fillers_added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  if {![dict exists $row_spans $y]} {
    continue
  }
  set x [$box xMin]
  set site [[$row getSite] getWidth]
  set spans {}
  foreach span [dict get $row_spans $y] {
    if {[lindex $span 0] < [$box xMax] && [lindex $span 1] > [$box xMin]} {
      lappend spans $span
    }
  }
  foreach span [concat [lsort -integer -index 0 $spans] [list [list [$box xMax] [$box xMax]]]] {
    lassign $span start end
    set start [expr {min($start, [$box xMax])}]
    foreach master $fill_masters {
      while {$x + [$master getWidth] <= $start} {
        set inst [odb::dbInst_create $block $master $fill_prefix$fillers_added]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
        incr fillers_added
      }
    }
    set x [expr {max($x, $end)}]
    set x [expr {[$box xMin] + ($x - [$box xMin] + $site - 1) / $site * $site}]
  }
}
puts "Fillers added: $fillers_added"
global_connect
check_placement -verbose

# ============================================================================
# Save
# ============================================================================

# Added and removed cells, one a line, with their places in microns
set file [open $result_dir/5_3_eco.cells w]
puts $file [format "%-8s %-40s %-26s %10s %10s" change cell master x_um y_um]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $file [format "%-8s %-40s %-26s %10.3f %10.3f" added [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
foreach inst [$block getInsts] {
  if {[string match $fill_prefix* [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $file [format "%-8s %-40s %-26s %10.3f %10.3f" added [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
  }
}
foreach entry $removed {
  lassign $entry name master x y
  puts $file [format "%-8s %-40s %-26s %10.3f %10.3f" removed $name $master [microns $x] [microns $y]]
}
close $file

set logic_removed [llength [lsearch -all -inline -not -index 1 $removed FILLER*]]
write_summary 5_3_eco [concat $cell_lines [list \
  eco_cells_added       [llength $added] \
  eco_cells_removed     $logic_removed \
  eco_fillers_removed   [expr {[llength $removed] - $logic_removed}] \
  eco_fillers_added     $fillers_added \
  eco_nets_changed      [dict size $changed_nets] \
  eco_swaps             $swapped \
  eco_hold_buffers      [llength $hold_buffers] \
  eco_nets_reopened     [llength [lsort -unique $reopen_nets]] \
  eco_setup_ss_from     [format %.1f $start_setup_ps] \
  eco_setup_ss_ps       [format %.1f $end_setup_ps] \
  eco_hold_ff_from      [format %.1f $start_hold_ps] \
  eco_hold_ff_ps        [format %.1f $end_hold_ps] \
  drc_markers           $markers]]

if {$markers > 0} {
  write_db $result_dir/5_3_eco.failed.odb
  error "detailed route left $markers markers, see $result_dir/5_3_eco.drc"
}
write_db $result_dir/5_3_eco.odb
