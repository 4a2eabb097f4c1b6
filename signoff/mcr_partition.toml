include = "signoff/mcr_partition.limits.toml"
design = "designs/mcr_partition.json"

[files]
synth = "build/mcr_partition/synth/mcr_partition.v"
def = "build/mcr_partition/results/asap7/mcr_partition/base/6_final.def"
gds = "build/mcr_partition/results/asap7/mcr_partition/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcr_partition.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mcr_partition.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/mcr_partition.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/mcr_partition.sdc"]

# Every pin faces the spine of the top, which drives it through a repeater and loads it with the next repeater's
# pin and a short stretch of wire. BUFx4 is the repeater that the top's repair uses most on long spine nets.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# the budgets below follow the top's floorplan, as derived in the partition's constraints
[[timing.port]]
name = ["ingress_valid", "ingress_first", "ingress_data*", "ingress_credit"]
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = ["request_*", "claim_*"]
output_pct = [0, 60]

[[timing.port]]
name = ["grant", "rst_n", "config_valid", "config_write", "config_addr*", "config_wdata*", "bist_drop", "bist_mode", "bist_clear", "bist_valid", "bist_write", "bist_addr*", "bist_data*"]
input_pct = [0, 40]

[[timing.port]]
name = ["free_mask*"]
input_pct = [0, 20]

[[timing.port]]
name = ["readout_valid", "readout_first", "readout_data*"]
output_pct = [0, 55]

[[timing.port]]
name = ["readout_ready"]
input_pct = [0, 35]

[[timing.port]]
name = ["config_done", "config_rdata*", "bist_empty", "bist_fail*"]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 50]
output_pct = [0, 50]

# scan_en falls after the last shift edge and is timed into every SE and clock gate test enable in capture, with
# the same half of the scan period as scan_in
[[timing.port]]
name = ["scan_en"]
modes = ["scan_capture"]
input_pct = [0, 50]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["models/fakeregfile_128x64.sv"]

# partition power over the full-load window of the workload run, without its warm-up and drain
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched by placement after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another, transparent while the clock it leaves is low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer to bypass; the port stands so that every partition's test pins match the top's scan wiring"
