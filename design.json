{
  "top": "tucuman_hme",
  "files": [
    "rtl/hme_apb_bridge.sv",
    "rtl/hme_checksum_lanes.sv",
    "rtl/hme_checksum_sum.sv",
    "rtl/hme_checksum_words.sv",
    "rtl/hme_clock_gate.sv",
    "rtl/hme_core_registers.sv",
    "rtl/hme_datapath.sv",
    "rtl/hme_delay_fifo.sv",
    "rtl/hme_dispatch.sv",
    "rtl/hme_handoff_buffer.sv",
    "rtl/hme_ingress.sv",
    "rtl/hme_mask_lanes.sv",
    "rtl/hme_mask_thermometer.sv",
    "rtl/hme_parse_select.sv",
    "rtl/hme_parse_unit.sv",
    "rtl/hme_patch_extract.sv",
    "rtl/hme_patch_lanes.sv",
    "rtl/hme_regfile_64x64.sv",
    "rtl/hme_reset_sync.sv",
    "rtl/hme_resolve_occurrence.sv",
    "rtl/hme_resolve_range.sv",
    "rtl/hme_resolve_slots.sv",
    "rtl/hme_resolver.sv",
    "rtl/hme_shift_coarse.sv",
    "rtl/hme_shift_fine.sv",
    "rtl/hme_sram_256x64.sv",
    "rtl/hme_sram_64x256.sv",
    "rtl/hme_step_match.sv",
    "rtl/hme_sync_bit.sv",
    "rtl/tucuman_hme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "tucuman_hme_tb",
    "files": [
      "tb/hme_bench_pkg.sv",
      "tb/hme_bench_if.sv",
      "tb/hme_bench_env.sv",
      "tb/hme_bench_tests.sv",
      "tb/tucuman_hme_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=tables",
      "+test=tables_traffic +seed=4",
      "+test=core_reset,short_reset",
      "+test=apb_reset",
      "+test=errors,rate_drop",
      "+test=offsets,key_window",
      "+test=checksum",
      "+test=truncation,patch_slots",
      "+test=contexts,step_limit",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hme_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_carried_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Programmable semantic parsing approach for mimic arbitration (Journal on Communications, 2020), sections 3 and 4"
    ]
  }
}
