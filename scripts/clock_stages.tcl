# ---------------------------------------------------------------------------
# clock_stages.tcl : core_clk arrival split by clock tree stage
# ---------------------------------------------------------------------------
set kit            $::env(KIT_DIR)
set process_corner $::env(CLOCK_STAGES_CORNER)
set database       $::env(CLOCK_STAGES_ODB)
set sdc            $::env(CLOCK_STAGES_SDC)
set spef           [expr {[info exists ::env(CLOCK_STAGES_SPEF)] ? $::env(CLOCK_STAGES_SPEF) : ""}]
set report         $::env(CLOCK_STAGES_REPORT)
set sram           sky130_sram_2kbyte_1rw1r_32x512_8
set stages         {trunk feed spine tap leaf}

proc fail {message} {
  puts "clock_stages: FAIL $message"
  exit 1
}

# ===========================================================================
# Views, constraints and parasitics
# ===========================================================================
# An extraction is timed in one scene. Placement estimates are made as the
# flow makes them, in its slow and fast scenes with its own layer
# parasitics, and the corner's scene is read.
if {$spef ne ""} {
  read_liberty $kit/sky130_fd_sc_hd__$process_corner.lib
  read_liberty $kit/${sram}_TT_1p8V_25C.lib
  read_db $database
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
  set scene [sta::cmd_scene]
  set parasitics "extracted, $spef"
} else {
  set flow_scenes {ss_100C_1v60 slow ff_n40C_1v95 fast}
  if {![dict exists $flow_scenes $process_corner]} {
    fail "the flow has no scene for $process_corner"
  }
  set scene [dict get $flow_scenes $process_corner]
  define_corners slow fast
  foreach {library flow_scene} $flow_scenes {
    read_liberty -corner $flow_scene $kit/sky130_fd_sc_hd__$library.lib
    read_liberty -corner $flow_scene $kit/${sram}_TT_1p8V_25C.lib
  }
  read_db $database
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      fail "$database is routed, and no extraction was given"
    }
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set layer_parasitics $::env(CLOCK_STAGES_LAYER_RC)
  source $layer_parasitics
  estimate_parasitics -placement
  set parasitics "estimated from placement, $layer_parasitics, scene $scene"
}
set heading "$database, corner $process_corner, parasitics $parasitics"
puts "clock_stages: $heading"

# Drivers that the extraction leaves out, for the check on the tree's nets
set unannotated_pins [dict create]
if {$spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
    fail "no parasitic annotation report"
  }
  if {$partial > 0} {
    fail "$partial drivers partly annotated: $spef does not match $database"
  }
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      dict set unannotated_pins $name 1
    }
  }
}

# ===========================================================================
# Clock pins of the clock check
# ===========================================================================
# Every register and SRAM clock pin that core_clk reaches in this mode
set pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {"core_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend pins $pin
  }
}
if {![llength $pins]} {
  fail "core_clk reaches no register clock pin"
}

# ===========================================================================
# Path back to the port
# ===========================================================================
# Each hop is {cell master input_pin}, from the clock root down to the
# driver of a net. Nets are cached, since every pin of a leaf shares its
# path.
set hops_above [dict create]
proc hops_above {net} {
  global hops_above unannotated_pins
  set name [$net getName]
  if {[dict exists $hops_above $name]} {
    return [dict get $hops_above $name]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    if {"core_clk" ni [lmap bterm [$net getBTerms] {$bterm getName}]} {
      fail "clock net $name has no driver and is not the core_clk port"
    }
    if {[dict exists $unannotated_pins core_clk]} {
      fail "clock net $name has no parasitics"
    }
    dict set hops_above $name {}
    return {}
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set output [get_full_name [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]]
  if {[dict exists $unannotated_pins $output]} {
    fail "clock net $name (driver $output) has no parasitics"
  }
  if {[regexp {__(clkbuf|buf|clkinv|inv)_\d+$} $master]} {
    set input [$inst findITerm A]
  } elseif {[regexp {__s?dlclkp_\d+$} $master]} {
    set input [$inst findITerm CLK]
  } else {
    fail "clock net $name is driven by $output ($master), not a clock buffer or gate"
  }
  if {[$input getNet] eq "NULL"} {
    fail "[$inst getName] has an open clock input"
  }
  set input_pin [get_pins "[$inst getName]/[[$input getMTerm] getName]"]
  set hops [concat [hops_above [$input getNet]] \
                   [list [list [get_full_name [get_cells -of_objects $input_pin]] $master $input_pin]]]
  dict set hops_above $name $hops
  return $hops
}

# Latest arrival in the scene of the edge that a rising core_clk edge at
# the port launches. Behind an odd number of inverters that is the falling
# edge, whose arrival_max_rise would be the other one, 6.25 ns late.
proc arrival {pin transitions} {
  global scene
  set latest ""
  foreach vertex [$pin vertices] {
    foreach transition $transitions {
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        set path [$paths next]
        # A tag reads: index, scene, transition and min/max, clock, edge
        if {[regexp {^\d+ (\S+) \S+ core_clk \^ } [$path tag] -> path_scene] && $path_scene eq $scene} {
          set value [sta::time_sta_ui [$path arrival]]
          if {$latest eq "" || $value > $latest} {
            set latest $value
          }
        }
      }
      $paths finish
    }
  }
  if {$latest eq ""} {
    fail "no arrival of the rising core_clk edge at [get_full_name $pin] in scene $scene"
  }
  return $latest
}

# ===========================================================================
# Stages of each pin
# ===========================================================================
# Boundaries: the port, the input of the first feed (or of the split), the
# split input, the input of the first pad above the tap (or of the tap),
# the input of the first pad above the leaf driver (or of the leaf driver),
# and the clock pin. The timer's arrival query at each pin also brings the
# arrivals above it up to date, which the path iterator alone does not.
set rows {}
foreach pin $pins {
  set name [get_full_name $pin]
  if {![string is double -strict [get_property $pin arrival_max_rise]]} {
    fail "no arrival at $name"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[$iterm getNet] eq "NULL"} {
    fail "$name is on no net"
  }
  set hops [hops_above [$iterm getNet]]
  set cells [lmap hop $hops {lindex $hop 0}]

  set split [lsearch -glob $cells clock_split_*]
  if {$split < 0} {
    fail "the path back from $name reaches no clock_split_ cell in [llength $cells] cells to the port"
  }
  set tap [lsearch -start $split -glob $cells clock_tap_*]
  if {$tap < 0} {
    fail "the path back from $name has no clock_tap_ cell below [lindex $cells $split]"
  }
  set leaf [expr {[llength $hops] - 1}]
  if {$leaf <= $tap} {
    fail "$name hangs from [lindex $cells $tap] with no leaf driver"
  }
  set feed [lsearch -glob [lrange $cells 0 $split] clock_feed_*]
  set first [expr {$feed < 0 ? $split : $feed}]
  set tap_top $tap
  while {$tap_top - 1 > $split && [string match clock_pad_* [lindex $cells [expr {$tap_top - 1}]]]} {
    incr tap_top -1
  }
  set leaf_top $leaf
  while {$leaf_top - 1 > $tap && [string match clock_pad_* [lindex $cells [expr {$leaf_top - 1}]]]} {
    incr leaf_top -1
  }

  set times {}
  foreach index [list $first $split $tap_top $leaf_top] {
    lappend times [arrival [lindex $hops $index 2] {rise fall}]
  }
  set total [arrival $pin rise]
  lassign $times at_first at_split at_tap at_leaf
  lappend rows [dict create total $total \
    trunk $at_first feed [expr {$at_split - $at_first}] spine [expr {$at_tap - $at_split}] \
    tap [expr {$at_leaf - $at_tap}] leaf [expr {$total - $at_leaf}] \
    split [lindex $cells $split] feeds [expr {$feed < 0 ? 0 : $split - $feed}] \
    tap_cell [lindex $cells $tap] tap_master [lindex $hops $tap 1] tap_pads [expr {$tap - $tap_top}]]
}

# ===========================================================================
# Tables
# ===========================================================================
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc deviation {values} {
  set mean [mean $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + ($value - $mean) ** 2}]
  }
  return [expr {sqrt($sum / [llength $values])}]
}

# Pins, mean arrival, stage means, earliest and latest arrival of a group
proc group_line {label rows} {
  global stages
  set totals [lmap row $rows {dict get $row total}]
  set line [format "%-18s %5d %7.3f" $label [llength $rows] [mean $totals]]
  foreach stage $stages {
    append line [format " %7.3f" [mean [lmap row $rows {dict get $row $stage}]]]
  }
  append line [format " %7.3f %7.3f" [tcl::mathfunc::min {*}$totals] [tcl::mathfunc::max {*}$totals]]
  return $line
}

set columns [format "%-18s %5s %7s %7s %7s %7s %7s %7s %7s %7s" "" pins mean trunk feed spine tap leaf min max]
set totals [lmap row $rows {dict get $row total}]
set earliest [tcl::mathfunc::min {*}$totals]
set latest [tcl::mathfunc::max {*}$totals]
set out [open $report w]
puts $out "clock_stages: $heading"
set summary [format "clock_stages: %d pins, arrival %.3f min %.3f mean %.3f max, spread %.3f ns" \
               [llength $rows] $earliest [mean $totals] $latest [expr {$latest - $earliest}]]
puts $out $summary
puts $summary

# Stages over all pins
puts $out "\nStage delay over all pins (ns)"
puts $out [format "%-8s %7s %7s %7s %7s" stage mean sd min max]
foreach stage $stages {
  set values [lmap row $rows {dict get $row $stage}]
  set line [format "%-8s %7.3f %7.3f %7.3f %7.3f" $stage [mean $values] [deviation $values] \
              [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  puts $out $line
  puts "clock_stages: stage $line"
}

# Split halves
set by_split [dict create]
foreach row $rows {
  dict lappend by_split [dict get $row split] $row
}
set halves {}
dict for {split members} $by_split {
  lappend halves [list $split [mean [lmap row $members {dict get $row total}]]]
}
puts $out "\nSplit halves by mean arrival (ns)"
puts $out "$columns feeds"
puts "clock_stages: split $columns feeds"
foreach half [lsort -real -index 1 $halves] {
  set members [dict get $by_split [lindex $half 0]]
  set line [format "%s %5d" [group_line [lindex $half 0] $members] [dict get [lindex $members 0] feeds]]
  puts $out $line
  puts "clock_stages: split $line"
}

# Taps, the earliest and the latest
set by_tap [dict create]
foreach row $rows {
  dict lappend by_tap [dict get $row tap_cell] $row
}
set taps {}
dict for {tap members} $by_tap {
  lappend taps [list $tap [mean [lmap row $members {dict get $row total}]]]
}
set taps [lsort -real -index 1 $taps]
if {[llength $taps] > 40} {
  set taps [concat [lrange $taps 0 19] [list {}] [lrange $taps end-19 end]]
}
puts $out "\nTaps, the earliest and the latest 20 of [dict size $by_tap] by mean arrival (ns)"
puts $out "$columns master    pads split"
foreach tap $taps {
  if {$tap eq ""} {
    puts $out "..."
    continue
  }
  set members [dict get $by_tap [lindex $tap 0]]
  set first [lindex $members 0]
  puts $out [format "%s %-9s %4d %s" [group_line [lindex $tap 0] $members] \
               [string map {sky130_fd_sc_hd__ ""} [dict get $first tap_master]] \
               [dict get $first tap_pads] [dict get $first split]]
}
close $out
puts "clock_stages: [dict size $by_tap] taps under [dict size $by_split] split halves, tables in $report"
