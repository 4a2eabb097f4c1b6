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

**The partition is signed off; the top is not.** The partition's whole sign-off run s07 gives SIGNOFF PASS (27
checks pass). The top's whole run s09, on the same partition GDS and reading s07's report for its levels check,
gave SIGNOFF PASS (29 checks pass; frozen, antenna, rebuilt, faults and record have nothing to judge) with its
supplies fed at every M7 pin. Fed at the specification's bump sites, as its configuration now is, the top's
static IR drop is 10.66% against its 1.8% share (irb-1), and no mesh within M7 meets that share
(Floorplan and power grid, Top, Drop at the bump feed). That miss is the one row of `signoff/pending`.
Both levels are routed to GDS with no overflow and no router violation, and meet timing in every mode and corner
at sign-off. RTL freeze is declared: the RTL of commit 1326b78 is frozen, and every later RTL change needs a
reason from a report, a review or a failing test, stated in its commit message.

The figures below come from runs r15 (partition) and r16 (top), built at commits 4c6c037 and 77064f3 with the
RTL, constraints and flow of 6cefb15 and, at the top, the GDS merge of 77064f3; their DEFs are those of r12 and
r14. They are judged by s07 and s09 (`runs/whole-runs.rst`); `runs/index.rst` holds every run and its record.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Clock, fabric | 850 MHz at SS, 5% OCV, 35 ps setup uncertainty | partition +49.3 ps setup, +12.9 ps hold; top +20.2 ps setup, +5.6 ps hold | s07, s09 |
| Line rate, every link to its own output | at least 7.92 beats per cycle | 8.00 | bench `linerate` |
| Latency, first ingress beat to first egress beat | at most 16 cycles | 14 | bench `latency` |
| March C- on all 48 macros | at most 50,000 cycles | 2,662 | bench `mbist` |
| Partition cells (synthesis) | planned 20,000, limit 40,000 | 19,274 at 40 classes | s07 |
| Top cells (synthesis, partitions as boxes) | planned 16,000, limit 32,000 | 28,646 | r16 |
| Partition outline | square, 53% utilization | 116.64 um square, 53.0% routed | s07, own outline check |
| Top outline | 2:1, channels at most 10 um | 595.08 x 297.54 um, channels 9.94 um | r14 (same DEF as r16), own outline check |
| SLVT share | at most 28% of cells | partition 0.4%, top 9.7% | own SLVT check on r12 and r14 |
| Static IR drop, partition share | 0.6% at full load | 0.17% | s07 |
| Static IR drop, top share | 1.8% at full load | **10.66% on VDD, 10.24% on VSS**, worst in partition 5, fed at the 36 bump sites of each rail; 1.31% and 1.32% fed at every M7 pin | irb-1, s09 |
| Coverage of the RTL | 90% of lines and branches | partition 99.7% and 99.0%; top 99.3% and 95.9% | s07, s09 |
| Mutants | 85% of 30, 70% of 20 in control | partition 26 of 30 and 16 of 20 (25 of 30 by the top's bench alone, which is what a release counts); top 26 of 30 and 18 of 20 | s07, s09 |
| Scan chains | 36, within 2% at each level | 1,059 to 1,060 flops a chain in the partition with 11 lockup latches, 1,794 to 1,795 at the top; all 36 shift on the routed netlists | r12, r14 |

Closed: every check of the partition's whole run (s07) and of the top's (s09), the top's IR drop only as fed at
every M7 pin; the project's own checks on the
final netlists (flat timing, SLVT share, four-state simulation, BIST through the TAP and over AHB-Lite, outline)
and the scan shift simulation of all 36 chains on the routed netlists, run on r12 and r14, whose netlists r15 and
r16 repeat. Open:

- the top's static IR drop at the bump feed, 10.66% against 1.8% (irb-1, `runs/ir-bumps.rst`), which a mesh
  of M6 and M7 cannot bring within the share;
- a release counts only the design's own bench for mutants; the partition's draw is 26 of 30 with its own bench
  (`tb/partition/`) run beside the top's, and 25 of 30 with the top's bench alone, so a release run of the
  partition would miss the bar by one until its own bench becomes the partition's design bench.

Noted: the earlier IR-only run top-ir (0.16% on r14) gave each partition instance no power (0.0 W in its script);
s09 gives each the 37.29 mW of s07 and finds 1.32%. Both are static with ideal supplies at the top's M7 pins,
and irb-1, fed at the bump sites, supersedes them; no dynamic drop has been run.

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
| `tb/`, `model/` | the top-level testbench, the partition's own bench (`tb/partition/`) and the cell-level reference model |
| `constraints/` | the constraints of each level, by mode |
| `flow/` | floorplan generation, power grid, scan insertion, clock tree, routing and view scripts |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations and the specification's locked limits |
| `doc/` | the specification, the interface specification, the design review, floorplan, scan, verification and integration notes |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | all that names the synthesis, place-and-route, simulation and equivalence tools |
