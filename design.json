{
  "top": "esp_top",
  "files": [
    "rtl/common/esp_sync.sv",
    "rtl/common/esp_reset_sync.sv",
    "rtl/common/esp_clock_gate.sv",
    "rtl/common/esp_bist_collar.sv",
    "rtl/common/esp_regfile_128x64.sv",
    "rtl/common/esp_ram_256.sv",
    "rtl/stage/esp_secded_pkg.sv",
    "rtl/stage/esp_secded_syndrome.sv",
    "rtl/stage/esp_secded_correct.sv",
    "rtl/stage/esp_stage_pick.sv",
    "rtl/stage/esp_stage_slots.sv",
    "rtl/stage/esp_stage_order.sv",
    "rtl/stage/esp_stage_lookup.sv",
    "rtl/stage/esp_stage_fill.sv",
    "rtl/stage/esp_stage_banks.sv",
    "rtl/stage/esp_stage_read.sv",
    "rtl/stage/esp_stage.sv",
    "rtl/top/esp_hash.sv",
    "rtl/top/esp_index_queue.sv",
    "rtl/top/esp_crossbar.sv",
    "rtl/top/esp_scanner.sv",
    "rtl/top/esp_stream_in.sv",
    "rtl/top/esp_pf_arbiter.sv",
    "rtl/top/esp_fill_router.sv",
    "rtl/top/esp_pool_lane.sv",
    "rtl/top/esp_counter_snapshot.sv",
    "rtl/top/esp_tap.sv",
    "rtl/top/esp_bist_ctrl.sv",
    "rtl/top/esp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "tck",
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
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "esp_tb",
    "files": [
      "model/esp_ref_pkg.sv",
      "tb/esp_log.sv",
      "tb/esp_stream_source.sv",
      "tb/esp_fabric.sv",
      "tb/esp_lane.sv",
      "tb/esp_scoreboard.sv",
      "tb/esp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=reset_core",
      "+test=bist_resets",
      "+test=hazards",
      "+test=errors",
      "+test=config",
      "+test=latency",
      "+test=backpressure",
      "+test=bist +macro_fault=all +bist_fault_mask=3fffffff",
      "+test=counters",
      "+test=counter_resets"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/esp_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram_256x64",
    "esp_stage"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/esp_top.mk",
    "sdc": [
      "constraints/esp_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Hardwired QC-LDPC Encoder Generator",
      "Reducing Parity Generation Latency through Input Value Aware Circuits"
    ]
  }
}
