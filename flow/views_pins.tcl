# ---------------------------------------------------------------------------
# views_pins.tcl : pin groups of the routed block, as placed
# ---------------------------------------------------------------------------

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set faults {}

# Groups of the integration notes' pin table, in its order
set groups {
  "request stream"    {^req_(valid|ready|data\[[0-9]+\])$}
  "core clock, reset" {^core_(clk|rst_n)$}
  "MAP stream"        {^map_}
  "timestamp"         {^ts_}
  "test"              {^(scan_in\[[0-9]+\]|scan_out\[[0-9]+\]|test_mode|scan_en)$}
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Differences are rounded to the database grid, so that equal pitches compare equal.
proc spacing {from to} {
  return [expr {round(($to - $from) * $::dbu) / double($::dbu)}]
}

# 1234.5 as 1,234.50, the notes' style
proc number {value {digits 2}} {
  set text [format "%.${digits}f" $value]
  regexp {^(-?)([0-9]+)(.*)$} $text -> sign whole fraction
  while {[regsub {([0-9])([0-9]{3})(,|$)} $whole {\1,\2\3} whole]} {}
  return "$sign$whole$fraction"
}

proc edge_of {box} {
  global die
  set edges {}
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  return $edges
}

# Bus runs in one phrase: a[0] to a[15], or a[k] and b[k] for k = 0 to 3
proc order_text {names} {
  set words {}
  set count [llength $names]
  set i 0
  while {$i < $count} {
    set best 1
    set best_blocks 1
    foreach stride {1 2} {
      set head [lrange $names $i [expr {$i + $stride - 1}]]
      if {[llength $head] < $stride} continue
      set bases {}
      set index ""
      foreach name $head {
        if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base bit] || ($index ne "" && $bit != $index)} {
          set bases {}
          break
        }
        set index $bit
        lappend bases $base
      }
      if {[llength [lsort -unique $bases]] != $stride} continue
      set blocks 1
      while {1} {
        set next [expr {$i + $blocks * $stride}]
        set expected [lmap base $bases { format "%s\[%d\]" $base [expr {$index + $blocks}] }]
        if {[lrange $names $next [expr {$next + $stride - 1}]] ne $expected} break
        incr blocks
      }
      if {$blocks * $stride >= 3 && $blocks * $stride > $best * $best_blocks} {
        set best $stride
        set best_blocks $blocks
        set run_bases $bases
        set run_first $index
      }
    }
    if {$best_blocks * $best < 3} {
      lappend words [lindex $names $i]
      incr i
      continue
    }
    set run_last [expr {$run_first + $best_blocks - 1}]
    if {$best == 1} {
      lappend words "${run_bases}\[$run_first\] to ${run_bases}\[$run_last\]"
    } else {
      lappend words "[join [lmap base $run_bases { format "%s\[k\]" $base }] { and }]\
        for k = $run_first to $run_last"
    }
    incr i [expr {$best * $best_blocks}]
  }
  return [join $words ", "]
}

# Signal pins
# Each pin is one rectangle on one layer, with its centre on the edge axis.
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name  [$bterm getName]
  set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
  if {[llength $boxes] != 1} {
    lappend faults "$name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set group ""
  foreach {title pattern} $groups {
    if {[regexp $pattern $name]} {
      set group $title
      break
    }
  }
  if {$group eq ""} {
    lappend faults "$name belongs to no group"
    continue
  }
  set edges [edge_of $box]
  if {[llength $edges] != 1} {
    lappend faults "$name lies on edges {$edges}"
    continue
  }
  set edge [lindex $edges 0]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set along  [expr {$edge in {south north} ? $x : $y}]
  set width  [microns [expr {$edge in {south north} ? [$box getDX] : [$box getDY]}]]
  set depth  [microns [expr {$edge in {south north} ? [$box getDY] : [$box getDX]}]]
  dict lappend pins $group [list $name $edge [[$box getTechLayer] getName] $along $width $depth]
}

# Signal groups
set summary {}
set detail {}
foreach {title pattern} $groups {
  if {![dict exists $pins $title]} {
    lappend faults "group $title has no pin"
    continue
  }
  set members [lsort -real -index 3 [dict get $pins $title]]
  if {[llength $members] < 2} {
    lappend faults "group $title has a single pin"
    continue
  }
  set edges   [lsort -unique [lmap pin $members { lindex $pin 1 }]]
  set layers  [lsort -unique [lmap pin $members { lindex $pin 2 }]]
  set sizes   [lsort -unique [lmap pin $members { format "%.2f x %.2f" [lindex $pin 4] [lindex $pin 5] }]]
  if {[llength $edges] != 1 || [llength $layers] != 1} {
    lappend faults "group $title spans edges {$edges} and layers {$layers}"
  }
  set axis [expr {[lindex $edges 0] in {south north} ? "x" : "y"}]
  set direction [dict get {south "west to east" north "west to east" west "south to north" east "south to north"} \
    [lindex $edges 0]]

  set pitches {}
  foreach previous [lrange $members 0 end-1] next [lrange $members 1 end] {
    lappend pitches [spacing [lindex $previous 3] [lindex $next 3]]
  }
  set first [lindex $members 0]
  set last  [lindex $members end]
  if {[llength $members] == 2} {
    set position "$axis [number [lindex $first 3]], [number [lindex $last 3]]"
  } else {
    set position "$axis [number [lindex $first 3]] to [number [lindex $last 3]],\
      pitch [number [tcl::mathfunc::min {*}$pitches]] to [number [tcl::mathfunc::max {*}$pitches]]"
  }
  set order "$direction: [order_text [lmap pin $members { lindex $pin 0 }]]"
  lappend summary [list $title [join $edges ", "] [join $layers ", "] $order $position]
  lappend detail [list $title [llength $members] [lindex $first 0] [number [lindex $first 3]] \
    [lindex $last 0] [number [lindex $last 3]] \
    [number [tcl::mathfunc::min {*}$pitches]] [number [tcl::mathfunc::max {*}$pitches]] [join $sizes ", "]]
}

# Supply straps
# A supply pin is a strap across the block with a pin shape at each end.
set straps {}
set ends {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    lappend faults "no supply pin $net"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set edges [edge_of $box]
      if {"west" in $edges && "east" in $edges} {
        lappend straps [list $net [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]] [microns [$box getDY]] $layer]
      } elseif {[llength $edges] == 1 && [lindex $edges 0] in {west east}} {
        dict incr ends "$net [lindex $edges 0]"
      } else {
        lappend faults "$net shape on $layer at edges {$edges}"
      }
    }
  }
}
set straps [lsort -real -index 1 $straps]
set alternate 1
set pitches {}
foreach previous [lrange $straps 0 end-1] next [lrange $straps 1 end] {
  if {[lindex $previous 0] eq [lindex $next 0]} { set alternate 0 }
  lappend pitches [spacing [lindex $previous 1] [lindex $next 1]]
}
if {![llength $pitches]} {
  lappend faults "fewer than two supply straps"
  set pitches 0
}
set supply_counts {}
foreach net {VDD VSS} {
  set count [llength [lsearch -all -index 0 $straps $net]]
  lappend supply_counts "$count $net"
  foreach edge {west east} {
    if {![dict exists $ends "$net $edge"] || [dict get $ends "$net $edge"] != $count} {
      lappend faults "$net: $count straps but [expr {[dict exists $ends "$net $edge"] ? [dict get $ends "$net $edge"] : 0}]\
        pin shapes at the $edge edge"
    }
  }
}
set widths [lsort -unique [lmap strap $straps { format %.2f [lindex $strap 2] }]]
set layers [lsort -unique [lmap strap $straps { lindex $strap 3 }]]
if {[tcl::mathfunc::min {*}$pitches] == [tcl::mathfunc::max {*}$pitches]} {
  set pitch_text [number [lindex $pitches 0]]
} else {
  set pitch_text "[number [tcl::mathfunc::min {*}$pitches]] to [number [tcl::mathfunc::max {*}$pitches]]"
}
lappend summary [list "supplies VDD, VSS" "east, west" [join $layers ", "] \
  "horizontal straps across the block, [join $widths ", "] um wide,\
  [expr {$alternate ? "alternating" : "not alternating"}] at a $pitch_text um pitch" \
  "[join $supply_counts " and "] straps"]
lappend detail [list "supplies VDD, VSS" [llength $straps] [lindex $straps 0 0] [number [lindex $straps 0 1]] \
  [lindex $straps end 0] [number [lindex $straps end 1]] [number [tcl::mathfunc::min {*}$pitches]] \
  [number [tcl::mathfunc::max {*}$pitches]] "[join $widths ", "] wide"]

# Report
set lines {}
lappend lines "Pins of [file tail $::env(VIEWS_ODB)] ([file normalize $::env(VIEWS_ODB)])"
lappend lines "Die [number [microns [$die dx]]] x [number [microns [$die dy]]] um;\
  [llength [concat {*}[dict values $pins]]] signal pins; positions are pin centres in um"
lappend lines ""
set format "%-19s  %-10s  %-5s  %s"
lappend lines [format $format Group Edge Layer "Order | Position (um)"]
foreach row $summary {
  lassign $row title edge layer order position
  lappend lines [format $format $title $edge $layer "$order | $position"]
}
lappend lines ""
set format "%-19s %5s  %-14s %10s  %-14s %10s  %7s %7s  %s"
lappend lines [format $format Group Pins First Position Last Position "Pitch" "" "Size (um)"]
lappend lines [format $format "" "" "" "" "" "" min max "along x depth"]
foreach row $detail {
  lappend lines [format $format {*}$row]
}
foreach fault $faults {
  lappend lines "FAIL $fault"
}

set file [open $::env(VIEWS_PINS) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $faults]} {
  error "views_pins: [llength $faults] faults, listed in $::env(VIEWS_PINS)"
}
puts "views_pins: [llength [concat {*}[dict values $pins]]] signal pins in [expr {[llength $groups] / 2}] groups,\
  [llength $straps] supply straps; table in $::env(VIEWS_PINS)"
