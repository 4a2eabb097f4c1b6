Riverton-MCR
============

Riverton-MCR is the multicast cell replication unit of a fabric element chip, built in ASAP7 for 850 MHz. Eight
links feed eight hardened replication partitions (`mcr_partition`, placed as `u_partition0` to `u_partition7`),
which look up each 64-byte cell's multicast group, queue it by fanout class in two banks of SRAM, and stream it
through an 8x8 crossbar in the top (`mcr_top`) to every egress port that its bitmap names, in one pass. The top
also holds the output arbiter, the egress ports, an AHB-Lite slave, a TAP and a March C- BIST sequencer for all
48 macros.

![Floorplan of the top: partition outlines with their six macros, and the top's own cells in the spine and strips](doc/images/mcr_top_floorplan.png)

The picture is drawn from the routed DEFs of r19 and r20 without wiring (`make pictures`, `flow/floorplan_picture.py`).
The routed layouts are in `doc/images/mcr_top.png` and `doc/images/mcr_partition.png`.

Status
------

**The partition is signed off under the release bars; the top is not signed off.** The figures below come from
commit 9375581 (layouts r19 of the partition and r20 of the top, `runs/index.rst`), judged by the partition's
whole runs s10 and s11 and by the top's run t-rec21 of the checks that the changes since s09 touch
(`runs/release-closure.rst`). Sign-off runs its sessions one at a time, and t-rec21 was ended by the session's
stop after 13 checks had passed; routing, the VSS drop, clocks, sdc, constrained, exceptions, levels and goals gave
no verdict in it.

- Partition: s11 (`signoff run signoff/mcr_partition.toml --release`, clean clone of e2bbf3d) gives SIGNOFF PASS
  with 29 checks, its own testbench (`tb/partition/`) being its design bench, the outline goal met and every
  figure within the record of s10.
- Top: every check of t-rec21 that gave a verdict passes. The static IR drop fed at the specification's bump sites
  stands in `signoff/pending`. It was 10.66% on VDD and 10.24% on VSS against the top's 1.8% share on r16 (irb-1), and
  no mesh of M6 and M7 within the M7 limit reaches the share (Floorplan and power grid, Top, Drop at the bump
  feed). Fed at every M7 pin, as in s09, the drop is 1.31% and 1.32%. Until that item is decided no release run of
  the top is made, and release 1.0 is not marked.
- The project's own checks passed on the netlists of r19 and r20: flat timing across the hierarchy at SS and FF in
  all four modes, SLVT share, four-state simulation, BIST through the TAP and over AHB-Lite (clean and with a stuck
  bit in partitions 3 and 6), the outline, and the scan shift simulation of all 36 chains.
- RTL freeze stands at 1326b78.

Open:

- the top's IR drop at the bump feed (above);
- a TAP reset within about one `clk` period of a start's Update-DR leaves the next TAP request answered with the
  old answer (Riverton-MCR specification, TAP reset alone); the RTL is frozen, the test program keeps two `clk`
  periods clear, and no bench run covers it;
- the top's checks that t-rec21 did not reach or did not include (routing, the VSS drop, clocks, sdc, constrained,
  exceptions, levels, goals, drc, lvs, crossings, rtl, macros, grid) have not been run on r20; s09 passed them on
  r16, and the top's next whole run must also renew its record (`runs/signoff.csv` holds s09's figures);
- the weaknesses listed in the verification notes (Known gaps).

Figures marked (est.) rest on the SRAMs' typical-only timing views or their abstract models: slack through a
macro, macro power, and the IR drop that uses that power.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Fabric clock `clk`, func and mbist | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps setup and 8 ps hold uncertainty | partition setup +62.8 ps, hold +12.6 ps (FF); top setup +2.1 ps, hold +17.9 ps (FF); slack through a macro is an estimate | s11, t-rec21 |
| `clk` in scan_shift and scan_capture | 100 MHz | partition +3.67 ns setup, +12.6 ps hold; top +1.68 ns setup, +17.9 ps hold; `scan_en` timed in capture | s11, t-rec21 |
| `tck` | 50 MHz, asynchronous to `clk` | met in every mode at both levels | s11, t-rec21 (slack) |
| Flat timing across the hierarchy | no negative slack | setup +17.2 ps (SS), hold +13.5 ps (FF), all nets annotated | own check on r19 and r20 |
| Port budgets | egress 65%, ingress 45%, AHB-Lite 50%, TAP 40% of `tck`; `scan_en` 50% in capture | as constrained, judged by the sdc check | s11; the top's sdc check on r16 (s09), not reached in t-rec21 |
| Edges | ingress south, egress north, AHB-Lite and TAP west, in port order | as placed (Riverton-MCR integration notes, Pins) | r20 |
| Partition outline | square, 53% utilization, 13,300 to 13,900 um2 | 116.64 um square (13,605 um2), 52.8% | s11, own outline check |
| Top outline | 2:1, channels at most 10 um, at most 178,000 um2 | 595.08 x 297.54 um (177,060 um2), aspect 2.0000, widest channel 9.936 um, 66.6% with the partitions as macros | own outline check on r20; goal passed in s09 on the same outline |
| Layers | partition M1 to M5, top M1 to M7 | met; the router reports no violation on r20 | s11; the top's routing check on r16 (rt1, s09), not reached in t-rec21 |
| SLVT share | at most 28% of cells | partition 0.8%, top 7.8% | own check on r19 and r20 |
| Static IR drop, partition share | 0.6% at full load | 0.17% (est.) | s11 |
| Static IR drop, top share, bump feed | 1.8% at full load per rail | **10.67% on VDD** on r20 (t-rec21), 10.66% on VDD and **10.24% on VSS** on r16 (irb-1), fed at the 36 bump sites of each rail; 1.31% and 1.32% fed at every M7 pin (s09) (est.) | t-rec21 |
| Line rate, every link to its own output | at least 7.92 beats per cycle | 8.00 | top bench `linerate` |
| Latency, first ingress beat to first egress beat | at most 16 cycles | 14 | top bench `latency` |
| Partition cells (synthesis) | planned 20,000 at 40 classes, limit 40,000 | 19,280 | s11 |
| Top cells (synthesis, partitions as boxes) | planned 16,000, limit 32,000 | 28,638, the same synthesized netlist as s09 | t-rec21 |
| Scan chains | 36, lengths within 2% at each level | partition 1,059 to 1,060 with 11 lockup latches; top 1,794 to 1,795; all 36 shift on the routed netlists | scan shift simulation on r19 and r20 |
| March C- on all 48 macros | at most 50,000 cycles, started and read through the TAP and over AHB-Lite | 2,662 cycles; a stuck bit reported with its first failing address in partition 3 (address 201) and partition 6 (address 90) | top bench `mbist`, own BIST check on r19 and r20 |
| Power at full load | recorded | partition 37.38 mW (est.), top about 317.0 mW (est.: its cells' 18.0 mW in t-rec21's instance table and the partitions' 8 x 37.38 mW) | s11, t-rec21 |
| Coverage of the RTL | 90% of lines and branches | partition 100% and 99.5%; top 99.3% and 95.9% (s09), and passing in t-rec21 | s11, s09, t-rec21 |
| Mutants | 26 of 30, 14 of 20 in control | partition 26 and 16 by its own bench; top 26 and 18 | s11, t-rec21 |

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
each under the release bars (`--release`; `SIGNOFF_FLAGS` overrides it) and then the project's own checks
(`make check-own`, `doc/checks.rst`), which include the scan shift simulation of all 36 chains on the routed
netlists. `make handoff` collects the hand-off views of both levels with a manifest in `build/handoff`, and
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
