include = ["signoff/mcr_top.limits.toml", "signoff/mcr_top.bumps.toml"]
design = "designs/mcr_top.json"

[files]
synth = "build/mcr_top/synth/mcr_top.v"
def = "build/mcr_top/results/asap7/mcr_top/base/6_final.def"
gds = "build/mcr_top/results/asap7/mcr_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcr_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mcr_top.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/mcr_top.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/mcr_top.sdc"]

# The chip drives every pin from a buffer placed at the pin and loads every output with a short stub into such a
# buffer. BUFx4 is a mid-strength ASAP7 buffer and 4 fF is its input pin and about 15 um of wire, so a longer
# route on the chip's side must be rebuffered near the block.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The scan ports are buffered in the east strip and give half the scan period to the tester, as the partition's
# scan pins do. In the scan modes rst_n bypasses the synchronizer and reaches ahb_hreadyout in the same cycle,
# so it takes 30% and leaves that path a fifth of the period.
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

[[timing.port]]
name = ["rst_n"]
modes = ["scan_shift", "scan_capture"]
input_pct = [0, 30]

[[macro]]
name = "mcr_partition"
lef = "build/mcr_partition/views/mcr_partition.lef"
gds = "build/mcr_partition/views/mcr_partition.gds"
lib = { slow = "build/mcr_partition/views/mcr_partition_WC.lib", typical = "build/mcr_partition/views/mcr_partition_TC.lib", fast = "build/mcr_partition/views/mcr_partition_BC.lib" }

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

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "fabric reset, asynchronous at the pin, asserted at once and released after two edges by each of its two synchronizers, one on clk for the fabric and one on tck in the TAP"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
modes = ["func", "mbist"]
reason = "TAP reset, asynchronous at the pin, through a synchronizer of its own in the tck domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2", "u_tap.u_fabric_reset_sync.stage1", "u_tap.u_fabric_reset_sync.stage2",
  "u_tap.u_fabric_reset_seen.stage1", "u_tap.dr_shift[15]"]
modes = ["scan_shift", "scan_capture"]
reason = "in the scan modes test_mode selects the port past both synchronizers, whose flops then drive nothing, and the port reaches the TAP's reset flag and the done bit of its capture, which change nothing because trst_n holds the TAP in reset"

# tck and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request$*", "u_tap.toggle_taken$*"]
reason = "the TAP's BIST start request, a four-phase handshake in which request and acknowledge rest at 0, and the TAP's copy of the status toggle, returned so that the sequencer publishes the next word only after the last was taken"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_sequencer.tap_status_toggle$*", "u_bist_sequencer.done$*"]
reason = "the toggle that marks a new status word, and done, which qualifies the result words"

[[crossing]]
scheme = "qualified"
from = ["u_bist_sequencer.tap_status"]
to = ["u_tap.status_held"]
reason = "the status word with the start answer, which the TAP loads only when its synchronized toggle changes, and which the sequencer holds until the TAP's toggle has returned; a fabric reset stops the loads through the TAP's synchronized copy of the reset until the toggle that the reset flipped has been taken, and the sequencer publishes again only 64 clk cycles after the reset ends"

[[crossing]]
scheme = "qualified"
from = ["u_partition*.bist_fail", "u_partition*.bist_fail_addr"]
to = ["u_tap.dr_shift"]
reason = "result words that the TAP captures only while its synchronized done is high; a start leaves them unchanged for 64 clk cycles after done falls, longer than that done takes to fall in the TAP, and a fabric reset closes the capture's done at once through the TAP's reset synchronizer, a clk period before the collars clear, and keeps it closed until the synchronized done has fallen; result bits captured with done low are cleared before they shift out"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func", "mbist"]
reason = "held low in functional use; the partitions' scan inputs change only in the scan modes"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held for a whole scan session and low in functional use"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched by placement after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another, the crossbar's and egress ports' gated branches among them, transparent while the clock it leaves is low"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats SEQ as NONSEQ and BUSY as IDLE, so only ahb_htrans[1] decides whether a transfer is taken"
