# ---------------------------------------------------------------------------
# macros.tcl : places the ten SRAMs in three bands
# ---------------------------------------------------------------------------
# South band: the flow table, side by side, port 1 edges facing each other.
# Lower map row: stores 0 to 3 west to east, mirrored (MX) so that port 0
# faces north into the spine. Upper map row: stores 4 to 7 east to west,
# unmirrored, port 0 facing south into the spine. A north channel above the
# upper row holds the port 1 read capture.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ===========================================================================
# Find the macros
# ===========================================================================
set sram_master $::env(SRAM_NAME)
set stores {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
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
    utl::error FLW 910 "macros.tcl: SRAM $name matches no planned instance"
  }
}
if {![info exists flow_state] || ![info exists flow_param] || [dict size $stores] != 8} {
  utl::error FLW 911 "macros.tcl: expected u_flow_state, u_flow_param and eight map stores"
}

set master [$flow_state getMaster]
set macro_width  [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# ===========================================================================
# Band heights
# ===========================================================================
set north_channel 120.0
set spine         350.0
set band_gap      150.0
set flow_gap      150.0

# A macro's top edge sits 0.1 um below a multiple of the 6.9 um global
# routing cell, so that the macro fills the cell row that holds its top pins
# and the row above is wholly free. The global router blocks the upward
# edges of a row that a macro covers even in part, and gives each pin on a
# north edge one track up: a row that the macro covers only at its bottom is
# then a dead end for the cells placed in its free part. With the edge 1.2 um
# above the grid, 70 and 42 cells of those two rows overflowed by one (run
# r06); on the same placed database moved to 0.1 um below, global routing
# ended with none.
proc top_on_grid {top} {
  return [expr {floor(($top + 0.1) / 6.9) * 6.9 - 0.1}]
}

set upper_top    [top_on_grid [expr {$core_top - $north_channel}]]
set upper_bottom [expr {$upper_top - $macro_height}]
set lower_top    [top_on_grid [expr {$upper_bottom - $spine}]]
set lower_bottom [expr {$lower_top - $macro_height}]
# The band between the flow table and the lower map row carries the read
# data of the western stores to the emitter, so it is wider than the rest.
set flow_top     [top_on_grid [expr {$lower_bottom - $band_gap}]]
set flow_bottom  [expr {$flow_top - $macro_height}]

if {$flow_bottom - $core_bottom < 60.0} {
  utl::error FLW 912 [format "macros.tcl: south band left %.1f um below the flow table" \
                        [expr {$flow_bottom - $core_bottom}]]
}

# ===========================================================================
# Columns
# ===========================================================================
# Four macros a row with equal channels between them and at both core edges,
# since every edge of the macro carries pins.
set channel [expr {($core_right - $core_left - 4.0 * $macro_width) / 5.0}]
if {$channel < 60.0} {
  utl::error FLW 913 [format "macros.tcl: channels of %.1f um, 60 um needed" $channel]
}

proc on_site {x} {
  return [expr {round($x / 0.46) * 0.46}]
}

set columns {}
for {set column 0} {$column < 4} {incr column} {
  lappend columns [on_site [expr {$core_left + $channel + $column * ($macro_width + $channel)}]]
}

# ===========================================================================
# Placement
# ===========================================================================
proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

for {set index 0} {$index < 4} {incr index} {
  place_sram [dict get $stores $index] [lindex $columns $index] $lower_bottom MX
}
for {set index 4} {$index < 8} {incr index} {
  place_sram [dict get $stores $index] [lindex $columns [expr {7 - $index}]] $upper_bottom R0
}

# Flow state keeps its port 1 pins on its east edge; flow param is mirrored
# (MY) so that its port 1 pins face them across the token channel.
set flow_left [lindex $columns 0]
place_sram $flow_state $flow_left $flow_bottom R0
place_sram $flow_param [on_site [expr {$flow_left + $macro_width + $flow_gap}]] $flow_bottom MY

# ===========================================================================
# Soft blockages over the map-row channels
# ===========================================================================
# The placer would fill the channels between stores with logic, and routing
# then overflows at their mouths. A strip beside each macro edge stays open
# for the drivers of its side pins.
set driver_strip 15.0
foreach bottom [list $lower_bottom $upper_bottom] {
  set edges [list $core_left]
  foreach x $columns {
    lappend edges $x [expr {$x + $macro_width}]
  }
  lappend edges $core_right
  foreach {left right} $edges {
    set x1 [expr {round(($left + ($left == $core_left ? 0.0 : $driver_strip)) * $dbu)}]
    set x2 [expr {round(($right - ($right == $core_right ? 0.0 : $driver_strip)) * $dbu)}]
    set y1 [expr {round($bottom * $dbu)}]
    set y2 [expr {round(($bottom + $macro_height) * $dbu)}]
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
  }
}

foreach inst [concat $flow_state $flow_param [dict values $stores]] {
  set box [$inst getBBox]
  puts [format "macros.tcl: %-55s %-3s (%9.3f %9.3f) top %% 6.9 = %.3f" [$inst getName] [$inst getOrient] \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {fmod([$box yMax] / double($dbu), 6.9)}]]
}
