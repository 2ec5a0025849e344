# ---------------------------------------------------------------------------
# eco.tcl : slew, capacitance and hold repair on the routed block
# ---------------------------------------------------------------------------
# Reads the routed database with the sign-off extraction of both corners,
# repairs what that timing shows, and routes the block again on its updated
# guides. The result is written as the 6_1_fill stage of another results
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
set_routing_layers -signal met1-met4 -clock met2-met4

puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# ===========================================================================
# Locks
# ===========================================================================
# Placed cells are locked, so that legalisation moves only new and resized
# cells.
remove_fillers

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# ===========================================================================
# Repair
# ===========================================================================
global_route -start_incremental

# repair_design leaves clock nets alone. A clock net whose slew at ss is
# over 0.6 ns (antenna diodes and long wires behind a gate, run r10) gets a
# clkbuf_8 at the middle of its loads, which then drives them all.
set split_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set split_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    continue
  }
  set worst 0.0
  foreach iterm $loads {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin]} {
      set slew [get_property $pin slew_max_rise]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  if {$worst <= 0.6} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $loads]
  set buffer [odb::dbInst_create $block $split_master "eco_clock_split_$split_index"]
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block "eco_clock_split_${split_index}_clk"]
  $new_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $new_net
  puts [format "eco: clock net %s, %.2f ns at ss, split at %d loads" [$net getName] $worst $count]
  incr split_index
}
global_connect
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal
detailed_placement

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# ===========================================================================
# Wiring
# ===========================================================================
# Every signal net loses its wires and is routed again on its guides, which
# the incremental global route has brought up to date for the changed
# nets. Rerouting only the changed nets left about 6,000 shorts that the
# router did not clear in 47 rounds (trial on run r08).
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets to route again, all of them"
global_route -end_incremental

set route_args [list -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1]

# The router can stop with DRT-1231 on a pin of an untouched net whose old
# wiring leaves it no access point. That net loses its wires too, and the
# route starts again.
proc route_changed {route_args} {
  global block
  for {set attempt 1} {$attempt <= 10} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin_name]} {
      error $message
    }
    set split [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance for $pin_name after: $message"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    puts "eco: no access point at $pin_name, routing [$net getName] again"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  error "eco: detailed routing stopped on pin access ten times"
}

route_changed $route_args

# Rerouted long nets can break the antenna rule again.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  route_changed $route_args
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
