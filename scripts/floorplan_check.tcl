# ---------------------------------------------------------------------------
# floorplan_check.tcl : placed design against floorplan and scan targets
# ---------------------------------------------------------------------------
# Run by openroad from the project root. RESULTS_DIR names the flow's
# results; FLOORPLAN_CHECK_ODB may name another placed database.

set results $::env(RESULTS_DIR)
set placed  [expr {[info exists ::env(FLOORPLAN_CHECK_ODB)] ? $::env(FLOORPLAN_CHECK_ODB) : "$results/3_place.odb"}]
set config  flow/config.mk
set sram    sky130_sram_2kbyte_1rw1r_32x512_8
set failures 0
set checks   0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc check {condition message} {
  global checks
  incr checks
  if {![uplevel 1 [list expr $condition]]} {
    fail $message
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ===========================================================================
# Settings from config.mk
# ===========================================================================
set settings [dict create]
set file [open $config]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file

foreach {name value} {MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4 CORE_UTILIZATION_TARGET 0.46 DIE_ASPECT_RATIO 1.6} {
  check {[dict exists $settings $name] && [dict get $settings $name] eq $value} \
    "config.mk: $name is [expr {[dict exists $settings $name] ? [dict get $settings $name] : {unset}}], not $value"
}

# ===========================================================================
# Synthesized area
# ===========================================================================
# Standard cells and macros of the synthesized netlist, from its statistics
set file [open $::env(REPORTS_DIR)/synth_stat.txt]
set statistics [read $file]
close $file
if {![regexp {Chip area for top module '[^']*': ([0-9.]+)} $statistics -> netlist_area]} {
  fail "no top-module area in synth_stat.txt"
  set netlist_area 0.0
}

# ===========================================================================
# Placed design
# ===========================================================================
read_db $placed
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width   [microns [$die dx]]
set die_height  [microns [$die dy]]
set core_left   [microns [$core xMin]]
set core_right  [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top    [microns [$core yMax]]
set core_area   [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# ===========================================================================
# Outline and utilization
# ===========================================================================
set ratio [expr {$die_width / $die_height}]
check {abs($ratio - 1.6) <= 0.01} [format "outline is %.3f:1, not 1.6:1" $ratio]

set utilization [expr {100.0 * $netlist_area / $core_area}]
check {abs($utilization - 46.0) <= 0.5} [format "utilization at floorplan is %.2f%%, not 46%%" $utilization]
puts [format "floorplan_check: die %.1f x %.1f um (%.3f:1), utilization at floorplan %.2f%%" \
        $die_width $die_height $ratio $utilization]

# ===========================================================================
# Macros
# ===========================================================================
set stores {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_flow_table[./]u_flow_state[./]u_macro$} $name]} {
    set flow_state $inst
  } elseif {[regexp {u_flow_table[./]u_flow_param[./]u_macro$} $name]} {
    set flow_param $inst
  } elseif {[regexp {gen_writer\\?\[(\d)\\?\][./]u_map_writer[./]u_map_store[./]u_macro$} $name -> index]} {
    dict set stores $index $inst
  } else {
    fail "SRAM $name matches no planned instance"
  }
}
check {[info exists flow_state] && [info exists flow_param] && [dict size $stores] == 8} \
  "the ten planned SRAM instances are not all present"

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

if {[info exists flow_state] && [info exists flow_param] && [dict size $stores] == 8} {
  # Orientation: lower row mirrored, upper row not, flow param mirrored in x
  for {set index 0} {$index < 8} {incr index} {
    set inst [dict get $stores $index]
    set wanted [expr {$index < 4 ? "MX" : "R0"}]
    check {[$inst getOrient] eq $wanted} "map store $index is [$inst getOrient], not $wanted"
  }
  check {[$flow_state getOrient] eq "R0"} "u_flow_state is [$flow_state getOrient], not R0"
  check {[$flow_param getOrient] eq "MY"} "u_flow_param is [$flow_param getOrient], not MY"

  # Rows: stores 0 to 3 west to east, 4 to 7 east to west above them, the
  # flow table below both, flow param east of flow state
  for {set index 0} {$index < 8} {incr index} {
    lassign [box_of [dict get $stores $index]] store_x($index) store_y($index)
  }
  foreach {first second} {0 1 1 2 2 3 7 6 6 5 5 4} {
    check {$store_x($first) < $store_x($second) && $store_y($first) == $store_y($second)} \
      "map stores $first and $second are out of row order"
  }
  check {$store_y(4) > $store_y(0)} "the upper map row is not above the lower row"
  lassign [box_of $flow_state] state_left state_bottom state_right state_top
  lassign [box_of $flow_param] param_left param_bottom param_right param_top
  check {$state_top < $store_y(0) && $param_top < $store_y(0)} "the flow table is not below the lower map row"
  check {$param_left > $state_right} "u_flow_param is not east of u_flow_state"

  # Keep-outs: 60 um between macros and from the core edge, or flush
  set macros [concat $flow_state $flow_param [dict values $stores]]
  foreach inst $macros {
    lassign [box_of $inst] left bottom right top
    foreach {edge gap} [list west [expr {$left - $core_left}] east [expr {$core_right - $right}] \
                             south [expr {$bottom - $core_bottom}] north [expr {$core_top - $top}]] {
      check {$gap < 0.01 || $gap >= 60.0} [format "%s is %.1f um from the core's %s edge" [$inst getName] $gap $edge]
    }
    set grid_offset [expr {fmod($top, 6.9)}]
    check {abs($grid_offset - 6.8) < 0.01} [format "%s top edge is %.3f um above the 6.9 um grid, not 0.1 um below it" [$inst getName] $grid_offset]
    foreach other $macros {
      if {$other eq $inst || [$other getName] < [$inst getName]} {
        continue
      }
      lassign [box_of $other] other_left other_bottom other_right other_top
      set dx [expr {max($other_left - $right, $left - $other_right, 0.0)}]
      set dy [expr {max($other_bottom - $top, $bottom - $other_top, 0.0)}]
      set gap [expr {max($dx, $dy)}]
      check {$gap >= 60.0} [format "%s and %s are %.1f um apart" [$inst getName] [$other getName] $gap]
    }
  }

  # Halo: no standard cell within 4 um of a macro
  set halo 3.99
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [box_of $inst] left bottom right top
    foreach macro $macros {
      lassign [box_of $macro] macro_left macro_bottom macro_right macro_top
      if {$left < $macro_right + $halo && $right > $macro_left - $halo
          && $bottom < $macro_top + $halo && $top > $macro_bottom - $halo} {
        incr intruders
      }
    }
  }
  check {$intruders == 0} "$intruders standard cells inside a macro halo"

  # Soft blockages over the map-row channels: five a row
  set soft 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      incr soft
    }
  }
  check {$soft >= 10} "$soft soft blockages, ten needed over the map-row channels"
}

# ===========================================================================
# Pins
# ===========================================================================
set middle [expr {$die_width / 2.0}]

proc pin_place {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                   [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

# A pin shape is 2 um deep and ends on the die boundary, so its centre lies
# 1 um inside the edge.
proc edge_of {x y} {
  global die_width die_height
  if {$y <= 1.5} { return south }
  if {$y >= $die_height - 1.5} { return north }
  if {$x <= 1.5} { return west }
  if {$x >= $die_width - 1.5} { return east }
  return inside
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set groups [list \
  request   south [concat req_valid [bus req_data 64] req_ready] \
  map       south [concat map_valid [bus map_data 64] [bus map_kind 2] map_last map_ready] \
  clock     south {core_clk core_rst_n} \
  timestamp west  [concat [bus ts_time 32] ts_build ts_clk ts_rst_n] \
  test      east  [concat test_mode scan_en [bus scan_in 8] [bus scan_out 8]]]

set layers {south met2 west met3 east met3}
foreach {group edge names} $groups {
  foreach name $names {
    set place [pin_place $name]
    if {![llength $place]} {
      fail "pin $name is missing or unplaced"
      continue
    }
    lassign $place x y layer
    check {[edge_of $x $y] eq $edge} "pin $name ($group) is on the [edge_of $x $y] edge, not $edge"
    check {$layer eq [dict get $layers $edge]} "pin $name is on $layer, not [dict get $layers $edge]"
    if {$group eq "request"} {
      check {$x < $middle} "request pin $name is not in the west half"
    } elseif {$group eq "map"} {
      check {$x > $middle} "MAP pin $name is not in the east half"
    } elseif {$group eq "clock"} {
      check {abs($x - $middle) < 100.0} "pin $name is not at the south centre"
    }
  }
}

# Stream pins in the node top's order, west to east
source flow/pin_order.tcl
foreach {stream names} [list request $::pin_order_request map $::pin_order_map] {
  set previous -1.0
  set previous_name ""
  foreach name $names {
    set place [pin_place $name]
    if {[llength $place]} {
      check {[lindex $place 0] > $previous} "$stream pin $name is not east of $previous_name"
      set previous [lindex $place 0]
      set previous_name $name
    }
  }
}

# ===========================================================================
# Routing layers
# ===========================================================================
set tech [ord::get_db_tech]
set top_level [[$tech findLayer met4] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] ni {POWER GROUND}} {
        check {[$layer getRoutingLevel] <= $top_level} "signal pin [$bterm getName] is on [$layer getName]"
      }
    }
  }
}
set grid_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      # Via stacks leave fill patches on the layers they cross; only rails,
      # straps and rings count.
      if {![$box isVia] && [$box getWireShapeType] in {STRIPE FOLLOWPIN RING}} {
        dict set grid_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
check {[lsort [dict keys $grid_layers]] eq {met1 met4 met5}} \
  "the power grid uses [lsort [dict keys $grid_layers]], not met1, met4 and met5"

# ===========================================================================
# Scan chains
# ===========================================================================
proc is_scan_flop {inst} {
  return [regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]
}

# SCD pins and ports that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

# Ports a net reaches back through buffers, clock gates and muxes
proc sources {net {depth 0}} {
  if {$net eq "NULL" || $depth > 40} {
    return {}
  }
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A A0 A1 CLK}} {
        lappend found {*}[sources [$input getNet] [expr {$depth + 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A synchroniser's first stage: D from a tie cell, or straight from the Q
# of a flop clocked from another clock port.
proc first_stage {inst} {
  set d [$inst findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL"} {
    return 0
  }
  set driver [driver_inst [$d getNet]]
  if {$driver eq ""} {
    return 0
  }
  if {[[$driver getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
    return 1
  }
  if {[is_scan_flop $driver]} {
    return [expr {[sources [[$driver findITerm CLK] getNet]] ne [sources [[$inst findITerm CLK] getNet]]}]
  }
  return 0
}

set all_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr all_flops
  }
}

set lengths {}
set visited [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "chain $chain: no scan_in\[$chain\] net"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  set ended 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain: after [expr {$last eq {} ? "scan_in" : [$last getName]}] the chain reaches [llength $loads] scan inputs or ports"
      break
    }
    set next [lindex $loads 0]
    if {$next eq "scan_out\[$chain\]"} {
      set ended 1
      break
    }
    if {[string match scan_out* $next] || [dict exists $visited [$next getName]]} {
      fail "chain $chain: runs into $next"
      break
    }
    dict set visited [$next getName] 1
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain: [$next getName] drives nothing"
      break
    }
  }
  if {$ended} {
    lappend lengths $length
    if {$last ne "" && [first_stage $last]} {
      fail "chain $chain ends on synchroniser first stage [$last getName]"
    }
  }
}

check {[llength $lengths] == 8} "[llength $lengths] complete scan chains, not 8"
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check {$spread <= 1} "scan chains differ by $spread flops: $lengths"
}
check {[dict size $visited] == $all_flops} "[dict size $visited] of $all_flops scan flops are in a chain"
puts "floorplan_check: scan chains $lengths, $all_flops scan flops"

# ===========================================================================
# Verdict
# ===========================================================================
if {$failures} {
  puts "floorplan_check: $failures of $checks checks failed"
  exit 1
}
puts "floorplan_check: PASS ($checks checks)"
