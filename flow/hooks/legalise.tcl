# ---------------------------------------------------------------------------
# legalise.tcl : supplies and tie-cell padding before each legalisation
# ---------------------------------------------------------------------------
# Buffers and tie cells added by repair join the supply nets here, so that
# every saved database has all its supply pins connected.
global_connect

# conb_1 abutting some cells (o21ai_0, and3_1) breaks npc.2 in the kit's
# deck, so it keeps a site of space on both sides.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
