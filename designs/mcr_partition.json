{
  "top": "mcr_partition",
  "files": [
    "rtl/common/mcr_clock_gate.sv",
    "rtl/common/mcr_sram_256x64.sv",
    "rtl/common/mcr_sram_256x32.sv",
    "rtl/common/mcr_regfile_128x64.sv",
    "rtl/partition/*.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "mcr_partition_tb",
    "files": ["tb/mcr_bench_pkg.sv", "tb/partition/mcr_partition_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=linerate",
      "+test=latency",
      "+test=mbist +sram_fault=u_buffer.u_bank_b.u_ram_hi.u_macro,201,37",
      "+test=mbist +sram_fault=u_macro,90,3",
      "+test=reset",
      "+test=stall",
      "+test=classlist",
      "+test=table",
      "+test=protocol",
      "+test=claim"
    ]
  },
  "spec": ["doc/spec.rst", "doc/interface.rst"],
  "model": "model/mcr_model.py",
  "macros": [
    {"name": "fakeram_256x64", "model": "models/fakeram_256x64.sv"},
    {"name": "fakeram7_256x32", "model": "models/fakeram7_256x32.sv"},
    {"name": "fakeregfile_128x64", "model": "models/fakeregfile_128x64.sv"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/mcr_partition/config.mk", "sdc": ["constraints/mcr_partition.sdc"]},
  "goal": {"figure": "bench_linerate_beats_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
