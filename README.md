Riverton-MCR
============

Riverton-MCR is the multicast cell replication unit of a fabric element chip, built in ASAP7 for 850 MHz. Eight
links feed eight hardened replication partitions (`mcr_partition`, placed as `u_partition0` to `u_partition7`),
which look up each 64-byte cell's multicast group, queue it by fanout class in two banks of SRAM, and stream it
through an 8x8 crossbar in the top (`mcr_top`) to every egress port that its bitmap names, in one pass. The top
also holds the output arbiter, the egress ports, an AHB-Lite slave, a TAP and a March C- BIST sequencer for all
48 macros.

![Floorplan of the top: partition outlines with their six macros, and the top's own cells in the spine and strips](doc/images/mcr_top_floorplan.png)

The picture is drawn from the routed DEFs of r25 and r28 without wiring (`make pictures`, `flow/floorplan_picture.py`).
The routed layouts are in `doc/images/mcr_top.png` and `doc/images/mcr_partition.png`.

Status
------

**The RTL holds the design repairs made after the freeze at 1326b78: the output arbiter no longer grants a pass
onto a stalled port, a claim stands until its class is granted, a table access ends within four cycles whatever a
link sends, each TAP start gets its own answer, the TAP takes the BIST status as one word, and `bist_mode` is
timed at 850 MHz in `func`. Both levels are laid out again (partition r25, top r28). The partition is signed off.
The top's whole run passes 28 checks and fails electrical on two pins 3 to 8 ps over the 320 ps slew limit, so
the top is not signed off and release 1.0 is not marked** (`doc/releases.rst`). The figures below come from
commit d279760 (the RTL, flow and constraints of both layouts) unless a row names another
run; `runs/design-repairs.rst` records the runs.

- Partition: s18p (`signoff run signoff/mcr_partition.toml -j 10 --record` on r25 at d279760) gives `SIGNOFF
  PASS mcr_partition: 28 passed`, setup +69.6 ps and hold +13.5 ps, the figures of s16p. The partition bench
  has since gained the aged claim's count held at 64 (fe2b867); f29p (`--only bench,coverage,mutants` at
  5476b16) passes, with mutants 27 of 30 and 16 of 20 in control.
- Top: s19t (`signoff run signoff/mcr_top.toml -j 12 --record` on r28 at 4dce47d, whose RTL, bench, flow and
  constraints are those of d279760) gives `SIGNOFF FAIL mcr_top (not signed off): 28 passed; failed:
  electrical`. `_44946_/C1` reads 0.3279 ns and `_40003_/B` 0.323 ns of slew at SS (at most 0.32), each the one
  load of a BUFx2 on a long wire. Every other check passes, among them slack (setup +8.3 ps at SS, hold +13.0 ps
  at FF), clocks, sdc, drc, lvs, routing, ir (1.61% on VDD, 1.66% on VSS) and power (317.7 mW). It wrote its 20
  figures to `runs/signoff.csv`.
- Top, function: s19t's draw left control survivors 95, 99, 102 and 105, and the top bench has since gained
  tests for them. f31 (`--only lock,design,bench,coverage,mutants` at 17b62c6's tree) passes all five: line
  rate 8.00, latency 14, BIST 2,662 cycles, mutants 28 of 30 and 20 of 20 in control (survivors 9 and 10, whose
  reasons are in the verification notes).
- Port budgets: the top's routed repair now aims setup at 20 ps and hold at 15 ps and pads no input port, since
  it times both corners at once and counts the budgets from another register than sign-off's sessions do
  (`runs/design-repairs.rst`, Port budget readings). The padding script stays in `flow/route/eco.tcl`, unused;
  it ran for r26 and r27 at 2f98a58.
- Own checks on r28 (`make check-own` at 4dce47d): SLVT share, outline, four-state, the BIST runs on the
  netlists (clean, and a stuck bit in partition 3) and the scan shift simulation of all 36 chains pass. Flat
  timing fails: -19.1 ps of setup at SS on the egress data outputs, which sign-off reads +52.6 ps, and hold
  +13.7 ps at FF.
- The tests of each repair fail on 1326b78 and pass on the repaired RTL, except `bist_status_end`, which
  passes on both (verification notes, Known gaps).

Open:

- the two slew pins of s19t, to be mended by a larger driver in a scripted repair of the routed top, then a
  whole run of the top, and with it the top's sign-off;
- release 1.0 (`make signoff` from a clean clone, then `make handoff`);
- flat timing on r28 (above): the egress data outputs read from the reference register with the shared
  tree's credit miss by 19.1 ps, where sign-off, judging against the mean arrival, passes them by 52.6 ps; the
  repair's six hold buffers on each such output cost that setup;
- a `BIST_RESULT` capture within three `tck` edges of a fabric reset can show done with cleared results
  (Riverton-MCR specification, TAP);
- the weaknesses listed in the verification notes (Known gaps).

Figures marked (est.) rest on the SRAMs' typical-only timing views or their abstract models: slack through a
macro, macro power, and the IR drop that uses that power.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Fabric clock `clk`, func and mbist | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps setup and 8 ps hold uncertainty | partition setup +69.6 ps, hold +13.5 ps; top setup +8.3 ps at SS, hold +13.0 ps at FF; `bist_mode` timed in func at both levels; slack through a macro is an estimate | s18p (partition), s19t (top) |
| `clk` in scan_shift and scan_capture | 100 MHz | met at both levels (top setup +1.65 ns at SS) | s18p, s19t |
| `tck` | 50 MHz, asynchronous to `clk` | met at both levels in every mode | s18p, s19t |
| Slew, capacitance and fanout | Liberty's and the constraints' limits, 320 ps of slew | partition met; top not met: two pins at 327.9 and 323.0 ps at SS | s18p, s19t |
| Flat timing across the hierarchy | no negative slack | not met: setup -19.1 ps at SS on the egress data outputs (sign-off reads them +52.6 ps), hold +13.7 ps at FF, all nets annotated | own check on r28 |
| Port budgets | egress 65%, ingress 45%, AHB-Lite 50%, TAP 40% of `tck`; `scan_en` 50% in capture | as constrained, judged by the sdc check at both levels | s18p, s19t |
| Edges | ingress south, egress north, AHB-Lite and TAP west, in port order | as placed (Riverton-MCR integration notes, Pins) | r25, r28 |
| Partition outline | square, 53% utilization, 13,300 to 13,900 um2 | 116.91 um square (13,668 um2), 52.9% | s18p, own outline check on r28 |
| Top outline | 2:1, channels at most 10 um, at most 178,000 um2 | 595.62 x 297.81 um (177,382 um2), aspect 2.0000, widest channel 9.666 um, 66.8% with the partitions as macros | s19t, own outline check on r28 |
| Layers | partition M1 to M5, top M1 to M7 | met; no router violation, drc and lvs pass | s18p, s19t |
| SLVT share | at most 28% of cells | partition 1.0%, top 11.0% | own check on r28 |
| Static IR drop, partition share | 0.6% at full load | 0.16% (est.) | s18p |
| Static IR drop, top share, bump feed | 1.8% at full load per rail | 1.61% on VDD and 1.66% on VSS (est.) | s19t |
| Line rate, every link to its own output | at least 7.92 beats per cycle | 8.00 | top bench `linerate` (s19t, f31) |
| Latency, first ingress beat to first egress beat | at most 16 cycles | 14 | top bench `latency` (s19t, f31) |
| Partition cells (synthesis) | planned 20,000 at 40 classes, limit 40,000 | 19,429 | s18p |
| Top cells (synthesis, partitions as boxes) | planned 16,000, limit 32,000 | 28,658 | s19t |
| Scan chains | 36, lengths within 2% at each level | 36 chains at the top and 4 in the partition shift clean on the routed netlists | scan shift simulation on r28 |
| March C- on all 48 macros | at most 50,000 cycles, started and read through the TAP and over AHB-Lite | 2,662 cycles; a stuck bit reported with its first failing address in partition 3 (address 201) and partition 6 (address 90) | top bench `mbist` (s19t), own BIST check on r28 (partition 3) |
| Power at full load | recorded | partition 37.39 mW (est.); top 317.7 mW (est.) | s18p, s19t |
| Coverage of the RTL | 90% of lines and branches | partition 100% and 99.5%; top 99.4% and 96.0% | s18p, s19t |
| Mutants | 26 of 30, 14 of 20 in control | partition 27 and 16 by its own bench; top 28 and 20 | f29p, f31 |

Building and testing
--------------------

The project needs the installed `signoff` command (the sign-off of every level; `signoff help` gives its
checks), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, KLayout, Verilator and the four tools
that `tools/README.rst` lists with their versions and the step each one runs. Nothing else is fetched.

The test command, which CI runs through `.ci/run`:

    make test

It runs the reference model's tests, `signoff run --only lock,design,bench` on both levels (coverage and
mutants at the top), synthesis of both levels, the partition through global placement with its database checks and the
floorplan check (and that check's failing case), equivalence of that netlist with the RTL, the scan shift
simulation (and its failing case), and `signoff run --early` on both levels. It ends with a line of passes and
failures, in about 20 minutes.

`make signoff` builds both levels from a clean checkout to GDS and hand-off views, runs the sign-off command on
each under the release bars (`--release`; `SIGNOFF_FLAGS` overrides it), the partition first, and beside the
top's sign-off the project's own checks (`make check-own`, `doc/checks.rst`, output in `build/own-checks.log`),
which include the scan shift simulation of all 36 chains on the routed netlists. From an empty build folder
the partition takes about 4 minutes to build and 15 to sign off, the top about 18 to build and about four hours
to sign off, and the own checks about an hour. `make handoff` collects the hand-off views of both levels with a manifest in `build/handoff`, and
`make handoff-timing` times them from that folder alone (Riverton-MCR integration notes, Hand-off views). `build/`
may be a link to a folder elsewhere; a stage is redone when the content of its inputs changes.

| Folder | Content |
|---|---|
| `rtl/` | the RTL: `partition/`, `top/` and `common/` (SRAM wrappers with BIST collars, clock gate, synchronizers) |
| `models/` | simulation models of the three SRAM macros and the clock gate cell |
| `tb/`, `model/` | the top-level testbench, the partition's own bench (`tb/partition/`) and the cell-level reference model |
| `constraints/` | the constraints of each level, by mode |
| `flow/` | floorplan generation, power grid, scan insertion, clock tree, routing and view scripts |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations and the specification's locked limits |
| `doc/` | the specification, the interface specification, the design review, floorplan, scan, verification and integration notes |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | all that names the synthesis, place-and-route, simulation and equivalence tools |
