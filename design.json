{
  "top": "blackcap_re",
  "files": [
    "rtl/re_pkg.sv",
    "rtl/re_tables_pkg.sv",
    "rtl/re_scan_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clk_gate.sv",
    "rtl/lvl_buf_ram.sv",
    "rtl/snap_ram.sv",
    "rtl/cb_writer.sv",
    "rtl/lane_seq.sv",
    "rtl/lane_tpl.sv",
    "rtl/lane_ctx.sv",
    "rtl/lane_cost.sv",
    "rtl/lane_comb.sv",
    "rtl/lane.sv",
    "rtl/snap_mgr.sv",
    "rtl/res_arb.sv",
    "rtl/ahb_slave.sv",
    "rtl/ahb_bridge.sv",
    "rtl/reg_bank.sv",
    "rtl/blackcap_re.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.709, "target_ns": 0.709},
    {"port": "clk_fab", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fab_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "blackcap_re_tb",
    "files": ["model/re_model_pkg.sv", "tb/re_tb_pkg.sv", "tb/blackcap_re_tb.sv"],
    "inc": ["tb"],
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
      "+test=latency +seed=18"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/re_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_16x16", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
