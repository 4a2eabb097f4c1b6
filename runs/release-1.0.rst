Release 1.0 runs
================

These runs renewed the top's record on r24 and then made release 1.0 from
clean clones with empty build folders, by ``make signoff`` with its default
flags (``--release -j 10``). Since d1408d3, ``make signoff`` runs the own
checks beside the top's sign-off once the top is built (they took 58
minutes after it on r24).

The top's record (rn-fig, rn-tim)
---------------------------------

A release compares each figure with ``runs/signoff.csv``, and the top's rows
still held s09's timed endpoints and cell area. Two runs on r24's build
folder, from clean clones of 63853c4 with their own ``--out``, renewed them
(``signoff run signoff/mcr_top.toml --only ... --record``):

- rn-fig, ``--only placement,size,bench``: 3 passed in 178 s. The cell
  area is 7,327.25 um2 (s09: 6,893.02, +6.3%, the port padding and hold
  buffers of r24); the bench, cell count, core and die came out as recorded.
- rn-tim, ``--only slack,constrained,exceptions``: 3 passed in 8,919 s.
  Its twelve timing sessions (four modes at three corners) took about five
  minutes each, one at a time, and the audits of the constraints that
  constrained and exceptions read about 20 minutes a mode. Timed endpoints
  75,802 (s09: 68,616, +10.5%: ``scan_en`` is timed into every SE pin of the
  top's 7,252 registers in scan_capture since f2b4f0d); setup +11.9 ps and
  hold +19.5 ps; 17 exceptions on 316 endpoints and 31.176 ns of maximum
  delays, as recorded.

b12ff18 took rn-fig's row, and abbb3f6 rn-tim's.

Rehearsal at b12ff18 (rel1)
---------------------------

rel1 is ``make signoff`` from a clean clone of b12ff18, started at 20:09
while rn-tim was still running, so its top would meet the old timed
endpoints in its record check. The partition's routed DEF and netlist and
the top's routed DEF, netlist and SPEF came out with the same checksums as
r24's. The partition's sign-off, under the release bars::

    SIGNOFF PASS mcr_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 867 s, with ``record`` 21 of 21. The own checks ran beside the top's
sign-off and passed in 58 minutes, from the top's views at 20:27 to 21:25
(``build/own-checks.log``)::

    slvt share: PASS       partition 0.8% (175 of 22,157), top 9.9% (5,468 of 55,437)
    outline: partition PASS, top PASS
    four-state: PASS       top with the partition, partition, top RTL
    flat timing: PASS      8 sessions in 124 s; setup +10.5 ps (SS), hold +1.8 ps (FF), every net annotated
    bist: PASS             2,662 cycles clean (898 s); a stuck bit found at address 201 in partition 3 (950 s)
                           and at address 90 in partition 6 (975 s)
    scan shift: PASS       all 36 chains, partition 1,059 and 1,060, top 1,794 and 1,795 (433 s)
    own checks: PASS

The top's sign-off under the release bars started at 20:28 and had passed
20 checks when rel1 was stopped at 22:53, after rn-tim had shown that its
record check would fail on the timed endpoints, so that the release run
rel2 had the machine's memory to itself (the two sign-off processes held
12.7 and 10.2 GB, with 14 GB left)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 84 s
    PASS  structure    7 of 7 items passed, 90 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 172 s
    PASS  bench        16 of 16 items passed, 172 s
    PASS  rtl          6 of 6 items passed, 207 s
    PASS  coverage     3 of 3 items passed, 227 s
    PASS  gatesim      24 of 24 items passed, 504 s
    PASS  placement    4 of 4 items passed, 856 s
    PASS  mutants      2 of 2 items passed, 964 s
    PASS  crossings    14 of 14 items passed, 1064 s
    PASS  lvs          7 of 7 items passed, 1177 s
    PASS  grid         7 of 7 items passed, 2700 s
    PASS  drc          3 of 3 items passed, 3349 s
    PASS  macros       7 of 7 items passed, 4807 s
    PASS  parasitics   3 of 3 items passed, 5130 s
    PASS  electrical   25 of 25 items passed, 5131 s
    PASS  slack        84 of 84 items passed, 5133 s
    PASS  corners      17 of 17 items passed, 5133 s

It was then in its power check and in the last of its four audits; routing,
ir, clocks, sdc, constrained, exceptions, levels, goals and record had no
verdict. The draws left the survivors of s09, s13 and s14: at the top 3, 9,
10 and 27 and control survivors 97 and 100; at the partition 0, 15, 19 and
25 and control survivors 90, 92, 93 and 107 (Riverton-MCR verification,
Known gaps).

Release run at abbb3f6 (rel2)
-----------------------------

rel2 is ``make signoff`` from a clean clone of abbb3f6, which holds the
renewed record, with an empty build folder, started at 22:23:25. The
partition's views stood at 22:26:39 and the top's at 22:41:49. Both levels'
routed netlists, DEFs and SPEF, and the partition's Liberty views, have the
same SHA-256 as r24's build. The partition's sign-off, under the release
bars, ended at 22:41::

    SIGNOFF PASS mcr_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with every figure as recorded (setup +62.8 ps, hold +12.6 ps, 37.38 mW,
0.17% drop; ``record`` 21 of 21). The own checks ran beside the top's
sign-off from 22:41 to 23:41 and passed (``build/own-checks.log``)::

    slvt share: PASS       partition 0.8%, top 9.9%
    outline: partition PASS, top PASS
    four-state: PASS       30,140 checks (top with the partition), 4,736 (partition), 30,140 (top RTL), no unknown
    flat timing: PASS      8 sessions in 118 s; setup +10.5 ps (SS), hold +1.8 ps (FF), every net annotated
    bist: PASS             2,662 cycles clean (934 s); a stuck bit found at address 201 in partition 3 (925 s)
                           and at address 90 in partition 6 (1,088 s)
    scan shift: PASS       all 36 chains, partition 1,059 and 1,060, top 1,794 and 1,795 (458 s)
    own checks: PASS

``make handoff`` and ``make handoff-timing`` in the same build folder
passed at 23:50: 28 files in ``build/handoff/MANIFEST`` (checksums in the
Riverton-MCR releases), and from that folder alone the top reads +5.5 ps of
setup at SS and +21.7 ps of hold at FF, the partition +51.2 ps and +13.0 ps.

The top's sign-off under the release bars started at 22:41:50. At 01:23,
when these records were written, it had printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 88 s
    PASS  structure    7 of 7 items passed, 94 s
    PASS  design       14 of 14 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 170 s
    PASS  bench        16 of 16 items passed, 172 s
    PASS  rtl          6 of 6 items passed, 215 s
    PASS  coverage     3 of 3 items passed, 229 s
    PASS  gatesim      24 of 24 items passed, 504 s
    PASS  mutants      2 of 2 items passed, 1020 s
    PASS  lvs          7 of 7 items passed, 1317 s
    PASS  grid         7 of 7 items passed, 3306 s
    PASS  placement    4 of 4 items passed, 3329 s
    PASS  drc          3 of 3 items passed, 3600 s
    PASS  crossings    14 of 14 items passed, 3784 s
    PASS  power        4 of 4 items passed, 4822 s
    PASS  macros       7 of 7 items passed, 5188 s
    PASS  parasitics   3 of 3 items passed, 6470 s
    PASS  electrical   25 of 25 items passed, 6471 s
    PASS  slack        84 of 84 items passed, 6475 s
    PASS  corners      17 of 17 items passed, 6475 s
    PASS  ir           2 of 2 items passed, 8038 s

and was in its audits of the constraints, with routing, clocks, sdc, constrained, exceptions, levels, goals and record still to
come. The session's stop ends it, so release 1.0 is not marked. A whole run
of the top takes about four hours (rel1 had reached its 20th check at
5,133 s, and its audits ran from 21:54 to past 22:53), so the release must
start at the beginning of a session with no other run beside it.

Beside it, rq-cs (``signoff run signoff/mcr_top.toml --only
clocks,sdc,levels,goals``, from a clean clone of abbb3f6 on rel1's build
folder, whose netlists, DEFs and SPEF are rel2's by checksum, with
rel1's partition run as the levels check's reference) started at 23:12.
At 01:23 it had finished its twelve timing sessions and was in its audits,
with no verdict yet.

