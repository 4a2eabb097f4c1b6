Riverton-MCR
============

Riverton-MCR is the multicast cell replication unit of a fabric element chip, built in ASAP7 for 850 MHz. Eight
links feed eight hardened replication partitions (`mcr_partition`, placed as `u_partition0` to `u_partition7`),
which look up each 64-byte cell's multicast group, queue it by fanout class in two banks of SRAM, and stream it
through an 8x8 crossbar in the top (`mcr_top`) to every egress port that its bitmap names, in one pass. The top
also holds the output arbiter, the egress ports, an AHB-Lite slave, a TAP and a March C- BIST sequencer for all
48 macros.

![Floorplan of the top: partition outlines with their six macros, and the top's own cells in the spine and strips](doc/images/mcr_top_floorplan.png)

The picture is drawn from the routed DEFs of r25 and r27 without wiring (`make pictures`, `flow/floorplan_picture.py`).
The routed layouts are in `doc/images/mcr_top.png` and `doc/images/mcr_partition.png`.

Status
------

**The RTL holds the design repairs made after the freeze at 1326b78: the output arbiter no longer grants a pass
onto a stalled port, a claim stands until its class is granted, a table access ends within four cycles whatever
a link sends, each TAP start gets its own answer, the TAP takes the BIST status as one word, and `bist_mode` is
timed at 850 MHz in `func`. The partition is laid out again (r25) and signed off. The top is laid out again
(r27) but misses setup on the egress ports, so it is not signed off and release 1.0 is not marked**
(`doc/releases.rst`). The figures below come from commit 2f98a58 unless a row names another run;
`runs/design-repairs.rst` records the runs.

- Partition: s16p (`signoff run signoff/mcr_partition.toml -j 8 --record` on r25, at 1418010, whose partition
  RTL, bench and flow are those of 2f98a58) gives `SIGNOFF PASS mcr_partition: 28 passed`, setup +69.6 ps and
  hold +13.5 ps, and wrote its 19 figures to `runs/signoff.csv`.
- Top, function: f26 (`--only lock,design,bench,coverage,mutants` at b62859d, the RTL and bench of 2f98a58)
  passes all five: every bench run, lines 99.4% and branches 96.0%, mutants 28 of 30 and 16 of 20.
- Top, layout: r27 routes with no overflow and no router violation, but misses setup at SS on the
  `egress*_ready` paths. Sign-off's own timing sessions (lane s17t-tim, `--only
  slack,corners,parasitics,electrical`) read func at SS -8.9 ps (egress7_ready and egress2_ready to their
  output registers), and hold at FF +16.8 ps; the routed repair reported +5.4 ps, and the flow's final report
  and the own flat timing check read -52.2 ps and -49.6 ps. Why the readings differ is not settled
  (`runs/design-repairs.rst`). The top's record in `runs/signoff.csv` still holds r24's figures.
- Top, other checks on r27, in sign-off lanes with their own `--out` (`--only`, so each ends SIGNOFF PARTIAL or
  FAIL, never PASS): size, structure, equiv, rtl, placement, crossings (15 of 15, the status word's waiver
  included), gatesim, lvs, routing and grid pass. levels fails because the partition's GDS was written again
  by r27's rebuild after s16p judged it (same netlist and DEF, new time stamp), and goals errs because that
  lane ran no bench. drc, clocks, sdc and the timing lane had not ended when these records were written, and
  IR drop, power, macros and the record were not run on r27.
- Own checks on r27: SLVT share, outline and four-state pass, the BIST netlist runs pass clean and with a
  stuck bit in partition 3, and flat timing fails (above); the run with a stuck bit in every macro and the
  scan shift simulation had not ended.
- The tests of each repair fail on 1326b78 and pass on the repaired RTL, except `bist_status_end`, which
  passes on both (verification notes, Known gaps).

Open:

- the top's setup on the egress ports (above), and with it the top's sign-off and release 1.0;
- a `BIST_RESULT` capture within three `tck` edges of a fabric reset can show done with cleared results
  (Riverton-MCR specification, TAP);
- flat timing fails on r27 with -49.6 ps of setup at SS on the egress ports (hold at FF is +10.3 ps);
- the weaknesses listed in the verification notes (Known gaps).

Figures marked (est.) rest on the SRAMs' typical-only timing views or their abstract models: slack through a
macro, macro power, and the IR drop that uses that power.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Fabric clock `clk`, func and mbist | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps setup and 8 ps hold uncertainty | partition setup +69.6 ps, hold +13.5 ps, with `bist_mode` timed in func; top not met on r27: -8.9 ps at SS on the egress_ready paths, hold +16.8 ps at FF, in sign-off's timing sessions; slack through a macro is an estimate | s16p (partition), s17t-tim (top) |
| `clk` in scan_shift and scan_capture | 100 MHz | partition met in both modes; top not judged on r27 | s16p (partition) |
| `tck` | 50 MHz, asynchronous to `clk` | partition met in every mode; top not judged on r27 | s16p (partition) |
| Flat timing across the hierarchy | no negative slack | not met on r27: setup -49.6 ps at SS on the egress ports, hold +10.3 ps at FF, all nets annotated | own check on r27 |
| Port budgets | egress 65%, ingress 45%, AHB-Lite 50%, TAP 40% of `tck`; `scan_en` 50% in capture | partition as constrained, judged by the sdc check; top's sdc check had no verdict on r27 (lane s17t-c had not ended) | s16p (partition) |
| Edges | ingress south, egress north, AHB-Lite and TAP west, in port order | as placed (Riverton-MCR integration notes, Pins) | r25, r27 |
| Partition outline | square, 53% utilization, 13,300 to 13,900 um2 | 116.91 um square (13,668 um2), 52.9% | s16p, own outline check on r27 |
| Top outline | 2:1, channels at most 10 um, at most 178,000 um2 | 595.62 x 297.81 um (177,380 um2), aspect 2.0000, widest channel 9.666 um, 67.1% with the partitions as macros | own outline check on r27 |
| Layers | partition M1 to M5, top M1 to M7 | met; no router violation | s16p (partition), r27 (top, router) |
| SLVT share | at most 28% of cells | partition 1.0%, top 9.5% | own check on r27 |
| Static IR drop, partition share | 0.6% at full load | 0.16% (est.) | s16p |
| Static IR drop, top share, bump feed | 1.8% at full load per rail | 1.66% on VDD and 1.59% on VSS on r24 (est.); not run on r27 | p24-ir (r24) |
| Line rate, every link to its own output | at least 7.92 beats per cycle | 8.00 | top bench `linerate` (f26) |
| Latency, first ingress beat to first egress beat | at most 16 cycles | 14 | top bench `latency` (f26) |
| Partition cells (synthesis) | planned 20,000 at 40 classes, limit 40,000 | 19,429 | s16p |
| Top cells (synthesis, partitions as boxes) | planned 16,000, limit 32,000 | 28,666 | synthesis of 2f98a58 (r27) |
| Scan chains | 36, lengths within 2% at each level | not simulated on r27 (the own checks had not reached it); last shifted on r19 and r24 in rel2 | scan shift simulation in rel2 |
| March C- on all 48 macros | at most 50,000 cycles, started and read through the TAP and over AHB-Lite | 2,662 cycles; a stuck bit reported with its first failing address in partition 3 (address 201) and partition 6 (address 90) | top bench `mbist` (f26), own BIST check on r27 (partition 3) |
| Power at full load | recorded | partition 37.39 mW (est.); top 317.9 mW on r24 (est.), not run on r27 | s16p (partition), p24-ir (top, r24) |
| Coverage of the RTL | 90% of lines and branches | partition 100% and 99.5%; top 99.4% and 96.0% | s16p, f26 |
| Mutants | 26 of 30, 14 of 20 in control | partition 27 and 15 by its own bench; top 28 and 16 | s16p, f26 |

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
