{
  "top": "doppler",
  "files": [
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_cross.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x28.sv",
    "rtl/apb_bridge.sv",
    "rtl/reg_file.sv",
    "rtl/ingest.sv",
    "rtl/cla_adder.sv",
    "rtl/mult_block_2x2.sv",
    "rtl/multiplier_array.sv",
    "rtl/signed_multiplier.sv",
    "rtl/twiddle.sv",
    "rtl/mac_lane.sv",
    "rtl/transform.sv",
    "rtl/tap_round.sv",
    "rtl/lag_multiplier.sv",
    "rtl/cordic_vector.sv",
    "rtl/step_divider.sv",
    "rtl/cluster.sv",
    "rtl/correlator.sv",
    "rtl/cordic_rotate.sv",
    "rtl/rotator.sv",
    "rtl/slot_timing.sv",
    "rtl/axis_out.sv",
    "rtl/doppler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "doppler_tb",
    "files": [
      "tests/models/ICGx1_ASAP7_75t_L.v",
      "tb/doppler_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=3",
      "+test=registers",
      "+test=startup",
      "+test=fullscale",
      "+test=clusters",
      "+test=ingest_errors",
      "+test=resets +seed=5",
      "+test=reset_apb +seed=7",
      "+test=slot",
      "+test=low_bits",
      "+test=resets +seed=9 +test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/run.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/doppler_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A single precision floating-point multiplier design of assembly line based on FPGA",
      "Implementation of double-precision floating-point multiplication on FPGA with the Karatsuba algorithm"
    ]
  }
}
