kind = "block"
kit = "asap7"
cells = 40000

[limits]
# 3% at 1.25 times full-load power is 2.4% at full load, shared with the top
ir_drop_pct = 0.6

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeregfile_128x64 = 2.0, fakeram7_256x32 = 1.0 }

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

# square outline at 53% utilization: 116.64 um a side (13,605 um2) as first routed; the band keeps it within about 52% to 54%
[[goal]]
figure = "die_area_um2"
min = 13300
max = 13900
