{
  "top": "im2c",
  "files": [
    "rtl/im2c_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/reset_ctrl.sv",
    "rtl/rx_capture.sv",
    "rtl/rx_fifo.sv",
    "rtl/rx_read_ctrl.sv",
    "rtl/canceller_out.sv",
    "rtl/tx_ingress.sv",
    "rtl/nco.sv",
    "rtl/regressor_builder.sv",
    "rtl/cmac.sv",
    "rtl/cmac_array.sv",
    "rtl/tap_bank.sv",
    "rtl/rsqrt.sv",
    "rtl/solver_slot_table.sv",
    "rtl/solver_factor.sv",
    "rtl/solver_readout.sv",
    "rtl/solver.sv",
    "rtl/snapshot.sv",
    "rtl/scheduler.sv",
    "rtl/ahb_bridge.sv",
    "rtl/regs.sv",
    "rtl/im2c.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fclk",
      "period_ns": 4.069,
      "target_ns": 4.069
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "im2c_tb",
    "files": [
      "tb/im2c_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +rx_phase_ps=2000",
      "+test=phases +rx_phase_ps=0",
      "+test=phases +rx_phase_ps=1000",
      "+test=phases +rx_phase_ps=2000",
      "+test=phases +rx_phase_ps=3000",
      "+test=phases +rx_phase_ps=3557",
      "+test=align_short +rx_phase_ps=500",
      "+test=gaps +rx_phase_ps=1500",
      "+test=resets +rx_phase_ps=2500",
      "+test=starts +rx_phase_ps=3300",
      "+test=host +rx_phase_ps=2000",
      "+test=idle +rx_phase_ps=2000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
