Riverton-MCR
============

Riverton-MCR is the multicast cell replication unit of a fabric element chip, built in ASAP7 for 850 MHz. Eight
links feed eight hardened replication partitions (`mcr_partition`, placed as `u_partition0` to `u_partition7`),
which look up each 64-byte cell's multicast group, queue it by fanout class in two banks of SRAM, and stream it
through an 8x8 crossbar in the top (`mcr_top`) to every egress port that its bitmap names, in one pass. The top
also holds the output arbiter, the egress ports, an AHB-Lite slave, a TAP and a March C- BIST sequencer for all
48 macros.

![Floorplan of the top: partition outlines with their six macros, and the top's own cells in the spine and strips](doc/images/mcr_top_floorplan.png)

The picture is drawn from the routed DEFs of r19 and r24 without wiring (`make pictures`, `flow/floorplan_picture.py`).
The routed layouts are in `doc/images/mcr_top.png` and `doc/images/mcr_partition.png`.

Status
------

**The partition is signed off under the release bars from a clean clone of abbb3f6. The top passes every
sign-off check judged on r24, but its whole run under the release bars had not ended when these figures were
taken, so the top is not signed off and release 1.0 is not marked** (`doc/releases.rst`). The figures below
come from commit abbb3f6, whose design and flow are those of 6407dc6 (layouts r19 of the partition and r24 of
the top, `runs/index.rst`); its rebuilds gave the same routed netlists, DEFs and SPEF by checksum.
`runs/release-1.0.rst` records every run named here.

- Partition: rel2 (`make signoff`, default flags `--release -j 10`, clean clone of abbb3f6, empty build folder)
  gives `SIGNOFF PASS mcr_partition: 29 passed`, with the record check at 21 of 21 figures; so did rel1 at
  b12ff18.
- Top: the record in `runs/signoff.csv` now holds r24's figures: cell area from rn-fig, timed endpoints and
  slack from rn-tim (setup +11.9 ps, hold +19.5 ps), wire length from p24-lay and power from p24-ir. The top's
  release-bar runs rel1 and rel2 passed every check they reached: rel2 had passed 22 of the top's checks at
  01:23, IR drop among them, with routing, clocks, sdc, constrained, exceptions, levels, goals and record still
  to come when the session's stop ended it. Of those, routing passed on r24 in p24-lay and constrained and
  exceptions in rn-tim. rq-cs (`--only clocks,sdc,levels,goals` on rel1's build, the same netlists) was still
  in its audits of the constraints at 01:23, so the top's clocks and sdc checks have no verdict on r24 yet.
- The project's own checks pass on the netlists of the release build rel2: flat timing across the hierarchy at
  SS and FF in all four modes (setup +10.5 ps, hold +1.8 ps), SLVT share, four-state simulation, BIST through
  the TAP and over AHB-Lite (clean, and with a stuck bit in partitions 3 and 6), the outline, and the scan
  shift simulation of all 36 chains. `make handoff` and `make handoff-timing` pass on the same build.
- Static IR drop of the top, fed at the strap crossings under the 72 bump landing squares as the specification
  states: 1.66% on VDD and 1.59% on VSS against the top's 1.8% share at full load (317.9 mW), p24-ir; estimates,
  since the macros' power is modelled (Floorplan and power grid, Top, Drop at the bump feed).
- RTL freeze stands at 1326b78.

Open:

- release 1.0: the top's whole run under the release bars takes about four hours, since sign-off runs its
  timing sessions and its four audits of the constraints one at a time (about 5 and 20 minutes each); rel2
  had not ended when these records were written, and `doc/releases.rst` holds the release's section
  unmarked;
- flat timing passes r24 with +1.8 ps of hold at FF, little margin (`runs/port-hold.rst`);
- the weaknesses listed in the verification notes (Known gaps).

Figures marked (est.) rest on the SRAMs' typical-only timing views or their abstract models: slack through a
macro, macro power, and the IR drop that uses that power.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Fabric clock `clk`, func and mbist | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps setup and 8 ps hold uncertainty | partition setup +62.8 ps, hold +12.6 ps (FF); top setup +11.9 ps, hold +19.5 ps (FF); slack through a macro is an estimate | rel2 (partition), rn-tim (top) |
| `clk` in scan_shift and scan_capture | 100 MHz | partition +3.67 ns setup, +12.6 ps hold; top +3.07 ns setup, +19.5 ps hold; `scan_en` timed in capture | rel2 (partition), rn-tim (top) |
| `tck` | 50 MHz, asynchronous to `clk` | met in every mode at both levels | rel2 (partition), rn-tim (top) |
| Flat timing across the hierarchy | no negative slack | setup +10.5 ps (SS), hold +1.8 ps (FF), all nets annotated | own check in rel2 |
| Port budgets | egress 65%, ingress 45%, AHB-Lite 50%, TAP 40% of `tck`; `scan_en` 50% in capture | as constrained, judged by the sdc check; top's sdc check has no verdict on r24 yet (last passed on r16, s09) | rel2 (partition), s09 (top, r16) |
| Edges | ingress south, egress north, AHB-Lite and TAP west, in port order | as placed (Riverton-MCR integration notes, Pins) | r24 |
| Partition outline | square, 53% utilization, 13,300 to 13,900 um2 | 116.64 um square (13,605 um2), 52.8% | rel2, own outline check in rel2 |
| Top outline | 2:1, channels at most 10 um, at most 178,000 um2 | 595.08 x 297.54 um (177,060 um2), aspect 2.0000, widest channel 9.936 um, 66.9% with the partitions as macros | own outline check in rel2, goal in s14 |
| Layers | partition M1 to M5, top M1 to M7 | met; no router violation | rel2 (partition), p24-lay (top routing) |
| SLVT share | at most 28% of cells | partition 0.8%, top 9.9% | own check in rel2 |
| Static IR drop, partition share | 0.6% at full load | 0.17% (est.) | rel2 |
| Static IR drop, top share, bump feed | 1.8% at full load per rail | 1.66% on VDD (11.6 mV) and 1.59% on VSS (11.1 mV), fed at the 4,782 strap crossings under the 72 bump landing squares (est.) | p24-ir; passed again under the release bars in rel2 |
| Line rate, every link to its own output | at least 7.92 beats per cycle | 8.00 | top bench `linerate` (rel2) |
| Latency, first ingress beat to first egress beat | at most 16 cycles | 14 | top bench `latency` (rel2) |
| Partition cells (synthesis) | planned 20,000 at 40 classes, limit 40,000 | 19,280 | rel2 |
| Top cells (synthesis, partitions as boxes) | planned 16,000, limit 32,000 | 28,638 | rel2, rn-fig |
| Scan chains | 36, lengths within 2% at each level | partition 1,059 to 1,060 with 11 lockup latches; top 1,794 to 1,795; all 36 shift on the routed netlists of the release build | scan shift simulation in rel2 |
| March C- on all 48 macros | at most 50,000 cycles, started and read through the TAP and over AHB-Lite | 2,662 cycles; a stuck bit reported with its first failing address in partition 3 (address 201) and partition 6 (address 90) | top bench `mbist` (rel2), own BIST check in rel2 |
| Power at full load | recorded | partition 37.38 mW (est.), top 317.9 mW (est., with each partition at the 37.38 mW of its own run) | rel2 (partition), p24-ir (top) |
| Coverage of the RTL | 90% of lines and branches | partition 100% and 99.5%; top 99.3% and 95.9% in s09 on the same RTL and bench, and passing in s14 and rel2 | rel2 |
| Mutants | 26 of 30, 14 of 20 in control | partition 26 and 16 by its own bench; top 26 and 18 (the survivors of s09 and s14) | rel2 |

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
