# ---------------------------------------------------------------------------
# clock_checks.tcl : clock insertion, skew and tree slew, one corner
# ---------------------------------------------------------------------------

set database $::env(CLOCK_CHECK_ODB)
set mode     $::env(CLOCK_CHECK_MODE)
set corner   $::env(CLOCK_CHECK_CORNER)
set kit      $::env(KIT_DIR)
set sdc      [expr {[info exists ::env(CLOCK_CHECK_SDC)] ? $::env(CLOCK_CHECK_SDC) \
                      : "$::env(PROJECT_DIR)/constraints/appleby_maps_$mode.sdc"}]
set spef     [expr {[info exists ::env(CLOCK_CHECK_SPEF)] ? $::env(CLOCK_CHECK_SPEF) : ""}]
set report   $::env(CLOCK_CHECK_REPORT)
set sram     sky130_sram_2kbyte_1rw1r_32x512_8
set failures 0

# Targets of the specification (Block Specification, section 6.2), judged
# for core_clk in func mode: insertion at ss, spread at ss and ff.
set insertion_max 5.0
set spread_max    0.3

proc fail {message} {
  global failures
  puts "clock_checks: FAIL $message"
  incr failures
}

# ===========================================================================
# Views, constraints and parasitics
# ===========================================================================
# The SRAM has a typical view only, which serves every corner.
read_liberty $kit/sky130_fd_sc_hd__$corner.lib
read_liberty $kit/${sram}_TT_1p8V_25C.lib
read_db $database

# Port delays count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# A routed database is judged only on an extraction that matches it: a
# SPEF of another layout leaves most drivers unannotated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted, $spef"
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
    fail "no parasitic annotation report for $spef"
  } elseif {$unannotated > 500 || $partial > 0} {
    fail "$spef does not match $database: $unannotated drivers unannotated, $partial partly"
  } else {
    puts "clock_checks: $unannotated drivers without parasitics (unloaded outputs)"
  }
} elseif {$routed} {
  fail "$database is routed, and no extraction was given"
  set parasitics "none"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clock_checks: $database, mode $mode, corner $corner, parasitics $parasitics"

# ===========================================================================
# Transition limit on clock paths
# ===========================================================================
# Read from the SDC text and the files that it sources, since the timer
# keeps no query for it. A line that names no plain number, or a source
# path that cannot be opened, fails rather than pass unread.
set limits [dict create]
set sdc_files [list $sdc]
set read_files {}
while {[llength $sdc_files]} {
  set file [lindex $sdc_files 0]
  set sdc_files [lrange $sdc_files 1 end]
  if {$file in $read_files} {
    continue
  }
  lappend read_files $file
  if {[catch {open $file} source]} {
    fail "cannot read $file for clock path transition limits"
    continue
  }
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*source\s+(\S+)} $line -> sourced]} {
      lappend sdc_files $sourced
      continue
    }
    if {![regexp {^\s*set_max_transition\s} $line] || ![regexp -- {-clock_path} $line]} {
      continue
    }
    set value ""
    foreach token [lrange [regexp -all -inline {\S+} $line] 1 end] {
      if {[string is double -strict $token]} {
        set value $token
        break
      }
    }
    if {$value eq ""} {
      fail "no value read from: [string trim $line]"
      continue
    }
    if {[regexp {get_clocks\s+\{?([^\]\}]+)} $line -> listed]} {
      set names $listed
    } else {
      set names [lmap clock [all_clocks] {get_name $clock}]
    }
    foreach name $names {
      if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
        dict set limits $name $value
      }
    }
  }
  close $source
}

# ===========================================================================
# Clock tree pins
# ===========================================================================
# Each network is walked from its port through buffers, inverters, clock
# gates and the test clock mux, down to the register and macro clock pins.
proc cell_kind {cell} {
  set master [get_property $cell ref_name]
  switch -regexp -- $master {
    {__(clkbuf|buf|clkdlybuf4s\d+|dlygate\w+|dlymetal\w+)_\d+$} { return buffer }
    {__(clkinv|inv|clkinvlp)_\d+$}                               { return inverter }
    {__s?dlclkp_\d+$}                                            { return gate }
    {__mux2i?_\d+$}                                              { return mux }
  }
  return leaf
}

set tree_pins [dict create]
set kinds     [dict create buffer 0 inverter 0 gate 0 mux 0 leaf 0]
set visited   [dict create]
foreach clock [all_clocks] {
  foreach port [$clock sources] {
    set queue [list $port]
    dict set tree_pins [get_full_name $port] $port
    while {[llength $queue]} {
      set driver [lindex $queue 0]
      set queue  [lrange $queue 1 end]
      if {$driver eq $port} {
        # A port's net carries the port's name.
        set net [get_nets -quiet [get_full_name $port]]
        if {![llength $net]} {
          fail "clock port [get_full_name $port] is on no net"
          continue
        }
      } else {
        set net [get_nets -quiet -of_objects $driver]
      }
      if {$net eq "NULL" || ![llength $net] || [dict exists $visited [get_full_name $net]]} {
        continue
      }
      dict set visited [get_full_name $net] 1
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        dict set tree_pins [get_full_name $load] $load
        set cell [get_cells -of_objects $load]
        set kind [cell_kind $cell]
        set pin  [get_property $load lib_pin_name]
        if {$kind eq "leaf" || ($kind eq "gate" && $pin ne "CLK") || ($kind eq "mux" && $pin eq "S")} {
          dict incr kinds leaf
          continue
        }
        dict incr kinds $kind
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          dict set tree_pins [get_full_name $output] $output
          lappend queue $output
        }
      }
    }
  }
}
set repeaters [expr {[dict get $kinds buffer] + [dict get $kinds inverter]}]
puts [format "clock_checks: tree pins %d, through %d buffers, %d inverters, %d gates, %d muxes, to %d leaf pins" \
        [dict size $tree_pins] [dict get $kinds buffer] [dict get $kinds inverter] [dict get $kinds gate] \
        [dict get $kinds mux] [dict get $kinds leaf]]
if {$repeaters == 0} {
  fail "no clock tree: no buffer or inverter on any clock network of $database"
  exit 1
}

# ===========================================================================
# Insertion delay and skew at the registers
# ===========================================================================
# Insertion is the late arrival of the rising clock edge at each clock pin,
# from an ideal edge at the port. Skew is the largest minus the smallest.
proc spread {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set groups [dict create flops {} macros {}]
  foreach pin [all_registers -clock $name -clock_pins] {
    # The register query ignores case analysis, so the clock that reaches
    # the pin decides.
    if {$name ni [lmap arriving [get_property $pin clocks] {get_name $arriving}]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "$name: no arrival at [get_full_name $pin]"
      continue
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram} {
      dict lappend groups macros $arrival
    } else {
      dict lappend groups flops $arrival
    }
  }
  dict set groups all [concat [dict get $groups flops] [dict get $groups macros]]
  foreach group {flops macros all} {
    set values [dict get $groups $group]
    if {![llength $values]} {
      continue
    }
    lassign [spread $values] least mean most skew
    puts [format "clock_checks: %-8s %-6s %5d pins, insertion %6.3f min %6.3f mean %6.3f max, skew %6.3f ns" \
            $name $group [llength $values] $least $mean $most $skew]
    if {$name ne "core_clk" || $mode ne "func" || $group ne "all"} {
      continue
    }
    if {$corner eq "ss_100C_1v60" && $most > $insertion_max} {
      fail [format "core_clk insertion %.3f ns at ss is over the target of %.1f ns" $most $insertion_max]
    }
    if {$corner in {ss_100C_1v60 ff_n40C_1v95} && $skew > $spread_max} {
      fail [format "core_clk arrival spread %.3f ns at %s is over the target of %.1f ns" $skew $corner $spread_max]
    }
  }
  if {![llength [dict get $groups flops]]} {
    fail "$name reaches no flop"
  }
}

# ===========================================================================
# Slew at every tree pin
# ===========================================================================
set table [open $report w]
puts $table [format "%-80s %8s %8s" "pin ($mode, $corner)" "slew" "limit"]
set rows {}
foreach {name pin} $tree_pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    fail "no slew at $name"
    continue
  }
  set limit ""
  foreach clock [get_property $pin clocks] {
    set clock_name [get_name $clock]
    if {[dict exists $limits $clock_name] && ($limit eq "" || [dict get $limits $clock_name] < $limit)} {
      set limit [dict get $limits $clock_name]
    }
  }
  lappend rows [list $name $slew $limit]
}
set rows [lsort -real -decreasing -index 1 $rows]
set over 0
foreach row $rows {
  lassign $row name slew limit
  puts $table [format "%-80s %8.3f %8s" $name $slew [expr {$limit eq "" ? "none" : $limit}]]
  if {$limit ne "" && $slew > $limit} {
    incr over
    if {$over <= 10} {
      fail [format "slew %.3f ns at %s is over the clock path limit of %s ns" $slew $name $limit]
    }
  }
}
close $table
if {$over > 10} {
  puts "clock_checks: FAIL [expr {$over - 10}] more pins over their clock path limit"
  incr failures [expr {$over - 10}]
}

lassign [lindex $rows 0] worst_name worst_slew
puts [format "clock_checks: worst tree slew %.3f ns at %s, table in %s" $worst_slew $worst_name $report]
if {[dict size $limits]} {
  puts "clock_checks: clock path transition limits [dict get $limits], $over pins over"
} else {
  puts "clock_checks: $sdc sets no clock path transition limit, slews listed only"
}
if {$failures} {
  puts "clock_checks: FAIL, $failures failures"
  exit 1
}
puts "clock_checks: PASS"
