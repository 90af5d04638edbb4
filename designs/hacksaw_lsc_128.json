{
  "top": "hacksaw_lsc",
  "files": [
    "build/d128/src/rtl/lsc_pkg.sv",
    "build/d128/src/rtl/hacksaw_lsc.sv",
    "build/d128/src/rtl/lsc_ahb_regs.sv",
    "build/d128/src/rtl/lsc_bist_ctrl.sv",
    "build/d128/src/rtl/lsc_cdc_handshake.sv",
    "build/d128/src/rtl/lsc_copy_port.sv",
    "build/d128/src/rtl/lsc_crc.sv",
    "build/d128/src/rtl/lsc_credit_rx.sv",
    "build/d128/src/rtl/lsc_fault.sv",
    "build/d128/src/rtl/lsc_fill.sv",
    "build/d128/src/rtl/lsc_icg.sv",
    "build/d128/src/rtl/lsc_link_rx.sv",
    "build/d128/src/rtl/lsc_link_tx.sv",
    "build/d128/src/rtl/lsc_mem_collar.sv",
    "build/d128/src/rtl/lsc_ordered.sv",
    "build/d128/src/rtl/lsc_ordered_lane.sv",
    "build/d128/src/rtl/lsc_outbound.sv",
    "build/d128/src/rtl/lsc_ram_128x64.sv",
    "build/d128/src/rtl/lsc_ram_64x64.sv",
    "build/d128/src/rtl/lsc_reset_sync.sv",
    "build/d128/src/rtl/lsc_snoop.sv",
    "build/d128/src/rtl/lsc_snoop_admit.sv",
    "build/d128/src/rtl/lsc_snoop_entries.sv",
    "build/d128/src/rtl/lsc_snoop_queue.sv",
    "build/d128/src/rtl/lsc_snoop_readout.sv",
    "build/d128/src/rtl/lsc_snoop_timeout.sv",
    "build/d128/src/rtl/lsc_sync.sv"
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
      "build/d128/src/tb/lsc_tb_pkg.sv",
      "build/d128/src/tb/lsc_tb_copy.sv",
      "build/d128/src/tb/lsc_tb_receiver.sv",
      "build/d128/src/tb/lsc_tb_ahb.sv",
      "build/d128/src/tb/lsc_tb_model.sv",
      "build/d128/src/tb/hacksaw_lsc_tb.sv"
    ],
    "inc": [
      "build/d128/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=skew120",
      "+test=skew120_dat",
      "+test=latency",
      "+test=faults",
      "+test=resets",
      "+test=bist",
      "+test=readout_crc",
      "+test=backpressure",
      "+test=snoop_cases",
      "+test=credits",
      "+test=collision"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/d128/src/tb/lsc_tb_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "lsc_crc"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hacksaw_lsc_128/setup.mk",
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
