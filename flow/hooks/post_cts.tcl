# ---------------------------------------------------------------------------
# post_cts.tcl : core_clk tree, SRAM pin drivers, port budgets, repair
# ---------------------------------------------------------------------------
# The tree is built here, after the flow's CTS step, because that step
# first clones every clock inverter next to its loads, which would undo
# the tree's spines. The stock builder is given only ts_clk.
source $::env(HOOKS)/legalise.tcl
source $::env(HOOKS)/clock_tree.tcl
detailed_placement

# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

source $::env(HOOKS)/sram_drivers.tcl
estimate_parasitics -placement

# Long nets are split before routing. A buf_8 driving 800 um of met2 and
# its loads stays near 0.45 ns of slew at ss, inside the SDC's 0.75 ns
# with room for antenna diodes, and a net that short needs few of them.
repair_design -max_wire_length 800 -slew_margin 20 -cap_margin 20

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
