# ---------------------------------------------------------------------------
# pre_cts.tcl : legalisation settings, then the project's clock tree
# ---------------------------------------------------------------------------
source $::env(HOOKS)/legalise.tcl
source $::env(HOOKS)/clock_tree.tcl
