# ---------------------------------------------------------------------------
# views_reference.tcl : clock arrival at the port budgets' reference register
# ---------------------------------------------------------------------------
# The view SDC counts every stream port's delay from the clock pin of one
# register of its clock (-reference_pin). This prints that pin's early and
# late arrival at one corner, timed on the hand-off alone with the view SDC
# (derates and port drivers included), one corner a session. The top's
# tree balances the block's pin against this arrival.

set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set rc     $::env(VIEWS_RC)
set views  $::env(VIEWS_DIR)
set kit    $::env(PDK_ROOT)/sky130A/libs.ref

read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_verilog $views/appleby_maps.v
link_design appleby_maps
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $views/appleby_maps_$rc.spef] 1]
read_spef $views/appleby_maps_$rc.spef
sta::set_path_divider /
read_sdc $views/appleby_maps_$mode.sdc

# Each clock's port delays must count from one register; every clock that
# has a -reference_pin gets a line.
set source [open $views/appleby_maps_$mode.sdc]
set text   [read $source]
close $source
set references [dict create]
foreach line [split $text \n] {
  if {[regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> name]} {
    if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $line -> clock]} {
      puts "views_reference: FAIL $mode $corner: a -reference_pin without its clock: $line"
      exit 1
    }
    dict lappend references $clock $name
  }
}
if {[dict size $references] == 0} {
  puts "views_reference: FAIL $mode $corner: no -reference_pin in the SDC"
  exit 1
}
foreach clock [lsort [dict keys $references]] {
  set names [lsort -unique [dict get $references $clock]]
  if {[llength $names] != 1} {
    puts "views_reference: FAIL $mode $corner: $clock counts from [llength $names] reference pins"
    exit 1
  }
  set name [lindex $names 0]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts "views_reference: FAIL $mode $corner: reference pin $name not in the netlist"
    exit 1
  }
  sta::find_timing 1
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    puts "views_reference: FAIL $mode $corner: no $clock arrival at $name"
    exit 1
  }
  puts [format "views_reference: %-5s %-12s %-8s %-52s %7.3f %7.3f %7.3f" $mode $corner $clock $name \
    $early $late [expr {($early + $late) / 2.0}]]
}
