# ---------------------------------------------------------------------------
# pins.tcl : places every top-level pin by edge and interface
# ---------------------------------------------------------------------------
# Both streams sit on the south edge (requests in the west half, MAP stream
# in the east half, each in the node top's order of flow/pin_order.tcl),
# clock and reset between them, the timestamp on the west edge beside the
# synchroniser, test ports on the east.

source [file dirname $::env(HOOKS)]/pin_order.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# Names in bit order
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Spread pins evenly from one coordinate to another along an edge, each on
# a routing track of its layer. A pin is centred 1 um inside the edge, so
# that its 2 um shape ends exactly on the die boundary.
proc place_edge_pins {names edge from to} {
  upvar die_width die_width die_height die_height
  set count [llength $names]
  set step  [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    switch $edge {
      south {
        set x [expr {round(($along - 0.23) / 0.46) * 0.46 + 0.23}]
        place_pin -pin_name $name -layer met2 -location [list $x 1.0] -pin_size {0.28 2.0}
      }
      west {
        set y [expr {round(($along - 0.34) / 0.68) * 0.68 + 0.34}]
        place_pin -pin_name $name -layer met3 -location [list 1.0 $y] -pin_size {2.0 0.30}
      }
      east {
        set y [expr {round(($along - 0.34) / 0.68) * 0.68 + 0.34}]
        place_pin -pin_name $name -layer met3 -location [list [expr {$die_width - 1.0}] $y] -pin_size {2.0 0.30}
      }
    }
    incr index
  }
}

# ===========================================================================
# South edge
# ===========================================================================
set middle [expr {($core_left + $core_right) / 2.0}]

place_edge_pins $::pin_order_request south [expr {$core_left + 40.0}] [expr {$middle - 60.0}]

place_edge_pins {core_rst_n core_clk} south [expr {$middle - 10.0}] [expr {$middle + 10.0}]

place_edge_pins $::pin_order_map south [expr {$middle + 60.0}] [expr {$core_right - 40.0}]

# ===========================================================================
# West edge
# ===========================================================================
# The timestamp group sits low on the west edge, by the south-west corner,
# with its clock and reset in the middle of the bus.
set timestamp [concat [bus_bits ts_time 16] ts_rst_n ts_clk ts_build [lrange [bus_bits ts_time 32] 16 end]]
place_edge_pins $timestamp west [expr {$core_bottom + 40.0}] [expr {$core_bottom + 400.0}]

# ===========================================================================
# East edge
# ===========================================================================
# Chain k is stitched in the k-th horizontal stripe from the bottom, so its
# scan_in and scan_out pins sit in that stripe.
set stripe [expr {($core_top - $core_bottom) / 8.0}]
for {set chain 0} {$chain < 8} {incr chain} {
  set centre [expr {$core_bottom + ($chain + 0.5) * $stripe}]
  place_edge_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] east \
    [expr {$centre - 10.0}] [expr {$centre + 10.0}]
}
set centre [expr {($core_bottom + $core_top) / 2.0}]
place_edge_pins {test_mode scan_en} east [expr {$centre - 10.0}] [expr {$centre + 10.0}]

# ===========================================================================
# Every pin placed
# ===========================================================================
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 903 "pins.tcl: pins left unplaced: $missing"
}
