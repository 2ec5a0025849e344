# ---------------------------------------------------------------------------
# scan_shift_sim.tcl : scan-stitched netlist from a layout database
# ---------------------------------------------------------------------------

set database $::env(SCAN_SIM_ODB)
set netlist  $::env(SCAN_SIM_NETLIST)

read_db $database
set block [ord::get_db_block]

# Physical-only cells
# Taps, fill and decap have no signal pin and no place in a simulation.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical $master
  }
}

write_verilog -remove_cells $physical $netlist
puts "scan_shift_sim: wrote $netlist from $database, without [join $physical {, }]"
