# ---------------------------------------------------------------------------
# supply_points.tcl : met5 strap ends at the east and west edges
# ---------------------------------------------------------------------------
# The block is fed only where its met5 straps meet the east and west die
# edges. Prints one point per strap end and net, in um, in the form of the
# sign-off configuration's [power] sources, at the strap's centre line and
# half a strap width inside the edge.

read_db $::env(SUPPLY_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "supply_points: no net $name"
  }
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
        continue
      }
      set half [expr {([$box yMax] - [$box yMin]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {[$box xMin] <= [$die xMin]} {
        lappend points [list [expr {([$die xMin] + $half) / $dbu}] $y]
      }
      if {[$box xMax] >= [$die xMax]} {
        lappend points [list [expr {([$die xMax] - $half) / $dbu}] $y]
      }
    }
  }
  if {![llength $points]} {
    error "supply_points: $name has no met5 strap at the east or west edge"
  }
  set entries {}
  foreach point [lsort -real -index 1 [lsort -real -index 0 $points]] {
    lappend entries [format {["met5", %.2f, %.2f]} {*}$point]
  }
  puts "# $name: [llength $points] strap ends"
  puts "sources.$name = \["
  foreach entry $entries {
    puts "  $entry,"
  }
  puts "\]"
}
