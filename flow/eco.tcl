# ---------------------------------------------------------------------------
# eco.tcl : slew, capacitance and hold repair on the routed block
# ---------------------------------------------------------------------------
# Reads the routed database with the sign-off extraction of both corners,
# repairs what that timing shows, and routes again only the nets whose pins
# changed. The result is written as the 6_1_fill stage of another results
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

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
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

# ===========================================================================
# Detailed routing
# ===========================================================================
# The router stops after ECO_ROUTE_ITERATIONS rounds. Nets named at a
# marker that is left then lose their wires and are routed again, up to
# ECO_ROUTE_PASSES times; a violation after the last pass stops the stage.
set route_report $::env(ECO_REPORTS)/eco_route_drc.rpt
set route_args [list -output_drc $route_report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1]

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  return $net
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $name]]
  }
  return $inst
}

# The router can stop with DRT-1231 on a pin of an untouched net whose old
# wiring leaves it no access point. That net loses its wires too, and the
# route starts again.
proc route_once {route_args} {
  for {set attempt 1} {$attempt <= 10} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return [detailed_route_num_drvs]
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin_name]} {
      error $message
    }
    set split [string last / $pin_name]
    set inst [find_inst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for $pin_name after: $message"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    puts "eco: no access point at $pin_name, routing [$net getName] again"
    unroute $net
  }
  error "eco: detailed routing stopped on pin access ten times"
}

proc marker_nets {report} {
  set nets [dict create]
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [find_net $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      } elseif {[regexp {^inst:(.+)$} $source -> name]} {
        set inst [find_inst $name]
        if {$inst ne "NULL"} {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
  }
  close $handle
  return $nets
}

proc route_clean {route_args route_report stage} {
  for {set pass 1} {$pass <= $::env(ECO_ROUTE_PASSES)} {incr pass} {
    set violations [route_once $route_args]
    puts "eco: $stage, pass $pass: $violations router violations ([minutes])"
    if {$violations == 0} {
      return
    }
    file copy -force $route_report $route_report-$stage-$pass
    if {$pass == $::env(ECO_ROUTE_PASSES)} {
      break
    }
    set nets [marker_nets $route_report]
    puts "eco: $stage, pass $pass: [dict size $nets] nets at the markers lose their wires"
    dict for {name net} $nets {
      unroute $net
    }
  }
  write_db $::env(ECO_RESULTS)/eco_route-failed.odb
  utl::error FLW 920 "eco: $violations router violations left after $stage ($route_report)"
}

route_clean $route_args $route_report route

# ===========================================================================
# Antennas
# ===========================================================================
# Rerouted long nets can break the antenna rule again, so repair and route
# again, a bounded number of times.
set rounds 0
while {[set antenna_nets [check_antennas]] > 0} {
  if {$rounds == $::env(ECO_ANTENNA_ROUNDS)} {
    write_db $::env(ECO_RESULTS)/eco_route-failed.odb
    utl::error FLW 921 "eco: $antenna_nets antenna violations left after $rounds repairs"
  }
  incr rounds
  repair_antennas
  route_clean $route_args $route_report antenna$rounds
}

# ===========================================================================
# Fill and supplies
# ===========================================================================
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_RESULTS)/6_1_fill.odb
