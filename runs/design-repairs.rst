Design repairs after 1326b78
============================

Tests at the top's ports found six faults in the frozen RTL and its
constraints: a multicast cell waiting for a stalled port held its other
ports, several aged multicast heads could stop the unit for good, a link
starting a cell at every edge held off its partition's table accesses, a
TAP reset just after a start left the next TAP start answered with the old
answer, the TAP captured the BIST status bit by bit and pass without a
synchronizer, and ``bist_mode`` was held by case analysis in ``func``,
although the sequencer changes it in every run. The commits that repair them
carry the cause of each. This record holds the runs.

Tests before and after
----------------------

The bench keeps the twelve runs that sign-off's design check allows, since
a run may now name several tests. The old RTL (1326b78, with the models of
that commit) was simulated with the new bench, outside sign-off, by the
simulator alone:

.. list-table::
   :header-rows: 1

   * - Run
     - 1326b78
     - Repaired
   * - ``reset,tap_reset_start``
     - fails: "TAP reset 0.40 ns after Update-DR: second start answered
       accepted while the first run was busy"
     - passes
   * - ``stall,stall_multicast``
     - fails: "link 6's cells to port 1 held while port 7 is stalled", with
       20 cells and with one cell for port 7 first
     - passes; port 1 moves 200 beats in 257 cycles in both cases
   * - ``table,table_restart``
     - fails: "GROUP_TABLE read of partition 0 ended 485 edges after its
       address phase, expected 8 or 9"
     - passes; 288 table reads during the restarts
   * - ``bist_traffic,bist_status_start,bist_status_end``
     - fails: "TAP captured BIST_STATUS 00000010 3.3 ns after a start that
       followed a passing run" (bist_status_start)
     - passes
   * - ``aged_multicast,protocol +seed=21``
     - fails: "no egress beat for 101 cycles with every port ready and 1024
       cells held" (at cycle 5,076)
     - passes

``bist_status_end`` passes on 1326b78 as well. The fault it aims at needs a
synchronizer's first stage to resolve a cycle late on one bit and not on its
neighbour, which a zero-delay simulation never shows, and sign-off's design
check refuses a model of it in the RTL (system tasks and a synthesis switch).
With such a model in the synchronizer wrapper, outside the project, the old
RTL read busy 0 and done 0 at a run's end. The test stays as a check of the
repaired capture, and the gap is listed in the verification notes.

The partition bench checks the new claim rule at the pins (a claim falls
only at the grant of its class) and table accesses within four cycles while
the link sends beat 0 at every edge. Both failed on the old RTL.

Partition (r25, s15p, s16p)
---------------------------

The header repair adds a retry register for a lookup that meets a waiting
table access, and synthesis gives 19,429 cells (19,280 before). The
floorplan sizes the die from the cells, so it grew from 116.64 to 116.91 um
(13,668 um2, within the specification's 13,300 to 13,900). Global route left
one vertical M3 edge over capacity north of the macros (111% at the tightest
spot), where the flow refuses any overflow; with the partition's M3
adjustment at 0.1 in place of 0.15 it routed with no overflow and no router
violation.

``signoff run signoff/mcr_partition.toml -j 8 --record``:

- s15p (a87b3eb, before the last change to the partition bench):
  ``SIGNOFF PASS mcr_partition: 28 passed``.
- s16p (1418010, the partition's RTL and bench as they stand, 16 minutes):
  ``SIGNOFF PASS mcr_partition: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record``. Setup +69.6 ps, hold +13.5 ps, power
  37.39 mW, 19 figures written to ``runs/signoff.csv`` and equal to s15p's.
  Mutant survivors 15, 19 and 25, and 90, 91, 92, 93 and 108 in control.

Top (f26, r26, r27)
-------------------

f26 (``--only lock,design,bench,coverage,mutants -j 8`` on b62859d): 5
passed. Line rate 8.00 beats a cycle, latency 14 cycles, BIST 2,662 cycles,
workload 0.61 (0.59 before, the arbiter no longer parks multicast passes on
stalled ports). Survivors 9 and 10, and 95, 99, 102 and 105 in control.
Synthesis of the top: 28,666 cells, 7,307 registers (28,638 and 7,252).

The top's die follows the partition: 595.62 x 297.81 um (177,380 um2). The
first layout of the repaired RTL, r26, ended with a final report of -51.8 ps
at SS on the egress_ready paths (egress7, egress2, egress6, egress3), while
the routed repair had reported +5.6 ps. The repair's own step extracted the
wires without ``-for_timing``, and the router's timer then sees no wires
until they are written and read back (LPN-0014): the port padding chose its
buffers from unwired slack, and put three on the path that failed, and the
closing report read unwired slack too. With ``-for_timing`` in both places
(2f98a58) the repair of the same routed top pads 4,320 buffers at 1,136
endpoints and reports +5.4 ps of setup at SS and +8.7 ps of hold at FF, on
extracted wires. r27 is the top laid out again with that step, and it does
not close either:

.. list-table::
   :header-rows: 1

   * - Timing of r27 at SS, flow's constraints (func and mbist)
     - Setup
   * - the routed repair's closing report, both modes at both corners
     - +5.4 ps
   * - the flow's final report
     - -52.2 ps (egress7_ready to u_egress7.read_pointer)
   * - the constraints read afresh on the final database with the views'
       SPEF, one corner or both
     - -36.0 and -35.3 ps (egress2 and egress3 data outputs, egress4 ready)
   * - the own flat timing check, both levels' netlists and SPEF
     - -49.6 ps (hold +10.3 ps at FF)
   * - sign-off's timing session of func at SS (lane s17t-tim, its report
       read while the lane ran on)
     - -8.9 ps (egress7_ready to u_egress7.read_pointer, egress2_ready);
       hold at FF +16.8 ps

Sign-off counts the port budgets from ``u_arbiter.long_low_q[7]``, the
register that ``at_mean_arrival`` names in its session, and reads the
egress_ready paths 9 ps short, close to what the routed repair aimed at; the
flow's final report and the own flat timing check read them some 40 ps
worse. Why the readings differ is given below (Port budget readings). r27 has no router violation and no overflow, and its
synthesis gives 28,666 cells.

Trial layouts, which are not kept:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup at SS after the routed repair
   * - x1
     - the arbiter and header repairs alone, before the TAP repairs
     - -26.7 ps (final report -20.0 ps), egress4, egress5 and egress6
   * - x2
     - x1 with ``set_opt_config -area_per_period 20`` before the repair,
       which RSZ-9933 suggested
     - -35.2 ps
   * - x3
     - x1 with the port padding on extracted wires
     - -31.2 ps

On x1 the failing egress_ready paths kept 29 to 40 ps of hold at FF where
they missed setup at SS by about 30 ps: the port's window is used up
between the hold margin and the 35% input budget, and its flops' clock
arrives about 80 to 120 ps before the mean at SS and about 65 ps after it at
FF.

Sign-off lanes on r27 (s17t)
----------------------------

Four runs of ``signoff run signoff/mcr_top.toml --only ... -j 4`` on r27's
build at 2f98a58, each with its own ``--out``, started at 23:49 beside the
own checks:

.. list-table::
   :header-rows: 1

   * - Lane
     - Checks
     - Result
   * - s17t-a
     - crossings, rtl, equiv, structure, gatesim, size, placement, levels,
       goals, routing, lvs
     - size, structure, equiv, rtl, placement, crossings (15 of 15),
       gatesim, lvs and routing pass (38 minutes). levels fails: "no run of
       its own has judged this GDS", since r27's rebuild routed the
       partition again after s16p and wrote its GDS anew. goals errs, since
       the lane measured no bench figure.
   * - s17t-b
     - drc, grid
     - grid passes; drc had not ended
   * - s17t-c
     - clocks, sdc
     - had not ended
   * - s17t-tim
     - slack, corners, parasitics, electrical
     - had not ended; its reports of func and mbist read -8.9 ps of setup
       at SS and +16.8 ps of hold at FF, and scan_shift +1.65 ns of setup at
       SS, by 00:41

The own checks on r27 (``make check-own``): SLVT share (partition 1.0%, top
9.5%), outline (partition 52.9%, top 67.1%, widest channel 9.666 um) and
four-state pass, flat timing fails with -49.6 ps at SS in func and mbist,
and the BIST runs on the netlists pass clean and with the stuck bit in
partition 3 (address 201). The run with a stuck bit in every macro and the
scan shift simulation had not ended.

Port budget readings
--------------------

The port budgets count from a clk register that ``at_mean_arrival``
chooses when the constraints are read: the one nearest the mean clock
arrival at the registers it sees. Each reading of r27 saw a different set
of registers or corners, and so counted from a different register:

.. list-table::
   :header-rows: 1

   * - Reading
     - What ``at_mean_arrival`` saw
     - Register
   * - sign-off, one session a corner
     - the top's registers, the partitions as their timing views, one corner
     - ``u_arbiter.long_low_q[7]`` (SS), ``u_crossbar.head_data[736]`` (FF)
   * - the routed repair and the flow's final report, both corners at once
     - the top's registers, nearest both means at once, with the parasitics
       that each corner had when the constraints were read
     - another at each reading
   * - the own flat timing check
     - every register of the unit, the partitions' included
     - a partition flop, later by the partition's own tree

Judged by the same paths, sign-off's register sat about 14 ps later than the
repair's at SS and 8 ps later at FF. The repair therefore read the
egress_ready paths 14 ps better than sign-off and port hold 8 ps worse. The
port padding of r26 and r27 (40 ps of hold, 4,320 buffers) answered the
flat check's reading alone, and it spent the setup of the same paths.

The top's repair now aims setup at 20 ps and hold at 15 ps and pads no port
(d279760). The flat check takes its register from a session of the routed
top with the partitions as their timing views, for each mode and corner
(4dce47d).

Top (r28, s18t, s19t)
---------------------

r28 is the top laid out again at d279760. The partition's inputs changed only
in a comment of the repair's script, and its layout came out the same:
s18p (``signoff run signoff/mcr_partition.toml -j 10 --record``) gives
``SIGNOFF PASS mcr_partition: 28 passed`` with s16p's figures (setup
+69.6 ps, hold +13.5 ps, 37.39 mW).

.. list-table::
   :header-rows: 1

   * - Timing of the top at SS and FF
     - r27
     - r28
   * - routed repair, setup at SS, hold at FF
     - +5.4 ps, +8.7 ps
     - +21.1 ps, +4.3 ps
   * - flow's final report, both corners
     - -52.2 ps, +1.6 ps
     - -38.0 ps, +2.8 ps
   * - sign-off's sessions of func, setup at SS, hold at FF
     - -8.9 ps, +16.8 ps (s17t-tim)
     - +8.3 ps, +13.0 ps (s18t-tim)
   * - own flat timing, func
     - -49.6 ps, +10.3 ps
     - -19.1 ps, +13.7 ps

The repair stopped short of its hold aim where more hold would cost the setup
aim (RCX-0992), and the top has 46,196 cells (SLVT 11.0%). s18t-tim's worst
setup paths at SS run from ``egress2_ready`` and ``egress5_ready`` into their
ports' registers.

The flat check and the top read alone with the same register and
parasitics agree on the worst output path; both read the egress data outputs at -19.1 ps at SS
(``egress2_data[52]``), where sign-off reads the same output +52.6 ps.
Sign-off judges port budgets against the mean arrival by its own rule. At
FF the egress2 data registers' clock comes 58 ps before the reference
register's (early 312.5 ps against late 370.8 ps), and the repair put six
hold buffers on each such output. They leave +79.7 ps of output hold at FF
in the flat reading (+63.9 ps the least in sign-off's) and cost the
outputs' setup at SS about 70 ps. The flat check fails on r28 for this
reason, and the gap between the two readings of the outputs is not settled.

The own checks on r28 (``make check-own`` at 4dce47d): SLVT share (partition
1.0%, top 11.0%), outline (partition 52.9%, top 66.8%, widest channel
9.666 um), four-state, the BIST runs on the netlists (clean, and the stuck
bit in partition 3) and the scan shift simulation (36 chains at the top, 4
in the partition) pass, and flat timing fails as above.

s19t (``signoff run signoff/mcr_top.toml -j 12 --record`` on r28, from
01:55, 14,390 s to its last check) ends::

    FAIL  electrical   21 of 25 items passed, 6213 s
            fail slew/func/SS: 2 pins over; worst _44946_/C1 0.3279 ns (at most 0.32), _40003_/B 0.323 ns (at most 0.32)
    SIGNOFF FAIL mcr_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The same two pins fail in all four modes at SS. Each is the one load of a
BUFx2 on a long wire (``load_slew28324`` into the OA331 ``_44946_``, and
``rebuffer17737`` into the OAI21 ``_40003_``), which the routed repair's
own extraction left under the limit. Every other check passes: slack 84 of
84 (setup +8.3 ps at SS, hold +13.0 ps at FF), clocks 32 of 32, sdc,
constrained, exceptions, crossings 15 of 15, drc, lvs, routing, grid, ir
(1.61% on VDD and 1.66% on VSS against the top's 1.8%), power (317.7 mW),
levels, goals, macros and the function checks (mutants 28 of 30 and 16 of
20 on the bench of d279760, survivors 9, 10 and control 95, 99, 102 and 105,
which f30 and f31 below catch). It wrote its 20 figures to
``runs/signoff.csv``. The top is therefore not signed off. The next step is
a larger driver on those two nets in a scripted repair of the routed top,
and a whole run on it.

Mutant survivors of the repaired RTL
------------------------------------

The draws of s16p and f26 left control survivors with no failing run. Tests
were added to existing runs, and each was seen to fail on a copy of the RTL
with the mutant made by hand and to pass on the RTL as it is:

.. list-table::
   :header-rows: 1

   * - Lane
     - Bench
     - Whole draw
     - Control
     - Survivors
   * - f29p (partition, ``--only bench,coverage,mutants`` at 5476b16)
     - ``claim`` holds the age count at 64 past twice the claim age
     - 27 of 30
     - 16 of 20
     - 15, 19, 25; control 90, 92, 93, 108
   * - f30 (top, ``--only lock,design,bench,coverage,mutants`` at 6ae92dd)
     - the table's one-cycle yield (``table_restart``), the class list's
       late read (``classlist``), the 0x42 cell's claim (``hotspot``)
     - 28 of 30
     - 18 of 20
     - 9, 10; control 99, 102
   * - f31 (top, the same at 29ae123, the tree of 17b62c6)
     - ``aged_classes`` in the ``hotspot`` run, a claim that overtakes
       younger cells in every class of every partition
     - 28 of 30
     - 20 of 20
     - 9, 10

Sign-off's mutants 99 and 102 change the age count of one class in one
partition, and the first check of the ``hotspot`` run looked at the 0x42
cell's class alone, so it passed on them in f30, although it had failed on
copies that changed every class. ``aged_classes`` was then checked on copies
with either count in each one of the 40 classes of partitions 3 and 4, and in
a few classes of partitions 0 and 7. 108 of the partition's draw loads head
slots during a reset and changes no output, since a head slot is read only
for a picked class, which needs a valid head, and every way a class becomes
valid writes its head slot.

Stalled port in mid-traffic and the TAP across a fabric reset
-------------------------------------------------------------

Two faults remained at 42336e7. A multicast pass granted while its port was
still seen ready became owner of its other outputs at the head of their
queues and waited there for the port, so with link 1's cells to ports 4 and
7 and ``egress4_ready`` falling in mid-traffic, port 7 moved its last beat 3
to 8 edges after the fall and nothing more while port 4 was stalled. And the
fabric reset did not reach the TAP's copies of the BIST status word and of
done: ``BIST_STATUS`` read busy (0x01) or done and pass (0x06) through a
2 us reset, and a ``BIST_RESULT`` capture in the first three ``tck`` edges
after the fall could show done with the results cleared.

The crossbar now starts a pass only when each of its outputs has room for
its four beats in the egress port, which has six spare entries (seven in
all) and returns a flag for each beat that leaves. The outputs serve passes
at the heads of the partitions' queues by the order in which they reached
the heads, and a pass that lacks room at one output is parked and keeps none
of the others (specification, Crossbar). The TAP takes ``rst_n`` through a
reset synchronizer of its own on ``tck`` and a two-flop synchronizer, which
clear its status word and close done (specification, TAP).

.. list-table::
   :header-rows: 1

   * - Run (simulator alone, this bench)
     - 42336e7
     - Repaired
   * - ``stall,stall_multicast,stall_onset``
     - fails at 6 of 8 onsets on ports 4 and 7 and at 5 of 8 on ports 2
       and 5: "egress7 at 0.000 beats per cycle from 40 edges after
       egress4_ready fell at edge 1062, limit 0.99"
     - passes, 1,000 beats in 1,000 edges at every onset
   * - ``bist_traffic,...,bist_status_reset``
     - fails: "TAP captured BIST_STATUS 01 13.0 tck periods after rst_n
       fell, expected 00"
     - passes
   * - ``mbist,bist_result_reset`` with the fault in partition 3
     - fails: "TAP captured BIST_RESULT 8015 of macro 21 10.3 ns after
       rst_n fell, expected done and the result bits low"
     - passes
   * - the other nine runs
     - pass
     - pass; line rate 8.00, latency 14, multicast workload's egress
       utilization 0.65 (0.61 before)

Seven entries cover a cell and the four edges from a beat's load to its
credit's return, so every output can start a pass at every fourth edge. With
an enable multiplexer on each spare bit the top came to 48,028 synthesized
cells, against the 32,000 planned as its limit and the 48,000 that sign-off
allows. Clock gates on the spare entries and on the crossbar's head, skid
and output data registers brought it to 31,758 (31,756 with the TAP's five
flops), where r28's RTL gave 28,658. The north strip has rows for each
port's output register and flags under its pins, not for six spares a port,
so the placer now sets the spares (``flow/mcr_top/egress.tcl``).

For the two slew pins of s19t, the flow's constraints now set 300 ps of
slew, 20 ps inside the library's limit, in the flow's own modes only.

.. list-table::
   :header-rows: 1

   * - Top
     - r28
     - r29
     - r30
   * - source
     - d279760
     - 5db452d (crossbar)
     - f6da345 (crossbar and TAP)
   * - synthesized cells
     - 28,658
     - 31,758
     - 31,756
   * - routed repair, setup and hold before it
     -
     -
     - -70.6 ps, +2.5 ps, 3 pins at limits
   * - routed repair, setup and hold after it
     - +21.1 ps, +4.3 ps
     - +10.2 ps, +12.4 ps, 0 pins at limits
     - +22.4 ps, +15.0 ps, 0 pins at limits
   * - flow's final report, both corners
     - -38.0 ps, +2.8 ps
     -
     - +24.5 ps, +8.3 ps

r29 was laid out with the crossbar alone and its lane (``--only
electrical,slack``) stopped unread when r30 replaced its layout. The
partition's stages after placement ran again in r29, because a fresh
checkout gives the flow's scripts newer dates than the databases. Its GDS
file differs from r25's (sha256 061dc0a7 against d772178d), and sign-off
reads the same figures on it: s20p (``signoff run
signoff/mcr_partition.toml -j 6 --record``) gives ``SIGNOFF PASS
mcr_partition: 28 passed``, setup +69.6 ps, hold +13.5 ps and 37.39 mW.

Layout r31 and the sign-off run rel3
------------------------------------

The whole run s22t on r30 (``signoff run signoff/mcr_top.toml -j 10
--record`` from a clean clone of 6f5475d) had passed design, bench,
coverage, rtl and placement when a stop of the machine ended it, with its
build folder; its other checks were not read. The layouts were then made
again from the committed files, in three starts of ``make signoff`` in the
clean clone rel3:

- At befef7c, with ``SIGNOFF_FLAGS="--release --record -j 10"``: both levels
  were built, and sign-off refused the flags ("CI and releases compare
  figures with the record; write it in a run of your own"). CI's
  ``early-top`` on the same commit failed constrained in ``scan_shift`` and
  ``scan_capture``: the scan modes' false path from ``rst_n`` named the
  TAP's fabric reset synchronizer, which is on ``tck``, and so took away the
  bound of that crossing. b710493 keeps the bound, and ``early-top`` then
  passes constrained (20 of 20).
- At b710493, with ``SIGNOFF_FLAGS="--record -j 10"``: the top was laid out
  again from synthesis (r31), the partition gave SIGNOFF PASS, and the
  top's structure check failed on the 72 lockup latches that the stitch now
  puts between the top's gated clock branches, which its configuration did
  not list. 9ee8527 lists them as the partition's configuration does, and
  the start was stopped.
- At 9ee8527 (rel3), started at 12:34 with the same flags in the same build
  folder. The partition's GDS and views and the top's stages after synthesis
  ran again, since their inputs had newer dates; the top came out as r31
  again.
  The partition gave ``SIGNOFF PASS mcr_partition: 27 passed; not
  applicable: lock, frozen, antenna, rebuilt, levels, faults, record`` in
  about nine minutes, with s16p's figures; its 19 figures were written to
  the record unchanged. The own checks ran beside the top's sign-off and
  passed (``own checks: PASS``): SLVT share, outline (top 67.9%, aspect
  2.0000, widest channel 9.666 um), four-state, flat timing in eight
  sessions with every net annotated, the BIST runs on the netlists (clean,
  and the stuck bits of partitions 3 and 6) and the scan shift of all 36
  chains. ``make handoff`` and ``make handoff-timing`` in rel3's build folder
  passed (Riverton-MCR integration notes, Timing from the hand-off views).
  CI (``.ci/run`` in a clean clone of 9ee8527) passed 13 of 13 steps.

r31 is laid out from the RTL of f6da345 and the constraints of b710493. The
flow's final report reads +24.5 ps of setup and +8.3 ps of hold over both
corners, the figures of r30; global routing ends with no edge over capacity
and detailed routing with no violation. The stitch made four chains of
2,823, 2,823, 2,822 and 2,822 flops with 72 lockup latches.

The top's sign-off in rel3 (``PASS`` and verdict lines of its log)::

    PASS  size         2 of 2 items passed, 66 s
    PASS  structure    7 of 7 items passed, 72 s
    PASS  design       14 of 14 items passed, 75 s
    PASS  bench        16 of 16 items passed, 199 s
    PASS  equiv        6 of 6 items passed, 222 s
    PASS  coverage     3 of 3 items passed, 238 s
    PASS  placement    4 of 4 items passed, 250 s
    PASS  rtl          6 of 6 items passed, 347 s
    PASS  gatesim      24 of 24 items passed, 778 s
    PASS  crossings    15 of 15 items passed, 795 s
    PASS  lvs          7 of 7 items passed, 1014 s
    PASS  mutants      2 of 2 items passed, 1350 s
    PASS  grid         7 of 7 items passed, 1967 s
    PASS  drc          3 of 3 items passed, 2481 s
    PASS  macros       7 of 7 items passed, 3800 s
    PASS  parasitics   3 of 3 items passed, 3994 s
    PASS  electrical   25 of 25 items passed, 3995 s
    PASS  slack        90 of 90 items passed, 3996 s
    PASS  corners      17 of 17 items passed, 3996 s
    PASS  power        4 of 4 items passed, 5614 s
    PASS  exceptions   3 of 3 items passed, 10157 s
    PASS  constrained  33 of 33 items passed, 10158 s
    PASS  clocks       32 of 32 items passed, 10158 s
    PASS  sdc          39 of 39 items passed, 10168 s
    PASS  ir           2 of 2 items passed, 10984 s
    PASS  routing      6 of 6 items passed, 11107 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mcr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The mutants left survivors 10, 15 and 27 (27 of 30), which the verification
notes explain. Its timing reports read ``func`` setup +14.6 ps at SS and hold +11.6 ps at
FF, scan setup +1.66 ns at SS, and a worst slew of 279.9 ps at SS against
320 ps: the two slew pins of s19t are gone. The bench's figures: line rate
8.00, latency 14, claim wait 85 cycles, March C- 2,662 cycles, the other
ports beside a stalled one 5.06 beats per cycle (5.34 in s19t), 1.00 at
every stall onset, and the multicast workload's egress utilization 0.65.
The IR check reads 1.59% on VDD and 1.64% on VSS at the bump feed, and
power is 315.1 mW (est.). The top's 21 figures replaced s19t's in the
record: 31,756 synthesized cells, 8,645.5 um2 of cell area, 113,506 timed
endpoints and 368 excepted ones.


The locked limits, lk1 and b1
-----------------------------

rel3 ran with no locked limits beside its clone, so its lock check was not
applicable. lk1 is ``signoff run --only lock`` on each level's configuration
in a checkout of 1f5194d with the locked limits beside it: the lock check
passes at both levels (``PASS  lock  2 of 2 items passed``), so the limits in
``signoff/`` are the locked ones. b1 is ``signoff run signoff/mcr_top.toml
--only lock,design,bench -j 8`` on the same checkout: lock, design and bench
pass (2, 14 and 16 items), with the bench figures of rel3: line rate 8,
workload egress utilization 0.65, latency 14, March C- 2,662 cycles, 1 beat
per cycle at every stall onset, hotspot 1, claim wait 85 cycles, and 5.06
beats per cycle at the ports beside a stalled one.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        16 of 16 items passed, 214 s
    SIGNOFF PARTIAL mcr_top (not signed off): 3 passed; not run: coverage, mutants, ...

The TAP's macro index after a reset, b30
----------------------------------------

The ``mbist`` test now checks the first ``BIST_RESULT`` capture after a
Test-Logic-Reset entered with ``tms`` (the index named before it) and after
``trst_n`` (index 0), as the interface specification's TAP section states.
Each run is ``signoff run signoff/mcr_top.toml --only design,bench`` on the
testbench of e14df8b, with its own ``--out``:

- b30-good, the RTL as committed: bench 16 of 16, with rel3's figures.
- b30-bad, a scratch clone with the ``trst_n`` reset of the index removed
  (``mcr_tap``, the line ``macro_index <= '0;`` of the reset branch): bench
  14 of 16. Both ``mbist`` runs fail, the first with "TAP BIST_RESULT after
  trst_n is 802f, expected macro 0's 8000".
- b30-tlr, a scratch clone whose TAP clears the index in Test-Logic-Reset:
  bench 14 of 16. Both ``mbist`` runs fail, the first with "TAP BIST_RESULT
  after a Test-Logic-Reset from tms is 8000, expected macro 21's f255".
