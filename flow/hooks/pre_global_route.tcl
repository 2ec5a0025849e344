# ---------------------------------------------------------------------------
# pre_global_route.tcl : routing layers and capacity for a flat SRAM block
# ---------------------------------------------------------------------------
source $::env(HOOKS)/legalise.tcl

# Signals stay on met1 to met4, and the clock may use met2 to met4. The
# lower layers lose capacity to pin access and the rails. The adjustments
# are set here, after placement, because the placer reads them too and
# would inflate cells. With the clock tree and repair in place, 0.45 and
# 0.35 on met1 and met2 left twice the overflow of these values, at the
# SRAM pin edges and in the band under the lower map row.
set_routing_layers -signal met1-met4 -clock met2-met4
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

# Repair after global routing keeps 20% of slew and capacitance in hand,
# since detailed routes and antenna diodes load the nets further.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN)  20
