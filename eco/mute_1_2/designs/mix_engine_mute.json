{
  "top": "mix_engine",
  "files": [
    "build/eco/src/rtl/mix_pkg.sv",
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/sync_2ff.sv",
    "build/eco/src/rtl/common/mem_256x128.sv",
    "build/eco/src/rtl/common/mem_64x256.sv",
    "build/eco/src/rtl/common/mem_64x28.sv",
    "build/eco/src/rtl/slice/bank_scheduler.sv",
    "build/eco/src/rtl/slice/booth_mult.sv",
    "build/eco/src/rtl/slice/crosspoint.sv",
    "build/eco/src/rtl/slice/csa_reduce.sv",
    "build/eco/src/rtl/slice/frame_control.sv",
    "build/eco/src/rtl/slice/interpolator.sv",
    "build/eco/src/rtl/slice/mix_slice.sv",
    "build/eco/src/rtl/slice/ratio_servo.sv",
    "build/eco/src/rtl/slice/resampler.sv",
    "build/eco/src/rtl/slice/servo_divider.sv",
    "build/eco/src/rtl/slice/slice_intake.sv",
    "build/eco/src/rtl/slice/slice_regs.sv",
    "build/eco/src/rtl/spine/broadcast_tree.sv",
    "build/eco/src/rtl/spine/bus_adder.sv",
    "build/eco/src/rtl/spine/frame_timer.sv",
    "build/eco/src/rtl/spine/gather_tree.sv",
    "build/eco/src/rtl/spine/input_port.sv",
    "build/eco/src/rtl/spine/mix_spine.sv",
    "build/eco/src/rtl/spine/peak_meter.sv",
    "build/eco/src/rtl/spine/pipe_delay.sv",
    "build/eco/src/rtl/spine/reg_bridge.sv",
    "build/eco/src/rtl/spine/reset_sync.sv",
    "build/eco/src/rtl/mix_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mix_engine_tb",
    "files": [
      "build/eco/src/tb/mix_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=phase +cases=build/eco/src/tests/cases",
      "+test=timing +cases=build/eco/src/tests/cases",
      "+test=registers +cases=build/eco/src/tests/cases",
      "+test=resets +cases=build/eco/src/tests/cases",
      "+test=servo +cases=build/eco/src/tests/cases",
      "+test=output +cases=build/eco/src/tests/cases",
      "+test=scan +cases=build/eco/src/tests/cases",
      "+test=history +cases=build/eco/src/tests/cases",
      "+test=load +cases=build/eco/src/tests/cases",
      "+test=mute +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_64x28",
    "mix_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mix_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_busy_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
