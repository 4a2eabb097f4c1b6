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

**Not signed off.** No level has given SIGNOFF PASS yet. The RTL passes its testbench (twelve runs), both levels
are routed to GDS with no overflow and no router violation, the partition's whole sign-off run fails only its
own mutant draw, and the top's whole sign-off run (s03) was not completed. RTL freeze has not been declared. The figures below come from commit
9c702fc (runs r10, r11 and the partition's sign-off s02; `runs/full-runs.rst`) unless a row says otherwise; `runs/index.rst` holds every run and its record.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Clock, fabric | 850 MHz at SS, 5% OCV, 35 ps setup uncertainty | partition +49 ps setup, +13 ps hold at sign-off; top -8.0 ps setup (flow's report) | s02, r11 |
| Line rate, every link to its own output | at least 7.92 beats per cycle | 8.00 | bench `linerate` |
| Latency, first ingress beat to first egress beat | at most 16 cycles | 14 | bench `latency` |
| March C- on all 48 macros | at most 50,000 cycles | 2,662 | bench `mbist` |
| Partition cells (synthesis) | planned 20,000, limit 40,000 | 19,280 at 40 classes | r10 |
| Top cells (synthesis, partitions as boxes) | planned 16,000, limit 32,000 | 31,026 | r11 |
| Partition outline | square, 53% utilization | 116.64 um square, 53.0% routed | r10, own outline check |
| Top outline | 2:1, channels at most 10 um | 595.08 x 297.54 um, channels 9.94 um | r11, own outline check |
| SLVT share | at most 28% of cells | partition 0.4%, top 10.3% | own SLVT check |
| Static IR drop, partition share | 0.6% at full load | 0.17% | s02 |
| Static IR drop, top share | 1.8% at full load | not known (s03 not completed) | |
| Coverage of the RTL | 90% of lines and branches | 98.7% of lines, 98.0% of branches | s02 |
| Mutants | 85% of 30, 70% of 20 in control | top draw 26 of 30 and 18 of 20; partition draw 22 of 30 and 12 of 20 | s03, s02 |
| Scan chains | 36, within 2% at each level | 1,059 to 1,060 flops a chain in the partition with 11 lockup latches, 1,794 to 1,795 at the top | r10, r11 |

Closed: the testbench with its twelve runs and the mutants at the top; the partition's placement, routing,
timing, electrical, clock, constraint, crossing, equivalence, DRC and LVS checks in its whole sign-off run; both
levels routed to GDS with hand-off views; the scan shift simulation on the partition. Open:

- the partition's own mutant draw catches 22 of 30 and 12 of 20, below the bars (in `signoff/pending`);
- the top's whole sign-off run (s03) failed its crossings check: the BIST result words read by the TAP and the
  scan inputs had no entry (entries added since, not yet run), and the reset scheme sees the raw `rst_n` and
  `trst_n` reach the partitions' reset pins and the TAP's flops through the synchronizers' asynchronous
  clears. s03 also found hold in scan_shift short by up to 13 ps from `egress*_ready` into the egress
  flags, since the flow's scan hold pass repairs scan_capture only. s03 had passed lock, size, design, equiv,
  bench, rtl, coverage, gatesim, placement, mutants, lvs, grid, macros and power when this revision was
  written, and its timing, IR drop and DRC verdicts were not yet known;
- the top misses setup by up to 8 ps on the output paths of the westmost egress port, and there is no ECO stage
  yet;
- the flat timing across the hierarchy, the four-state simulation and the BIST run have not been run on the
  final netlists of the top (they ran on its placed netlist);
- a claim voided by a one-cycle stall (review case C1) is fixed and was shown by a directed simulation, but the
  bench has no alternating-ready case yet;
- RTL freeze is not declared.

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
on each; `make check-own` runs the project's own checks (`doc/checks.rst`). `build/` may be a link to a folder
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
