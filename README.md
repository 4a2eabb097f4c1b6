Riverton-MCR
============

Riverton-MCR is the multicast cell replication unit of a fabric element chip, built in ASAP7 for 850 MHz. Eight
links feed eight hardened replication partitions (`mcr_partition`, placed as `u_partition0` to `u_partition7`),
which look up each 64-byte cell's multicast group, queue it by fanout class in two banks of SRAM, and stream it
through an 8x8 crossbar in the top (`mcr_top`) to every egress port that its bitmap names, in one pass. The top
also holds the output arbiter, the egress ports, an AHB-Lite slave, a TAP and a March C- BIST sequencer for all
48 macros.

![Floorplan of the top: partition outlines with their six macros, and the top's own cells in the spine and strips](doc/images/mcr_top_floorplan.png)

The picture is drawn from the routed DEFs of r25 and r31 without wiring (`make pictures`, `flow/floorplan_picture.py`).
The routed layouts are in `doc/images/mcr_top.png` and `doc/images/mcr_partition.png`.

Status
------

**The RTL holds the design repairs made after the freeze at 1326b78: the output arbiter no longer grants a pass
onto a stalled port, a claim stands until its class is granted, a table access ends within four cycles whatever a
link sends, each TAP start gets its own answer, the TAP takes the BIST status as one word, `bist_mode` is timed at
850 MHz in `func`, a pass starts only with room for its whole cell at every output so that a port that stalls in
mid-traffic holds no other port, and a fabric reset clears the TAP's view of the BIST state. The partition is
laid out as r25 and the top as r31. Both levels give SIGNOFF PASS in one run of `make signoff` (rel3), without the release bars.** The figures below come from rel3, `make signoff` with
`SIGNOFF_FLAGS="--record -j 10"` in a clean clone of 9ee8527 (RTL and flow of b710493), unless a row names
another run; `runs/design-repairs.rst` records the runs.

- Partition: rel3 gives `SIGNOFF PASS mcr_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
  levels, faults, record`, setup +69.6 ps and hold +13.5 ps (s16p's figures), 37.39 mW.
- Top: rel3 gives `SIGNOFF PASS mcr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults,
  record` (16:00, 11,107 s), `func` setup +14.6 ps at SS and hold +11.6 ps at FF, worst slew 279.9 ps, 315.1 mW
  (est.); its 21 figures are the record in `runs/signoff.csv`.
- The record: a release compares every figure with `runs/signoff.csv` and will not write it ("CI and releases
  compare figures with the record; write it in a run of your own"). The repairs moved the top's figures (28,658
  to 31,756 synthesized cells), so rel3 ran without the release bars and with `--record`, and its figures are
  the record now. Release 1.0, `make signoff` with its default flags on that record, has not been run.
- Own checks on r25 and r31, run by rel3 beside the top's sign-off (`build/own-checks.log`): SLVT share, outline (partition 52.9%, top 67.9%, aspect 2.0000, widest channel 9.666 um), four-state, flat timing (8 sessions, every net annotated), the BIST runs on the netlists (clean, and stuck bits found in partitions 3 and 6) and the scan shift simulation of all 36 chains pass: `own checks: PASS`.
- The lock: rel3 ran with no locked limits beside its clone, so its lock check reads not applicable. In lk1
  (`signoff run --only lock` at each level on 1f5194d, with the locked limits beside it) the lock check passes
  2 of 2 at both levels, and in b1 (`--only lock,design,bench` on the top) the bench gives rel3's figures again.
- CI (`.ci/run` on clean clones of 9ee8527, 82be118 and e14df8b, empty HOME): 13 passed, 0 failed each time; `function-top` passes with
  mutants at the bar.
- The tests of each repair fail on the RTL before it and pass after: `stall_onset`, `bist_status_reset` and
  `bist_result_reset` fail on 42336e7, the earlier ones on 1326b78, except `bist_status_end`, which passes on
  both (verification notes, Known gaps). `class_order` and `class_join` catch the top's survivors 11 and 25 of
  the draw of f32. The `mbist` test's check of the TAP's macro index after `trst_n` and after a Test-Logic-Reset
  from `tms` fails on a TAP with either fault and passes on the RTL (b30, bench only, on e14df8b).

Open:

- release 1.0: `make signoff` with its default flags (`--release -j 10`) on the record that rel3 wrote has not
  been run (about four and a half hours);
- the top's mutant survivors 10, 15 and 27 of the draw (rel3, as in f32) are explained in the verification notes (Mutants)
  and have no failing test;
- the weaknesses listed in the verification notes (Known gaps).

Figures marked (est.) rest on the SRAMs' typical-only timing views or their abstract models: slack through a
macro, macro power, and the IR drop that uses that power.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Fabric clock `clk`, func and mbist | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps setup and 8 ps hold uncertainty | partition setup +69.6 ps, hold +13.5 ps; top setup +14.6 ps at SS, hold +11.6 ps at FF ; `bist_mode` timed in func at both levels; slack through a macro is an estimate | rel3 |
| `clk` in scan_shift and scan_capture | 100 MHz | met at both levels (top setup +1.66 ns at SS) | rel3 |
| `tck` | 50 MHz, asynchronous to `clk` | met at both levels in every mode | rel3 |
| Slew, capacitance and fanout | Liberty's and the constraints' limits, 320 ps of slew | met at both levels; top's worst slew 279.9 ps at SS | rel3 |
| Flat timing across the hierarchy | no negative slack | met in all 8 sessions, every net annotated | own check in rel3 |
| Port budgets | egress 65%, ingress 45%, AHB-Lite 50%, TAP 40% of `tck`; `scan_en` 50% in capture | as constrained, judged by the sdc check at both levels | rel3 |
| Edges | ingress south, egress north, AHB-Lite and TAP west, in port order | as placed (Riverton-MCR integration notes, Pins) | r25, r31 |
| Partition outline | square, 53% utilization, 13,300 to 13,900 um2 | 116.91 um square (13,668 um2), 52.9% | rel3, own outline check |
| Top outline | 2:1, channels at most 10 um, at most 178,000 um2 | 595.62 x 297.81 um (177,382 um2), aspect 2.0000, widest channel 9.666 um, 67.9% with the partitions as macros | rel3, own outline check |
| Layers | partition M1 to M5, top M1 to M7 | met; no router violation, drc and lvs pass | rel3 |
| SLVT share | at most 28% of cells | partition 1.0%, top 11.2% | own check in rel3 |
| Static IR drop, partition share | 0.6% at full load | 0.16% (est.) | rel3 |
| Static IR drop, top share, bump feed | 1.8% at full load per rail | VDD 1.59% and VSS 1.64% (est.) | rel3 |
| Line rate, every link to its own output | at least 7.92 beats per cycle | 8.00 | top bench `linerate` (rel3) |
| Latency, first ingress beat to first egress beat | at most 16 cycles | 14 | top bench `latency` (rel3) |
| Partition cells (synthesis) | planned 20,000 at 40 classes, limit 40,000 | 19,429 | rel3 |
| Top cells (synthesis, partitions as boxes) | planned 16,000, limit 32,000 | 31,756 | rel3 |
| Scan chains | 36, lengths within 2% at each level | 32 partition chains of 1,064 and 1,065 flops and 4 top chains of 2,822 and 2,823 shift clean on the routed netlists | own scan shift simulation in rel3 |
| March C- on all 48 macros | at most 50,000 cycles, started and read through the TAP and over AHB-Lite | 2,662 cycles; a stuck bit reported with its first failing address in partition 3 (address 201) and partition 6 (address 90) | top bench `mbist` (rel3), own BIST check in rel3 |
| Power at full load | recorded | partition 37.39 mW (est.); top 315.1 mW (est.) | rel3 |
| Coverage of the RTL | 90% of lines and branches | met at both levels (coverage check passed) | rel3 |
| Mutants | 26 of 30, 14 of 20 in control | partition passed by its own bench; top 27 of 30 (survivors 10, 15 and 27) | rel3 |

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
