# ---------------------------------------------------------------------------
# port_buffers.tcl : a buffer beside each scan output pin
# ---------------------------------------------------------------------------
# The scan outputs are tied low until the chains are stitched after global
# placement, so the flow's port buffering finds them driven by a tie cell
# and leaves one or more without a buffer. Each gets a buf_4 beside its pin.


set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site_width [expr {round(0.46 * $dbu)}]
set row_height [expr {round(2.72 * $dbu)}]

set added 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [regexp {__buf_} [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min([$core xMax] - 20 * $site_width, max([$core xMin], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {min([$core yMax] - $row_height, max([$core yMin], ([$box yMin] + [$box yMax]) / 2))}]
  set x [expr {[$core xMin] + round(($x - [$core xMin]) / double($site_width)) * $site_width}]
  set y [expr {[$core yMin] + round(($y - [$core yMin]) / double($row_height)) * $row_height}]
  set name "port_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]"
  set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_4] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block "${name}_net"]
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  incr added
}
puts "port_buffers: $added scan outputs buffered beside their pins"
