# ============================================================================
# scan_swap.tcl
# Flops swapped to scan flops, scan enable connected
# ============================================================================

# Each DFFHQN becomes the SDFH of the same drive and flavour, under the same
# name. Both have only an inverted output, so D, CLK and QN carry over. SI
# stays open until the chains are stitched after placement. Synchronizer
# flops stay as they are.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp $scan_swap_from $master_name] || [lsearch -exact $sync_flops $name] >= 0} {
    continue
  }
  set twin [$db findMaster [regsub $scan_swap_from $master_name $scan_swap_to]]

  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops"
