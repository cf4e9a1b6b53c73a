{
  "top": "segment_correlator",
  "files": [
    "rtl/psc_pkg.sv",
    "rtl/segment_fifo.sv",
    "rtl/segment_cordic_stage.sv",
    "rtl/segment_cordic.sv",
    "rtl/segment_xy_generator.sv",
    "rtl/segment_prerotation.sv",
    "rtl/segment_mapping.sv",
    "rtl/segment_update.sv",
    "rtl/segment_cell_buffer.sv",
    "rtl/segment_state_buffer.sv",
    "rtl/segment_scheduler.sv",
    "rtl/segment_correlator.sv",
    "rtl/bank_ram.sv",
    "rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 8.695, "target_ns": 8.695}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "bench": {
    "top": "segment_correlator_tb",
    "files": ["tb/psc_reference_pkg.sv", "tb/segment_correlator_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2 +segment=2",
      "+test=backpressure +seed=5 +segment=0",
      "+test=motion +seed=1",
      "+test=motion +seed=2",
      "+test=motion +seed=3 +segment=0",
      "+test=motion +seed=4 +segment=3",
      "+test=reset +seed=1",
      "+test=reset +seed=2 +segment=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/psc_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/segment_correlator/setup.tcl", "sdc": ["constraints/segment_correlator.sdc"]},
  "goal": {"figure": "bench_throughput", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
