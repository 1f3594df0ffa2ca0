{
  "top": "oxt_ntt",
  "files": [
    "rtl/oxt_addrgen.v",
    "rtl/oxt_butterfly.v",
    "rtl/oxt_clock_gate.v",
    "rtl/oxt_cmd.v",
    "rtl/oxt_config.v",
    "rtl/oxt_lanenet_in.v",
    "rtl/oxt_lanenet_out.v",
    "rtl/oxt_mont_mul.v",
    "rtl/oxt_ntt.v",
    "rtl/oxt_port_in.v",
    "rtl/oxt_port_out.v",
    "rtl/oxt_reset_sync.v",
    "rtl/oxt_ring.v",
    "rtl/oxt_seq.v",
    "rtl/oxt_sram.v",
    "rtl/oxt_sync_bit.v",
    "rtl/oxt_tilebuf.v",
    "rtl/oxt_twiddle.v",
    "rtl/oxt_twiddle_mul.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oxt_ntt_tb",
    "files": [
      "tb/oxt_ntt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=column_forward",
      "+test=row_automorphism",
      "+test=inverse",
      "+test=tables",
      "+test=stalls",
      "+test=refusals",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets",
      "+test=workload",
      "+test=ordering",
      "+test=stalls +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/oxt_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_cycles_at_4_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
