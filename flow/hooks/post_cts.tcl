# ---------------------------------------------------------------------------
# post_cts.tcl : SRAM pin drivers, port budgets on the tree, then repair
# ---------------------------------------------------------------------------
# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

source $::env(HOOKS)/sram_drivers.tcl
estimate_parasitics -placement

repair_timing_helper
global_connect
detailed_placement

# The SRAM drivers stay beside their pins from here on.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sram_driver_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
check_placement -verbose
