# ---------------------------------------------------------------------------
# post_floorplan.tcl : pin placement and scan flop swap
# ---------------------------------------------------------------------------
source $::env(HOOKS)/pins.tcl
source $::env(HOOKS)/scan_swap.tcl
