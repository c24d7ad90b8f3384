{
  "top": "mix_slice",
  "files": [
    "rtl/mix_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/mem_256x128.sv",
    "rtl/common/mem_64x256.sv",
    "rtl/common/mem_64x28.sv",
    "rtl/slice/bank_scheduler.sv",
    "rtl/slice/booth_mult.sv",
    "rtl/slice/crosspoint.sv",
    "rtl/slice/csa_reduce.sv",
    "rtl/slice/frame_control.sv",
    "rtl/slice/interpolator.sv",
    "rtl/slice/mix_slice.sv",
    "rtl/slice/ratio_servo.sv",
    "rtl/slice/resampler.sv",
    "rtl/slice/servo_divider.sv",
    "rtl/slice/slice_intake.sv",
    "rtl/slice/slice_read_checks.sv",
    "rtl/slice/slice_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mix_engine_tb",
    "files": [
      "rtl/spine/broadcast_tree.sv",
      "rtl/spine/bus_adder.sv",
      "rtl/spine/frame_timer.sv",
      "rtl/spine/gather_tree.sv",
      "rtl/spine/input_port.sv",
      "rtl/spine/mix_spine.sv",
      "rtl/spine/peak_meter.sv",
      "rtl/spine/pipe_delay.sv",
      "rtl/spine/reg_bridge.sv",
      "rtl/spine/reset_sync.sv",
      "rtl/mix_engine.sv",
      "tb/mix_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=phase",
      "+test=timing",
      "+test=registers",
      "+test=resets",
      "+test=servo",
      "+test=output",
      "+test=scan",
      "+test=history",
      "+test=first_access",
      "+test=port_bounds"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mix_slice.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}