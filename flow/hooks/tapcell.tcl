# ---------------------------------------------------------------------------
# tapcell.tcl : well taps, with a small halo round each macro
# ---------------------------------------------------------------------------
# Macro halos are kept to a few um, so that the drivers of the SRAM pins
# sit right beside them.
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x 4 \
  -halo_width_y 4
