# ---------------------------------------------------------------------------
# placement_picture.tcl : dump instance boxes for the unit picture
# ---------------------------------------------------------------------------
# Usage: openroad -no_init -exit scripts/placement_picture.tcl
# Reads PICTURE_ODB and writes PICTURE_BOXES (one line per instance:
# x0 y0 x1 y1 in um, kind, unit).

read_db $::env(PICTURE_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out [format "die %.2f %.2f %.2f %.2f" \
  [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class  [$master getType]
  if {[string match "*WELLTAP*" $class] || [string match "*SPACER*" $class]} {
    continue
  }
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macro
  } else {
    set kind cell
  }
  # The unit is the first level of the hierarchical name.
  regsub {[./].*} $name {} unit
  puts $out [format "%.2f %.2f %.2f %.2f %s %s" \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
    $kind $unit]
}
close $out
