# ---------------------------------------------------------------------------
# pre_cts.tcl : flow table capture and scan output buffers by their pins
# ---------------------------------------------------------------------------
source $::env(HOOKS)/legalise.tcl
source $::env(HOOKS)/capture_placement.tcl
source $::env(HOOKS)/port_buffers.tcl
