{
  "top": "oregano_dfr",
  "files": [
    "rtl/gf256_pkg.sv",
    "rtl/byte_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/ctl_regs.sv",
    "rtl/deframer.sv",
    "rtl/deinterleaver.sv",
    "rtl/demapper.sv",
    "rtl/descrambler.sv",
    "rtl/lookup.sv",
    "rtl/oregano_dfr.sv",
    "rtl/ptm_out.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/rs_chien_forney.sv",
    "rtl/rs_correct.sv",
    "rtl/rs_decoder.sv",
    "rtl/rs_key_equation.sv",
    "rtl/rs_syndrome.sv",
    "rtl/skid_buffer.sv",
    "rtl/slot_buffer.sv",
    "rtl/sram_1024x8.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/table_mgr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ctl_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oregano_dfr_tb",
    "files": [
      "tb/oregano_dfr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=rs_errors",
      "+test=stalls",
      "+test=core_reset",
      "+test=short_core_reset",
      "+test=ctl_reset",
      "+test=flips",
      "+test=ring_errors",
      "+test=scrambler",
      "+test=line_down",
      "+test=mid_symbol",
      "+test=tone_rate"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dfr_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/oregano_dfr/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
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
