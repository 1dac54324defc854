{
  "top": "piedmont",
  "files": [
    "build/piedmont_bus_reset/src/rtl/bit_sync.sv",
    "build/piedmont_bus_reset/src/rtl/clock_gate.sv",
    "build/piedmont_bus_reset/src/rtl/clock_mux.sv",
    "build/piedmont_bus_reset/src/rtl/reset_sync.sv",
    "build/piedmont_bus_reset/src/rtl/reset_stage.sv",
    "build/piedmont_bus_reset/src/rtl/clock_reset_ctrl.sv",
    "build/piedmont_bus_reset/src/rtl/capture_ram.sv",
    "build/piedmont_bus_reset/src/rtl/lut_ram.sv",
    "build/piedmont_bus_reset/src/rtl/input_register.sv",
    "build/piedmont_bus_reset/src/rtl/polar_cordic.sv",
    "build/piedmont_bus_reset/src/rtl/level_selector.sv",
    "build/piedmont_bus_reset/src/rtl/phase_align.sv",
    "build/piedmont_bus_reset/src/rtl/carrier_nco.sv",
    "build/piedmont_bus_reset/src/rtl/slot_lane.sv",
    "build/piedmont_bus_reset/src/rtl/edge_slice.sv",
    "build/piedmont_bus_reset/src/rtl/gating_ctrl.sv",
    "build/piedmont_bus_reset/src/rtl/dp_register_bank.sv",
    "build/piedmont_bus_reset/src/rtl/ahb_slave.sv",
    "build/piedmont_bus_reset/src/rtl/tx_capture.sv",
    "build/piedmont_bus_reset/src/rtl/obs_capture.sv",
    "build/piedmont_bus_reset/src/rtl/piedmont.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dp",
      "period_ns": 0.6781,
      "target_ns": 0.6781
    },
    {
      "port": "clk_obs",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_dp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_obs_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_piedmont",
    "files": [
      "model/piedmont_model.sv",
      "tb/piedmont_bench_pkg.sv",
      "tb/piedmont_pins.sv",
      "tb/piedmont_harness.sv",
      "tb/piedmont_bench.sv",
      "tb/tb_piedmont.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=ahb +seed=3",
      "+test=capture +seed=4",
      "+test=resets +seed=5",
      "+test=bursts +seed=6",
      "+test=levels +seed=7",
      "+test=sweep +seed=8",
      "+test=dpd +seed=9",
      "+test=reset_start +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=reset_handshakes +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=scan +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/piedmont_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "build/piedmont_bus_reset/src/constraints/piedmont_func.sdc",
      "build/piedmont_bus_reset/src/constraints/piedmont_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
