# ---------------------------------------------------------------------------
# appleby_maps.toml : sign-off configuration of appleby_maps
# ---------------------------------------------------------------------------
include = "signoff/appleby_maps.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/appleby_maps/base/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/appleby_maps/base/6_final.odb"
gds   = "build/flow/results/sky130hd/appleby_maps/base/6_final.gds"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The kit's SRAM, read as the kit ships it.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/appleby_maps_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/appleby_maps_shift.sdc"]
