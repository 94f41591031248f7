{
  "top": "dir_tracker",
  "files": [
    "rtl/dir_pkg.sv",
    "rtl/dir_tracker.sv",
    "rtl/dir_tracker_arbiter.sv",
    "rtl/dir_tracker_first.sv",
    "rtl/dir_tracker_queue.sv",
    "rtl/dir_clock_gate.sv",
    "rtl/dir_mbist_ctrl.sv",
    "rtl/dir_sram_32x46.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dir_top_tb",
    "files": [
      "rtl/dir_bank.sv",
      "rtl/dir_bank_queue.sv",
      "rtl/dir_bank_tokens.sv",
      "rtl/dir_bank_update.sv",
      "rtl/dir_bist_seq.sv",
      "rtl/dir_interleave.sv",
      "rtl/dir_merge.sv",
      "rtl/dir_reg_crossing.sv",
      "rtl/dir_regs.sv",
      "rtl/dir_reset_sync.sv",
      "rtl/dir_ring_node.sv",
      "rtl/dir_secded_decode.sv",
      "rtl/dir_secded_encode.sv",
      "rtl/dir_sram_256x128.sv",
      "rtl/dir_sync.sv",
      "rtl/dir_top.sv",
      "rtl/dir_top_response_queue.sv",
      "rtl/dir_top_tracker_queue.sv",
      "sim/fakeram_256x128.sv",
      "tb/dir_tb_pkg.sv",
      "tb/dir_home_agent.sv",
      "tb/dir_cxl_device.sv",
      "tb/dir_ring_master.sv",
      "tb/dir_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tracker",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency",
      "+test=mbist",
      "+test=collide",
      "+test=tracker_full",
      "+test=backpressure +seed=2",
      "+test=ecc",
      "+test=reset +seed=3",
      "+test=errors",
      "+test=s2m_burst",
      "+test=evictions"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dir_model.py",
  "macros": [
    {
      "name": "fakeram_32x46",
      "model": [
        "sim/fakeram_32x46.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dir_tracker/config.mk",
    "sdc": [
      "constraints/dir_tracker/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
