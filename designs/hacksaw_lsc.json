{
  "top": "hacksaw_lsc",
  "files": [
    "rtl/lsc_pkg.sv",
    "rtl/hacksaw_lsc.sv",
    "rtl/lsc_ahb_regs.sv",
    "rtl/lsc_bist_ctrl.sv",
    "rtl/lsc_cdc_handshake.sv",
    "rtl/lsc_copy_port.sv",
    "rtl/lsc_crc.sv",
    "rtl/lsc_credit_rx.sv",
    "rtl/lsc_fault.sv",
    "rtl/lsc_fill.sv",
    "rtl/lsc_icg.sv",
    "rtl/lsc_link_rx.sv",
    "rtl/lsc_link_tx.sv",
    "rtl/lsc_mem_collar.sv",
    "rtl/lsc_ordered.sv",
    "rtl/lsc_ordered_lane.sv",
    "rtl/lsc_outbound.sv",
    "rtl/lsc_ram_128x64.sv",
    "rtl/lsc_ram_64x64.sv",
    "rtl/lsc_reset_sync.sv",
    "rtl/lsc_snoop.sv",
    "rtl/lsc_snoop_admit.sv",
    "rtl/lsc_snoop_entries.sv",
    "rtl/lsc_snoop_queue.sv",
    "rtl/lsc_snoop_readout.sv",
    "rtl/lsc_snoop_timeout.sv",
    "rtl/lsc_sync.sv"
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
      "tb/lsc_tb_pkg.sv",
      "tb/lsc_tb_copy.sv",
      "tb/lsc_tb_receiver.sv",
      "tb/lsc_tb_ahb.sv",
      "tb/lsc_tb_model.sv",
      "tb/hacksaw_lsc_tb.sv"
    ],
    "inc": [
      "tb"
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
  "model": "tb/lsc_tb_model.sv",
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
