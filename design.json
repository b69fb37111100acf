{
  "top": "pnc_top",
  "files": [
    "rtl/pnc_sync.sv",
    "rtl/pnc_reset_sync.sv",
    "rtl/pnc_clock_gate.sv",
    "rtl/pnc_sram.sv",
    "rtl/pnc_handshake_send.sv",
    "rtl/pnc_handshake_receive.sv",
    "rtl/pnc_regs.sv",
    "rtl/pnc_cmul_encode.sv",
    "rtl/pnc_cmul_round.sv",
    "rtl/pnc_cmul_tree.sv",
    "rtl/pnc_divider.sv",
    "rtl/pnc_tap_solver.sv",
    "rtl/pnc_factor.sv",
    "rtl/pnc_refit.sv",
    "rtl/pnc_lane.sv",
    "rtl/pnc_group_stage.sv",
    "rtl/pnc_out_reorder.sv",
    "rtl/pnc_grid_writer.sv",
    "rtl/pnc_table_writer.sv",
    "rtl/pnc_sequencer.sv",
    "rtl/pnc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pnc_tb",
    "files": [
      "tb/pnc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=orders",
      "+test=ptrs",
      "+test=random_pilots",
      "+test=config_change",
      "+test=tables",
      "+test=fallback",
      "+test=framing",
      "+test=apb",
      "+test=resets",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pnc_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
