{
  "top": "blackcap_re",
  "files": [
    "build/metal/src/rtl/re_pkg.sv",
    "build/metal/src/rtl/re_tables_pkg.sv",
    "build/metal/src/rtl/re_scan_pkg.sv",
    "build/metal/src/rtl/reset_sync.sv",
    "build/metal/src/rtl/sync_2ff.sv",
    "build/metal/src/rtl/clk_gate.sv",
    "build/metal/src/rtl/lvl_buf_ram.sv",
    "build/metal/src/rtl/snap_ram.sv",
    "build/metal/src/rtl/cb_writer.sv",
    "build/metal/src/rtl/lane_seq.sv",
    "build/metal/src/rtl/lane_tpl.sv",
    "build/metal/src/rtl/lane_ctx.sv",
    "build/metal/src/rtl/lane_cost.sv",
    "build/metal/src/rtl/lane_comb.sv",
    "build/metal/src/rtl/lane.sv",
    "build/metal/src/rtl/snap_mgr.sv",
    "build/metal/src/rtl/res_arb.sv",
    "build/metal/src/rtl/ahb_slave.sv",
    "build/metal/src/rtl/ahb_bridge.sv",
    "build/metal/src/rtl/reg_bank.sv",
    "build/metal/src/rtl/blackcap_re.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "blackcap_re_tb",
    "files": [
      "build/metal/src/model/re_model_pkg.sv",
      "build/metal/src/tb/re_tb_pkg.sv",
      "build/metal/src/tb/blackcap_re_tb.sv"
    ],
    "inc": [
      "build/metal/src/tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=shapes +seed=11",
      "+test=sources +seed=12",
      "+test=chains +seed=13",
      "+test=backpressure +seed=14",
      "+test=snapshots +seed=15",
      "+test=resets +seed=16",
      "+test=ahb +seed=17 +fab_phase_ns=1.4142 +slow_core_ns=10",
      "+test=latency +seed=18",
      "+test=counters +seed=19",
      "+test=idle_stall +seed=20"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/metal/src/model/re_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_16x16",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
