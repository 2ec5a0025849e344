# ---------------------------------------------------------------------------
# congestion.tcl : global-route overflow estimate of the placed design
# ---------------------------------------------------------------------------
# Routes the placed database globally with the flow's own layer settings and
# reports the overflow. Nothing is written back.

set kit $::env(KIT_DIR)
set ::env(HOOKS) $::env(PROJECT_DIR)/flow/hooks

read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(HOOKS)/pre_global_route.tcl

global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
