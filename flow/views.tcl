# ---------------------------------------------------------------------------
# views.tcl : abstract and routed netlists of the routed block
# ---------------------------------------------------------------------------

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set out   $::env(VIEWS_DIR)

# Abstract
# The tool's obstruction covers the pins; flow/views_abstract.py replaces it.
write_abstract_lef $::env(VIEWS_RAW_LEF)

# Routed netlists
# Fill and tap cells have no signal pin and no device, so both netlists
# leave them out. Antenna diodes stay: they load their nets and are
# devices for LVS.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals [lmap term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set term
  }]
  if {![llength $signals]} { lappend physical [$master getName] }
}
puts "views: left out of the netlists: [lsort $physical]"

write_verilog -remove_cells $physical $out/appleby_maps.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/appleby_maps.pg.v
