# ---------------------------------------------------------------------------
# post_global_route.tcl : antenna repair on the global routes
# ---------------------------------------------------------------------------
# A margin of 30% over the rule, because every later reroute of a repaired
# net can lengthen it, and each repair after detailed routing costs another
# detailed route.
repair_antennas -iterations 5 -ratio_margin 30

# The diodes load their nets after the flow's own repair, so slew and
# capacitance are repaired again. On the global routes repair_design
# stopped here with EST-0104 (inconsistent parasitics state), so it works
# on placement estimates.
estimate_parasitics -placement
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# The guides were written before this hook, so again with the diodes.
write_guides $::env(RESULTS_DIR)/route.guide
