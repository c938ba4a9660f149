{
  "top": "kitwe_mvx",
  "files": [
    "rtl/kitwe_pkg.sv",
    "rtl/kitwe_mv_pkg.sv",
    "rtl/kitwe_async_fifo.sv",
    "rtl/kitwe_cand_list.sv",
    "rtl/kitwe_cand_slots.sv",
    "rtl/kitwe_clock_gate.sv",
    "rtl/kitwe_commit_engine.sv",
    "rtl/kitwe_fetch_engine.sv",
    "rtl/kitwe_history.sv",
    "rtl/kitwe_lane.sv",
    "rtl/kitwe_line_store.sv",
    "rtl/kitwe_ls_bank.sv",
    "rtl/kitwe_merge_prune.sv",
    "rtl/kitwe_mv_scale.sv",
    "rtl/kitwe_mvx.sv",
    "rtl/kitwe_noc_axi.sv",
    "rtl/kitwe_noc_core.sv",
    "rtl/kitwe_noc_port.sv",
    "rtl/kitwe_pairwise.sv",
    "rtl/kitwe_part.sv",
    "rtl/kitwe_port_queue.sv",
    "rtl/kitwe_regfile_128x64.sv",
    "rtl/kitwe_reset_sync.sv",
    "rtl/kitwe_rr_arbiter.sv",
    "rtl/kitwe_scoreboard.sv",
    "rtl/kitwe_sram_128x64.sv",
    "rtl/kitwe_sram_256x128.sv",
    "rtl/kitwe_sync_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "noc_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "noc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kitwe_mvx_tb",
    "files": [
      "tb/kitwe_axi_slave_model.sv",
      "tb/kitwe_mvx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=edges",
      "+test=order +then=row_end_packet,picture_chain,idle_core_reset",
      "+test=pictures",
      "+test=stalls +seed=3",
      "+test=core_reset +seed=5",
      "+test=noc_reset +case=pictures +stall +seed=7 +pair_resets=4",
      "+test=both_resets +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=edges +stall +seed=13",
      "+test=pictures +stall +seed=17",
      "+test=core_reset +case=pictures +seed=19"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kitwe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "kitwe_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/kitwe_mvx.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_list",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
