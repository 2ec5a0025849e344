# ---------------------------------------------------------------------------
# appleby_maps.toml : sign-off configuration of appleby_maps
# ---------------------------------------------------------------------------
include = ["signoff/appleby_maps.limits.toml", "signoff/appleby_maps.supply.toml"]
design  = "design.json"
patience = 4

# The block is the ECO stage's result on the flow's. -D final=... points
# the checks at another results folder while working.
[vars]
results = "build/flow/results/sky130hd/appleby_maps/base"
final   = "build/flow/results/sky130hd/appleby_maps/eco"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$final/6_final.odb"
gds   = "$final/6_final.gds"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The flow's run-time copy of its LEF gives each input pin a gate area, so
# that antenna repair protects the nets into it.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The address and mask pins (addr0, addr1 and wmask0, 22 on each SRAM) carry
# a 0.04 ns transition limit in the SRAM's typical view that no cell of the
# subset meets. A drive-8 buffer beside each pin gives 0.07 ns at ss; the
# pins are held to the SDC's limit. The select and write-enable pins (csb0,
# csb1 and web0) carry no limit of their own and are not listed.
[[timing.macro_pin]]
name   = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "0.04 ns pin limit of the typical view, below any drive-8 buffer; each pin has its own buffer beside it"

# ---------------------------------------------------------------------------
# Supply feed points
# ---------------------------------------------------------------------------
# The committed feed points must match those of the routed database.
[[rebuilt]]
committed = "signoff/appleby_maps.supply.toml"
built     = "build/supply/appleby_maps.supply.toml"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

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

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
# The timestamp crossing (interface, section 8): the toggle goes through a
# two-stage synchroniser, and the word, valid and build bits are captured
# when the synchronised toggle changes, a whole ts_clk period after they
# were written.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ts_sync.ts_toggle_q"]
reason = "toggle of the timestamp transfer"

[[crossing]]
scheme = "qualified"
from   = ["u_ts_sync.ts_time_q", "u_ts_sync.ts_valid_q", "u_ts_sync.ts_build_q"]
reason = "timestamp word, held for a ts_clk period and captured on the synchronised toggle"

# Each reset is released through a two-flop synchroniser in its own domain.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q"]
modes  = ["func"]
reason = "core reset, asserted asynchronously, released through two core_clk flops"

[[crossing]]
scheme = "reset"
from   = ["ts_rst_n"]
to     = ["u_ts_sync.u_ts_reset_sync.stage1_q"]
modes  = ["func"]
reason = "timestamp reset, taken through two ts_clk flops without a reset"
