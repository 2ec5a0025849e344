# ---------------------------------------------------------------------------
# sram_drivers.tcl : a buffer placed beside each SRAM input
# ---------------------------------------------------------------------------
# The address and mask pins (addr0, addr1 and wmask0) carry a 0.04 ns
# transition limit in the typical view that only a driver right at the pin
# comes near. The select and write-enable pins (csb0, csb1 and web0) carry
# no limit of their own and are driven the same way. So are the data pins,
# because the macro states 0.06 um2 of gate on each input: a long wire into
# one drew up to 90 antenna diodes (run r08), whose load then broke the slew
# limit. Each input pin gets its own buf_8 just outside the macro edge that
# holds it, on a net of its own. The flow keeps repair from removing buffers (SKIP_BUFFER_REMOVAL),
# and buf_8 is the largest buffer of the view, so repair cannot take the
# driver away. dont_touch is not used: hold repair stops with RSZ-3009 on
# a net whose only load is a dont_touch cell.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set driver_master [$db findMaster sky130_fd_sc_hd__buf_8]

# Clear of the 4 um macro halo, on the site and row grid
set clearance [expr {round(5.0 * $dbu)}]
set core [$block getCoreArea]
set site_width [expr {round(0.46 * $dbu)}]
set row_height [expr {round(2.72 * $dbu)}]

set driver_index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || ![regexp {^(addr[01]|din0|wmask0|csb[01]|web0)\[?} $pin]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }

    # The pin's edge decides where the driver goes.
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set edges [list \
      [list [expr {$x - [$macro_box xMin]}] west] [list [expr {[$macro_box xMax] - $x}] east] \
      [list [expr {$y - [$macro_box yMin]}] south] [list [expr {[$macro_box yMax] - $y}] north]]
    switch [lindex [lsort -integer -index 0 $edges] 0 1] {
      west  { set x [expr {[$macro_box xMin] - $clearance - 6 * $site_width}] }
      east  { set x [expr {[$macro_box xMax] + $clearance}] }
      south { set y [expr {[$macro_box yMin] - $clearance - $row_height}] }
      north { set y [expr {[$macro_box yMax] + $clearance}] }
    }
    set x [expr {[$core xMin] + round(($x - [$core xMin]) / double($site_width)) * $site_width}]
    set y [expr {[$core yMin] + round(($y - [$core yMin]) / double($row_height)) * $row_height}]

    set driver [odb::dbInst_create $block $driver_master "sram_driver_$driver_index"]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block "sram_driver_${driver_index}_net"]
    $iterm disconnect
    [$driver findITerm A] connect $net
    [$driver findITerm X] connect $pin_net
    $iterm connect $pin_net
    incr driver_index
  }
}
global_connect

puts "sram_drivers: $driver_index SRAM inputs driven from beside their pins"
