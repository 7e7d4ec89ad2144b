{
  "top": "irx_top",
  "files": [
    "rtl/async_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/config_regs.sv",
    "rtl/correlator.sv",
    "rtl/cross_spectra.sv",
    "rtl/cube.sv",
    "rtl/cube_port.sv",
    "rtl/cube_sram.sv",
    "rtl/detector.sv",
    "rtl/formatter.sv",
    "rtl/integrator.sv",
    "rtl/irx_core.sv",
    "rtl/lane.sv",
    "rtl/packet_parser.sv",
    "rtl/pass_sequencer.sv",
    "rtl/pass_top.sv",
    "rtl/phase_cordic.sv",
    "rtl/phase_cordic_stage.sv",
    "rtl/phase_fit.sv",
    "rtl/phase_mult.sv",
    "rtl/phase_normalise.sv",
    "rtl/phase_unit.sv",
    "rtl/reset_sync.sv",
    "rtl/result_regs.sv",
    "rtl/sample_capture.sv",
    "rtl/sync_cell.sv",
    "rtl/twiddle_rom.sv",
    "rtl/irx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "io_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "irx_tb",
    "files": [
      "tb/irx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=reset_traffic",
      "+test=reset_short",
      "+test=reset_domain",
      "+test=queue_stall",
      "+test=full_scale",
      "+test=dwell_sync",
      "+test=config_timing",
      "+test=packets",
      "+test=scenes",
      "+test=io_stop",
      "+test=core_stop"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/irx_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/irx_top/config.mk",
    "sdc": [
      "flow/constraints/irx_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
