{
  "top": "appleby_maps",
  "files": [
    "rtl/maps_pkg.sv",
    "rtl/maps_sram_512x32.sv",
    "rtl/maps_clock_gate.sv",
    "rtl/maps_clock_mux.sv",
    "rtl/maps_sync2.sv",
    "rtl/maps_reset_sync.sv",
    "rtl/maps_ts_sync.sv",
    "rtl/maps_build_ctrl.sv",
    "rtl/maps_ingress.sv",
    "rtl/maps_flow_table.sv",
    "rtl/maps_pass_seq.sv",
    "rtl/maps_token.sv",
    "rtl/maps_slice.sv",
    "rtl/maps_map_writer.sv",
    "rtl/maps_emitter.sv",
    "rtl/appleby_maps.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "ts_clk", "period_ns": 97.65625, "target_ns": 97.65625}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ts_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "appleby_maps_tb",
    "files": ["tb/appleby_maps_tb_pkg.sv", "tb/appleby_maps_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=config",
      "+test=overrun",
      "+test=resets",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=review_a",
      "+test=review_b"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/appleby_maps_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/appleby_maps_func.sdc"]},
  "goal": {"figure": "bench_map_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
