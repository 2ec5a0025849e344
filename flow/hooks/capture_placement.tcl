# ---------------------------------------------------------------------------
# capture_placement.tcl : flow table read capture beside the read pins
# ---------------------------------------------------------------------------
# The flow table's read data arrives after the falling edge and is captured
# at the next rising edge, so its capture registers sit in the row just
# above each dout1 pin. The placer left them up to 120 um away, behind wire
# buffers, and one pin then drove more than the macro's 27.6 fF limit.


set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site_width [expr {round(0.46 * $dbu)}]
set row_height [expr {round(2.72 * $dbu)}]
set core [$block getCoreArea]

# The register behind a read pin: its load, or the load of the one buffer
# that repair put between them
proc capture_register {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set inst [[lindex $loads 0] getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {__s?e?df} $master]} {
    return $inst
  }
  if {[regexp {__buf_} $master]} {
    return [capture_register [[$inst findITerm X] getNet]]
  }
  return ""
}

set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_flow_table/* [$inst getName]]} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set register [capture_register [$iterm getNet]]
    if {$register eq ""} {
      utl::warn FLW 950 "capture_placement: [$inst getName]/[[$iterm getMTerm] getName] has no single capture register"
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - 10 * $site_width}]
    set y [expr {[$macro_box yMax] + round(5.0 * $dbu)}]
    set x [expr {[$core xMin] + round(($x - [$core xMin]) / double($site_width)) * $site_width}]
    set y [expr {[$core yMin] + int(ceil(($y - [$core yMin]) / double($row_height))) * $row_height}]
    $register setLocation $x $y
    $register setPlacementStatus PLACED
    incr moved
  }
}
puts "capture_placement: $moved flow table capture registers moved beside their read pins"
