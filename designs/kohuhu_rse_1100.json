{
  "top": "kohuhu_rse",
  "files": [
    "rtl/rse_pkg.sv",
    "rtl/rse_clock_gate.sv",
    "rtl/rse_synchronizer.sv",
    "rtl/rse_reset_synchronizer.sv",
    "rtl/rse_sram_256x64.sv",
    "rtl/rse_booth_row.sv",
    "rtl/rse_compressor_3to2.sv",
    "rtl/rse_compressor_4to2.sv",
    "rtl/rse_prefix_adder.sv",
    "rtl/rse_multiply_add.sv",
    "rtl/rse_coefficients.sv",
    "rtl/rse_maximum.sv",
    "rtl/rse_table.sv",
    "rtl/rse_partition.sv",
    "rtl/rse_reset_pipeline.sv",
    "rtl/rse_register_port.sv",
    "rtl/rse_input_buffer.sv",
    "rtl/rse_issue.sv",
    "rtl/rse_fingerprint.sv",
    "rtl/rse_control.sv",
    "rtl/rse_voter.sv",
    "rtl/rse_result_queue.sv",
    "rtl/kohuhu_rse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
  "model": "model/rse_model.py",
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
