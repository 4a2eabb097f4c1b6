Closing the top
===============

Runs r12 to r14 rebuilt both levels after the top's incomplete sign-off s03,
whose open items were the reset crossings and hold in ``scan_shift``. Runs
x1 and t1 are sign-off runs of single checks (``signoff run --only``) on
r11, and t2 on r14.

Reset crossings
---------------

x1 ran the crossings check alone on r11 and failed it as s03 had::

    fail reset/rst_n: rst_n reaches u_partition0.rst_n, which is no flip-flop ... and 255 more
    fail reset/trst_n: trst_n to u_tap.bist_request: stage 1 of 2 (u_tap.bist_request) must feed
      one flip-flop of its own clock and nothing else ...
    fail unlisted/scan_capture: rst_n (asynchronous) to u_reset_sync.stage2 (clk)

Synthesis had built the ``test_mode`` select of each reset synchronizer as
one OA222 gate, ``(!tm | !rst)(tm | q)(!rst | q)``. Its third term is the
consensus of the other two and carries ``rst_n`` to the output however
``test_mode`` is held, so case analysis leaves the raw reset reaching every
flop behind the synchronizer. The select is now an AO22 and an inverter
instantiated in the RTL, and in the scan modes the two synchronizer flops,
which ``rst_n`` reaches past the bypass, have an entry of scheme other.

Hold at the egress flags
------------------------

t1 ran the timing checks on r11 and was stopped once the paths were clear.
Setup passed at SS with +26 ps; hold failed at FF in ``func`` and both scan
modes::

    Startpoint: egress5_ready (input port clocked by clk)
    Endpoint: u_egress5.room$_DFF_P_
                                        -0.0132   slack (VIOLATED)

The egress flags sit in the north strip, whose clock arrives about 50 ps
after the mean at FF and 100 ps before it at SS, so a path from
``egress<e>_ready`` needs delay at FF and has little room at SS. In r11 the
ready signal reached ``count`` and ``room`` through the two sums of the
occupancy, which left 2 to 12 ps of setup at SS, and the repair could not
pad them. In r13 the routed database was repaired by the new stage, which
reached only +2.5 ps of hold for that reason.

The RTL now prepares both flags for a taken and a held beat, and
``egress<e>_ready`` only selects between them (r14). The function is the
same. The top synthesizes to 28,646 cells (31,435 in r13), and the flags'
setup slack rose far enough for the repair to take hold to its margin.

Two flow changes go with it. The scan hold pass loads the flow's ``scan``
mode, in which ``scan_en`` is free, so that the longer hold of a scan flop's
D pin in shift is repaired too. A repair stage on the routed database
(``flow/route/eco.tcl``) repairs the misses left after routing on extracted
wires, at a hold margin of 12 ps, since sign-off read hold at these flags
about 6 ps worse than the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (s03, t1)
     - r13
     - r14
   * - Top cells after synthesis
     - 31,026
     - 31,435
     - 28,646
   * - Scan hold pass, hold at the fast corner after it
     - +4.0 ps
     - -33.4 ps
     - -13.0 ps
   * - Routed, before the repair stage (setup, hold)
     - -8.0, -2.5 ps (final report)
     - -26.9, -23.5 ps
     - +10.7, -2.7 ps
   * - After the repair stage
     - no stage
     - +1.9, +2.5 ps
     - +9.8, +12.3 ps
   * - Final report (setup, hold)
     - -8.0, -2.5 ps
     - +21.8, -4.4 ps
     - +17.8, +11.7 ps

The partition (r12) was built again from the same sources with the new scan
mode and repair stage. Neither changed it: the scan hold pass and the repair
found nothing to mend, and its final report again reads +44.2 ps setup and
+12.6 ps hold. r12 ran an earlier copy of the repair script that printed
one more report before the repair.

Timing and crossings at sign-off (t2)
-------------------------------------

t2 is ``signoff run --only crossings,slack,electrical,clocks,corners,parasitics,sdc,constrained,exceptions``
on r14. It passed crossings, slack, electrical, parasitics and corners, each
failing only on its own pending row, which sign-off asked to remove::

    FAIL  crossings    14 of 15 items passed, 3186 s
            fail pending/*: nothing fails under the pending row mcr_top:crossings: remove the row
    FAIL  slack        84 of 85 items passed, 4315 s
            fail pending/*: nothing fails under the pending row mcr_top:slack: remove the row

The run was stopped after 2 hours 15 minutes, in the audit of the timing
sessions that serves clocks, sdc, constrained and exceptions, which takes
about ten minutes for each mode and corner at the top and runs one at a
time. The worst slacks of its timing sessions:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, mbist
     - +20.2 ps
     - +126.5 ps
     - +178.2 ps
     - +23.2 ps
     - +12.9 ps
     - +5.6 ps
   * - scan_shift, scan_capture
     - +1,686.8 ps
     - +1,780.4 ps
     - +1,831.7 ps
     - +23.2 ps
     - +12.9 ps
     - +5.6 ps

Both worst paths start at an egress ready pin and end at the port's output
data register (``egress0_ready`` to ``u_egress0.egress_data[100]`` for setup,
``egress5_ready`` to ``u_egress5.egress_data[76]`` for hold). The flow's
repair stage had left that hold at +12.3 ps on its extraction, 6.7 ps above
what sign-off reads.

Whole sign-off of the partition (s04)
-------------------------------------

s04 is ``signoff run signoff/mcr_partition.toml -j 4 --record`` on r12, from
a clean clone of 6cefb15, in 40 minutes. It passed 26 checks and failed
mutants, so it recorded no figures::

    FAIL  mutants      1 of 3 items passed, 2346 s
            fail pending/control: nothing fails under the pending row mcr_partition:mutants:control: remove the row
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL mcr_partition (not signed off): 26 passed; failed: mutants

The control draw now passes (14 of 20), and its pending row has been taken
off. The whole draw stays open with seven survivors: two in the class
lists' successor fetch, one in the tail, one in the head mask after a
withdrawal, one in the aged mask, one in ``enqueue_behind`` and one in the
ingress discard.

.. list-table::
   :header-rows: 1

   * - Figure
     - s04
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
   * - DRC, LVS, equivalence, RTL, crossings
     - pass

Whole sign-off of the top (s05) and layout checks (l1)
------------------------------------------------------

s05 is ``signoff run signoff/mcr_top.toml -j 8 --record`` on r14, from a
clean clone of 449837b (the RTL, constraints and flow of 6cefb15), started
after s04. By the end of the session it had passed lock, size, structure,
design, bench, equiv, rtl, coverage, gatesim, grid, mutants, crossings,
macros, placement and lvs, and was in its timing sessions, which run one
mode and corner at a time. Its clocks, sdc, constrained and exceptions
verdicts, the routing, power, IR drop and DRC checks, and the levels check
were not reached before the session ended, which stopped the run. The
levels check must fail while the partition's s04 is not PASS.

l1 ran placement, macros, routing, power, drc and lvs on the same layout
beside s05, with ``-j 8``, to reach the layout checks sooner. It passed
placement, power, macros, lvs and routing. DRC reads the top in 360 windows,
and had finished about one in seven when this record was written, so it has
no verdict. top-ir ran the IR drop check alone on r14 and passed it
at 0.16% (limit 1.8%), with the supplies fed at all 47 VDD and 48 VSS pin
shapes of the top on M7, as sign-off models a block.

Mutant draws with the new bench (m3, m4)
----------------------------------------

m3 is ``signoff run signoff/mcr_partition.toml --only lock,design,bench,mutants``
and m4 ``signoff run signoff/mcr_top.toml --only lock,design,bench,coverage,mutants``,
both with the bench of the commit that added the directed checks for the
survivors and for review cases C1 and C3. m3 caught 25 of 30 (bar 85%) and 16
of 20 in control. m4 passed bench, coverage (99.3% of lines, 95.9% of
branches) and mutants (26 of 30, 18 of 20). Of the partition's five
survivors, four change no output of the partition for any input (fetch_slot
bit 3 of a class that only a one-hot winner reads, the tail of a one-cell
class, ``enqueue_behind``, whose slot the next cycle's pick stores again, and
the discard's ``next_valid_q`` term), and the fifth moves a claim by one
cycle on the partition's claim pins, which the top's ports do not show.
