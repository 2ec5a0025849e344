# ---------------------------------------------------------------------------
# views_sdc_check.tcl : reads a view SDC back on the hand-off alone
# ---------------------------------------------------------------------------

set mode    $::env(VIEWS_MODE)
set views   $::env(VIEWS_DIR)
set kit     $::env(PDK_ROOT)/sky130A/libs.ref
set corners {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}

# Hand-off and kit
# Only the kit's Liberty and the files of the views folder are read, as the
# node top would read them.
define_corners {*}[dict keys $corners]
dict for {corner rc} $corners {
  read_liberty -corner $corner $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty -corner $corner $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
}
read_verilog $views/appleby_maps.v
link_design appleby_maps
dict for {corner rc} $corners {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $views/appleby_maps_$rc.spef] 1]
  read_spef -corner $corner $views/appleby_maps_$rc.spef
  sta::set_path_divider /
}

# A name that matches nothing is only a warning to the timer, so every
# warning while the SDC is read stops the check.
rename ::sta::sta_warn ::views_real_sta_warn
proc ::sta::sta_warn {id message} { error "warning $id while reading the SDC: $message" }
read_sdc $::env(VIEWS_SDC)
rename ::sta::sta_warn {}
rename ::views_real_sta_warn ::sta::sta_warn

report_parasitic_annotation

foreach corner [dict keys $corners] {
  set scene [sta::find_scene $corner]
  puts [format "views_sdc: %s %s setup %.4f hold %.4f" $mode $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
