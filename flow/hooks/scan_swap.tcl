# ---------------------------------------------------------------------------
# scan_swap.tcl : replaces every flop by its scan twin
# ---------------------------------------------------------------------------
# odb cannot swap to a master with more pins, so each flop is rebuilt under
# its own name with the same connections. SCE joins scan_en now; SCD stays
# open until the chains are stitched after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_swap: no scan_en net"
}

# ===========================================================================
# Scan twins
# ===========================================================================
# sky130_fd_sc_hd__dfxtp_2 becomes sky130_fd_sc_hd__sdfxtp_2, and an enable
# flop (edfxtp) becomes sedfxtp. A drive without a twin takes the nearest one.
proc scan_twin {db name} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_(\d+)$} $name -> prefix base drive]} {
    return ""
  }
  foreach candidate [list $drive 1 2 4] {
    set master [$db findMaster "${prefix}s${base}_$candidate"]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return ""
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__e?df} $name]} {
    continue
  }
  set twin [scan_twin $db $name]
  if {$twin eq ""} {
    lappend kept "[$inst getName] ($name)"
    continue
  }

  set instance_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $instance_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

puts "scan_swap: $swapped flops replaced by scan flops"
if {[llength $kept]} {
  utl::error FLW 902 "scan_swap: no scan twin for [join $kept {, }]"
}
