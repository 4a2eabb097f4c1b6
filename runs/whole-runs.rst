Whole sign-off of both levels
=============================

Runs r15 (partition) and r16 (top) rebuilt both levels from committed
sources, and s06 to s09 are whole sign-off runs on them, each from a clean
clone, one at a time.

Rebuilds (r15, r16)
-------------------

r15 is ``make route-mcr_partition views-mcr_partition`` at 4c6c037. The
routed repair script had changed by one report since r12, so the stages from
the clock tree on ran again; the DEF, LEF, netlist, Liberty and SPEF views
came out byte for byte the same as r12's (four threads a stage), and only
the GDS differs, by the time stamp that KLayout writes into it.

r16 is ``make syn-top place-mcr_top route-mcr_top views-mcr_top`` at
77064f3, which changed how the partition enters the top's GDS (below). Its
DEF is byte for byte r14's. Both give the flow's final report of r12 and
r14: partition +44.2 ps setup and +12.6 ps hold, top +17.8 ps and +11.7 ps.

The partition's shapes were drawn twice in the top's GDS
--------------------------------------------------------

s05's DRC markers (221,239 in ``violations.txt``, all in rules that sign-off
counts as ones that stock blocks break too) led to a look at the top's GDS
around them. The stock merge reads the kit's cell GDS and then the
partition's GDS into one layout, and KLayout joins cells of the same name, so
every kit cell and every via cell that the partition's GDS also holds got its
shapes a second time. Counted flat inside the partition's cell, r14's GDS
held twice the partition GDS's shapes on 27 of its 30 layers.

``flow/mcr_top/merge_gds.py`` now writes a copy of the partition's GDS in
which the kit's cells are empty and the partition's via cells carry the
prefix ``mcr_partition_``, and the top merges that copy
(``flow/mcr_top/merge.mk``). In r16's GDS the partition's cell holds exactly
the partition GDS's shape count on every layer, and the kit cells hold the
kit GDS's. The flow's own KLayout deck, run on three 12 um clips of r14's and
r16's GDS (the spine, inside partition 0, and the top edge above partition
5), gave the same markers for both, so the doubled shapes were not what the
deck reported; the markers are those of cut cells at the clip edges and the
stock rules.

The partition's own bench (s06, s07)
------------------------------------

The partition's draw had one survivor that shows at its pins: class 37's
aged flag not masked by its own waiting request (``mcr_lists`` line 60).
Through the top's ports it is invisible while the partition is blocked,
because the arbiter ignores a blocked partition's claim. A phase of the top's
bench that read the partition's claim pins by hierarchical name was tried
first and taken out again: sign-off's design check does not let a bench reach
inside the design (``bench/inside``, 16 places).

``tb/partition/mcr_partition_tb.sv`` is a bench of the partition at its own
pins, run as an extra bench of the partition's sign-off. s06 (``signoff run
signoff/mcr_partition.toml -j 10 --record``, from a clean clone of 0b1390d)
failed the draw as before, 25 of 30::

    FAIL  mutants      1 of 2 items passed, 1199 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivor 23 (all): rtl/partition/mcr_lists.sv:60: '~(request_valid_q & picked[c])' stuck at 1,
                  in the logic of u_lists.u_scheduler.aged

The mutant unmasks class 37 alone, and the bench's lone cell belonged to
another class. The bench now waits one cell of each of the 255 nonzero
bitmaps in the request register, so that every class meets the rule; it
fails on a copy with class 37 unmasked, at bitmap 0x2a.

s07 is the same command from a clean clone of e6ccd80, on r15, in 25
minutes::

    PASS  mutants      2 of 2 items passed, 1158 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS mcr_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (s07)
     - Value
   * - Setup, worst mode at SS
     - +49.3 ps
   * - Hold, worst mode at FF
     - +12.9 ps
   * - Clock latency and skew at SS
     - 257 ps, 17 ps
   * - Power at the workload
     - 37.3 mW (31.8 mW in the macros)
   * - Static IR drop
     - 0.17% (limit 0.6%)
   * - Lines and branches covered
     - 99.7%, 99.0%
   * - Mutants caught
     - 26 of 30, 16 of 20 in control logic
   * - DRC
     - 0 markers beyond the stock rules (18,454 in stock rules), 36 of 144
       windows
   * - Die, utilization
     - 116.64 x 116.64 um, 53.0%

A release counts the design's own bench alone, and with it the partition's
draw is 25 of 30: a release run of the partition would fail the mutant bar
until the partition's own bench becomes the design's bench.

Whole sign-off of the top (s08)
-------------------------------

s08 is ``signoff run signoff/mcr_top.toml -j 10 --record`` on r16, from a
clean clone of b374091, started after s07 had passed. Sign-off runs its
OpenROAD sessions one at a time (twelve timing sessions, four audits of 10 to
30 minutes, grid, layout and routing checks), so the run takes about four
hours. By the time of this record it had passed 22 checks::

    PASS  crossings    14 of 14 items passed, 3218 s
    PASS  slack        84 of 84 items passed, 4784 s
    PASS  lvs          7 of 7 items passed, 6031 s
    PASS  power        4 of 4 items passed, 7216 s
            note: each mcr_partition counts with the 37.29 mW of its own run
    PASS  drc          3 of 3 items passed, 8262 s
            note: the deck ran on 360 of the die's 1800 windows; --seed draws others
            note: 221239 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 11208 s

with lock, size, design, structure, bench, equiv, rtl, coverage, gatesim,
mutants (26 of 30, 18 of 20), grid, placement, parasitics, electrical,
corners and macros. The DRC markers are as many as in s05, whose GDS held
the partition's shapes twice, as the clip test above expected.

Its routing check runs the router's own rule check over the die in four
vertical strips and found 407 markers in that first pass: 87, 113, 158 and
49 from west to east, of which 48 of the first strip's 87 are end-of-line
keep-out markers, and the rest corner spacing, metal spacing, end-of-line
spacing and minimum width. 352 of the 407 lie at y 288 to 297 um, a band
along the top edge of the die above the northern partitions, on M2 at y
290.934 to 290.952 um for most; the others are scattered (y 130 to 170 um in
the spine, 50 to 60 um). The router reported no violation on this DEF, and
l1, run with an earlier version of sign-off, passed routing on the same DEF.
Later in the run exceptions (3 items), clocks (32), constrained (33) and
sdc (39) passed, at 13,199 s. Routing, in a second pass at another strip
width, and levels and record had no verdict when the session's stop ended
the run.

Routing of the top alone (rt1)
------------------------------

rt1 is ``signoff run signoff/mcr_top.toml --only routing -j 4 --out
build/signoff/top-rt1`` on r16, from main at 50d9b2a, with the row
``mcr_top:routing`` still pending. It took 1,038 s. Its second pass, at a
strip width of 21 um against the first pass's 17 um, gave 34 markers, none
of them at a place where the first pass had one; sign-off leaves out the
markers that its strips' edges make, and its verdict is::

    FAIL  routing      6 of 7 items passed, 1038 s
            fail pending/*: nothing fails under the pending row mcr_top:routing: remove the row
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The other items: rules 0 violations, opens 0 of 52,419 signal nets, shorts 0,
inside 0, no net above M7 (top_layer, top_supply_layer); 1,151,402 um of
signal wire. So the band along the top edge and the other first-pass markers
were the false markers that a bare rule check reports at its tiles' edges,
which sign-off leaves out once both passes are in; s08 was stopped between
the two. The only failure was the pending row itself, which a857251 removes.
Nothing in the layout was changed.

Whole sign-off of the top (s09)
-------------------------------

s09 is ``signoff run signoff/mcr_top.toml -j 10 --record`` on r16, from a
clean clone of a857251 (``signoff/pending`` empty), with the partition's
report of s07 in place for the levels check. It started at 01:02 and ended
at 04:52 (13,304 s to its last check) with::

    PASS  mutants      2 of 2 items passed, 962 s
    PASS  crossings    14 of 14 items passed, 2907 s
    PASS  grid         7 of 7 items passed, 4099 s
    PASS  power        4 of 4 items passed, 4515 s
    PASS  lvs          7 of 7 items passed, 4804 s
    PASS  slack        84 of 84 items passed, 5909 s
    PASS  drc          3 of 3 items passed, 7088 s
            note: the deck ran on 360 of the die's 1800 windows; --seed draws others
            note: 221239 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 12711 s
    PASS  routing      6 of 6 items passed, 13304 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mcr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The other checks passed too: lock, size, design, structure, bench, coverage,
equiv, rtl, placement, gatesim, parasitics, electrical, corners, macros,
exceptions, clocks, constrained and sdc. Frozen, rebuilt and faults have
nothing listed in the configuration, and the kit has no antenna rules. The
mutant draw is 26 of 30 (one other proved equivalent) and 18 of 20 in
control; levels reads the partition's report of s07 (PASS). Figures: setup
slack +20.2 ps and hold slack +5.6 ps over 68,616 endpoints at a period of
1.176 ns, 316.8 mW with each partition counted at the 37.29 mW of its own
run, 28,638 cells in synthesis, 1,151,402 um of signal wire, die 177,060 um2
and core 172,575 um2. The figures are in ``runs/signoff.csv``.

What sign-off's notes say it left out: the deck ran on 360 of 1,800 windows;
equivalence compares with ``scan_en`` at 0 only and leaves the 36 scan
outputs out; LVS traces metal and vias to the cells' pins and extracts no
device (the kit has no LVS deck), and does not look inside the partition;
slack times the partition by its Liberty views, not flat (the project's own
flat timing stands for that, ``doc/checks.rst``); power leaves glitch power
out; IR is static with ideal supplies at the M7 pins; crossings does not
search the scan shift mode.

The IR drop check puts 1.32% (VSS) and 1.31% (VDD) against the top's 1.8%,
worst at (356.8, 62.6) um in partition 4 and (483.5, 62.6) um in partition
6. The IR-only run top-ir on r14 had given 0.16%: its script gave each
partition instance 0.0 W, where s09's gives each 0.0373 W (read from the two
runs' VDD scripts), so top-ir's figure left the partitions' current out.
