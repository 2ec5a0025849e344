# ---------------------------------------------------------------------------
# stage_report.tcl : slack, clock, cells and SRAM slew of one stage
# ---------------------------------------------------------------------------
# Reads one stage's database in one mode and one corner (STAGE_ODB,
# STAGE_SDC, STAGE_CORNER slow or fast) and prints one line per figure,
# prefixed "stage_report:". One corner a session, as sign-off times it.
# Placed stages are timed on placement estimates, and a routed one
# (STAGE_SPEF set) on extracted parasitics. A figure that cannot be
# computed stops the script.

set kit     $::env(KIT_DIR)
set sram    sky130_sram_2kbyte_1rw1r_32x512_8
set corner  $::env(STAGE_CORNER)
set label   "$::env(STAGE_LABEL) [file rootname [file tail $::env(STAGE_SDC)]] $corner"
set library [dict get {slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95} $corner]

read_liberty $kit/$library.lib
read_liberty $kit/${sram}_TT_1p8V_25C.lib
read_db $::env(STAGE_ODB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
  read_spef $::env(STAGE_SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

proc figure {name value} {
  global label
  puts [format "stage_report: %-40s %-24s %s" $label $name $value]
}
figure parasitics $parasitics

# ===========================================================================
# Slack
# ===========================================================================
figure "setup WNS TNS" [format "%8.3f %10.3f" [worst_slack -max] [total_negative_slack -max]]
figure "hold WNS TNS" [format "%8.3f %10.3f" [worst_slack -min] [total_negative_slack -min]]

# ===========================================================================
# Clock latency and skew
# ===========================================================================
# Latency of core_clk at the register and SRAM clock pins, early and late
# derates applied, and the worst setup and hold skew between a launching
# and a capturing register, by corner.
proc parse_latency {text} {
  set minimum ""
  set maximum ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s+([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> low high]} {
      if {$minimum eq ""} {
        set minimum $low
        set maximum $high
      }
    }
  }
  if {$minimum eq ""} {
    error "stage_report: no latency line in report_clock_latency"
  }
  return [list $minimum $maximum]
}

proc parse_skew {text} {
  foreach line [split $text "\n"] {
    if {[regexp {^\s+([-0-9.]+)\s+(setup|hold) skew$} $line -> skew]} {
      return $skew
    }
  }
  error "stage_report: no skew line in report_clock_skew"
}

sta::redirect_string_begin
report_clock_latency -clocks core_clk -digits 3
set latency [parse_latency [sta::redirect_string_end]]
figure "core_clk latency" [format "%6.3f to %6.3f" {*}$latency]
# Spread of the late arrival of core_clk over the register and SRAM clock
# pins. The
# skew reports below also count the clock gates' enable checks, whose
# clock pins sit higher in the tree by design.
set arrivals {}
foreach pin [concat [get_pins -hierarchical */CLK -filter "is_register_clock == 1"] \
                    [get_pins -hierarchical */clk0] [get_pins -hierarchical */clk1]] {
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {"core_clk" ni $clocks} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend arrivals $arrival
  }
}
if {[llength $arrivals] < 1000} {
  error "stage_report: only [llength $arrivals] register clock arrivals"
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
figure "core_clk arrival" [format "%6.3f to %6.3f, 1%% to 99%% %6.3f to %6.3f (%d pins)" \
  [lindex $arrivals 0] [lindex $arrivals end] \
  [lindex $arrivals [expr {$count / 100}]] [lindex $arrivals [expr {$count - 1 - $count / 100}]] $count]
foreach check {setup hold} {
  sta::redirect_string_begin
  report_clock_skew -$check -digits 3
  set text [sta::redirect_string_end]
  # The first clock in the report is core_clk.
  figure "core_clk $check skew" [parse_skew [lindex [regexp -all -inline {Clock core_clk\n.*?(?=\nClock |$)} $text] 0]]
}

# ===========================================================================
# Cells
# ===========================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {__(tapvpwrvgnd|fill|decap)} [$master getName]]} {
    incr physical
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
figure "standard cells" [format "%d (%.0f um2), %d tap, fill and decap" $cells $cell_area $physical]

# ===========================================================================
# SRAM input transition
# ===========================================================================
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram"] \
                 -filter "direction == input && (name =~ addr* || name =~ wmask* || name =~ csb* || name =~ web*)"]
if {[llength $sram_pins] != 250} {
  error "stage_report: [llength $sram_pins] SRAM control pins, 250 expected"
}
set worst 0.0
set over 0
set report [open $::env(REPORTS_DIR)/sram_pin_slew_[string map {" " _} $label].rpt w]
foreach pin $sram_pins {
  set slew [get_property $pin slew_max]
  puts $report [format "%-70s %6.3f" [get_full_name $pin] $slew]
  if {$slew > 0.04} {
    incr over
  }
  set worst [expr {max($worst, $slew)}]
}
close $report
figure "SRAM pin slew" [format "worst %.3f ns, %d of %d over 0.04 ns" $worst $over [llength $sram_pins]]
