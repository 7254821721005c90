{
  "top": "kowloon_skb",
  "files": [
    "rtl/skb_icg.sv",
    "rtl/skb_clk_mux.sv",
    "rtl/skb_sync.sv",
    "rtl/skb_rst_sync.sv",
    "rtl/skb_stop_ctrl.sv",
    "rtl/skb_tap.sv",
    "rtl/skb_cdc_fifo.sv",
    "rtl/skb_timestamp.sv",
    "rtl/skb_pass.sv",
    "rtl/skb_sram.sv",
    "rtl/skb_ring.sv",
    "rtl/skb_aligner.sv",
    "rtl/skb_framer.sv",
    "rtl/skb_cmd.sv",
    "rtl/kowloon_skb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.0, "target_ns": 12.0},
    {"port": "dclk0", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "dclk1", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "dclk2", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "drstn_0", "active": "low", "sync": false},
    {"port": "drstn_1", "active": "low", "sync": false},
    {"port": "drstn_2", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "kowloon_skb_tb",
    "files": ["tb/skb_ref_model.sv", "tb/kowloon_skb_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=resets",
      "+test=dead",
      "+test=dead_race",
      "+test=time",
      "+test=commands",
      "+test=power_up +then=gaps",
      "+test=overrate",
      "+test=overflow_again +then=response_stall,fast_return"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/skb_ref_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_dump_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
