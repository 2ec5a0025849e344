# ---------------------------------------------------------------------------
# pin_order.tcl : the node top's pin order of the two 64-bit streams
# ---------------------------------------------------------------------------
# Both streams lie on the south edge, listed here west to east. The order is
# the one the node top routes to, fixed at RTL freeze and recorded in the
# interface specification, section 2.1. Read by flow/hooks/pins.tcl, which
# places the pins, and by scripts/floorplan_check.tcl, which checks them.
#
# The request stream runs in bit order. In the MAP stream map_ready sits in
# the middle of the data bits, because it drives the enables of the 64
# output flops beside those pins without a register (architecture, section
# 3); at the east end of the group it made the longest path of the
# placement in run r02.

proc stream_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set ::pin_order_request [concat req_valid [stream_bits req_data 0 63] req_ready]

set ::pin_order_map [concat map_valid [stream_bits map_kind 0 1] map_last \
                       [stream_bits map_data 0 31] map_ready [stream_bits map_data 32 63]]
