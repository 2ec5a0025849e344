# ---------------------------------------------------------------------------
# place_check.tcl : placed design against its constraints and supplies
# ---------------------------------------------------------------------------
# Fails on an unconstrained endpoint, an SDC object query that matches
# nothing, an illegal macro, an illegal cell placement or an unconnected
# supply. Prints setup and hold slack at both corners.

set results $::env(RESULTS_DIR)
set kit     $::env(KIT_DIR)
set design  [expr {[info exists ::env(PLACE_CHECK_ODB)] ? $::env(PLACE_CHECK_ODB) : "$results/3_place.odb"}]
set sdc     [expr {[info exists ::env(PLACE_CHECK_SDC)] ? $::env(PLACE_CHECK_SDC) : "$::env(PROJECT_DIR)/constraints/appleby_maps_flow.sdc"}]
set sram    sky130_sram_2kbyte_1rw1r_32x512_8
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# ===========================================================================
# Design and views
# ===========================================================================
define_corners slow fast
read_liberty -corner slow $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $kit/${sram}_TT_1p8V_25C.lib
read_liberty -corner fast $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $kit/${sram}_TT_1p8V_25C.lib
read_db $design
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# ===========================================================================
# Constraints that match nothing
# ===========================================================================
# Every object query of the SDC must find something.
set unmatched {}
foreach command {get_ports get_pins get_cells get_clocks get_nets get_lib_cells} {
  rename $command ::unchecked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::unchecked_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
if {[catch {read_sdc $sdc} message]} { puts "read_sdc: $message"; puts $::errorInfo; exit 1 }
foreach command {get_ports get_pins get_cells get_clocks get_nets get_lib_cells} {
  rename $command {}
  rename ::unchecked_$command $command
}
foreach query $unmatched {
  fail "constraint matches nothing: $query"
}

# ===========================================================================
# Unconstrained endpoints
# ===========================================================================
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
puts $setup_report
foreach line [split $setup_report "\n"] {
  if {[regexp {(\d+) unconstrained endpoint} $line -> count] && $count > 0} {
    fail "$count unconstrained endpoints"
  }
  if {[regexp {(\d+) unclocked register} $line -> count] && $count > 0} {
    fail "$count unclocked registers"
  }
  if {[regexp {(\d+) register/latch pins with no clock} $line -> count] && $count > 0} {
    fail "$count register pins with no clock"
  }
  if {[regexp {combinational loop} $line]} {
    fail "combinational loop"
  }
}

# ===========================================================================
# Macros
# ===========================================================================
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set grid  [$tech getManufacturingGrid]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 10} {
  fail "expected 10 macros, found [llength $macros]"
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# ===========================================================================
# Standard cells
# ===========================================================================
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  fail "$unplaced instances unplaced"
}
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# ===========================================================================
# Supplies
# ===========================================================================
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  fail "$floating supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply $net: $message"
  }
}

# ===========================================================================
# Slack
# ===========================================================================
foreach corner {slow fast} {
  puts [format "place_check: %-4s setup WNS %8.3f TNS %10.3f, hold WNS %8.3f TNS %10.3f (ns)" $corner \
          [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
          [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# ===========================================================================
# SRAM input transition
# ===========================================================================
# Listed, not judged: the address and mask pins miss the view's 0.04 ns
# until their drivers are placed beside them. The select and write-enable
# pins, which have no limit of their own, are listed and counted with them.
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram"] \
                 -filter "direction == input && (name =~ addr* || name =~ wmask* || name =~ csb* || name =~ web*)"]
set slew_report [open $::env(REPORTS_DIR)/sram_pin_slew.rpt w]
set over_view 0
set over_design 0
set worst 0.0
foreach pin $sram_pins {
  set slew [get_property $pin slew_max]
  puts $slew_report [format "%-70s %6.3f" [get_full_name $pin] $slew]
  if {$slew > 0.04} { incr over_view }
  if {$slew > 0.75} { incr over_design }
  set worst [expr {max($worst, $slew)}]
}
close $slew_report
puts [format "place_check: SRAM input pins %d, over 0.04 ns %d, over 0.75 ns %d, worst %.3f ns" \
        [llength $sram_pins] $over_view $over_design $worst]

# Netlist for the cell check
write_verilog $::env(RESULTS_DIR)/3_place.v

set timing_report $::env(REPORTS_DIR)/place_timing_[file rootname [file tail $sdc]].rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end > $timing_report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $timing_report
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $timing_report
puts "place_check: worst paths in $timing_report"

if {$failures} {
  puts "place_check: $failures failures"
  exit 1
}
puts "place_check: PASS"
