{
  "top": "hacksaw_lsc",
  "files": [
    "build/eco3/src/rtl/lsc_pkg.sv",
    "build/eco3/src/rtl/hacksaw_lsc.sv",
    "build/eco3/src/rtl/lsc_ahb_regs.sv",
    "build/eco3/src/rtl/lsc_bist_ctrl.sv",
    "build/eco3/src/rtl/lsc_cdc_handshake.sv",
    "build/eco3/src/rtl/lsc_copy_port.sv",
    "build/eco3/src/rtl/lsc_crc.sv",
    "build/eco3/src/rtl/lsc_credit_rx.sv",
    "build/eco3/src/rtl/lsc_fault.sv",
    "build/eco3/src/rtl/lsc_fill.sv",
    "build/eco3/src/rtl/lsc_icg.sv",
    "build/eco3/src/rtl/lsc_link_rx.sv",
    "build/eco3/src/rtl/lsc_link_tx.sv",
    "build/eco3/src/rtl/lsc_mem_collar.sv",
    "build/eco3/src/rtl/lsc_ordered.sv",
    "build/eco3/src/rtl/lsc_ordered_lane.sv",
    "build/eco3/src/rtl/lsc_outbound.sv",
    "build/eco3/src/rtl/lsc_ram_128x64.sv",
    "build/eco3/src/rtl/lsc_ram_64x64.sv",
    "build/eco3/src/rtl/lsc_reset_sync.sv",
    "build/eco3/src/rtl/lsc_snoop.sv",
    "build/eco3/src/rtl/lsc_snoop_admit.sv",
    "build/eco3/src/rtl/lsc_snoop_entries.sv",
    "build/eco3/src/rtl/lsc_snoop_queue.sv",
    "build/eco3/src/rtl/lsc_snoop_readout.sv",
    "build/eco3/src/rtl/lsc_snoop_timeout.sv",
    "build/eco3/src/rtl/lsc_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hacksaw_lsc_tb",
    "files": [
      "build/eco3/src/tb/lsc_tb_pkg.sv",
      "build/eco3/src/tb/lsc_tb_copy.sv",
      "build/eco3/src/tb/lsc_tb_receiver.sv",
      "build/eco3/src/tb/lsc_tb_ahb.sv",
      "build/eco3/src/tb/lsc_tb_model.sv",
      "build/eco3/src/tb/hacksaw_lsc_tb.sv"
    ],
    "inc": [
      "build/eco3/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=skew120",
      "+test=latency",
      "+test=faults",
      "+test=resets",
      "+test=bist",
      "+test=readout_crc",
      "+test=backpressure",
      "+test=snoop_cases",
      "+test=credits",
      "+test=fill",
      "+test=collision"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco3/src/tb/lsc_tb_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "lsc_crc"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hacksaw_lsc/setup.mk",
    "sdc": [
      "constraints/hacksaw_lsc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_req_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
