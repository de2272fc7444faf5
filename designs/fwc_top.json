{
  "top": "fwc_top",
  "files": [
    "rtl/fwc_bank.sv",
    "rtl/fwc_bank_drain.sv",
    "rtl/fwc_bank_fill.sv",
    "rtl/fwc_bank_park.sv",
    "rtl/fwc_bank_queue.sv",
    "rtl/fwc_clock_gate.sv",
    "rtl/fwc_crc32.sv",
    "rtl/fwc_decode.sv",
    "rtl/fwc_deskew.sv",
    "rtl/fwc_directory.sv",
    "rtl/fwc_flash_port.sv",
    "rtl/fwc_flit_rx.sv",
    "rtl/fwc_lane_rx.sv",
    "rtl/fwc_lane_tx.sv",
    "rtl/fwc_mask_ram.sv",
    "rtl/fwc_page_ram.sv",
    "rtl/fwc_regs.sv",
    "rtl/fwc_reset_sync.sv",
    "rtl/fwc_resp_ram.sv",
    "rtl/fwc_resp_tracker.sv",
    "rtl/fwc_sync.sv",
    "rtl/fwc_top.sv",
    "rtl/fwc_tx_fifo.sv",
    "rtl/fwc_tx_packer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "rx_clk0",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk1",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk2",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk3",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fwc_tb",
    "files": [
      "tb/fwc_tb_pkg.sv",
      "tb/fwc_ref_model.sv",
      "tb/fwc_tb_flash.sv",
      "tb/fwc_tb_host.sv",
      "tb/fwc_tb_runs.sv",
      "tb/fwc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reads",
      "+test=latency",
      "+test=drains",
      "+test=config",
      "+test=crc_errors",
      "+test=replay",
      "+test=resets",
      "+test=reset_min",
      "+test=link +ppm=300",
      "+test=link +ppm=-300",
      "+test=credit"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/fwc_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fwc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.cfg.tcl",
    "sdc": [
      "constraints/fwc_top.func.sdc"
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
