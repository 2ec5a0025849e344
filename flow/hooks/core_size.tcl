# ---------------------------------------------------------------------------
# core_size.tcl : die and core from the synthesized netlist
# ---------------------------------------------------------------------------
# Utilization is the standard-cell area of the synthesized netlist plus the
# macro area, over the core area. The die is 1.6 wide to 1 tall.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ===========================================================================
# Netlist area
# ===========================================================================
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ===========================================================================
# Core and die
# ===========================================================================
set utilization $::env(CORE_UTILIZATION_TARGET)
set ratio       $::env(DIE_ASPECT_RATIO)
set core_area   [expr {($cell_area + $macro_area) / $utilization}]

# Margins sit on the site grid (0.46 um) and the row grid (2.72 um).
set site_width  0.46
set row_height  2.72
set margin_x [expr {ceil($::env(CORE_MARGIN_UM) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN_UM) / $row_height) * $row_height}]

# Solve (ratio * H - 2 mx) * (H - 2 my) = core area for the die height H.
set a $ratio
set b [expr {-(2.0 * $margin_x + 2.0 * $ratio * $margin_y)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set core_width  [expr {round(($ratio * $die_height - 2.0 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2.0 * $margin_y) / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2.0 * $margin_x}]
set die_height  [expr {$core_height + 2.0 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                        [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "core_size: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "core_size: core %.2f x %.2f um, die %.2f x %.2f um (%.3f:1)" \
        $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "core_size: utilization %.2f%%" \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
