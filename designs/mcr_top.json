{
  "top": "mcr_top",
  "files": ["rtl/common/*.sv", "rtl/partition/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "tck", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mcr_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=linerate",
      "+test=workload",
      "+test=latency",
      "+test=mbist,bist_result_reset +sram_fault=u_partition3.u_buffer.u_bank_b.u_ram_hi.u_macro,201,37",
      "+test=mbist +sram_fault=u_macro,90,3",
      "+test=reset,tap_reset_start",
      "+test=stall,stall_multicast,stall_onset",
      "+test=hotspot,aged_classes",
      "+test=classlist,class_order,class_join",
      "+test=table,table_restart",
      "+test=bist_traffic,bist_status_start,bist_status_end,bist_status_reset",
      "+test=aged_multicast,protocol +seed=21"
    ]
  },
  "spec": ["doc/spec.rst", "doc/interface.rst"],
  "model": "model/mcr_model.py",
  "macros": [
    {"name": "mcr_partition"},
    {"name": "fakeram_256x64", "model": "models/fakeram_256x64.sv"},
    {"name": "fakeram7_256x32", "model": "models/fakeram7_256x32.sv"},
    {"name": "fakeregfile_128x64", "model": "models/fakeregfile_128x64.sv"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/mcr_top/config.mk", "sdc": ["constraints/mcr_top.sdc"]},
  "goal": {"figure": "bench_linerate_beats_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
