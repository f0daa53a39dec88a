{
  "top": "zither_ser",
  "files": [
    "build/eco/rtl/common/ser_pkg.sv",
    "build/eco/rtl/common/ser_sync.sv",
    "build/eco/rtl/common/ser_ram_buffer.sv",
    "build/eco/rtl/common/ser_ram_list.sv",
    "build/eco/rtl/common/ser_ram_rf64x64.sv",
    "build/eco/rtl/bank/ser_bank.sv",
    "build/eco/rtl/bank/ser_bank_count.sv",
    "build/eco/rtl/bank/ser_bank_ctrl.sv",
    "build/eco/rtl/bank/ser_bank_intake.sv",
    "build/eco/rtl/bank/ser_bank_readout.sv",
    "build/eco/rtl/bank/ser_bank_remap.sv",
    "build/eco/rtl/bank/ser_bank_ring.sv",
    "build/eco/rtl/bank/ser_bank_scan.sv",
    "build/eco/rtl/bank/ser_bank_scatter.sv",
    "build/eco/rtl/top/ser_batch.sv",
    "build/eco/rtl/top/ser_desc_out.sv",
    "build/eco/rtl/top/ser_intake.sv",
    "build/eco/rtl/top/ser_remap_lookup.sv",
    "build/eco/rtl/top/ser_remap_xbar.sv",
    "build/eco/rtl/top/ser_reset.sv",
    "build/eco/rtl/top/ser_ring_bridge.sv",
    "build/eco/rtl/top/ser_slot_alloc.sv",
    "build/eco/rtl/top/zither_ser.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "zither_ser_tb",
    "files": [
      "model/ser_model_pkg.sv",
      "build/eco/tb/zither_ser_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=equal_keys +seed=2",
      "+test=backpressure +seed=3",
      "+test=lookups +seed=4",
      "+test=ring +seed=5",
      "+test=core_reset +seed=6",
      "+test=ring_reset +seed=7",
      "+test=reset_min +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_sweep +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=random +seed=10",
      "+test=random +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=core_reset +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ser_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_256x32",
    "ser_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eco.mk",
    "sdc": [
      "constraints/zither_ser_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_batch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
