# ---------------------------------------------------------------------------
# eco_route.tcl : detailed routing and antennas after the ECO
# ---------------------------------------------------------------------------
set kit  $::env(KIT_DIR)
set sram sky130_sram_2kbyte_1rw1r_32x512_8

read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/${sram}_TT_1p8V_25C.lib
read_db $::env(ECO_RESULTS)/eco_placed.odb

set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met2-met4
set ::eco_start [clock seconds]

proc minutes {} {
  return [format "%.1f min" [expr {([clock seconds] - $::eco_start) / 60.0}]]
}

proc unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  return $net
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $name]]
  }
  return $inst
}

# ===========================================================================
# Nets without pin access
# ===========================================================================
# The router can stop with DRT-1231 on a pin of an untouched net whose old
# wiring leaves it no access point. A second detailed_route in the same
# session then starts from the first one's unfinished state: in trial
# r13eco the violations of both attempts added up to 2,472 shorts that
# three further passes did not clear. The pin's net is therefore written
# to a list, and the make target starts this script again, which takes the
# wires off every net on the list before it routes.
set access_list $::env(ECO_RESULTS)/eco_access_nets.txt
set access_nets {}
if {[file exists $access_list]} {
  set handle [open $access_list]
  set access_nets [split [string trim [read $handle]] "\n"]
  close $handle
}
foreach name $access_nets {
  set net [find_net $name]
  if {$net eq "NULL"} {
    utl::error FLW 923 "eco: net $name of the access list is not in the design"
  }
  unroute $net
}
puts "eco: [llength $access_nets] nets without pin access in an earlier attempt lose their wires"

proc route_once {route_args} {
  global access_list
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return [detailed_route_num_drvs]
  }
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin_name]} {
    error $message
  }
  set split [string last / $pin_name]
  set inst [find_inst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: no instance for $pin_name after: $message"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  set handle [open $access_list a]
  puts $handle [$net getName]
  close $handle
  puts "eco: no access point at $pin_name, net [$net getName] listed for the next attempt"
  exit 3
}

# ===========================================================================
# Detailed routing
# ===========================================================================
# The router stops after ECO_ROUTE_ITERATIONS rounds. Nets named at a
# marker that is left then lose their wires and are routed again, up to
# ECO_ROUTE_PASSES times; a violation after the last pass stops the stage.
set route_report $::env(ECO_REPORTS)/eco_route_drc.rpt
set route_args [list -output_drc $route_report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1]

proc marker_nets {report} {
  set nets [dict create]
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [find_net $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      } elseif {[regexp {^inst:(.+)$} $source -> name]} {
        set inst [find_inst $name]
        if {$inst ne "NULL"} {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
  }
  close $handle
  return $nets
}

proc route_clean {route_args route_report stage} {
  for {set pass 1} {$pass <= $::env(ECO_ROUTE_PASSES)} {incr pass} {
    set violations [route_once $route_args]
    puts "eco: $stage, pass $pass: $violations router violations ([minutes])"
    if {$violations == 0} {
      return
    }
    file copy -force $route_report $route_report-$stage-$pass
    if {$pass == $::env(ECO_ROUTE_PASSES)} {
      break
    }
    set nets [marker_nets $route_report]
    puts "eco: $stage, pass $pass: [dict size $nets] nets at the markers lose their wires"
    dict for {name net} $nets {
      unroute $net
    }
  }
  write_db $::env(ECO_RESULTS)/eco_route-failed.odb
  utl::error FLW 920 "eco: $violations router violations left after $stage ($route_report)"
}

route_clean $route_args $route_report route

# ===========================================================================
# Antennas
# ===========================================================================
# Rerouted long nets can break the antenna rule again, so repair and route
# again, a bounded number of times.
set rounds 0
while {[set antenna_nets [check_antennas]] > 0} {
  if {$rounds == $::env(ECO_ANTENNA_ROUNDS)} {
    write_db $::env(ECO_RESULTS)/eco_route-failed.odb
    utl::error FLW 921 "eco: $antenna_nets antenna violations left after $rounds repairs"
  }
  incr rounds
  repair_antennas
  route_clean $route_args $route_report antenna$rounds
}

# ===========================================================================
# Fill and supplies
# ===========================================================================
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_RESULTS)/6_1_fill.odb
