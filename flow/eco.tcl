# ---------------------------------------------------------------------------
# eco.tcl : slew, capacitance and hold repair on the routed block
# ---------------------------------------------------------------------------
# Reads the routed database with the sign-off extraction of both corners,
# repairs what that timing shows, and takes the wires off the nets whose
# pins changed. The result, with its global routes, is written for
# flow/eco_route.tcl.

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
source $::env(LAYER_PARASITICS_FILE)

# The SDC's port budgets follow the register nearest the mean clock
# arrival, which is chosen when the SDC is read, so the extraction comes
# first.
read_spef -corner slow $::env(ECO_PARASITICS)/ss_100C_1v60.spef
read_spef -corner fast $::env(ECO_PARASITICS)/ff_n40C_1v95.spef

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met2-met4

# Nets that the repair creates or changes get placement estimates, and the
# rest keep the extraction. Without a source, repair_design took new nets
# as bare wire-load models (EST-0027) and put a clkbuf_1 at the driver end
# of a 470 um wire (trial eco20).
est::set_parasitics_src placement

set ::eco_start [clock seconds]

proc minutes {} {
  return [format "%.1f min" [expr {([clock seconds] - $::eco_start) / 60.0}]]
}

proc report_figures {label} {
  puts [format "eco: %-26s setup %7.3f ns  hold %7.3f ns  %4d hold endpoints  slew %4d  cap %3d  (%s)" $label \
          [worst_slack -max] [worst_slack -min] [sta::endpoint_violation_count min] \
          [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [minutes]]
}

report_figures "before repair"
report_check_types -max_slew -max_capacitance -violators

# ===========================================================================
# State before repair
# ===========================================================================
# Each instance's master, place and orientation, and each net's pins, so
# that the changed nets can be found after legalisation.
remove_fillers

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc inst_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set inst_before [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set inst_before [$inst getName] [inst_state $inst]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# ===========================================================================
# Repair
# ===========================================================================
global_route -start_incremental

# Clock nets are left as the tree built them. A clkbuf_8 put at the middle
# of the sinks of each clock net over 0.75 ns (trial eco22) landed up to
# 430 um from its gate, between branches that run off in different
# directions. It made the gen_slice[13] record registers 1.0 ns later at ss
# on the flow's extraction, which the hold repair had not seen on its
# estimates. Their slew is the tree's to fix.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal
report_figures "after repair, estimated"

# ===========================================================================
# Legalisation
# ===========================================================================
# A resized cell keeps the LOCKED status of its old footprint, so the
# legaliser would leave a wider master overlapping its neighbours. The
# repair of trial r11, repeated on r10, left 40 overlaps (o221ai_2 over
# inv_1, buf_6 over taps, diodes and SRAM pin drivers), and r11's last
# router markers lay inside one of them. Resized cells are therefore freed,
# so that only new and resized cells move.
set resized 0
foreach inst $locked {
  if {[lindex [dict get $inst_before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
puts "eco: $resized resized cells free to move"

# A cell within a site of a tie cell breaks the tie cell's padding, and is
# freed as well. The clock balance legalises its stages without that
# padding, and in run r15 one stage abutted the tie cell
# gen_writer[2].u_map_writer/u_map_store/u_macro_27, which stopped the
# legaliser's check (DPL-0033).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set rows [dict create]
foreach inst $locked {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set site [expr {round(0.46 * [$block getDbUnitsPerMicron])}]
set crowded 0
foreach tie $locked {
  if {[[$tie getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
    continue
  }
  set tie_box [$tie getBBox]
  foreach inst [dict get $rows [$tie_box yMin]] {
    set box [$inst getBBox]
    if {$inst eq $tie || [$inst getPlacementStatus] ne "LOCKED"} {
      continue
    }
    if {[$box xMax] > [$tie_box xMin] - $site && [$box xMin] < [$tie_box xMax] + $site} {
      $inst setPlacementStatus PLACED
      incr crowded
    }
  }
}
puts "eco: $crowded cells beside tie cells free to move"

detailed_placement
check_placement -verbose

foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# ===========================================================================
# Wiring of the changed nets
# ===========================================================================
# A net loses its wires when it is new, when its pins changed, or when one
# of its cells is new, resized, moved or flipped. The rest keep theirs.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $inst_before $name] || [dict get $inst_before $name] ne [inst_state $inst]} {
    lappend moved $inst
  }
}

set changed [dict create]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}

proc unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

dict for {name net} $changed {
  unroute $net
}
puts "eco: [llength $moved] cells new, resized or moved; [dict size $changed] nets to route again"
global_route -end_incremental

write_db $::env(ECO_RESULTS)/eco_placed.odb
