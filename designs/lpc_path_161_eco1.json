{
  "top": "lpc_path",
  "files": [
    "build/eco1/source/rtl/lpc_sync.sv",
    "build/eco1/source/rtl/lpc_reset_sync.sv",
    "build/eco1/source/rtl/lpc_clock_gate.sv",
    "build/eco1/source/rtl/lpc_sram_64x64.sv",
    "build/eco1/source/rtl/lpc_sram_256x32.sv",
    "build/eco1/source/rtl/lpc_mem.sv",
    "build/eco1/source/rtl/lpc_ring_node.sv",
    "build/eco1/source/rtl/lpc_cmac.sv",
    "build/eco1/source/rtl/lpc_fir.sv",
    "build/eco1/source/rtl/lpc_coef_update.sv",
    "build/eco1/source/rtl/lpc_align.sv",
    "build/eco1/source/rtl/lpc_capture.sv",
    "build/eco1/source/rtl/lpc_path_regs.sv",
    "build/eco1/source/rtl/lpc_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.2004,
      "target_ns": 6.2004
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lpc_tb",
    "files": [
      "build/eco1/source/rtl/lpc_bist_ctrl.sv",
      "build/eco1/source/rtl/lpc_drive_in.sv",
      "build/eco1/source/rtl/lpc_ctrl_tree.sv",
      "build/eco1/source/rtl/lpc_mixer.sv",
      "build/eco1/source/rtl/lpc_error.sv",
      "build/eco1/source/rtl/lpc_sequencer.sv",
      "build/eco1/source/rtl/lpc_xupdate.sv",
      "build/eco1/source/rtl/lpc_top_regs.sv",
      "build/eco1/source/rtl/lpc_top.sv",
      "build/eco1/source/tb/lpc_ref_pkg.sv",
      "build/eco1/source/tb/lpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=align",
      "+test=sets",
      "+test=pause",
      "+test=slow",
      "+test=discard +clk_ns=6.2016",
      "+test=registers,clip +clk_ns=6.2016",
      "+test=bist",
      "+test=bist_fault",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=ring_slow +clk_ns=110"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_path0"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/source/model/lpc_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lpc_path/config.mk",
    "sdc": [
      "constraints/lpc_path.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Scalable and Flexible Data Synchronization Scheme for Embedded HW-SW Shared-Memory Systems"
    ]
  }
}
