# ---------------------------------------------------------------------------
# post_cts.tcl : port budgets on the built tree, then repair
# ---------------------------------------------------------------------------
# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

repair_timing_helper
global_connect
detailed_placement
check_placement -verbose
