{
  "top": "harq_top",
  "files": [
    "rtl/harq_pkg.sv",
    "rtl/harq_tx_pkg.sv",
    "rtl/harq_sync.sv",
    "rtl/harq_clock_gate.sv",
    "rtl/harq_sram_256x128.sv",
    "rtl/harq_sram_256x64.sv",
    "rtl/harq_reset_sync.sv",
    "rtl/harq_combine.sv",
    "rtl/harq_slice_fifo.sv",
    "rtl/harq_slice_permit.sv",
    "rtl/harq_slice_steer.sv",
    "rtl/harq_bank.sv",
    "rtl/harq_slice.sv",
    "rtl/harq_context.sv",
    "rtl/harq_desc_order.sv",
    "rtl/harq_desc_calc.sv",
    "rtl/harq_desc.sv",
    "rtl/harq_slice_port.sv",
    "rtl/harq_rx_skid.sv",
    "rtl/harq_rx_rotate.sv",
    "rtl/harq_rx_queue.sv",
    "rtl/harq_rx_dematch.sv",
    "rtl/harq_rx_deliver.sv",
    "rtl/harq_tx_write.sv",
    "rtl/harq_tx_queue.sv",
    "rtl/harq_tx_cursor.sv",
    "rtl/harq_tx_divide.sv",
    "rtl/harq_tx_pool.sv",
    "rtl/harq_tx_row.sv",
    "rtl/harq_tx_interleave.sv",
    "rtl/harq_tx_match.sv",
    "rtl/harq_link.sv",
    "rtl/harq_apb.sv",
    "rtl/harq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6896,
      "target_ns": 0.6896
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "harq_tb",
    "files": [
      "tb/harq_tb_apb.sv",
      "tb/harq_tb_desc.sv",
      "tb/harq_tb_source.sv",
      "tb/harq_tb_sink.sv",
      "tb/harq_tb_spill.sv",
      "tb/harq_tb_fill.sv",
      "tb/harq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=retx",
      "+test=txqm",
      "+test=repeat",
      "+test=qmall",
      "+test=order",
      "+test=link",
      "+test=errors",
      "+test=stalls",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/harq_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "harq_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/harq_top.sdc"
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
