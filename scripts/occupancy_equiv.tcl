# ============================================================================
# occupancy_equiv.tcl
# Ingress before and after the entry release patch
# ============================================================================

yosys -import

set package $::env(EQUIV_PACKAGE)
set sources [dict create gold $::env(EQUIV_GOLD) gate $::env(EQUIV_GATE)]

# ============================================================================
# Read each side
# ============================================================================

dict for {side source} $sources {
  read_slang --top tce_ingress $package $source
  hierarchy -top tce_ingress
  yosys proc
  memory -nomap
  memory_map
  flatten
  opt_clean
  yosys rename tce_ingress $side
  design -stash $side
}

# ============================================================================
# Prove
# ============================================================================

# Registers pair by name, so induction over two cycles covers the state that
# both sides share, the skip and occupancy registers among it
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
