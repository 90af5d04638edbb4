{
  "top": "lsc_crc",
  "files": [
    "rtl/lsc_crc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": null,
  "bench": {
    "top": "hacksaw_lsc_tb",
    "files": [
      "rtl/lsc_pkg.sv",
      "rtl/lsc_ahb_regs.sv",
      "rtl/lsc_bist_ctrl.sv",
      "rtl/lsc_cdc_handshake.sv",
      "rtl/lsc_copy_port.sv",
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
      "rtl/lsc_sync.sv",
      "rtl/lsc_snoop*.sv",
      "rtl/hacksaw_lsc.sv",
      "sim/fakeregfile_128x64.v",
      "sim/fakeregfile_64x64.v",
      "tb/lsc_tb_pkg.sv",
      "tb/lsc_tb_model.sv",
      "tb/lsc_tb_copy.sv",
      "tb/lsc_tb_receiver.sv",
      "tb/lsc_tb_ahb.sv",
      "tb/hacksaw_lsc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "instance": "dut.u_crc_lead",
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=skew120",
      "+test=latency",
      "+test=faults",
      "+test=resets",
      "+test=bist",
      "+test=backpressure",
      "+test=snoop_cases",
      "+test=credits",
      "+test=fill",
      "+test=collision"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lsc_crc/setup.mk",
    "sdc": [
      "constraints/lsc_crc_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
