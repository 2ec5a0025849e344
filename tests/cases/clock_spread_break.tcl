# ---------------------------------------------------------------------------
# clock_spread_break.tcl : one register early, one late
# ---------------------------------------------------------------------------
# The clock check must fail on the arrival spread when one register takes
# its clock straight from the clock pin, and on the insertion when another
# sits behind fourteen extra clkbuf_1 stages.

read_db $::env(CLOCK_GOOD_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set root [[$block findBTerm core_clk] getNet]
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {__sdfxtp_} [[$inst getMaster] getName]]} {
    lappend registers $inst
    if {[llength $registers] == 2} {
      break
    }
  }
}
if {[llength $registers] != 2} {
  puts "clock_spread_break: fewer than two registers"
  exit 1
}
lassign $registers early late

set clock [$early findITerm CLK]
$clock disconnect
$clock connect $root

set clock [$late findITerm CLK]
set net [$clock getNet]
$clock disconnect
lassign [$late getLocation] x y
for {set stage 0} {$stage < 14} {incr stage} {
  set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_1] "clock_break_$stage"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "clock_break_${stage}_net"]
  [$buffer findITerm X] connect $net
}
$clock connect $net
puts "clock_spread_break: [$early getName] on the pin's net, [$late getName] behind 14 stages"
write_db $::env(CLOCK_BROKEN_ODB)
