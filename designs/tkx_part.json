{
  "top": "tkx_part",
  "files": [
    "rtl/tkx_pkg.sv",
    "rtl/tkx_reset_pipe.sv",
    "rtl/tkx_clock_gate.sv",
    "rtl/tkx_sram_64x64.sv",
    "rtl/tkx_sram_256x64.sv",
    "rtl/tkx_sram_512x64.sv",
    "rtl/tkx_heap_select.sv",
    "rtl/tkx_heap_bank.sv",
    "rtl/tkx_heap.sv",
    "rtl/tkx_part_ingress.sv",
    "rtl/tkx_part_tile_store.sv",
    "rtl/tkx_part_pair_test.sv",
    "rtl/tkx_part_judgement.sv",
    "rtl/tkx_part_survivor_slots.sv",
    "rtl/tkx_part_drain_control.sv",
    "rtl/tkx_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tkx_tb",
    "files": [
      "rtl/tkx_sync.sv",
      "rtl/tkx_reset_sync.sv",
      "rtl/tkx_west_stage.sv",
      "rtl/tkx_east_aligner.sv",
      "rtl/tkx_drain_merge.sv",
      "rtl/tkx_counter.sv",
      "rtl/tkx_core_registers.sv",
      "rtl/tkx_ahb_slave.sv",
      "rtl/tkx_top.sv",
      "tb/tkx_model.sv",
      "tb/tkx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=latency",
      "+test=segments",
      "+test=burst",
      "+test=malformed",
      "+test=edges",
      "+test=registers",
      "+test=resets",
      "+test=unbalanced",
      "+test=heavy"
    ],
    "instance": "dut.u_part0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/tkx_model.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tkx_part/config.mk",
    "sdc": [
      "constraints/tkx_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_insert_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}