{
  "top": "sgw_lane",
  "files": [
    "rtl/sgw_pkg.sv",
    "rtl/sgw_clock_gate.sv",
    "rtl/sgw_sync.sv",
    "rtl/sgw_reset_sync.sv",
    "rtl/sgw_ram_64x256.sv",
    "rtl/sgw_gf_mul.sv",
    "rtl/sgw_lane_input.sv",
    "rtl/sgw_lane_pack.sv",
    "rtl/sgw_select_copy.sv",
    "rtl/sgw_lane_bank.sv",
    "rtl/sgw_lane_stripe.sv",
    "rtl/sgw_lane_output.sv",
    "rtl/sgw_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sgw_tb",
    "files": [
      "rtl/sgw_ram_256x128.sv",
      "rtl/sgw_regfile_64x64.sv",
      "rtl/sgw_ingress.sv",
      "rtl/sgw_steer.sv",
      "rtl/sgw_staging.sv",
      "rtl/sgw_config.sv",
      "rtl/sgw_header_bank.sv",
      "rtl/sgw_header_store.sv",
      "rtl/sgw_merge.sv",
      "rtl/sgw_fabric_fifo.sv",
      "rtl/sgw_fabric_tx.sv",
      "rtl/sgw_status.sv",
      "rtl/sgw.sv",
      "tb/sgw_tb_pkg.sv",
      "tb/sgw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=timeouts",
      "+test=protocol_errors",
      "+test=backpressure",
      "+test=hazards",
      "+test=header_region",
      "+test=segments",
      "+test=header_credit",
      "+test=surplus_bytes",
      "+test=fabric_reset_end"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sgw_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sgw_lane.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
