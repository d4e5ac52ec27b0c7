{
  "top": "kohuhu_rse",
  "files": [
    "build/eco/src/rtl/rse_pkg.sv",
    "build/eco/src/rtl/rse_clock_gate.sv",
    "build/eco/src/rtl/rse_synchronizer.sv",
    "build/eco/src/rtl/rse_reset_synchronizer.sv",
    "build/eco/src/rtl/rse_sram_256x64.sv",
    "build/eco/src/rtl/rse_booth_row.sv",
    "build/eco/src/rtl/rse_compressor_3to2.sv",
    "build/eco/src/rtl/rse_compressor_4to2.sv",
    "build/eco/src/rtl/rse_prefix_adder.sv",
    "build/eco/src/rtl/rse_multiply_add.sv",
    "build/eco/src/rtl/rse_coefficients.sv",
    "build/eco/src/rtl/rse_maximum.sv",
    "build/eco/src/rtl/rse_table.sv",
    "build/eco/src/rtl/rse_partition.sv",
    "build/eco/src/rtl/rse_reset_pipeline.sv",
    "build/eco/src/rtl/rse_register_port.sv",
    "build/eco/src/rtl/rse_input_buffer.sv",
    "build/eco/src/rtl/rse_issue.sv",
    "build/eco/src/rtl/rse_fingerprint.sv",
    "build/eco/src/rtl/rse_control.sv",
    "build/eco/src/rtl/rse_voter.sv",
    "build/eco/src/rtl/rse_result_queue.sv",
    "build/eco/src/rtl/kohuhu_rse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "kohuhu_rse_tb",
    "files": [
      "tb/kohuhu_rse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stream +seed=1 +then=held",
      "+test=stream +seed=2 +reg_phase_ns=0.6180339 +then=race +phase=0 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=registers +reg_phase_ns=3.1415926 +then=race +phase=1",
      "+test=clear +seed=3 +reg_phase_ns=2.2360679 +then=held",
      "+test=clear +seed=10 +reg_phase_ns=0.8660254 +then=race +phase=2 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=overflow +seed=4 +then=race +phase=3",
      "+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=resets +seed=6 +reg_phase_ns=4.1231056 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=transfer +reset=core +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=transfer +reset=register +seed=8 +reg_phase_ns=0.4142135 +then=contest",
      "+test=transfer +reset=both +seed=9 +reg_phase_ns=2.6457513 +verilator+rand+reset+2 +verilator+seed+9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/rse_model.py",
  "macros": [
    "fakeram_256x64",
    "rse_partition"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
