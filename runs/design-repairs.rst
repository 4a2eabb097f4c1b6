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
worse. Why the readings differ was not found before these records were
written, and the flat check, which the release runs, needs the same
reading as sign-off or a reason for the gap. r27 has no router violation and no overflow, and its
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
