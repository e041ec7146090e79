{
  "top": "gavarnie_ec",
  "files": [
    "rtl/ec_sync.sv",
    "rtl/ec_clock_gate.sv",
    "rtl/ec_sram_sp.sv",
    "rtl/ec_sram_tp.sv",
    "rtl/ec_lane.sv",
    "rtl/ec_tree.sv",
    "rtl/ec_slicer.sv",
    "rtl/ec_history.sv",
    "rtl/ec_error.sv",
    "rtl/ec_sequencer.sv",
    "rtl/ec_tap_port.sv",
    "rtl/ec_ahb.sv",
    "rtl/gavarnie_ec.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.142, "target_ns": 7.142},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "gavarnie_ec_tb",
    "files": ["tb/ec_ahb_master.sv", "tb/ec_ahb_monitor.sv", "tb/ec_output_checker.sv", "tb/gavarnie_ec_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=slicer",
      "+test=steps",
      "+test=preload_snapshot",
      "+test=snapshot_adapt",
      "+test=decisions",
      "+test=transmit",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ahb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gavarnie_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/gavarnie_ec.sdc"]},
  "goal": {"figure": "bench_sample_interval_cycles", "claimed": 12},
  "lineage": {"kind": "own", "documents": []}
}
