# ---------------------------------------------------------------------------
# sram_pin_slew.tcl : slew at every SRAM input pin, ss and ff
# ---------------------------------------------------------------------------

set database $::env(SRAM_SLEW_ODB)
set kit      $::env(KIT_DIR)
set sdc      $::env(SRAM_SLEW_SDC)
set spef     [expr {[info exists ::env(SRAM_SLEW_SPEF)] ? $::env(SRAM_SLEW_SPEF) : ""}]
set sram     sky130_sram_2kbyte_1rw1r_32x512_8
set limit    0.04
set missing  0

proc missing {message} {
  global missing
  puts "sram_pin_slew: MISSING $message"
  incr missing
}

# ===========================================================================
# Views and parasitics
# ===========================================================================
# The SRAM has a typical view only, which serves both corners.
define_corners ss ff
read_liberty -corner ss $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ss $kit/${sram}_TT_1p8V_25C.lib
read_liberty -corner ff $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner ff $kit/${sram}_TT_1p8V_25C.lib
read_db $database
read_sdc $sdc

if {$spef ne ""} {
  read_spef -corner ss $spef
  read_spef -corner ff $spef
  set parasitics "extracted, $spef"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ===========================================================================
# Pins
# ===========================================================================
set pin_names {csb0 web0 csb1}
for {set bit 0} {$bit < 9} {incr bit} {
  lappend pin_names "addr0\[$bit\]" "addr1\[$bit\]"
}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend pin_names "wmask0\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend pin_names "din0\[$bit\]"
}

set macros [get_cells -hierarchical -filter "ref_name == $sram"]
if {[llength $macros] != 10} {
  missing "expected 10 instances of $sram, found [llength $macros]"
}

# Worst of rise and fall at one corner
proc corner_slew {pin corner} {
  array set keys [list -corner $corner]
  set scenes [sta::parse_scenes_or_all keys]
  set worst ""
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set value [$vertex slew_scenes_string $transition $scenes max 0 6]
      if {![string is double -strict $value]} {
        return ""
      }
      if {$worst eq "" || $value > $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

# ===========================================================================
# Table
# ===========================================================================
set rows 0
set over [dict create ss 0 ff 0]
set worst [dict create ss {0.0 none} ff {0.0 none}]
puts "sram_pin_slew: $database, parasitics $parasitics"
puts [format "%-72s %8s %8s" "instance/pin" "ss (ns)" "ff (ns)"]
foreach macro [lsort [lmap cell $macros {get_full_name $cell}]] {
  foreach name $pin_names {
    set pin [get_pins -quiet "$macro/$name"]
    if {![llength $pin]} {
      missing "$macro/$name"
      continue
    }
    # An open pin gives NULL here, not an empty list.
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} {
      missing "$macro/$name is on no net"
      continue
    }
    set row {}
    foreach corner {ss ff} {
      set slew [corner_slew $pin $corner]
      if {$slew eq ""} {
        missing "$macro/$name has no slew at $corner"
        set slew -1
      }
      lappend row $slew
      if {$slew > $limit} {
        dict incr over $corner
      }
      if {$slew > [lindex [dict get $worst $corner] 0]} {
        dict set worst $corner [list $slew "$macro/$name"]
      }
    }
    puts [format "%-72s %8.3f %8.3f" "$macro/$name" {*}$row]
    incr rows
  }
}

# ===========================================================================
# Summary
# ===========================================================================
foreach corner {ss ff} {
  lassign [dict get $worst $corner] slew pin
  puts [format "sram_pin_slew: %s worst %.3f ns at %s, %d of %d pins above %.2f ns" \
          $corner $slew $pin [dict get $over $corner] $rows $limit]
}
if {$missing || $rows != 10 * [llength $pin_names]} {
  puts "sram_pin_slew: FAIL, $missing pins or values missing, $rows of [expr {10 * [llength $pin_names]}] read"
  exit 1
}
puts "sram_pin_slew: $rows pins read"
