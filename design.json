{
  "top": "frag_reasm",
  "files": [
    "rtl/frag_reasm_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_stage.sv",
    "rtl/ingress.sv",
    "rtl/context_table.sv",
    "rtl/admit.sv",
    "rtl/scoreboard.sv",
    "rtl/splice_sched.sv",
    "rtl/page_alloc.sv",
    "rtl/store_writer.sv",
    "rtl/sram_512x32.sv",
    "rtl/page_store.sv",
    "rtl/splice_reader.sv",
    "rtl/age_timer.sv",
    "rtl/csr.sv",
    "rtl/egress.sv",
    "rtl/frag_reasm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "frag_reasm_tb",
    "files": [
      "tb/frag_reasm_model.sv",
      "tb/frag_reasm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=backpressure",
      "+test=splice",
      "+test=pages +then=page_wait",
      "+test=timeout +then=marker_stream",
      "+test=errors",
      "+test=single_fragment_rate +then=commands",
      "+test=reset +then=reset_reader",
      "+test=contexts",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/frag_reasm_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
