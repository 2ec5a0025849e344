# ---------------------------------------------------------------------------
# views_figures.tcl : port timing of the block or of its model
# ---------------------------------------------------------------------------
# Run in sta. Setup and hold are given at the port against the clock edge
# at the block's clock pin, without uncertainty; clock-to-output is the
# arrival at the port after that edge.

set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set rc     $::env(VIEWS_RC)
set kind   $::env(VIEWS_KIND)
set views  $::env(VIEWS_DIR)
set work   $::env(VIEWS_WORK)
set kit    $::env(PDK_ROOT)/sky130A/libs.ref
set sdc    $views/appleby_maps_$mode.sdc
set result [open $work/figures_${kind}_${mode}_$corner.tsv w]

# Port groups
set timestamp_clock [expr {$mode eq "func" ? "ts_clk" : "core_clk"}]
set inputs [list \
  request   core_clk         {req_valid req_data[*]} \
  map_ready core_clk         {map_ready} \
  timestamp $timestamp_clock {ts_time[*] ts_build} \
  scan_in   core_clk         {scan_in[*]}]
set outputs [list \
  map       core_clk         {map_valid map_data[*] map_kind[*] map_last} \
  req_ready core_clk         {req_ready} \
  scan_out  core_clk         {scan_out[*]}]

proc sdc_lines {pattern} {
  set found {}
  foreach line [split [read [set file [open $::sdc]]] \n] {
    if {[regexp $pattern $line]} { lappend found $line }
  }
  close $file
  return $found
}

# Uncertainty, taken off both checks
set uncertainty {}
foreach line [sdc_lines {^set_clock_uncertainty}] {
  regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)} $line -> check value clock
  dict set uncertainty $clock $check $value
}

proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

# The timer frees the path ends of one search at the next, so each figure
# is read before the next search.
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {![llength $ends]} { error "no $side path [join $args]" }
  return [lindex $ends 0]
}

proc start_arrival {end} {
  return [get_property [lindex [get_property $end points] 0] arrival]
}

proc measure {variant} {
  global inputs outputs result uncertainty
  foreach {group clock ports} $inputs {
    set period [get_property [get_clocks $clock] period]
    set setup  [worst max -from [get_ports $ports]]
    set before [expr {$period - [dict get $uncertainty $clock setup] - [start_arrival $setup] - [ns [$setup slack]]}]
    set hold   [worst min -from [get_ports $ports]]
    set after  [expr {[start_arrival $hold] - [ns [$hold slack]] - [dict get $uncertainty $clock hold]}]
    puts $result [join [list input $variant $group $clock [format %.4f $before] [format %.4f $after]] \t]
  }
  foreach {group clock ports} $outputs {
    set late  [ns [[worst max -to [get_ports $ports]] data_arrival_time]]
    set early [ns [[worst min -to [get_ports $ports]] data_arrival_time]]
    puts $result [join [list output $variant $group $clock $late $early] \t]
  }
  puts $result [join [list slack $variant [ns [sta::worst_slack_cmd max]] [ns [sta::worst_slack_cmd min]]] \t]
  flush $result
}

proc insertion {variant} {
  global result
  foreach clock [all_clocks] {
    set name [get_name $clock]
    sta::redirect_string_begin
    report_clock_latency -clocks $name -digits 4
    set text [sta::redirect_string_end]
    if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency} $text -> early late]} {
      error "cannot read the latency of $name:\n$text"
    }
    puts $result [join [list insertion $variant $name $early $late] \t]
  }
}

# ===========================================================================
# The routed block
# ===========================================================================
if {$kind eq "block"} {
  read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
  read_verilog $views/appleby_maps.v
  link_design appleby_maps
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $views/appleby_maps_$rc.spef] 1]
  read_spef $views/appleby_maps_$rc.spef
  sta::set_path_divider /

  # The model's constraints first, then without derates, then with the
  # port drivers back, which is the sign-off's own timing.
  read_sdc $work/model_${mode}_$corner.sdc
  measure derated
  unset_timing_derate
  measure bare
  insertion bare
  foreach line [sdc_lines {^set_(driving_cell|timing_derate) }] { eval $line }
  measure signoff
  insertion signoff
}

# ===========================================================================
# The timing model in a bare wrapper
# ===========================================================================
if {$kind eq "model"} {
  read_liberty $views/appleby_maps_${mode}_$corner.lib

  # Wrapper with the block's own port declarations
  set netlist [open $views/appleby_maps.v]
  set declarations {}
  set names {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations [string trim $line]
      lappend names $name
    } elseif {[regexp {^\s*(wire|sky130_)} $line]} {
      break
    }
  }
  close $netlist
  set wrapper [open $work/model_top.v w]
  puts $wrapper "module views_model_top ([join $names {, }]);"
  foreach line $declarations { puts $wrapper "  $line" }
  puts $wrapper "  appleby_maps u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $work/model_top.v
  link_design views_model_top

  foreach line [sdc_lines {^(create_clock|set_clock_uncertainty|set_case_analysis|set_load|set_propagated_clock) }] { eval $line }
  foreach {group clock ports} $inputs {
    set_input_delay 0.0 -clock $clock [get_ports $ports]
  }
  foreach {group clock ports} $outputs {
    set_output_delay 0.0 -clock $clock [get_ports $ports]
  }
  measure model
}

close $result
