{
  "top": "doppler_column",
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
    "rtl/doppler.sv",
    "rtl/doppler_column.sv"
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
    "top": "doppler_column_tb",
    "files": [
      "tests/models/ICGx1_ASAP7_75t_L.v",
      "tb/doppler_column_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +seed=1 +strobes=5 +stall +long_stalls",
      "+test=registers +seed=2",
      "+test=startup +seed=3 +strobes=6 +one_copy",
      "+test=clusters +seed=4 +one_copy",
      "+test=ingest_errors +seed=5 +one_copy",
      "+test=resets +seed=6 +test_mode +one_copy",
      "+test=low_bits +seed=7 +strobes=3 +stall",
      "+test=reset_apb +seed=8",
      "+test=column +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "doppler",
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/doppler_column_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
