# ---------------------------------------------------------------------------
# clock_tree.tcl : core_clk tree built level by level by location
# ---------------------------------------------------------------------------
# Every core_clk register hangs on a leaf: a leaf buffer, or a clock gate
# that drives its registers directly. Each SRAM clock pin gets a buffer of
# its own beside it. A gate with more registers takes leaf buffers of its
# own and joins the tree at the level that its subtree needs. Each tree
# level clusters the pins below it by recursive bisection, inside one
# floorplan region until every region is down to one entry, and places a
# clock buffer at the centre of each cluster. The tree is then timed, and
# early branches are delayed by clkbuf_2 stages until the arrivals meet.
# The stock builder strung delay buffers onto a binary tree to balance the
# gates, which gave 7.5 ns of insertion and 4.4 ns of spread at ss.

# The flow sources hooks inside a procedure, so what the procedures below
# share is declared global.
global repeat_um repeat_index block db dbu buffer_models macro_boxes core_x0 core_y0 core_x1 core_y1 \
  site_width row_height wire_cap_per_um arrivals ranges children pad_master pad_index macro_rows

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Loads in pF. Wire at the clock layer's 0.215 fF/um, with a tenth for detours.
set wire_cap_per_um 0.000236

# Each cluster gets the clock buffer whose delay at its load comes nearest
# the stage target, so that light clusters are not early. Delay is taken as
# a + b * load from the ss Liberty tables at a 0.3 ns input slew.
set buffer_models {
  sky130_fd_sc_hd__clkbuf_8 0.306 1.87
  sky130_fd_sc_hd__clkbuf_4 0.323 3.22
  sky130_fd_sc_hd__clkbuf_2 0.258 5.69
}

# A register clock pin may see at most 150 ps of slew at tt, about 270 ps
# at ss. That caps a leaf buffer at 0.09 pF (0.47 ns) and a gate that
# drives its registers directly at 0.05 pF (0.54 ns). Leaves take the
# fastest buffer too (target 0): smaller ones hit the stage delay but broke
# the slew limit at tt, and the balance below evens out their delay. Tree stages take up
# to 0.30 pF (0.87 ns) on the fastest buffer (target 0), since across this
# die fewer and slower stages give less insertion than a binary tree of
# light ones.
set leaf_cap_limit  0.090
set leaf_target     0.0
set gate_cap_limit  0.050
set gate_tree_limit 0.160
set tree_cap_limit  0.300
set tree_target     0.0

# ===========================================================================
# Placement helpers
# ===========================================================================
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set site_width [expr {round(0.46 * $dbu)}]
set row_height [expr {round(2.72 * $dbu)}]

# Macro outlines with a margin, so that no buffer is dropped onto a macro
# that the legaliser cannot move it off.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {6 * $dbu}]
    lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                              [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

# Macro rows, each {bottom top {left right} ...}, for the regions below
set macro_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set placed 0
  for {set index 0} {$index < [llength $macro_rows]} {incr index} {
    lassign [lindex $macro_rows $index] bottom top spans
    if {[$box yMin] < $top && [$box yMax] > $bottom} {
      lappend spans [list [$box xMin] [$box xMax]]
      lset macro_rows $index [list [expr {min($bottom, [$box yMin])}] [expr {max($top, [$box yMax])}] $spans]
      set placed 1
    }
  }
  if {!$placed} {
    lappend macro_rows [list [$box yMin] [$box yMax] [list [list [$box xMin] [$box xMax]]]]
  }
}
set macro_rows [lsort -integer -index 0 $macro_rows]

# The free area between macros falls into regions: the bands between macro
# rows, and inside a row the channels between its macros. Tree clusters stay
# inside one region until each region has a single entry, so that no tree
# net below the top levels has to find its way round a macro.
proc region_of {x y} {
  global macro_rows
  set band 0
  foreach row $macro_rows {
    lassign $row bottom top spans
    if {$y >= $bottom && $y <= $top} {
      set column 0
      foreach span $spans {
        if {[lindex $span 1] <= $x} {
          incr column
        }
      }
      return "row${band}_$column"
    }
    if {$y > $top} {
      incr band
    }
  }
  return "band$band"
}

# Clusters for one tree level: by region first, then by load
proc cluster_level {entries limit} {
  set groups [dict create]
  foreach entry $entries {
    dict lappend groups [region_of [lindex $entry 0] [lindex $entry 1]] $entry
  }
  set largest 0
  dict for {region group} $groups {
    set largest [expr {max($largest, [llength $group])}]
  }
  if {$largest <= 1} {
    return [list [bisect $entries $limit 4] {}]
  }
  set clusters {}
  set carried {}
  dict for {region group} $groups {
    if {[llength $group] == 1} {
      lappend carried {*}$group
    } else {
      lappend clusters {*}[bisect $group $limit 4]
    }
  }
  return [list $clusters $carried]
}

proc legal_point {x y} {
  global macro_boxes core_x0 core_y0 core_x1 core_y1 site_width row_height
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      # Push the point out through the nearest macro edge.
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
      if {$x == $x0} { set x [expr {$x - 10 * $site_width}] }
      if {$y == $y0} { set y [expr {$y - 2 * $row_height}] }
    }
  }
  set x [expr {max($core_x0, min($core_x1 - 20 * $site_width, $x))}]
  set y [expr {max($core_y0, min($core_y1 - $row_height, $y))}]
  set x [expr {$core_x0 + round(($x - $core_x0) / double($site_width)) * $site_width}]
  set y [expr {$core_y0 + round(($y - $core_y0) / double($row_height)) * $row_height}]
  return [list $x $y]
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_cap {iterm} {
  set master [[$iterm getInst] getMaster]
  set pins [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
  if {[llength $pins] == 0} {
    return 0.002
  }
  return [get_property [lindex $pins 0] capacitance]
}

# The clock buffer whose delay at this load is nearest the stage target
proc buffer_for_load {load target} {
  global buffer_models db
  set best ""
  foreach {name a b} $buffer_models {
    set error [expr {abs($a + $b * $load - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $name
      set best_error $error
    }
  }
  return [$db findMaster $best]
}

# A clock buffer at a point, its output on a new clock net
proc place_buffer {name point {load 1.0} {target 1.0}} {
  global block
  lassign [legal_point {*}$point] x y
  set inst [odb::dbInst_create $block [buffer_for_load $load $target] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

# ===========================================================================
# Clustering
# ===========================================================================
# An entry is {x y cap iterm}. A cluster's load is its pins and a wire
# estimate from its bounding box (half perimeter, plus a term for the
# branches that the pin count adds).
proc cluster_load {entries} {
  global wire_cap_per_um dbu
  set xs {}; set ys {}; set cap 0.0
  foreach entry $entries {
    lappend xs [lindex $entry 0]
    lappend ys [lindex $entry 1]
    set cap [expr {$cap + [lindex $entry 2]}]
  }
  set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set count  [llength $entries]
  set wire [expr {$width + $height + 0.5 * sqrt(max(0, $count - 2) * $width * $height)}]
  return [expr {$cap + $wire * $wire_cap_per_um}]
}

proc cluster_centre {entries} {
  set xs {}; set ys {}
  foreach entry $entries {
    lappend xs [lindex $entry 0]
    lappend ys [lindex $entry 1]
  }
  return [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
               [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]]
}

# Split along the longer side at the median until each part is within the
# limit. Two entries are never split, so every level at least halves.
proc bisect {entries limit {minimum 3}} {
  if {[llength $entries] < $minimum || [cluster_load $entries] <= $limit} {
    return [list $entries]
  }
  set xs {}; set ys {}
  foreach entry $entries {
    lappend xs [lindex $entry 0]
    lappend ys [lindex $entry 1]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $minimum] \
                 [bisect [lrange $sorted $half end] $limit $minimum]]
}

# A branch longer than 350 um gets clkbuf_8 repeaters along its straight
# line. The load estimate of a cluster undercounts a few far-apart entries,
# whose nets reached 1.4 ns of slew at ss without them.
set repeat_um    350.0
set repeat_index 0

proc connect_branch {iterm net from} {
  global repeat_um repeat_index dbu
  lassign [iterm_point $iterm] x y
  lassign $from x0 y0
  set length [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
  set count [expr {int(ceil($length / $repeat_um)) - 1}]
  for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {$step / double($count + 1)}]
    set point [list [expr {round($x0 + ($x - $x0) * $fraction)}] [expr {round($y0 + ($y - $y0) * $fraction)}]]
    set repeater [place_buffer "clock_repeat_$repeat_index" $point]
    incr repeat_index
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm X] getNet]
  }
  $iterm connect $net
}

# Drives each cluster from a new buffer at its centre, and returns the
# buffers' inputs as the entries of the next level.
proc drive_clusters {clusters prefix target} {
  set next {}
  set index 0
  foreach cluster $clusters {
    set buffer [place_buffer "${prefix}_$index" [cluster_centre $cluster] [cluster_load $cluster] $target]
    set net [[$buffer findITerm X] getNet]
    set from [iterm_point [$buffer findITerm X]]
    foreach entry $cluster {
      connect_branch [lindex $entry 3] $net $from
    }
    set input [$buffer findITerm A]
    lassign [iterm_point $input] x y
    lappend next [list $x $y [pin_cap $input] $input]
    incr index
  }
  return $next
}

proc entries_of {iterms} {
  set entries {}
  foreach iterm $iterms {
    lassign [iterm_point $iterm] x y
    lappend entries [list $x $y [pin_cap $iterm] $iterm]
  }
  return $entries
}

# ===========================================================================
# Sinks of core_clk
# ===========================================================================
set root_net [$block findNet core_clk]
set flops {}
set direct_gates {}
set wide_gates {}
set sram_pins {}
set muxes {}
foreach iterm [$root_net getITerms] {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin    [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins $iterm
  } elseif {[regexp {__sdlclkp_} $master] && $pin eq "CLK"} {
    set registers {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend registers $load
      }
    }
    if {[cluster_load [entries_of [concat $registers [list $iterm]]]] <= $gate_cap_limit} {
      lappend direct_gates $iterm
    } else {
      lappend wide_gates $iterm
    }
  } elseif {[regexp {__s?e?df} $master] && $pin eq "CLK"} {
    lappend flops $iterm
  } elseif {[regexp {__mux2_} $master]} {
    lappend muxes $iterm
  } else {
    utl::error FLW 940 "clock_tree: unexpected core_clk sink [$inst getName]/$pin ($master)"
  }
}
foreach iterm [$root_net getITerms] {
  $iterm disconnect
}
puts [format "clock_tree: %d registers, %d gates driving directly, %d gates with leaf buffers, %d SRAM clock pins, %d muxes" \
        [llength $flops] [llength $direct_gates] [llength $wide_gates] [llength $sram_pins] [llength $muxes]]

# ===========================================================================
# Leaf level
# ===========================================================================
# Entries are kept by depth, the number of stages below their pin.
set by_depth [dict create]
dict set by_depth 1 [drive_clusters [bisect [entries_of $flops] $leaf_cap_limit 2] clock_leaf $leaf_target]

# A wide gate gets leaf buffers, and tree stages above them until its own
# load is within 0.16 pF (0.90 ns). It then joins the level of that depth.
# The test clock mux is treated as a wide gate.
set gate_index 0
foreach iterm [concat $wide_gates $muxes] {
  set gate [$iterm getInst]
  set output [$gate findITerm GCLK]
  if {$output eq "NULL"} {
    set output [$gate findITerm X]
  }
  set gated_net [$output getNet]
  set registers {}
  foreach load [$gated_net getITerms] {
    if {[$load isInputSignal]} {
      lappend registers $load
    }
  }
  foreach load $registers {
    $load disconnect
  }
  set entries [drive_clusters [bisect [entries_of $registers] $leaf_cap_limit 2] clock_gate_${gate_index}_1 $leaf_target]
  set depth 2
  while {[llength $entries] > 3 && [cluster_load [concat $entries [entries_of [list $iterm]]]] > $gate_tree_limit} {
    set entries [drive_clusters [bisect $entries $tree_cap_limit 4] clock_gate_${gate_index}_$depth $tree_target]
    incr depth
  }
  # The gate moves to the middle of what it drives.
  lassign [legal_point {*}[cluster_centre $entries]] x y
  $gate setLocation $x $y
  foreach entry $entries {
    connect_branch [lindex $entry 3] $gated_net [list $x $y]
  }
  dict lappend by_depth $depth {*}[entries_of [list $iterm]]
  incr gate_index
}

# Direct gates drive their registers themselves.
dict lappend by_depth 1 {*}[entries_of $direct_gates]

# Each SRAM clock pin gets a buffer of its own right beside it.
set sram_index 0
foreach iterm $sram_pins {
  set pin_box [$iterm getBBox]
  set pin_point [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set buffer [place_buffer "clock_sram_$sram_index" $pin_point [pin_cap $iterm] $leaf_target]
  $iterm connect [[$buffer findITerm X] getNet]
  dict lappend by_depth 1 {*}[entries_of [list [$buffer findITerm A]]]
  incr sram_index
}

# ===========================================================================
# Upper levels
# ===========================================================================
set deepest [tcl::mathfunc::max {*}[dict keys $by_depth]]
set level 1
set entries [dict get $by_depth 1]
# An entry alone in its region goes up a level without a buffer; the
# balance below makes up the stage.
while {[llength $entries] > 1 || $level < $deepest} {
  incr level
  lassign [cluster_level $entries $tree_cap_limit] clusters carried
  set entries [concat [drive_clusters $clusters clock_tree_$level $tree_target] $carried]
  if {[dict exists $by_depth $level]} {
    lappend entries {*}[dict get $by_depth $level]
  }
}

# ===========================================================================
# Root
# ===========================================================================
# The top buffer is driven from the pin through repeaters no more than
# 700 um apart, a path that every sink shares.
set top_input [lindex $entries 0 3]
set pin_box [[lindex [$root_net getBTerms] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
lassign [iterm_point $top_input] top_x top_y
set span [expr {(abs($top_x - $pin_x) + abs($top_y - $pin_y)) / double($dbu)}]
set stages [expr {max(1, int(ceil($span / 700.0)))}]
set driven $top_input
for {set stage $stages} {$stage >= 1} {incr stage -1} {
  set fraction [expr {($stage - 1) / double($stages)}]
  set buffer [place_buffer "clock_root_$stage" \
                [list [expr {round($pin_x + ($top_x - $pin_x) * $fraction)}] \
                      [expr {round($pin_y + ($top_y - $pin_y) * $fraction)}]]]
  $driven connect [[$buffer findITerm X] getNet]
  set driven [$buffer findITerm A]
}
$driven connect $root_net

# ===========================================================================
# ts_clk
# ===========================================================================
# ts_clk reaches only the test clock mux. A buffer at its pin drives it.
set ts_net [$block findNet ts_clk]
set ts_loads {}
foreach iterm [$ts_net getITerms] {
  lappend ts_loads $iterm
}
set ts_box [[lindex [$ts_net getBTerms] 0] getBBox]
set buffer [place_buffer clock_ts_root [list [$ts_box xMax] [expr {([$ts_box yMin] + [$ts_box yMax]) / 2}]]]
foreach iterm $ts_loads {
  $iterm disconnect
  $iterm connect [[$buffer findITerm X] getNet]
}
[$buffer findITerm A] connect $ts_net

puts [format "clock_tree: %d levels above the registers, %d root stages over %.0f um" \
        $level $stages $span]

# ===========================================================================
# Skew balance
# ===========================================================================
# The stages differ in load, and the gates in drive, so the tree is timed
# at ss, and every branch whose registers are early against its siblings
# (by the middle of their arrival range) gets clkbuf_2 stages in front of
# it. Eight passes, since a stage's delay is only estimated at first and
# a branch is judged by the middle of its range.
set pad_master [$db findMaster sky130_fd_sc_hd__clkbuf_2]
set pad_delay  0.28
set pad_index  0

proc tree_driver {inst} {
  return [regexp {__(clkbuf|sdlclkp|mux2)_} [[$inst getMaster] getName]]
}

proc driver_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_input {inst} {
  foreach name {A CLK A1} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Arrival at ss of every clock pin in the tree, by instance and pin name
proc clock_arrivals {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk0] \
                      [get_pins -hierarchical */clk1] [get_pins clock_*/A] [get_pins -hierarchical */A1]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict set arrivals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $arrival
  }
  return $arrivals
}

# Earliest and latest register arrival below each driver, and its driver
# children
proc range_below {inst} {
  global arrivals ranges children
  set output [driver_output $inst]
  set early 1e9
  set late  0.0
  set kids {}
  foreach load [[$output getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set load_inst [$load getInst]
    if {[tree_driver $load_inst] && $load eq [driver_input $load_inst]} {
      lassign [range_below $load_inst] first last
      lappend kids $load_inst
    } else {
      set key "[$load_inst getName]/[[$load getMTerm] getName]"
      if {![dict exists $arrivals $key]} {
        continue
      }
      set first [dict get $arrivals $key]
      set last $first
    }
    set early [expr {min($early, $first)}]
    set late  [expr {max($late, $last)}]
  }
  dict set ranges [$inst getName] [list $early $late]
  dict set children [$inst getName] $kids
  return [list $early $late]
}

proc middle {name} {
  global ranges
  lassign [dict get $ranges $name] early late
  return [expr {($early + $late) / 2.0}]
}

proc pad_input {inst count} {
  global block pad_master pad_index
  set input [driver_input $inst]
  set net [$input getNet]
  lassign [$inst getLocation] x y
  $input disconnect
  for {set stage 0} {$stage < $count} {incr stage} {
    set pad [odb::dbInst_create $block $pad_master "clock_pad_$pad_index"]
    lassign [legal_point $x $y] px py
    $pad setLocation $px $py
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $net
    set net [odb::dbNet_create $block "clock_pad_${pad_index}_clk"]
    $net setSigType CLOCK
    [$pad findITerm X] connect $net
    incr pad_index
  }
  $input connect $net
}

set root_inst [[lindex [$root_net getITerms] 0] getInst]
for {set pass 1} {$pass <= 8} {incr pass} {
  set arrivals [clock_arrivals]
  set ranges [dict create]
  set children [dict create]
  lassign [range_below $root_inst] early late
  set pads 0
  dict for {name kids} $children {
    set target 0.0
    foreach kid $kids {
      set target [expr {max($target, [middle [$kid getName]])}]
    }
    foreach kid $kids {
      set count [expr {int(round(($target - [middle [$kid getName]]) / $pad_delay))}]
      if {$count > 0} {
        pad_input $kid $count
        incr pads $count
      }
    }
  }
  puts [format "clock_tree: balance pass %d, registers from %.3f to %.3f ns, %d pad stages" $pass $early $late $pads]
}
