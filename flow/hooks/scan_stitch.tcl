# ---------------------------------------------------------------------------
# scan_stitch.tcl : stitches eight scan chains by placement
# ---------------------------------------------------------------------------
# Chain k takes the k-th stripe of flops from the bottom, in equal counts,
# and runs a serpentine over four sub-stripes that starts and ends at the
# east edge, beside scan_in[k] and scan_out[k]. A synchroniser's first stage
# is kept right ahead of its second stage, and no chain ends on one.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set chain_count 8
set substripes  4

# ===========================================================================
# Scan flops
# ===========================================================================
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 930 "scan_stitch: only $flop_count scan flops"
}

proc q_net {inst} {
  set iterm [$inst findITerm Q]
  if {$iterm eq "NULL"} {
    utl::error FLW 931 "scan_stitch: [$inst getName] has no Q pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Ports a clock pin reaches back through buffers, inverters, clock gates
# and muxes
proc clock_sources {net {depth 0}} {
  if {$depth > 32 || $net eq "NULL"} {
    return {}
  }
  set sources {}
  foreach bterm [$net getBTerms] {
    lappend sources [$bterm getName]
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return $sources
  }
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin in {A A0 A1 CLK}} {
      lappend sources {*}[clock_sources [$iterm getNet] [expr {$depth + 1}]]
    }
  }
  return [lsort -unique $sources]
}

# ===========================================================================
# Synchroniser stages
# ===========================================================================
# A crossing receiver is a core_clk flop that a ts_clk flop reaches, or a
# flop whose D is a tie cell (the first stage of a reset synchroniser).
set timestamp_flops {}
foreach inst $flops {
  if {"ts_clk" in [clock_sources [[$inst findITerm CLK] getNet]]} {
    lappend timestamp_flops $inst
  }
}

# Flops reached from a net through combinational cells
proc flops_reached {net} {
  set reached {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sky130_fd_sc_hd__s?e?df} $master]} {
        lappend reached $inst
      } elseif {![[$inst getMaster] isBlock] && ![regexp {dlclkp} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $reached
}

set receivers [dict create]
foreach inst $timestamp_flops {
  foreach receiver [flops_reached [q_net $inst]] {
    if {[lsearch -exact $timestamp_flops $receiver] < 0} {
      dict set receivers [$receiver getName] 1
    }
  }
}
foreach inst $flops {
  set d [$inst findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL"} {
    continue
  }
  set driver [driver_of [$d getNet]]
  if {$driver ne "" && [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
    dict set receivers [$inst getName] 1
  }
}

# A receiver whose Q drives exactly one flop's D is followed by that flop.
set follower [dict create]
set followed [dict create]
foreach name [dict keys $receivers] {
  set inst [$block findInst $name]
  set loads {}
  foreach iterm [[q_net $inst] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [[lindex $loads 0] getMTerm] ne "NULL" \
        && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
    set next [[lindex $loads 0] getInst]
    if {[regexp {^sky130_fd_sc_hd__se?df} [[$next getMaster] getName]] && ![dict exists $followed [$next getName]]} {
      dict set follower $name $next
      dict set followed [$next getName] 1
    }
  }
}

# ===========================================================================
# Units in location order
# ===========================================================================
# A unit is one flop, or a first stage with its second stage.
proc centre {inst} {
  upvar dbu dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set units {}
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $followed $name]} {
    continue
  }
  set members [list $inst]
  while {[dict exists $follower [[lindex $members end] getName]]} {
    lappend members [dict get $follower [[lindex $members end] getName]]
  }
  lassign [centre $inst] x y
  lappend units [list $y $x $members]
}
set units [lsort -real -index 0 $units]

# ===========================================================================
# Balanced partition
# ===========================================================================
set targets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend targets [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
}

set groups {}
set group {}
set size 0
set chain 0
while {[llength $units]} {
  set target [lindex $targets $chain]
  set unit [lindex $units 0]
  set length [llength [lindex $unit 2]]
  if {$size + $length > $target} {
    # Pull the nearest single flop forward to fill the group exactly.
    set pick -1
    for {set index 1} {$index < [llength $units]} {incr index} {
      if {[llength [lindex [lindex $units $index] 2]] <= $target - $size} {
        set pick $index
        break
      }
    }
    if {$pick < 0} {
      utl::error FLW 932 "scan_stitch: cannot balance chain $chain"
    }
    set unit [lindex $units $pick]
    set units [lreplace $units $pick $pick]
  } else {
    set units [lrange $units 1 end]
  }
  lappend group $unit
  incr size [llength [lindex $unit 2]]
  if {$size == $target} {
    lappend groups $group
    set group {}
    set size 0
    incr chain
  }
}
if {[llength $groups] != $chain_count} {
  utl::error FLW 933 "scan_stitch: [llength $groups] chains formed"
}

# ===========================================================================
# Serpentine order and stitching
# ===========================================================================
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach group $groups {
  set group [lsort -real -index 0 $group]
  set per_substripe [expr {int(ceil([llength $group] / double($substripes)))}]
  set ordered {}
  for {set part 0} {$part < $substripes} {incr part} {
    set slice [lrange $group [expr {$part * $per_substripe}] [expr {($part + 1) * $per_substripe - 1}]]
    if {$part % 2 == 0} {
      lappend ordered {*}[lsort -real -decreasing -index 1 $slice]
    } else {
      lappend ordered {*}[lsort -real -increasing -index 1 $slice]
    }
  }

  # The chain must not end on a synchroniser stage: swap in the nearest
  # ordinary flop from further up the chain.
  set last [lindex $ordered end 2]
  if {[llength $last] == 1 && [dict exists $receivers [[lindex $last 0] getName]]} {
    for {set index [expr {[llength $ordered] - 2}]} {$index >= 0} {incr index -1} {
      set members [lindex $ordered $index 2]
      if {[llength $members] == 1 && ![dict exists $receivers [[lindex $members 0] getName]]} {
        set swap [lindex $ordered $index]
        lset ordered $index [lindex $ordered end]
        lset ordered end $swap
        break
      }
    }
  }

  set chain_flops {}
  foreach unit $ordered {
    lappend chain_flops {*}[lindex $unit 2]
  }
  if {[dict exists $receivers [[lindex $chain_flops end] getName]] \
        && ![dict exists $followed [[lindex $chain_flops end] getName]]} {
    utl::error FLW 934 "scan_stitch: chain $chain ends on synchroniser stage [[lindex $chain_flops end] getName]"
  }

  # scan_in to the first SCD, each Q to the next SCD, the last Q to scan_out
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 935 "scan_stitch: no scan_in\[$chain\] or scan_out\[$chain\] port"
  }
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $source
  }
  foreach inst $chain_flops {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $source
    set source [q_net $inst]
  }

  # scan_out was tied low until now.
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $source
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[[$tie getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
          set used 0
          foreach other [$tie getITerms] {
            if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
              set used 1
            }
          }
          if {!$used} {
            odb::dbInst_destroy $tie
          }
        }
      }
      odb::dbNet_destroy $old
    }
  }

  puts $report "chain $chain length [llength $chain_flops] scan_in\[$chain\] scan_out\[$chain\]"
  foreach inst $chain_flops {
    puts $report "  [$inst getName]"
  }
  puts [format "scan_stitch: chain %d: %d flops, ends on %s" $chain [llength $chain_flops] \
          [[lindex $chain_flops end] getName]]
  incr chain
}
close $report
puts "scan_stitch: $flop_count flops in $chain_count chains, [dict size $receivers] synchroniser stages, [llength $timestamp_flops] in the timestamp domain"
