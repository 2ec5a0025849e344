# ---------------------------------------------------------------------------
# floorplan_check_break.tcl : writes a placed database with three faults
# ---------------------------------------------------------------------------
# Map store 0 loses its mirror and its fixed status, req_data[0] moves to
# the east edge, the first link of chain 0 is cut and one cell loses its
# power pin. floorplan_check and place_check must report these.

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[regexp {gen_writer\\?\[0\\?\][./]u_map_writer[./]u_map_store[./]u_macro$} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

set die [$block getDieArea]
place_pin -pin_name {req_data[0]} -layer met3 -location [list [expr {[$die xMax] / 1000.0}] 100.0] -pin_size {2.0 0.30}

# Follow scan_in[0] through its port buffers to the first SCD pin.
set net [[$block findBTerm {scan_in[0]}] getNet]
set cut 0
while {!$cut && $net ne "NULL"} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      $iterm disconnect
      set cut 1
      break
    }
    set output [[$iterm getInst] findITerm X]
    if {$output ne "NULL"} {
      set next [$output getNet]
    }
  }
  set net $next
}
if {!$cut} {
  error "floorplan_check_break: no SCD pin found behind scan_in\[0\]"
}

foreach inst [$block getInsts] {
  set vpwr [$inst findITerm VPWR]
  if {$vpwr ne "NULL" && [$vpwr getNet] ne "NULL"} {
    $vpwr disconnect
    break
  }
}

write_db $::env(BROKEN_ODB)
