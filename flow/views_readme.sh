#!/bin/sh
# ---------------------------------------------------------------------------
# views_readme.sh : the views folder's note on its two scripts
# ---------------------------------------------------------------------------
cat > "$1" <<'TEXT'
appleby_maps hand-off views: restricted view and cell check
============================================================

Both scripts run from this folder with the installed PDK and Python 3.
The PDK is found through PDK_ROOT (default /opt/pdk), and the merged cell
LEF of sky130hd through FLOW_HOME (default /opt/orfs/flow).

1. Build the yield-approved view of sky130_fd_sc_hd (Liberty at three
   corners, merged LEF, dont_use list) and the SRAM's run-time views into
   a folder of your choice:

       python3 restricted_view.py KIT

   The script only removes cells from the PDK's own files.

2. List every instance of a netlist or a GDS whose cell is off the list.
   The check exits 1 if there is one. A GDS needs the klayout Python
   module.

       python3 cell_check.py appleby_maps.v \
           --lef KIT/sky130_fd_sc_hd_merged.lef \
           --lef KIT/sky130_sram_2kbyte_1rw1r_32x512_8.lef

       python3 cell_check.py appleby_maps.gds \
           --lef KIT/sky130_fd_sc_hd_merged.lef \
           --lef KIT/sky130_sram_2kbyte_1rw1r_32x512_8.lef

   Run it on the node top's own netlist and GDS in the same way.
TEXT
