{
  "top": "varazze_awg",
  "files": [
    "rtl/access_rx.v",
    "rtl/adc_core.v",
    "rtl/adc_regs.v",
    "rtl/apb_bridge.v",
    "rtl/band_output.v",
    "rtl/band_pipeline.v",
    "rtl/cap_ram.v",
    "rtl/capture_ctrl.v",
    "rtl/clock_controller.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/clock_or.v",
    "rtl/cordic_vector.v",
    "rtl/crossover_fir.v",
    "rtl/dac_core.v",
    "rtl/dac_regs.v",
    "rtl/goertzel_bank.v",
    "rtl/goertzel_bin.v",
    "rtl/nco.v",
    "rtl/pilot_pair.v",
    "rtl/pilot_rom.v",
    "rtl/pipelined_multiplier.v",
    "rtl/plan_ram.v",
    "rtl/reset_sync.v",
    "rtl/rotator.v",
    "rtl/sample_serializer.v",
    "rtl/seg_ram.v",
    "rtl/seq_ram.v",
    "rtl/sequencer.v",
    "rtl/sincos_table.v",
    "rtl/sine_rom.v",
    "rtl/sync_2ff.v",
    "rtl/tracking_loop.v",
    "rtl/varazze_awg.v",
    "rtl/window_ctrl.v",
    "rtl/word_rx.v",
    "rtl/word_tx.v",
    "sim/fakeram7_256x32.v",
    "sim/fakeram7_64x256.v",
    "sim/fakeram7_64x28.v",
    "sim/fakeram_256x128.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dac_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "adc_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "apb_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dac_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "varazze_awg_tb",
    "files": [
      "tb/varazze_awg_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=entries",
      "+test=estimator",
      "+test=track",
      "+test=track_r5",
      "+test=reset_apb",
      "+test=reset_dac",
      "+test=reset_adc",
      "+test=scan",
      "+test=scan_ordered",
      "+test=format"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/varazze_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
