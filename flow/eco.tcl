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

# ---------------------------------------------------------------------------
# Repeaters on long nets that repair_design leaves over the slew limit
# ---------------------------------------------------------------------------
# repair_design judges a net that it visits on its placement estimate, and
# keeps a net whose estimate is within the limit. In run r15 the net from
# the buf_8 wire22913 to the clkdlybuf4s25_1 fanout25102, about 500 um,
# stayed at 0.7516 ns at ss on the extraction through ECO rounds two to
# four, and the sign-off failed on it. Every load pin of a data net that
# the extraction still shows over its slew limit after repair_design gets a
# buf_4 halfway between the driver and those loads, which drives them. The
# pins are read from the violator report, and a line that does not parse
# stops the stage. Clock nets are left to the tree, as above.
proc parse_slew_violators {text} {
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      error "eco: unparsed line in the slew violator report: $line"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  return [parse_slew_violators [sta::redirect_string_end]]
}

set repeater_cell [lindex [get_lib_cells */sky130_fd_sc_hd__buf_4] 0]
set repeater_loads [dict create]
foreach name [slew_violators] {
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    error "eco: [llength $pin] pins named $name"
  }
  if {[get_property $pin direction] ne "input"} {
    puts "eco: $name is over the slew limit and is no load pin; left to repair_design"
    continue
  }
  if {[llength [get_property $pin clocks]]} {
    puts "eco: $name is over the slew limit on a clock net; left to the tree"
    continue
  }
  dict lappend repeater_loads [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
}
set repeaters 0
dict for {net_name loads} $repeater_loads {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "eco: net $net_name has no driver"
  }
  set sum_x 0
  set sum_y 0
  foreach pin $loads {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      error "eco: no location for [get_full_name $pin]"
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lassign [$driver getAvgXY] found drv_x drv_y
  if {!$found} {
    error "eco: no location for the driver of $net_name"
  }
  set count [llength $loads]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {($drv_x + $sum_x / $count) / 2.0 / $dbu}]
  set y [expr {($drv_y + $sum_y / $count) / 2.0 / $dbu}]
  incr repeaters
  set repeater [insert_buffer -buffer_cell $repeater_cell -net [get_nets $net_name] -load_pins $loads \
                  -location [list $x $y] -buffer_name eco_repeater -net_name eco_repeater_net]
  puts [format "eco: repeater %s on %s at (%.1f, %.1f) um for %d load pins: %s" [get_full_name $repeater] \
          $net_name $x $y $count [join [lmap pin $loads {get_full_name $pin}] " "]]
}
puts "eco: $repeaters repeaters on nets over the slew limit"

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
