{
  "top": "cottontail",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/weight_sram.sv",
    "rtl/fp17_add.sv",
    "rtl/pixel_normalizer.sv",
    "rtl/pixel_weight_mul.sv",
    "rtl/tile.sv",
    "rtl/slice_tree.sv",
    "rtl/coef_accumulator.sv",
    "rtl/pixel_feeder.sv",
    "rtl/weight_store.sv",
    "rtl/register_file.sv",
    "rtl/cottontail.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "aclk", "period_ns": 15.0, "target_ns": 15.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "cottontail_tb",
    "files": ["tb/cottontail_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=corners",
      "+test=weights",
      "+test=frames",
      "+test=counts",
      "+test=axi",
      "+test=run",
      "+test=resets +seed=2",
      "+test=refused"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cottontail_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "tile"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/cottontail/config.mk", "sdc": ["constraints/cottontail_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
