Riverton-MCR
============

Riverton-MCR is the multicast cell replication unit of a fabric element chip, built in ASAP7 for 850 MHz. Eight
links feed eight hardened replication partitions (`mcr_partition`, placed as `u_partition0` to `u_partition7`),
which look up each 64-byte cell's multicast group, queue it by fanout class in two banks of SRAM, and stream it
through an 8x8 crossbar in the top (`mcr_top`) to every egress port that its bitmap names, in one pass. The top
also holds the output arbiter, the egress ports, an AHB-Lite slave, a TAP and a March C- BIST sequencer for all
48 macros.

![The routed top: eight partitions in two rows about the spine](doc/images/mcr_top.png)

The picture shows M2 to M4 of the routed top with the partitions' GDS merged (`make pictures`, drawn by
`flow/picture.py`; `doc/images/mcr_partition.png` shows one partition).

Status
------

**Not signed off.** No level has given SIGNOFF PASS yet. Both levels are routed to GDS with no overflow and no
router violation, and meet timing in every mode and corner at sign-off. The partition's whole sign-off run (s04)
fails only its own mutant draw, which caught 23 of 30 against a bar of 85% (25 of 30 with the present bench). The top's whole sign-off run (s05)
passed every check it reached and did not finish: its timing audits, routing, IR drop, DRC and levels checks were
still to come when this revision was written, and the levels check must fail while the partition's run is not PASS.
RTL freeze is declared: the RTL of commit 1326b78 is frozen, and every later RTL change needs a reason from a
report, a review or a failing test, stated in its commit message.

The figures below come from commit 6cefb15, whose RTL, constraints and flow built runs r12 (partition) and r14
(top), judged by s04, s05 and the single-check runs t2, l1 and top-ir (`runs/closure.rst`); `runs/index.rst`
holds every run and its record.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Clock, fabric | 850 MHz at SS, 5% OCV, 35 ps setup uncertainty | partition +49.3 ps setup, +12.9 ps hold; top +20.2 ps setup, +5.6 ps hold | s04, t2 |
| Line rate, every link to its own output | at least 7.92 beats per cycle | 8.00 | bench `linerate` |
| Latency, first ingress beat to first egress beat | at most 16 cycles | 14 | bench `latency` |
| March C- on all 48 macros | at most 50,000 cycles | 2,662 | bench `mbist` |
| Partition cells (synthesis) | planned 20,000, limit 40,000 | 19,274 at 40 classes | s04 |
| Top cells (synthesis, partitions as boxes) | planned 16,000, limit 32,000 | 28,646 | r14 |
| Partition outline | square, 53% utilization | 116.64 um square, 53.0% routed | r12, own outline check |
| Top outline | 2:1, channels at most 10 um | 595.08 x 297.54 um, channels 9.94 um | r14, own outline check |
| SLVT share | at most 28% of cells | partition 0.4%, top 9.7% | own SLVT check |
| Static IR drop, partition share | 0.6% at full load | 0.17% | s04 |
| Static IR drop, top share | 1.8% at full load | 0.16% with the supplies fed at the top's M7 pins | top-ir |
| Coverage of the RTL | 90% of lines and branches | partition 99.7% and 99.0% | s04 |
| Mutants | 85% of 30, 70% of 20 in control | top draw passes (26 of 30, 18 of 20); partition draw 23 of 30 and 14 of 20 in s04, 25 of 30 and 16 of 20 with the present bench | s05, s04, m3 |
| Scan chains | 36, within 2% at each level | 1,059 to 1,060 flops a chain in the partition with 11 lockup latches, 1,794 to 1,795 at the top; all 36 shift on the routed netlists | r12, r14 |

Closed: the testbench and the mutants at the top; the partition's placement, routing, timing, power, IR
drop, electrical, clock, constraint, crossing, equivalence, gate-level, DRC and LVS checks in its whole run;
at the top, the crossings (the reset bypass is now built from cells, so no consensus term carries the raw
reset past the synchronizer), setup and hold in every mode after the egress flags were restructured and the
routed repair stage was added, and every check that s05, t2, l1 and top-ir reached (listed below); the project's
own checks on the final netlists (flat timing, SLVT share, four-state simulation, BIST through the TAP and over
AHB-Lite, outline) and the scan shift simulation of all 36 chains on the routed netlists. Open:

- the partition's own mutant draw catches 25 of 30 with the present bench, below the bar of 85% (in
  `signoff/pending`, with the reason each survivor escapes the ports), so its whole run is not PASS and the
  top's levels check stays open;
- the top's whole run s05 passed lock, size, structure, design, bench, equiv, rtl, coverage, gatesim, grid,
  mutants, crossings, macros, placement and lvs, and was stopped with the session. Its timing audits (clocks,
  sdc, constrained, exceptions) run one mode and corner after another at about ten minutes each, and its DRC
  reads 360 windows, so a whole top run takes well over three hours. Beside it, t2 passed slack, electrical,
  parasitics and corners, l1 passed power and routing, and top-ir passed the IR drop on the same layout; DRC
  and the four audit checks have no verdict at the top yet.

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
failures, in about 15 minutes.

`make signoff` builds both levels from a clean checkout to GDS and hand-off views and runs the sign-off command
on each; `make check-own` runs the project's own checks (`doc/checks.rst`), and `make scan-sim-final` the scan
shift simulation on both levels' routed netlists. `build/` may be a link to a folder
elsewhere; a stage is redone when the content of its inputs changes.

| Folder | Content |
|---|---|
| `rtl/` | the RTL: `partition/`, `top/` and `common/` (SRAM wrappers with BIST collars, clock gate, synchronizers) |
| `models/` | simulation models of the three SRAM macros and the clock gate cell |
| `tb/`, `model/` | the top-level testbench and the cell-level reference model |
| `constraints/` | the constraints of each level, by mode |
| `flow/` | floorplan generation, power grid, scan insertion, clock tree, routing and view scripts |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations and the specification's locked limits |
| `doc/` | the specification, the interface specification, the design review, floorplan, scan, verification and integration notes |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | all that names the synthesis, place-and-route, simulation and equivalence tools |
