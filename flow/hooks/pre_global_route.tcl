# ---------------------------------------------------------------------------
# pre_global_route.tcl : routing layers and capacity for a flat SRAM block
# ---------------------------------------------------------------------------
source $::env(HOOKS)/legalise.tcl

# Signals stay on met1 to met4, the clock on met3 and met4. The lower layers
# lose more capacity to pin access and the rails; these adjustments routed
# a flat block with six SRAMs on this kit. They are set here, after
# placement, because the placer reads them too and would inflate cells.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
