{
  "top": "tsa",
  "files": [
    "rtl/tsa_sync.sv",
    "rtl/tsa_reset_sync.sv",
    "rtl/tsa_clock_gate.sv",
    "rtl/tsa_sram_512x64.sv",
    "rtl/tsa_sram_256x64.sv",
    "rtl/tsa_passthru.sv",
    "rtl/tsa_ingress.sv",
    "rtl/tsa_pid_lookup.sv",
    "rtl/tsa_pid_check.sv",
    "rtl/tsa_crc32_x64.sv",
    "rtl/tsa_section_align.sv",
    "rtl/tsa_section_prepare.sv",
    "rtl/tsa_section_records.sv",
    "rtl/tsa_section_store.sv",
    "rtl/tsa_section_track.sv",
    "rtl/tsa_section_verdict.sv",
    "rtl/tsa_section.sv",
    "rtl/tsa_pcr_update.sv",
    "rtl/tsa_pcr.sv",
    "rtl/tsa_event_queue.sv",
    "rtl/tsa_apb_regs.sv",
    "rtl/tsa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "tsa_tb",
    "files": [
      "tb/tsa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sections",
      "+test=pcr",
      "+test=framing",
      "+test=lookup",
      "+test=resets",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=apb",
      "+test=queue",
      "+test=latency",
      "+test=absence",
      "+test=bypass"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tsa_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tsa_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_packet",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}