# ---------------------------------------------------------------------------
# clock_tap_spread.tcl : core_clk spread between and within taps, no verdict
# ---------------------------------------------------------------------------
# The figures are for the run records. Nothing here is held to a limit.
set kit    $::env(KIT_DIR)
set corner $::env(TAP_SPREAD_CORNER)
set spef   $::env(TAP_SPREAD_SPEF)
set sram   sky130_sram_2kbyte_1rw1r_32x512_8

proc fail {message} {
  puts "clock_tap_spread: FAIL $message"
  exit 1
}

read_liberty $kit/$corner.lib
read_liberty $kit/${sram}_TT_1p8V_25C.lib
read_db $::env(TAP_SPREAD_ODB)
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(TAP_SPREAD_SDC)
set_propagated_clock [all_clocks]

# Extraction of another layout
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
  fail "no parasitic annotation report for $spef"
}
if {$unannotated > 500 || $partial > 0} {
  fail "$spef does not match the database: $unannotated drivers unannotated, $partial partly"
}

# ===========================================================================
# Leaf driver and tap above each pin
# ===========================================================================
# The pins are the clock check's: every register and SRAM clock pin that
# core_clk reaches. The leaf driver drives the pin's net, and the tap is
# the first clock_tap_ cell on the path back to the port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc tap_above {iterm} {
  set driver [driver_of [$iterm getNet]]
  while {$driver ne ""} {
    if {[string match clock_tap_* [$driver getName]]} {
      return $driver
    }
    set input ""
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
        set input $candidate
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return ""
    }
    set driver [driver_of [$input getNet]]
  }
  return ""
}

set by_tap  [dict create]
set by_leaf [dict create]
set arrivals {}
set no_tap {}
set pins 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    continue
  }
  incr pins
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    fail "no arrival at [get_full_name $pin]"
  }
  lappend arrivals $arrival
  set iterm [sta::sta_to_db_pin $pin]
  if {[$iterm getNet] eq "NULL"} {
    fail "[get_full_name $pin] is on no net"
  }
  set leaf [driver_of [$iterm getNet]]
  if {$leaf eq ""} {
    fail "the clock net of [get_full_name $pin] has no driver"
  }
  dict lappend by_leaf $leaf $arrival
  set tap [tap_above $iterm]
  if {$tap eq ""} {
    lappend no_tap [get_full_name $pin]
  } else {
    dict lappend by_tap $tap $arrival
  }
}
if {$pins == 0 || [dict size $by_tap] == 0} {
  fail "$pins core_clk clock pins, [dict size $by_tap] taps found"
}

# ===========================================================================
# Spread between and within taps
# ===========================================================================
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set under_taps [expr {$pins - [llength $no_tap]}]
puts [format "clock_tap_spread: %s, %d clock pins of the clock check: %d under %d taps, %d with no tap above" \
        $corner $pins $under_taps [dict size $by_tap] [llength $no_tap]]
foreach name $no_tap {
  puts "clock_tap_spread: no tap above $name"
}

set low  [tcl::mathfunc::min {*}$arrivals]
set high [tcl::mathfunc::max {*}$arrivals]
set overall [mean $arrivals]
set mean_low  1e9
set mean_high -1e9
set below 0.0
set above 0.0
dict for {tap values} $by_tap {
  set tap_mean [mean $values]
  set mean_low  [expr {min($mean_low, $tap_mean)}]
  set mean_high [expr {max($mean_high, $tap_mean)}]
  foreach value $values {
    set below [expr {min($below, $value - $tap_mean)}]
    set above [expr {max($above, $value - $tap_mean)}]
  }
}
puts [format "clock_tap_spread: arrival %.3f to %.3f ns, mean %.3f, spread %.3f ns" \
        $low $high $overall [expr {$high - $low}]]
puts [format "clock_tap_spread: tap means %.3f to %.3f ns, %.3f ns apart" $mean_low $mean_high [expr {$mean_high - $mean_low}]]
puts [format "clock_tap_spread: within a tap %+.3f to %+.3f ns of its mean, %.3f ns with every tap mean equal" \
        $below $above [expr {$above - $below}]]

# ===========================================================================
# Taps and leaf drivers furthest from the mean
# ===========================================================================
foreach {title groups} [list taps $by_tap "leaf drivers" $by_leaf] {
  set rows {}
  dict for {inst values} $groups {
    set deviation [expr {[mean $values] - $overall}]
    lappend rows [list [expr {abs($deviation)}] [string map {\\ ""} [$inst getName]] \
                    [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]] [llength $values] [mean $values] $deviation]
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  puts "clock_tap_spread: [llength [lrange $rows 0 9]] of [llength $rows] $title furthest from the mean of all pins (ns)"
  puts [format "clock_tap_spread:   %-60s %-10s %5s %7s %9s" name master pins mean deviation]
  foreach row [lrange $rows 0 9] {
    lassign $row distance name master count group_mean deviation
    puts [format "clock_tap_spread:   %-60s %-10s %5d %7.3f %+9.3f" $name $master $count $group_mean $deviation]
  }
}
