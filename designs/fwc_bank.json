{
  "top": "fwc_bank",
  "files": [
    "rtl/fwc_bank.sv",
    "rtl/fwc_bank_drain.sv",
    "rtl/fwc_bank_fill.sv",
    "rtl/fwc_bank_park.sv",
    "rtl/fwc_bank_queue.sv",
    "rtl/fwc_clock_gate.sv",
    "rtl/fwc_mask_ram.sv",
    "rtl/fwc_page_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": null,
  "spec": "doc/interface.rst",
  "model": "tb/fwc_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank.cfg.tcl",
    "sdc": [
      "constraints/fwc_bank.func.sdc"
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
