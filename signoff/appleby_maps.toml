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

# ---------------------------------------------------------------------------
# Port budgets beyond the specification's
# ---------------------------------------------------------------------------
# map_ready and req_ready carry the stream budgets (interface, section 2),
# and the scan ports the same budgets on core_clk.
[[timing.port]]
name     = ["map_ready", "scan_in", "scan_en"]
input_ns = [0.0, 5.6]

[[timing.port]]
name      = ["req_ready", "scan_out"]
output_ns = [0.0, 5.0]

# In shift mode every functional port keeps its delay against core_clk.
[[timing.port]]
name     = ["req_valid", "req_data"]
modes    = ["shift"]
input_ns = [0.0, 5.6]

[[timing.port]]
name      = ["map_valid", "map_data", "map_kind", "map_last"]
modes     = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name     = ["ts_time", "ts_build"]
modes    = ["shift"]
input_ns = [0.0, 40.0]
