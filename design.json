{
  "top": "scan_correlator",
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
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/skid_buffer.sv",
    "rtl/stream_fifo.sv",
    "rtl/state_buffer.sv",
    "rtl/buffer_ram.sv",
    "rtl/detector_writer.sv",
    "rtl/detector_reader.sv",
    "rtl/config_registers.sv",
    "rtl/row_control.sv",
    "rtl/row_records.sv",
    "rtl/window_ring.sv",
    "rtl/sine_cosine.sv",
    "rtl/translation_scaler.sv",
    "rtl/cell_serializer.sv",
    "rtl/fill_distributor.sv",
    "rtl/output_merge.sv",
    "rtl/scan_correlator.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "clk_cfg", "period_ns": 17.39, "target_ns": 17.39},
    {"port": "clk_det", "period_ns": 12.5, "target_ns": 12.5}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false},
    {"port": "rst_det_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "scan_correlator_tb",
    "files": ["tb/psc_reference_pkg.sv", "tb/scan_correlator_memory.sv", "tb/scan_correlator_axi.sv", "tb/scan_correlator_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=motion",
      "+test=det_reset",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=heading_back",
      "+test=backpressure,single_port +seed=2",
      "+test=slow_output,late_last_word"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/psc_model.py",
  "macros": ["segment_correlator", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/scan_correlator/setup.tcl", "sdc": ["constraints/scan_correlator.sdc"]},
  "goal": {"figure": "bench_throughput", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
