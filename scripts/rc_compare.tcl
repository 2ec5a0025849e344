# ---------------------------------------------------------------------------
# rc_compare.tcl : flow parasitic estimates against sign-off extraction
# ---------------------------------------------------------------------------

set step     $::env(RC_STEP)
set database $::env(RC_ODB)
set out      $::env(RC_OUT)
set kit      $::env(KIT_DIR)
set corner   [expr {[info exists ::env(RC_CORNER)] ? $::env(RC_CORNER) : "ss_100C_1v60"}]
set spef     [expr {[info exists ::env(RC_SPEF)] ? $::env(RC_SPEF) : ""}]
set layer_rc [expr {[info exists ::env(RC_LAYER_RC)] ? $::env(RC_LAYER_RC) : ""}]
set sdc      $::env(PROJECT_DIR)/constraints/appleby_maps_func.sdc
set sram     sky130_sram_2kbyte_1rw1r_32x512_8
if {$step ni {nets paths}} {
  error "RC_STEP is nets or paths, not '$step'"
}
file mkdir $out

# ===========================================================================
# Views, layer RC and constraints
# ===========================================================================
# The SRAM has a typical view only, which serves every corner.
read_liberty $kit/sky130_fd_sc_hd__$corner.lib
read_liberty $kit/${sram}_TT_1p8V_25C.lib
read_db $database

# The platform's values, as the flow reads them, then any proposed values
# on top. No hook of the flow sets layer or wire RC of its own.
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {$layer_rc ne ""} {
  source $layer_rc
}

# The SDC takes the port delays from the clock arrival, so the parasitics
# are in place before it is read, and again after it, since the timer keeps
# the reduced nets that it built while reading.
proc parasitics {} {
  global spef
  if {$spef ne ""} {
    read_spef $spef
  } else {
    estimate_parasitics -global_routing
  }
}
if {$step eq "paths"} {
  parasitics
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

proc name {object} {
  sta::get_full_name $object
}

# ===========================================================================
# Net estimates and classes
# ===========================================================================
if {$step eq "nets"} {
  estimate_parasitics -global_routing -spef_file $out/global_route.spef
  estimate_parasitics -placement      -spef_file $out/placement.spef

  # A net is a clock net when its driver carries a clock.
  set classes [open $out/nets.tsv w]
  puts $classes "net\tclass\tdriver\tfanout"
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver ""
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      } else {
        incr fanout
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [$bterm getName]
      } else {
        incr fanout
      }
    }
    set class signal
    if {$driver ne ""} {
      set pin [sta::get_port_pin_error pin $driver]
      if {[sta::is_clock $pin]} {
        set class clock
      }
    }
    puts $classes "[$net getName]\t$class\t$driver\t$fanout"
  }
  close $classes
  exit
}

# ===========================================================================
# Hold paths
# ===========================================================================
# One corner per session. Without a SPEF the session times the flow's own
# estimate on the global route.
parasitics

# Every hold endpoint's slack, for the shift between the two views
set slacks [open $out/hold_slacks.tsv w]
puts $slacks "endpoint\tslack"
foreach end [sta::find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  puts $slacks "[name [$end pin]]\t[format %.4f [expr {[$end slack] * 1e9}]]"
}
close $slacks

# Clock arrival at every register and macro clock pin, early and late
set arrivals [open $out/clock_arrivals.tsv w]
puts $arrivals "pin\tearly\tlate"
foreach pin [all_registers -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} continue
  puts $arrivals "[name $pin]\t$early\t$late"
}
close $arrivals

# Launch and capture clock, data delay and pessimism removal per endpoint.
# The capture latency is the late arrival at the capture pin, the launch
# latency the early arrival at the launching register's clock pin. A pin
# property sets off a new search that frees the path ends, so each end is
# read in full before the launch pin is asked. A path's pins run from the
# endpoint back to the clock port.
proc path_nets {path} {
  set data {}
  set clock {}
  set launch ""
  foreach pin [$path pins] {
    if {$launch eq "" && [sta::is_clock $pin]} {
      set launch $pin
    }
    if {[sta::pin_direction $pin] ne "output" && ![$pin is_top_level_port]} continue
    # A port's net carries the port's name.
    set net [expr {[$pin is_top_level_port] ? [name $pin] : [name [$pin net]]}]
    if {$launch eq ""} {
      lappend data $net
    } else {
      lappend clock $net
    }
  }
  list $launch $data $clock
}

# Hold uncertainty of the SDC
set uncertainty 0.050
set paths [open $out/hold_paths.tsv w]
puts $paths [join {endpoint start_net slack launch_clock data_delay capture_clock crpr hold_time
                   data_nets launch_nets capture_nets} \t]
set file [open $::env(RC_ENDPOINTS)]
set endpoints [split [string trim [read $file]] \n]
close $file
foreach endpoint $endpoints {
  set end [lindex [sta::find_timing_paths -path_delay min -to [get_pins $endpoint] -group_path_count 1] 0]
  if {$end eq ""} {
    puts $paths "$endpoint\tunconstrained"
    continue
  }
  set slack    [expr {[$end slack] * 1e9}]
  set arrival  [expr {[$end data_arrival_time] * 1e9}]
  set required [expr {[$end data_required_time] * 1e9}]
  set capture  [expr {[$end target_clk_delay] * 1e9}]
  set hold     [expr {[$end margin] * 1e9}]
  set crpr     [expr {$capture + $uncertainty + $hold - $required}]
  lassign [path_nets [$end path]] launch_pin data_nets launch_nets
  set capture_nets [lindex [path_nets [$end target_clk_path]] 2]

  set launch ""
  set data   $arrival
  if {$launch_pin ne ""} {
    set launch [get_property $launch_pin arrival_min_rise]
    set data   [expr {$arrival - $launch}]
  }
  puts $paths [join [list $endpoint [lindex $data_nets end] [format %.4f $slack] $launch [format %.4f $data] \
                       [format %.4f $capture] [format %.4f $crpr] [format %.4f $hold] \
                       [join $data_nets ,] [join $launch_nets ,] [join $capture_nets ,]] \t]
}
close $paths

# Stage by stage for the first few endpoints
set count [expr {[info exists ::env(RC_REPORT_COUNT)] ? $::env(RC_REPORT_COUNT) : 3}]
foreach endpoint [lrange $endpoints 0 [expr {$count - 1}]] {
  report_checks -path_delay min -to [get_pins $endpoint] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 >> $out/hold_paths.rpt
}
