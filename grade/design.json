{
  "top": "tucuman_hme",
  "files": [
    "build/grade/src/rtl/hme_apb_bridge.sv",
    "build/grade/src/rtl/hme_checksum_lanes.sv",
    "build/grade/src/rtl/hme_checksum_sum.sv",
    "build/grade/src/rtl/hme_checksum_words.sv",
    "build/grade/src/rtl/hme_clock_gate.sv",
    "build/grade/src/rtl/hme_core_registers.sv",
    "build/grade/src/rtl/hme_datapath.sv",
    "build/grade/src/rtl/hme_delay_fifo.sv",
    "build/grade/src/rtl/hme_dispatch.sv",
    "build/grade/src/rtl/hme_handoff_buffer.sv",
    "build/grade/src/rtl/hme_ingress.sv",
    "build/grade/src/rtl/hme_mask_lanes.sv",
    "build/grade/src/rtl/hme_mask_thermometer.sv",
    "build/grade/src/rtl/hme_parse_select.sv",
    "build/grade/src/rtl/hme_parse_unit.sv",
    "build/grade/src/rtl/hme_patch_extract.sv",
    "build/grade/src/rtl/hme_patch_lanes.sv",
    "build/grade/src/rtl/hme_regfile_64x64.sv",
    "build/grade/src/rtl/hme_reset_sync.sv",
    "build/grade/src/rtl/hme_resolve_occurrence.sv",
    "build/grade/src/rtl/hme_resolve_range.sv",
    "build/grade/src/rtl/hme_resolve_slots.sv",
    "build/grade/src/rtl/hme_resolver.sv",
    "build/grade/src/rtl/hme_shift_coarse.sv",
    "build/grade/src/rtl/hme_shift_fine.sv",
    "build/grade/src/rtl/hme_sram_256x64.sv",
    "build/grade/src/rtl/hme_sram_64x256.sv",
    "build/grade/src/rtl/hme_step_match.sv",
    "build/grade/src/rtl/hme_sync_bit.sv",
    "build/grade/src/rtl/tucuman_hme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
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
      "build/grade/src/tb/hme_bench_pkg.sv",
      "build/grade/src/tb/hme_bench_if.sv",
      "build/grade/src/tb/hme_bench_env.sv",
      "build/grade/src/tb/hme_bench_tests.sv",
      "build/grade/src/tb/tucuman_hme_tb.sv"
    ],
    "inc": [
      "build/grade/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency,fill_policies",
      "+test=tables",
      "+test=tables_traffic +seed=4",
      "+test=core_reset,short_reset",
      "+test=apb_reset",
      "+test=errors,fill_apb,rate_drop",
      "+test=offsets,key_window",
      "+test=checksum,fill_checksum",
      "+test=truncation,fill_patches,fill_last_beat,patch_slots",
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
      "constraints/period_1g2.sdc",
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
