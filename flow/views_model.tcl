# ---------------------------------------------------------------------------
# views_model.tcl : timing model of one mode at one corner
# ---------------------------------------------------------------------------

set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set rc     $::env(VIEWS_RC)
set views  $::env(VIEWS_DIR)
set work   $::env(VIEWS_WORK)
set kit    $::env(PDK_ROOT)/sky130A/libs.ref

# One corner alone
# With several corners loaded the model writer takes the slow corner's
# delays at every corner, which would hide hold misses at the node top.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(VIEWS_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $views/appleby_maps_$rc.spef] 1]
read_spef $views/appleby_maps_$rc.spef
sta::set_path_divider /

# Constraints without port drivers
# A driving cell on core_clk would add its own delay to every arc of the
# model, and the top drives the pin from its own tree.
set source [open $views/appleby_maps_$mode.sdc]
set bare   [open $work/model_${mode}_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} { puts $bare $line }
}
close $source
close $bare
read_sdc $work/model_${mode}_$corner.sdc

write_timing_model -library_name appleby_maps_${mode}_$corner -cell_name appleby_maps \
  $views/appleby_maps_${mode}_$corner.lib
