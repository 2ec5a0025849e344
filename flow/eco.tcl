# ---------------------------------------------------------------------------
# eco.tcl : slew, capacitance and hold repair on the routed block
# ---------------------------------------------------------------------------
# Reads the routed database with the sign-off extraction of both corners,
# repairs what that timing shows, and routes only what changed. Every cell
# already placed is locked, so that legalisation moves only new and resized
# cells. The result is written as the 6_1_fill stage of another results
# folder, where the flow's own report and GDS steps take over.

set kit  $::env(KIT_DIR)
set sram sky130_sram_2kbyte_1rw1r_32x512_8

# ===========================================================================
# Design and timing
# ===========================================================================
define_corners slow fast
read_liberty -corner slow $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $kit/${sram}_TT_1p8V_25C.lib
read_liberty -corner fast $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $kit/${sram}_TT_1p8V_25C.lib

read_db $::env(ECO_ODB)

# The flow's own list: the removed cells, and the probe cells, whose
# output pin is on met5
set handle [open $kit/dont_use.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells]} {
    set_dont_use $cells
  }
}
close $handle
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

read_spef -corner slow $::env(ECO_PARASITICS)/ss_100C_1v60.spef
read_spef -corner fast $::env(ECO_PARASITICS)/ff_n40C_1v95.spef

set block [ord::get_db_block]

puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# ===========================================================================
# State before repair
# ===========================================================================
# Each instance's master and place, and each net's pins, so that the nets
# whose wiring no longer fits can be found afterwards.
remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set pins_before [$net getName] [net_pins $net]
}

# ===========================================================================
# Repair
# ===========================================================================
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal
detailed_placement

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# ===========================================================================
# Wiring of the changed nets
# ===========================================================================
# A net keeps its wires only if its pins and their cells are as they were.
# The others lose them before the incremental global route, which would
# otherwise take their old wires for routes.
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set old [expr {[dict exists $before [$inst getName]] ? [dict get $before [$inst getName]] : ""}]
      if {$old ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco: $changed nets to route again"
global_route -end_incremental

set route_args [list -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rule again.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}

# ===========================================================================
# Fill and supplies
# ===========================================================================
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_RESULTS)/6_1_fill.odb
