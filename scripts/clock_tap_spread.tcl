# ---------------------------------------------------------------------------
# clock_tap_spread.tcl : core_clk arrival spread between and within taps
# ---------------------------------------------------------------------------
set kit    $::env(KIT_DIR)
set corner $::env(TAP_SPREAD_CORNER)
set sram   sky130_sram_2kbyte_1rw1r_32x512_8

read_liberty $kit/$corner.lib
read_liberty $kit/${sram}_TT_1p8V_25C.lib
read_db $::env(TAP_SPREAD_ODB)
read_spef $::env(TAP_SPREAD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TAP_SPREAD_SDC)
set_propagated_clock [all_clocks]

# Tap above a register
# The first clock_tap_ cell on the path back from the clock pin. The
# timestamp registers behind the test clock mux have none and are left out.
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return ""
}

proc tap_above {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 5} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match clock_tap_* [$driver getName]]} {
      return [$driver getName]
    }
    set input [clock_input $driver]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Arrivals by tap
set by_tap [dict create]
set unread 0
foreach pin [get_pins -hierarchical */CLK] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![string match *__*df* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    incr unread
    continue
  }
  set tap [tap_above $iterm]
  if {$tap ne ""} {
    dict lappend by_tap $tap $arrival
  }
}
if {$unread > 0 || [dict size $by_tap] == 0} {
  puts "clock_tap_spread: FAIL $unread register clock pins without an arrival, [dict size $by_tap] taps found"
  exit 1
}

# Spread between and within taps
set registers 0
set low  1e9
set high -1e9
set mean_low  1e9
set mean_high -1e9
set below 0.0
set above 0.0
dict for {tap values} $by_tap {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set mean_low  [expr {min($mean_low, $mean)}]
  set mean_high [expr {max($mean_high, $mean)}]
  foreach value $values {
    set low   [expr {min($low, $value)}]
    set high  [expr {max($high, $value)}]
    set below [expr {min($below, $value - $mean)}]
    set above [expr {max($above, $value - $mean)}]
    incr registers
  }
}
puts [format "clock_tap_spread: %s, %d registers under %d taps" $corner $registers [dict size $by_tap]]
puts [format "clock_tap_spread: arrival %.3f to %.3f ns, spread %.3f ns" $low $high [expr {$high - $low}]]
puts [format "clock_tap_spread: tap means %.3f to %.3f ns, %.3f ns apart" $mean_low $mean_high [expr {$mean_high - $mean_low}]]
puts [format "clock_tap_spread: within a tap %+.3f to %+.3f ns of its mean, %.3f ns with every tap mean equal" \
        $below $above [expr {$above - $below}]]
