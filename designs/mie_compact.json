{
  "top": "mie",
  "files": [
    "build/metal/src/rtl/mie_pkg.sv",
    "build/metal/src/rtl/mie_clock_gate.sv",
    "build/metal/src/rtl/mie_sync.sv",
    "build/metal/src/rtl/mie_reset_sync.sv",
    "build/metal/src/rtl/mie_sram_map.sv",
    "build/metal/src/rtl/mie_sram_acc.sv",
    "build/metal/src/rtl/mie_sram_tag.sv",
    "build/metal/src/rtl/mie_sram_pow.sv",
    "build/metal/src/rtl/mie_gfmul.sv",
    "build/metal/src/rtl/mie_apb.sv",
    "build/metal/src/rtl/mie_regs.sv",
    "build/metal/src/rtl/mie_ingress.sv",
    "build/metal/src/rtl/mie_keys.sv",
    "build/metal/src/rtl/mie_combine.sv",
    "build/metal/src/rtl/mie_map.sv",
    "build/metal/src/rtl/mie_context_dir.sv",
    "build/metal/src/rtl/mie_context.sv",
    "build/metal/src/rtl/mie_format.sv",
    "build/metal/src/rtl/mie_drain.sv",
    "build/metal/src/rtl/mie.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "mgmt_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mie_tb",
    "files": [
      "build/metal/src/tb/mie_bench_if.sv",
      "build/metal/src/tb/mie_model_pkg.sv",
      "build/metal/src/tb/mie_bench_pkg.sv",
      "build/metal/src/tb/mie_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=r1_coarse_reads,m3_clear_edge,e5_sweep_traffic",
      "+test=r2_expected_order,f3_key_clash,e2_chunk_mac_order,e3_next_read_order",
      "+test=e1_paused_line,r3_aligned_buffers +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=r4_latency,m1_key_refused,e4_sweep_chunk_mac",
      "+test=r5_status_codes,f11_key_commands,e6_slot_fold",
      "+test=r6_abandoned_chunks,f2_drain_sweep,f5_drain_chunk_mac",
      "+test=r7_apb_resets,m4_key_resets +seed=3",
      "+test=r8_core_reset,f4_rotation",
      "+test=r9_map_writes,m2_held_results",
      "+test=r15_backpressure +seed=5",
      "+test=c2_disable_drain,f1_retire_race"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mie_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_256x34",
    "fakeram7_128x64",
    "mie_gfmul"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/mie_compact.mk",
    "sdc": [
      "constraints/mie_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gbytes_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
