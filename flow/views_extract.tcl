# ---------------------------------------------------------------------------
# views_extract.tcl : parasitics of the routed block, one RC corner
# ---------------------------------------------------------------------------

set rc    $::env(VIEWS_RC)
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
set cuts  $::env(PDK_ROOT)/sky130A/libs.tech/ngspice/r+c/res_typical__cap_typical.spice

read_db $::env(VIEWS_ODB)

# Via resistance
# The routed database carries the flow's estimates for the cut layers
# (via4 at 0.0058 ohm), far below the kit's. Each cut takes the kit's
# contact resistance instead, as the sign-off extraction does.
set contact {mcon rcl1 via rcvia via2 rcvia2 via3 rcvia3 via4 rcvia4}
set text [read [open $cuts]]
dict for {layer parameter} $contact {
  if {![regexp -line "^\\+\\s*$parameter\\s*=\\s*(\\S+)" $text -> ohms]} {
    error "no $parameter in $cuts"
  }
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  puts "views_extract: $layer $ohms ohm"
}

# Extraction
define_process_corner -ext_model_index 0 $rc
extract_parasitics -ext_model_file $rules
write_spef $::env(VIEWS_SPEF)
