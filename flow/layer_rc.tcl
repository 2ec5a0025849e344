# ---------------------------------------------------------------------------
# layer_rc.tcl : wire and via parasitics of the flow, by corner
# ---------------------------------------------------------------------------
# Fitted to the sign-off extraction of run r10 on the same routed nets
# (scripts/rc_compare.tcl): slow to the max RC corner, fast to the min, as
# the sign-off pairs them with ss and ff. The platform's values read long
# nets 1.5 times fast in Elmore delay at ss and 1.3 times slow at ff, and
# its via3 has a tenth of the extracted resistance. li1 and met5 keep the
# platform's values. Units are pF/um and kOhm/um, and kOhm a cut.

foreach corner {slow fast} {
  set_layer_rc -corner $corner -layer li1  -capacitance 1.499e-04 -resistance 7.176e-02
  set_layer_rc -corner $corner -layer met5 -capacitance 1.54087e-04 -resistance 1.781e-05
}

set_layer_rc -corner slow -layer met1 -capacitance 1.82e-04 -resistance 1.67e-03
set_layer_rc -corner slow -layer met2 -capacitance 1.59e-04 -resistance 1.67e-03
set_layer_rc -corner slow -layer met3 -capacitance 2.17e-04 -resistance 2.32e-04
set_layer_rc -corner slow -layer met4 -capacitance 2.03e-04 -resistance 2.32e-04

set_layer_rc -corner fast -layer met1 -capacitance 1.55e-04 -resistance 0.94e-03
set_layer_rc -corner fast -layer met2 -capacitance 1.28e-04 -resistance 0.94e-03
set_layer_rc -corner fast -layer met3 -capacitance 1.84e-04 -resistance 1.27e-04
set_layer_rc -corner fast -layer met4 -capacitance 1.74e-04 -resistance 1.27e-04

foreach corner {slow fast} {
  set_layer_rc -corner $corner -via mcon -resistance 9.30e-03
  set_layer_rc -corner $corner -via via  -resistance 4.50e-03
  set_layer_rc -corner $corner -via via2 -resistance 3.41e-03
  set_layer_rc -corner $corner -via via3 -resistance 3.41e-03
  set_layer_rc -corner $corner -via via4 -resistance 0.38e-03
}

# Placement estimates
set_wire_rc -corner slow -signal -resistance 1.62e-03 -capacitance 2.03e-04
set_wire_rc -corner slow -clock  -resistance 4.19e-04 -capacitance 1.99e-04
set_wire_rc -corner fast -signal -resistance 1.07e-03 -capacitance 1.69e-04
set_wire_rc -corner fast -clock  -resistance 2.61e-04 -capacitance 1.64e-04
