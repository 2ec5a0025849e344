# ---------------------------------------------------------------------------
# clock_balance.tcl : one core_clk balance round on the routed block
# ---------------------------------------------------------------------------
# Times the routed block at ss on the sign-off extraction, has
# flow/clock_balance_plan.py choose delay stages in front of spine splits,
# taps and leaf drivers, places them, and takes the wires off the clock
# nets that changed. The result, with its global routes, is written for
# flow/eco_route.tcl. A block already within the goal is left as it is.

set kit     $::env(KIT_DIR)
set sram    sky130_sram_2kbyte_1rw1r_32x512_8
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set goal    $::env(BALANCE_GOAL)

read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/${sram}_TT_1p8V_25C.lib
read_db $::env(ECO_ODB)
read_spef $::env(ECO_PARASITICS)/ss_100C_1v60.spef

set ::clock_tree_built 1
read_sdc $::env(BALANCE_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# An extraction of another layout leaves most drivers unannotated.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated} $annotation -> partial] ||
    $unannotated > 500 || $partial > 0} {
  utl::error FLW 930 "clock_balance: the extraction does not match $::env(ECO_ODB)"
}

# ===========================================================================
# Register and SRAM clock pins
# ===========================================================================
# The pins and arrivals of the project's clock check: every clock pin that
# core_clk reaches in func mode, late rising arrival at ss.
proc arrival {pin edge} {
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value]} {
    utl::error FLW 931 "clock_balance: no $edge arrival at [get_full_name $pin]"
  }
  return $value
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    continue
  }
  set driver [driver_of [[sta::sta_to_db_pin $pin] getNet]]
  if {$driver eq ""} {
    utl::error FLW 932 "clock_balance: [get_full_name $pin] has no driver"
  }
  lappend sinks [list [get_full_name $pin] [$driver getInst] [arrival $pin rise]]
}

# ===========================================================================
# Tree above the pins
# ===========================================================================
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  utl::error FLW 933 "clock_balance: [$inst getName] has no clock input"
}

proc role_of {name} {
  if {[string match clock_split_* $name]} {
    return split
  }
  if {[string match clock_tap_* $name]} {
    return tap
  }
  return other
}

set nodes [dict create]
set arrivals {}
foreach sink $sinks {
  lassign $sink pin inst value
  lappend arrivals $value
  while {$inst ne "" && ![dict exists $nodes [$inst getName]]} {
    set input  [clock_input $inst]
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set name     [$inst getName]
    set in_pin   [get_pins $name/[[$input getMTerm] getName]]
    set out_pin  [get_pins $name/[[$output getMTerm] getName]]
    set parent   [driver_of [$input getNet]]
    set above    [expr {$parent eq "" ? "" : [$parent getInst]}]
    lassign [$inst getLocation] x y
    dict set nodes $name [list $name [[$inst getMaster] getName] [[$input getMTerm] getName] \
      [expr {$above eq "" ? "" : [$above getName]}] [role_of $name] \
      [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] \
      [arrival $in_pin rise] [arrival $in_pin fall] [arrival $out_pin rise] [arrival $out_pin fall] \
      [get_property $in_pin slew_max_rise] [get_property $in_pin slew_max_fall] \
      [string match clock_balance_* $name]]
    set inst $above
  }
}

set low  [tcl::mathfunc::min {*}$arrivals]
set high [tcl::mathfunc::max {*}$arrivals]
set spread [expr {$high - $low}]
puts [format "clock_balance: %d clock pins, arrival %.3f to %.3f ns at ss, spread %.3f ns, goal %.3f ns" \
        [llength $sinks] $low $high $spread $goal]
set handle [open $reports/balance_spread.txt w]
puts $handle [format "%.4f" $spread]
close $handle
if {$spread <= $goal} {
  puts "clock_balance: within the goal, no change"
  close [open $results/balanced w]
  exit 0
}
if {$::env(BALANCE_MEASURE_ONLY)} {
  exit 0
}

set handle [open $reports/balance_sinks.tsv w]
puts $handle "pin\tleaf\tarrival"
foreach sink $sinks {
  lassign $sink pin inst value
  puts $handle "$pin\t[$inst getName]\t$value"
}
close $handle
set handle [open $reports/balance_nodes.tsv w]
puts $handle "inst\tmaster\tin_pin\tparent\trole\tx\ty\tin_rise\tin_fall\tout_rise\tout_fall\tslew_rise\tslew_fall\tbalance"
dict for {name fields} $nodes {
  puts $handle [join $fields "\t"]
}
close $handle

# ===========================================================================
# Plan
# ===========================================================================
set plan $reports/balance_plan.tsv
set planner [list $::env(PYTHON) $::env(PROJECT_DIR)/flow/clock_balance_plan.py \
  --liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib --nodes $reports/balance_nodes.tsv \
  --sinks $reports/balance_sinks.tsv --plan $plan --latest $::env(BALANCE_LATEST) --latest-file $reports/balance_latest.txt]
if {[catch {exec {*}$planner} message]} {
  utl::error FLW 934 "clock_balance: the planner failed: $message"
}
puts $message

set handle [open $plan]
set lines [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $lines] == 0 || [lindex $lines 0] eq ""} {
  utl::error FLW 935 "clock_balance: spread $spread ns is over the goal and the planner found no stage to add"
}

# ===========================================================================
# Stages
# ===========================================================================
remove_fillers

set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {8 * $dbu}]
    lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                              [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

# A point inside the core and off the macros and their margins
proc free_point {x y} {
  global macro_boxes core dbu
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  set x [expr {max([$core xMin], min([$core xMax] - 20 * $dbu, $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - 3 * $dbu, $y))}]
  return [list [expr {round($x)}] [expr {round($y)}]]
}

# Existing cells keep their places.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set_routing_layers -signal met1-met4 -clock met2-met4
global_route -start_incremental

# Stages sit beside their node. Placed toward the parent to drive wire
# of their own, they took that wire off the parent's net, and the first
# trial round measured 0.06 to 0.18 ns less delay than it planned.
set changed [dict create]
set stage_index 0
set count 0
set removed 0
foreach line $lines {
  lassign [split $line "\t"] name pin delay stages chain
  set inst  [$block findInst $name]
  set input [$inst findITerm $pin]
  set net   [$input getNet]
  dict set changed [$net getName] $net

  # Stages of an earlier round that the plan replaces
  if {$chain ne ""} {
    $input disconnect
    set net [[[$block findInst [lindex $chain 0]] findITerm A] getNet]
    foreach stage_name $chain {
      set stage [$block findInst $stage_name]
      set output [[$stage findITerm X] getNet]
      dict unset changed [$output getName]
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $output
      incr removed
    }
    $input connect $net
    dict set changed [$net getName] $net
  }
  if {$stages eq ""} {
    continue
  }

  lassign [free_point {*}[$inst getLocation]] x y
  $input disconnect
  foreach stage $stages {
    set master $stage
    while {[$block findInst "clock_balance_$stage_index"] ne "NULL"} {
      incr stage_index
    }
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clock_balance_$stage_index"]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "clock_balance_${stage_index}_clk"]
    $net setSigType CLOCK
    [$cell findITerm X] connect $net
    dict set changed [$net getName] $net
    incr stage_index
    incr count
  }
  $input connect $net
}
puts "clock_balance: [llength $lines] nodes get $count stages, $removed stages of earlier rounds removed"

detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "clock_balance: [dict size $changed] clock nets to route again"
global_route -end_incremental

write_db $results/eco_placed.odb
