# ---------------------------------------------------------------------------
# clock_tree.tcl : core_clk trunk, spines, taps and leaves built by location
# ---------------------------------------------------------------------------
# Every path has the same kinds of stage. A clkbuf_8 at the clock pin drives
# a trunk of clkinv_8 repeaters up the centre column. Each horizontal
# channel has a spine: a split cell and three clkinv_8 levels whose 16 taps
# lie the same wire distance from the centre column. A tap buffer, sized
# for delay, drives the leaf drivers near it, and each leaf driver drives
# its registers: a clkbuf_8 for ungated registers, a clock gate (copied
# until every copy is beside its registers) for gated ones, and a buffer
# beside each SRAM clock pin. The spines are then balanced against each
# other by clkbuf_8 stages on their feeds, and taps and leaves by their
# size and by stages of their own. Derivation of the limits below:
# Appleby-MAPS Block Specification, section 6.2.

# The flow sources hooks inside a procedure, so what the procedures below
# share is declared global.
global block db dbu core_x0 core_y0 core_x1 core_y1 site_width row_height \
  macro_boxes wire_cap_per_um sized_buffers leaf_sizes spines slot_width node_index \
  trunk_master pad_master trunk_heights feed_nets feed_stages spine_inputs \
  pad_index centre_x tap_pad_index node_pad_master node_pad_reach

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Loads in pF. Clock wire at met3's 0.215 fF/um, less met4's share.
set wire_cap_per_um 0.000210

# ===========================================================================
# Limits and cells
# ===========================================================================
# Register clock pins may see 150 ps of slew at tt. That holds a clkbuf_8
# leaf to 0.075 pF and an sdlclkp_4 gate to 0.040 pF, at about 0.45 and
# 0.50 ns at ss. A tap drives up to 0.08 pF of leaf inputs and wire.
set leaf_cap_limit 0.075
set gate_cap_limit 0.040
set tap_cap_limit  0.080

set leaf_master     sky130_fd_sc_hd__clkbuf_8
set trunk_master    sky130_fd_sc_hd__clkinv_8
set pad_master      sky130_fd_sc_hd__clkbuf_8
set gate_clone_name sky130_fd_sc_hd__sdlclkp_4

# Delay at ss as a + b * load (pF), from the Liberty tables at 0.3 ns input
# slew, for the tap and SRAM buffers that are sized for delay.
# Each is used up to the load at which its output slew reaches 0.6 ns.
# clkbuf_1 is left out here: its delay at light load does not track the
# others' from ss to ff. It serves only as a delay stage with wire of its
# own (below).
set sized_buffers {
  sky130_fd_sc_hd__clkbuf_8 0.300 1.90 0.25
  sky130_fd_sc_hd__clkbuf_4 0.320 3.30 0.13
  sky130_fd_sc_hd__clkbuf_2 0.260 5.70 0.07
}

# Leaf drivers are resized the same way, within the load at which each
# reaches 150 ps of slew at tt on the register clock pins.
set leaf_sizes {
  buffer {
    sky130_fd_sc_hd__clkbuf_8 0.300 1.90 0.075
    sky130_fd_sc_hd__clkbuf_4 0.320 3.30 0.040
    sky130_fd_sc_hd__clkbuf_2 0.260 5.70 0.025
  }
  gate {
    sky130_fd_sc_hd__sdlclkp_4 0.367 3.40 0.040
    sky130_fd_sc_hd__sdlclkp_2 0.352 5.60 0.025
  }
}
set tap_target   0.55
set leaf_target  0.45

# Trunk repeaters at most 600 um apart (about 0.15 pF of wire)
set trunk_step_um 600.0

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

set macro_boxes {}
set macro_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set margin [expr {6 * $dbu}]
  lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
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

proc legal_point {x y} {
  global macro_boxes core_x0 core_y0 core_x1 core_y1 site_width row_height
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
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

proc in_macro {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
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

# A clock cell at a point, its output on a new clock net
proc place_cell {master_name name point} {
  global block db
  lassign [legal_point {*}$point] x y
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [cell_output $inst] connect $net
  return $inst
}

proc cell_output {inst} {
  foreach name {X Y GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "clock_tree: [$inst getName] has no clock output"
}

proc cell_input {inst} {
  foreach name {A CLK A1} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "clock_tree: [$inst getName] has no clock input"
}

# The buffer whose delay at this load is nearest the target
proc model_delay {name load} {
  global sized_buffers
  foreach {buffer a b limit} $sized_buffers {
    if {$buffer eq $name} {
      return [expr {$a + $b * $load}]
    }
  }
  error "clock_tree: no delay model for $name"
}

# A leaf driver's size for a target delay, and the model delay of its own
proc leaf_size {kind name load target} {
  global leaf_sizes
  set best $name
  set best_error 1e9
  foreach {size a b limit} [dict get $leaf_sizes $kind] {
    if {$load > $limit && $size ne [lindex [dict get $leaf_sizes $kind] 0]} {
      continue
    }
    set error [expr {abs($a + $b * $load - $target)}]
    if {$error < $best_error} {
      set best $size
      set best_error $error
    }
  }
  return $best
}

proc leaf_delay {kind name load} {
  global leaf_sizes
  foreach {size a b limit} [dict get $leaf_sizes $kind] {
    if {$size eq $name} {
      return [expr {$a + $b * $load}]
    }
  }
  return ""
}

proc sized_buffer {load target} {
  global sized_buffers
  set best ""
  foreach {name a b limit} $sized_buffers {
    if {$load > $limit && $name ne "sky130_fd_sc_hd__clkbuf_8"} {
      continue
    }
    set error [expr {abs($a + $b * $load - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $name
      set best_error $error
    }
  }
  return $best
}

# ===========================================================================
# Clustering
# ===========================================================================
# An entry is {x y cap iterm}. A cluster's load is its pins and a wire
# estimate from its bounding box.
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
# limit.
proc bisect {entries limit} {
  if {[llength $entries] < 2 || [cluster_load $entries] <= $limit} {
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
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [bisect [lrange $sorted $half end] $limit]]
}

# Loads of the first 1, 2, ... entries of a sorted list, by a running
# bounding box
proc running_loads {entries} {
  global wire_cap_per_um dbu
  set loads {}
  set cap 0.0
  set count 0
  foreach entry $entries {
    lassign $entry x y pin
    if {$count == 0} {
      set x0 $x; set x1 $x; set y0 $y; set y1 $y
    }
    set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
    set cap [expr {$cap + $pin}]
    incr count
    set width  [expr {($x1 - $x0) / double($dbu)}]
    set height [expr {($y1 - $y0) / double($dbu)}]
    set wire [expr {$width + $height + 0.5 * sqrt(max(0, $count - 2) * $width * $height)}]
    lappend loads [expr {$cap + $wire * $wire_cap_per_um}]
  }
  return $loads
}

# Splits along the longer side where the two parts need the fewest drivers
# at the limit. Ties go to the cut where a part comes nearest a whole
# number of drivers: just under the limit, or just over a multiple of it
# for a part that is split again, since the split shrinks its wire. A
# median cut leaves most parts near half the limit, and each driver's input
# switches every cycle whatever it drives.
proc fill {entries limit} {
  if {[llength $entries] < 2 || [cluster_load $entries] <= $limit} {
    return [list $entries]
  }
  set xs {}; set ys {}
  foreach entry $entries {
    lappend xs [lindex $entry 0]
    lappend ys [lindex $entry 1]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis [lsort -integer -index [expr {1 - $axis}] $entries]]
  set count  [llength $sorted]
  set before [running_loads $sorted]
  set after  [lreverse [running_loads [lreverse $sorted]]]
  set best_cut 0
  for {set cut 1} {$cut < $count} {incr cut} {
    set first  [lindex $before [expr {$cut - 1}]]
    set second [lindex $after $cut]
    set parts  [expr {int(ceil($first / $limit)) + int(ceil($second / $limit))}]
    set slack  [expr {min($first > $limit ? fmod($first, $limit) : $limit - $first,
                          $second > $limit ? fmod($second, $limit) : $limit - $second)}]
    if {$best_cut == 0 || $parts < $best_parts || ($parts == $best_parts && $slack < $best_slack)} {
      set best_cut   $cut
      set best_parts $parts
      set best_slack $slack
    }
  }
  return [concat [fill [lrange $sorted 0 [expr {$best_cut - 1}]] $limit] \
                 [fill [lrange $sorted $best_cut end] $limit]]
}

proc entries_of {iterms} {
  set entries {}
  foreach iterm $iterms {
    lassign [iterm_point $iterm] x y
    lappend entries [list $x $y [pin_cap $iterm] $iterm]
  }
  return $entries
}

proc register_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# ===========================================================================
# Sinks of core_clk
# ===========================================================================
set root_net [$block findNet core_clk]
set flops {}
set gates {}
set sram_pins {}
set muxes {}
foreach iterm [$root_net getITerms] {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin    [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins $iterm
  } elseif {[regexp {__sdlclkp_} $master] && $pin eq "CLK"} {
    lappend gates $iterm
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
puts [format "clock_tree: %d registers, %d clock gates, %d SRAM clock pins, %d muxes" \
        [llength $flops] [llength $gates] [llength $sram_pins] [llength $muxes]]

# ===========================================================================
# Leaf drivers
# ===========================================================================
# Each leaf driver's clock input is an entry for the taps.
set leaf_inputs {}

# Ungated registers
set leaf_index 0
foreach cluster [fill [entries_of $flops] $leaf_cap_limit] {
  set leaf [place_cell $leaf_master "clock_leaf_$leaf_index" [cluster_centre $cluster]]
  set net [[cell_output $leaf] getNet]
  foreach entry $cluster {
    [lindex $entry 3] connect $net
  }
  lappend leaf_inputs [$leaf findITerm A]
  incr leaf_index
}

# A gate whose registers exceed its load limit is copied, one copy beside
# each group of its registers. Every copy takes the same enable and test
# enable, so the registers see the same gated clock.
set clone_index 0
foreach iterm $gates {
  set gate [$iterm getInst]
  set gated_net [[$gate findITerm GCLK] getNet]
  set registers [register_loads $gated_net]
  if {[llength $registers] == 0} {
    lappend leaf_inputs $iterm
    continue
  }
  set clusters [fill [entries_of $registers] $gate_cap_limit]
  lassign [legal_point {*}[cluster_centre [lindex $clusters 0]]] x y
  $gate setLocation $x $y
  foreach cluster [lrange $clusters 1 end] {
    foreach entry $cluster {
      [lindex $entry 3] disconnect
    }
    set clone_name "[$gate getName]_copy_$clone_index"
    set clone [odb::dbInst_create $block [$db findMaster $gate_clone_name] $clone_name]
    lassign [legal_point {*}[cluster_centre $cluster]] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    foreach pin {GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "${clone_name}_gclk"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach entry $cluster {
      [lindex $entry 3] connect $clone_net
    }
    lappend leaf_inputs [$clone findITerm CLK]
    incr clone_index
  }
  lappend leaf_inputs $iterm
}
puts "clock_tree: $leaf_index leaf buffers, $clone_index gate copies"

# Each SRAM clock pin gets a buffer beside it, sized to the leaves' delay.
set sram_index 0
foreach iterm $sram_pins {
  set pin_box [$iterm getBBox]
  set point [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set master [sized_buffer [expr {[pin_cap $iterm] + 0.005}] $leaf_target]
  set buffer [place_cell $master "clock_sram_$sram_index" $point]
  $iterm connect [[cell_output $buffer] getNet]
  lappend leaf_inputs [$buffer findITerm A]
  incr sram_index
}

# ===========================================================================
# Spines
# ===========================================================================
# A spine runs along each free band between macro rows, and along the free
# part of a macro row wider than 400 um. Its centre is on the centre
# column, and its 16 tap slots are the core width over 16 apart.
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set slot_width [expr {($core_x1 - $core_x0) / 16.0}]

set spines {}
set band_bottom $core_y0
foreach row $macro_rows {
  lassign $row bottom top spans
  lappend spines [list [expr {($band_bottom + $bottom) / 2}] $band_bottom $bottom $core_x0 $core_x1]
  set edge $core_x0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    if {$left - $edge > 400 * $dbu} {
      lappend spines [list [expr {($bottom + $top) / 2}] $bottom $top $edge $left]
    }
    set edge [expr {max($edge, $right)}]
  }
  if {$core_x1 - $edge > 400 * $dbu} {
    lappend spines [list [expr {($bottom + $top) / 2}] $bottom $top $edge $core_x1]
  }
  set band_bottom $top
}
lappend spines [list [expr {($band_bottom + $core_y1) / 2}] $band_bottom $core_y1 $core_x0 $core_x1]

# A macro between a point and a spine at the same x
proc crosses_macro {x y1 y2} {
  global macro_boxes
  set low [expr {min($y1, $y2)}]
  set high [expr {max($y1, $y2)}]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1b
    if {$x > $x0 && $x < $x1 && $y0 < $high && $y1b > $low} {
      return 1
    }
  }
  return 0
}

# Each entry goes to the nearest spine that it reaches without crossing a
# macro, and to the slot under it.
proc spine_for {x y} {
  global spines dbu
  set best -1
  set best_distance 0
  set index 0
  foreach spine $spines {
    lassign $spine spine_y bottom top left right
    if {$x >= $left - 50 * $dbu && $x <= $right + 50 * $dbu} {
      set distance [expr {abs($y - $spine_y) + ([crosses_macro $x $y $spine_y] ? 1e9 : 0)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  return $best
}

# A spine's slots are those whose middle lies in its free span, so that a
# spine along part of a row has only whole branches.
proc slot_for {spine x} {
  global spines slot_width core_x0
  lassign [lindex $spines $spine] spine_y bottom top left right
  set first [expr {max(0, int(ceil(($left - $core_x0) / $slot_width - 0.5)))}]
  set last  [expr {min(15, int(floor(($right - $core_x0) / $slot_width - 0.5)))}]
  return [expr {max($first, min($last, int(($x - $core_x0) / $slot_width)))}]
}

# The test clock mux drives leaf buffers of its own and stands in the
# tree where a tap would.
set tap_drivers {}
set tap_spine [dict create]
set mux_index 0
foreach iterm $muxes {
  set mux [$iterm getInst]
  set mux_net [[$mux findITerm X] getNet]
  set registers [register_loads $mux_net]
  foreach load $registers {
    $load disconnect
  }
  set inputs {}
  foreach cluster [fill [entries_of $registers] $leaf_cap_limit] {
    set leaf [place_cell $leaf_master "clock_mux_leaf_$mux_index" [cluster_centre $cluster]]
    foreach entry $cluster {
      [lindex $entry 3] connect [[cell_output $leaf] getNet]
    }
    [$leaf findITerm A] connect $mux_net
    lappend inputs [$leaf findITerm A]
    incr mux_index
  }
  lassign [legal_point {*}[cluster_centre [entries_of $inputs]]] x y
  $mux setLocation $x $y
  set spine [spine_for $x $y]
  set slot [slot_for $spine $x]
  lappend tap_drivers [list $iterm $spine $slot]
  dict set tap_spine [$mux getName] "${spine}_[expr {$slot >= 8 ? 8 : 0}]"
}

set slots [dict create]
foreach entry [entries_of $leaf_inputs] {
  lassign $entry x y
  set spine [spine_for $x $y]
  dict lappend slots "$spine [slot_for $spine $x]" $entry
}

# Tap buffers: one per slot, or more where the slot's load is over the
# limit, each sized for the tap target.
set tap_index 0
dict for {key entries} $slots {
  lassign $key spine slot
  foreach cluster [fill $entries $tap_cap_limit] {
    set load [cluster_load $cluster]
    set tap [place_cell [sized_buffer $load $tap_target] "clock_tap_$tap_index" [cluster_centre $cluster]]
    foreach entry $cluster {
      [lindex $entry 3] connect [[cell_output $tap] getNet]
    }
    lappend tap_drivers [list [$tap findITerm A] $spine $slot]
    dict set tap_spine [$tap getName] "${spine}_[expr {$slot >= 8 ? 8 : 0}]"
    incr tap_index
  }
}
puts "clock_tree: $tap_index taps on [llength $spines] spines"

# Tap drivers by spine and slot
set spine_slots [dict create]
foreach driver $tap_drivers {
  lassign $driver iterm spine slot
  lassign [iterm_point $iterm] x y
  dict lappend spine_slots $spine [list $slot $iterm $x]
}

# The binary tree of one spine. A node at level L covers 2^L slots and
# sits at their middle, inside the spine's free span.
set node_index 0
proc spine_node {spine level first entries} {
  global slot_width core_x0 node_index trunk_master spines dbu
  lassign [lindex $spines $spine] spine_y bottom top left right
  set count [expr {1 << $level}]
  set x [expr {round($core_x0 + ($first + $count / 2.0) * $slot_width)}]
  set x [expr {max($left + 10 * $dbu, min($right - 10 * $dbu, $x))}]

  # A node over two slots drives at most four taps, so a crowded pair of
  # slots gets several inverters side by side.
  if {$level == 1} {
    set drivers {}
    set taps [lsort -integer -index 2 $entries]
    for {set start 0} {$start < [llength $taps]} {incr start 4} {
      set group [lrange $taps $start [expr {$start + 3}]]
      set inverter [place_cell $trunk_master "clock_spine_${spine}_$node_index" [list $x $spine_y]]
      incr node_index
      foreach entry $group {
        [lindex $entry 1] connect [[cell_output $inverter] getNet]
      }
      lappend drivers $inverter
    }
    return $drivers
  }

  set inverter [place_cell $trunk_master "clock_spine_${spine}_$node_index" [list $x $spine_y]]
  incr node_index
  set net [[cell_output $inverter] getNet]
  set half [expr {$count / 2}]
  foreach start [list $first [expr {$first + $half}]] {
    set part {}
    foreach entry $entries {
      if {[lindex $entry 0] >= $start && [lindex $entry 0] < $start + $half} {
        lappend part $entry
      }
    }
    if {[llength $part] > 0} {
      foreach child [spine_node $spine [expr {$level - 1}] $start $part] {
        [$child findITerm A] connect $net
      }
    }
  }
  return [list $inverter]
}

# ===========================================================================
# Trunk
# ===========================================================================
# The trunk climbs the centre column from the clock pin to the highest
# spine with clkinv_8 repeaters evenly spaced, no more than 600 um apart.
# Each spine's feed leaves the trunk net that passes its height.
set pin_box [[lindex [$root_net getBTerms] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set top_y 0
dict for {spine entries} $spine_slots {
  set top_y [expr {max($top_y, [lindex [lindex $spines $spine] 0])}]
}
set steps [expr {max(1, int(ceil(($top_y - $pin_y) / double($dbu) / $trunk_step_um)))}]

# A clkbuf_8 right at the pin takes the port's load off the trunk.
set root [place_cell $pad_master clock_root [list $pin_x [expr {$pin_y + 5 * $dbu}]]]
[$root findITerm A] connect $root_net
set net [[cell_output $root] getNet]
set trunk_heights {}
set trunk_nets [list $net]
for {set step 1} {$step <= $steps} {incr step} {
  set y [expr {round($pin_y + ($top_y - $pin_y) * $step / double($steps))}]
  set repeater [place_cell $trunk_master "clock_trunk_$step" [list $centre_x $y]]
  [$repeater findITerm A] connect $net
  set net [[cell_output $repeater] getNet]
  lappend trunk_heights $y
  lappend trunk_nets $net
}

# Trunk repeaters below a height
proc repeaters_below {y} {
  global trunk_heights
  set count 0
  foreach height $trunk_heights {
    if {$height <= $y} {
      incr count
    }
  }
  return $count
}

# Each half of a spine hangs from a cell of its own at the centre column,
# the split, then nodes over 8, 4 and 2 slots, three inverters. The split
# is an inverter where the trunk below the spine has an even number of
# them, and a clkbuf_8 where it has an odd number, so that every register
# sees an even number of inversions. Each half has a feed of its own, so
# that the halves of one spine can be balanced against each other there.
set spine_inputs [dict create]
dict for {spine entries} $spine_slots {
  lassign [lindex $spines $spine] spine_y bottom top left right
  foreach half {0 8} side {-1 1} {
    set part {}
    foreach entry $entries {
      if {[lindex $entry 0] >= $half && [lindex $entry 0] < $half + 8} {
        lappend part $entry
      }
    }
    if {[llength $part] == 0} {
      continue
    }
    set x [expr {$centre_x + $side * 5 * $dbu}]
    set x [expr {max($left + 10 * $dbu, min($right - 10 * $dbu, $x))}]
    set split_master [expr {[repeaters_below $spine_y] % 2 ? $pad_master : $trunk_master}]
    set split [place_cell $split_master "clock_split_${spine}_$half" [list $x $spine_y]]
    foreach node [spine_node $spine 3 $half $part] {
      [$node findITerm A] connect [[cell_output $split] getNet]
    }
    dict set spine_inputs "${spine}_$half" [$split findITerm A]
  }
}

# ===========================================================================
# Feeds
# ===========================================================================
set feed_nets [dict create]
dict for {branch input} $spine_inputs {
  set spine [lindex [split $branch _] 0]
  dict set feed_nets $branch [lindex $trunk_nets [repeaters_below [lindex [lindex $spines $spine] 0]]]
}

# Feed stages: the pads of each spine half, in order from the trunk
set feed_stages [dict create]
set pad_index 0

# Rebuilds one half's feed with the given number of clkbuf_8 pads, laid
# along the spine's channel on the half's own side, the first beside the
# trunk, so that the pads drive wire like the rest of the trunk and their
# delay tracks the trunk's from ss to ff. Each pad drives the given length
# to the next one, and the last drives it to the split where the number of
# pads is even; an odd number has one wire fewer.
proc build_feed {branch pads spacing} {
  global feed_nets feed_stages spine_inputs spines pad_index centre_x dbu pad_master
  if {[dict exists $feed_stages $branch]} {
    foreach inst [dict get $feed_stages $branch] {
      set out [[cell_output $inst] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
    }
  }
  lassign [split $branch _] spine half
  lassign [lindex $spines $spine] spine_y bottom top left right
  set side [expr {$half == 0 ? -1 : 1}]
  set net [dict get $feed_nets $branch]
  set stages {}
  for {set index 0} {$index < $pads} {incr index} {
    set offset [expr {5 + ($index % 2 ? $spacing : 0.0)}]
    set x [expr {$centre_x + $side * round($offset * $dbu)}]
    set x [expr {max($left + 10 * $dbu, min($right - 10 * $dbu, $x))}]
    set stage [place_cell $pad_master "clock_feed_$pad_index" [list $x $spine_y]]
    incr pad_index
    [cell_input $stage] connect $net
    set net [[cell_output $stage] getNet]
    lappend stages $stage
  }
  set input [dict get $spine_inputs $branch]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  dict set feed_stages $branch $stages
}

dict for {branch input} $spine_inputs {
  build_feed $branch 0 0
}

# ===========================================================================
# ts_clk
# ===========================================================================
# ts_clk reaches only the test clock mux. A buffer at its pin drives it.
set ts_net [$block findNet ts_clk]
set ts_loads [$ts_net getITerms]
set ts_box [[lindex [$ts_net getBTerms] 0] getBBox]
set buffer [place_cell sky130_fd_sc_hd__clkbuf_8 clock_ts_root [list [$ts_box xMax] [expr {([$ts_box yMin] + [$ts_box yMax]) / 2}]]]
foreach iterm $ts_loads {
  $iterm disconnect
  $iterm connect [[cell_output $buffer] getNet]
}
[$buffer findITerm A] connect $ts_net

# ===========================================================================
# Balance
# ===========================================================================
# Timed at ss on placement estimates. Each spine half's feed gets the
# delay that brings the mean arrival of its registers to the latest half's:
# pads of 0.32 ns and more, set by their spacing. A half within 0.16 ns
# gets none. The taps and then the leaf drivers are padded or resized
# toward the mean of all registers.
proc register_arrivals {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk0] [get_pins -hierarchical */clk1]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {__(sdlclkp|clkbuf|clkinv|mux2)_} [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    dict set arrivals $iterm $arrival
  }
  return $arrivals
}

# The tap above a register: the first clock_tap_ or mux on its path
proc tap_above {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match clock_tap_* [$driver getName]] || [regexp {__mux2_} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[cell_input $driver] getNet]
  }
  return ""
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# A pad's delay at ss against the wire that it drives, in ns and um
set pad_fixed   0.32
set pad_per_um  0.00038

proc pin_arrival {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    return 0.0
  }
  set arrival [get_property [lindex $pins 0] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    return 0.0
  }
  return $arrival
}

# Delay from the trunk net to a half's split, as timed
proc feed_delay {branch} {
  global spine_inputs feed_nets
  set split [[dict get $spine_inputs $branch] getInst]
  set start 0.0
  foreach iterm [[dict get $feed_nets $branch] getITerms] {
    if {[$iterm isOutputSignal]} {
      set start [pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return [expr {[pin_arrival [$split getName]/A] - $start}]
}

# A tap or leaf driver that is early by more than 0.15 ns gets clkbuf_1
# stages in front of it, each driving the given length of wire to the next
# or to the node, about 0.27 ns at ss plus 2.2 ns/mm of that wire. A
# clkbuf_1 takes 0.62 of a clkbuf_2's energy for the same delay. Its wire
# is held between 25 and 50 um, under 0.3 ns of slew at ss, where its delay
# from ss to ff tracks the clkbuf_2's; with less wire it runs fast at ff.
set node_pad_master sky130_fd_sc_hd__clkbuf_1
set node_pad_fixed  0.27
set node_pad_per_um 0.0022
set node_pad_least  25.0
set node_pad_reach  50.0
set tap_pad_index 0
proc pad_tap {tap count spacing} {
  global node_pad_master tap_pad_index dbu
  set input [cell_input $tap]
  lassign [$tap getLocation] x y

  # Beside an SRAM the far point may lie in the macro, and the legaliser
  # would move the stage out of it by a long way, so it goes the other way.
  set step [expr {round($spacing * $dbu)}]
  if {[in_macro [expr {$x + $step}] $y]} {
    set step [expr {[in_macro [expr {$x - $step}] $y] ? 0 : -$step}]
  }
  for {set index 0} {$index < $count} {incr index} {
    set net [$input getNet]
    set point [list [expr {$x + (($count - $index) % 2 ? $step : 0)}] $y]
    set pad [place_cell $node_pad_master "clock_pad_$tap_pad_index" $point]
    incr tap_pad_index
    $input disconnect
    [$pad findITerm A] connect $net
    $input connect [[cell_output $pad] getNet]
  }
}

# Takes out the pad right in front of a node that came out late
proc unpad {node} {
  set input [cell_input $node]
  set net [$input getNet]
  if {![string match clock_pad_* [$net getName]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pad [$iterm getInst]
    }
  }
  set above [[cell_input $pad] getNet]
  $input disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  $input connect $above
  return 1
}

set baseline [dict create]
for {set pass 1} {$pass <= 9} {incr pass} {
  set arrivals [register_arrivals]
  set by_tap [dict create]
  set core_arrivals {}
  dict for {iterm arrival} $arrivals {
    set tap [tap_above $iterm]
    if {$tap ne "" && [string match clock_tap_* [$tap getName]]} {
      dict lappend by_tap $tap $arrival
      lappend core_arrivals $arrival
    }
  }
  set by_branch [dict create]
  dict for {tap values} $by_tap {
    dict lappend by_branch [dict get $tap_spine [$tap getName]] {*}$values
  }
  set summary {}
  dict for {branch values} $by_branch {
    lappend summary [format "%s:%.3f" $branch [mean $values]]
  }
  set overall [mean $core_arrivals]
  puts [format "clock_tree: pass %d, registers from %.3f to %.3f ns, mean %.3f, half means %s" $pass \
          [tcl::mathfunc::min {*}$core_arrivals] [tcl::mathfunc::max {*}$core_arrivals] $overall $summary]
  if {$pass == 9} {
    break
  }

  # Feeds, in the first three passes. A half's arrival without its feed is
  # its mean less the feed's added delay, and every half is fed up to the
  # latest of those, so that a shift of the whole trunk adds nothing.
  if {$pass <= 3} {
    if {$pass == 1} {
      dict for {branch values} $by_branch {
        dict set baseline $branch [feed_delay $branch]
      }
    }
    set bare [dict create]
    dict for {branch values} $by_branch {
      dict set bare $branch [expr {[mean $values] - ([feed_delay $branch] - [dict get $baseline $branch])}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $bare]]
    dict for {branch values} $by_branch {
      set needed [expr {$latest - [dict get $bare $branch]}]
      if {$needed < $pad_fixed / 2} {
        set pads 0
        set spacing 0
      } else {
        set pads [expr {max(1, int(round($needed / 0.43)))}]
        set wires [expr {2 * ($pads / 2)}]
        set spacing [expr {$wires ? max(0.0, min(600.0, ($needed - $pads * $pad_fixed) / $wires / $pad_per_um)) : 0.0}]
      }
      build_feed $branch $pads $spacing
      puts [format "clock_tree: half %s feed %.3f ns, %d pads %.0f um apart" $branch $needed $pads $spacing]
    }
    continue
  }

  # Taps in passes 4 and 5, then leaf drivers, so that no pass corrects
  # the same register twice.
  set padded 0
  set resized 0
  set unpadded 0
  dict for {tap values} $by_tap {
    if {$pass > 5} {
      break
    }
    set early [expr {$overall - [mean $values]}]
    if {$pass == 5 && $early < -0.15 && [unpad $tap]} {
      incr unpadded
      continue
    }
    if {$pass == 4 && $early > 0.15} {
      set count [expr {max(1, int(round($early / 0.35)))}]
      pad_tap $tap $count [expr {max($node_pad_least, min($node_pad_reach, ($early / $count - $node_pad_fixed) / $node_pad_per_um))}]
      incr padded
      continue
    }

    if {abs($early) < 0.04} {
      continue
    }
    set load [cluster_load [entries_of [register_loads [[cell_output $tap] getNet]]]]
    set master [sized_buffer $load [expr {[model_delay [[$tap getMaster] getName] $load] + $early}]]
    if {$master ne [[$tap getMaster] getName]} {
      $tap swapMaster [$db findMaster $master]
      incr resized
    }
  }
  if {$pass <= 5} {
    puts "clock_tree: pass $pass, $padded taps padded, $unpadded unpadded, $resized taps resized"
  }

  # Leaf drivers toward the same mean, from pass 6
  if {$pass < 6} {
    continue
  }
  set by_leaf [dict create]
  dict for {iterm arrival} $arrivals {
    set leaf ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set leaf [$candidate getInst]
      }
    }
    if {$leaf ne ""} {
      dict lappend by_leaf $leaf $arrival
    }
  }
  set resized 0
  set padded 0
  set unpadded 0
  dict for {leaf values} $by_leaf {
    set name [[$leaf getMaster] getName]
    set kind [expr {[regexp {__sdlclkp_} $name] ? "gate" : "buffer"}]
    set early [expr {$overall - [mean $values]}]
    if {abs($early) < 0.03} {
      continue
    }
    # A leaf early by more than a size step gets a pad of its own, and one
    # that a pad made late by as much loses it.
    set has_pad [string match clock_pad_* [[[cell_input $leaf] getNet] getName]]
    if {$pass <= 7 && $early > 0.15 && !$has_pad} {
      pad_tap $leaf 1 [expr {max($node_pad_least, min($node_pad_reach, ($early - $node_pad_fixed) / $node_pad_per_um))}]
      incr padded
      continue
    }
    if {$pass == 8 && $early < -0.15 && $has_pad && [unpad $leaf]} {
      incr unpadded
      continue
    }
    set load [cluster_load [entries_of [register_loads [[cell_output $leaf] getNet]]]]
    set delay [leaf_delay $kind $name $load]
    if {$delay eq ""} {
      continue
    }
    set size [leaf_size $kind $name $load [expr {$delay + $early}]]
    if {$size ne $name} {
      $leaf swapMaster [$db findMaster $size]
      incr resized
    }
  }
  set order [lsort -real -index 1 [lmap {leaf values} $by_leaf {list [$leaf getName] [mean $values]}]]
  puts [format "clock_tree: pass %d, %d leaf drivers padded, %d unpadded, %d resized; earliest %s %.3f, latest %s %.3f ns" \
          $pass $padded $unpadded $resized {*}[lindex $order 0] {*}[lindex $order end]]
}

# ===========================================================================
# Routing rule of the upper tree
# ===========================================================================
# The nets from the clock pin to the taps run up to 830 um beside other
# routes, and their coupling varied from 0.02 to 0.10 pF between spine
# halves of equal length in run r16. Twice the spacing keeps their
# capacitance close to the estimate that the balance above was timed on.
create_ndr -name clock_spacing -spacing *2 -width *1
set rule [$block findNonDefaultRule clock_spacing]
foreach layer {met2 met3 met4} {
  set tech_layer [[$db getTech] findLayer $layer]
  set layer_rule [$rule getLayerRule $tech_layer]
  if {$layer_rule eq "NULL" || [$layer_rule getSpacing] != 2 * [$tech_layer getSpacing]} {
    utl::error FLW 941 "clock_tree: the rule clock_spacing does not double the spacing on $layer"
  }
}
set ruled 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_(root|trunk|feed|split|spine)_?} [$inst getName]]} {
    assign_ndr -ndr clock_spacing -net [[[cell_output $inst] getNet] getName]
    incr ruled
  }
}
puts "clock_tree: $ruled upper tree nets routed at twice the spacing"
