{
  "top": "dcmb",
  "files": [
    "rtl/dcmb_clock_gate.sv",
    "rtl/dcmb_reset_sync.sv",
    "rtl/dcmb_tp_ram.sv",
    "rtl/dcmb_sp_ram.sv",
    "rtl/dcmb_booth_encode.sv",
    "rtl/dcmb_booth_rows.sv",
    "rtl/dcmb_compressor.sv",
    "rtl/dcmb_input.sv",
    "rtl/dcmb_lane.sv",
    "rtl/dcmb_sequencer.sv",
    "rtl/dcmb_slicer.sv",
    "rtl/dcmb_output.sv",
    "rtl/dcmb_wstore.sv",
    "rtl/dcmb_regs.sv",
    "rtl/dcmb_axi.sv",
    "rtl/dcmb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.732422,
      "target_ns": 0.732422
    },
    {
      "port": "axi_clk",
      "period_ns": 1.464844,
      "target_ns": 1.464844
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcmb_tb",
    "files": [
      "tb/dcmb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=host_access",
      "+test=group_switch",
      "+test=edges",
      "+test=interleaved",
      "+test=reset_race"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/dcmb_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dcmb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_carriers_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
