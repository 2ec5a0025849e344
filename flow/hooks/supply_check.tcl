# ---------------------------------------------------------------------------
# supply_check.tcl : stops the flow on an unconnected supply
# ---------------------------------------------------------------------------
set block [ord::get_db_block]

# ===========================================================================
# Supply pins on their nets
# ===========================================================================
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "supply_check: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      incr floating
    }
  }
}
if {$floating} {
  utl::error FLW 920 "supply_check: $floating supply pins on no net"
}

# ===========================================================================
# Grid connectivity
# ===========================================================================
# Standard cells are not placed yet (tie cells sit where repair left them),
# so only fixed instances, the macros and taps, are held to the grid here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/power_grid_$net.rpt
}
puts "supply_check: every supply pin is on a net and both grids reach every fixed instance"
