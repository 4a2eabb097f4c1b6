kind = "block"
kit = "asap7"
cells = 32000

[limits]
# 3% at 1.25 times full-load power is 2.4% at full load, shared with the partition
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# 850 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["scan_shift", "scan_capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["tck"]
modes = ["func", "mbist", "scan_shift", "scan_capture"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["egress*"]
modes = ["func", "mbist", "scan_shift", "scan_capture"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = ["ingress*"]
modes = ["func", "mbist", "scan_shift", "scan_capture"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["ahb_*"]
modes = ["func", "mbist", "scan_shift", "scan_capture"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["tms", "tdi", "tdo*"]
modes = ["func", "mbist", "scan_shift", "scan_capture"]
input_pct = [0, 40]
output_pct = [0, 40]

# egress beats per cycle over all eight ports, every link sending at line rate to its own output
[[goal]]
figure = "bench_linerate_beats_per_cycle"
min = 7.92

# first ingress beat to first egress beat, without contention
[[goal]]
figure = "bench_latency_cycles"
max = 16

# March C- on all 48 macros, start to done
[[goal]]
figure = "bench_mbist_cycles"
max = 50000

# 2:1 outline of eight partitions in two rows of four with channels of at most 10 um: 595.08 x 297.54 um as first routed
[[goal]]
figure = "die_area_um2"
max = 178000
