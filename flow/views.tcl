# ---------------------------------------------------------------------------
# views.tcl : hand-off abstract and timing model, one corner
# ---------------------------------------------------------------------------
# One session a corner: with several corners loaded, the fast model takes
# the slow clock-to-output and hides hold misses at the node top.

set kit    $::env(KIT_DIR)
set corner $::env(VIEWS_CORNER)
set out    $::env(VIEWS_DIR)
set sram   sky130_sram_2kbyte_1rw1r_32x512_8
set library [dict get {
  ss_100C_1v60 sky130_fd_sc_hd__ss_100C_1v60
  tt_025C_1v80 sky130_fd_sc_hd__tt_025C_1v80
  ff_n40C_1v95 sky130_fd_sc_hd__ff_n40C_1v95
} $corner]

read_liberty $kit/$library.lib
read_liberty $kit/${sram}_TT_1p8V_25C.lib
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The model must not carry the SDC's port drivers and loads into its arcs,
# nor the clock's source latency.
set_drive 0 [all_inputs]
set_load 0 [all_outputs]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name appleby_maps_$corner $out/appleby_maps_$corner.lib

if {$corner eq "tt_025C_1v80"} {
  write_abstract_lef -bloat_occupied_layers $out/appleby_maps.lef
}
