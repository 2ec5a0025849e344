# ---------------------------------------------------------------------------
# eco_report.tcl : slack and electrical figures after the ECO
# ---------------------------------------------------------------------------
# Reads ECO_FINAL.odb and the flow's extraction ECO_FINAL.spef at one
# corner (ECO_CORNER slow or fast) with the flow SDC, and prints one line
# per figure, prefixed "eco_report:".

set kit     $::env(KIT_DIR)
set sram    sky130_sram_2kbyte_1rw1r_32x512_8
set corner  $::env(ECO_CORNER)
set library [dict get {slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95} $corner]

read_liberty $kit/$library.lib
read_liberty $kit/${sram}_TT_1p8V_25C.lib
read_db $::env(ECO_FINAL).odb

# The SDC's port budgets follow the register nearest the mean clock
# arrival, which is chosen when the SDC is read, so the extraction comes
# first. Read the other way round, run r10's setup WNS at ss read -0.126 ns
# instead of +0.307 ns.
read_spef $::env(ECO_FINAL).spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

proc figure {name value} {
  global corner
  puts [format "eco_report: %-5s %-28s %s" $corner $name $value]
}

figure "setup WNS TNS" [format "%8.3f %10.3f" [worst_slack -max] [total_negative_slack -max]]
figure "hold WNS TNS" [format "%8.3f %10.3f" [worst_slack -min] [total_negative_slack -min]]
figure "hold endpoints missed" [sta::endpoint_violation_count min]
figure "pins over slew limit" [sta::max_slew_violation_count]
figure "pins over capacitance limit" [sta::max_capacitance_violation_count]
