Release bars
============

These runs took both levels toward sign-off under the release bars. Four
things changed against s07 and s09: the locked limits gained outline goals,
``scan_en`` is timed in ``scan_capture``, the partition's own testbench
became its design bench, and the top's IR drop is fed at the bump sites
(``runs/ir-bumps.rst``). Layout runs r17 to r20 rebuilt the levels. Runs
p-t17 to p-t19 and t-t20 are sign-off runs of the timing checks alone
(``signoff run CONFIG --only timing`` with an ``--out`` of their own), and
s10 and s11 are whole runs of the partition from clean clones.

Outline goals
-------------

The limits now carry a goal on ``die_area_um2`` at each level: 13,300 to
13,900 um2 for the partition and at most 178,000 um2 for the top. The
partition's 116.64 um square (13,605 um2) passes in s10 and s11. The top's
outline (177,060 um2) is unchanged.

scan_en in capture
------------------

``scan_en`` was held by case analysis in every mode, so its fall between the
last shift edge and the capture edge was never timed. In ``scan_capture``,
and in the flow's ``scan`` mode that repairs scan hold, it is now free with
half of the 10 ns scan period as its input budget (constraints of both
levels, and a ``[[timing.port]]`` entry in each sign-off configuration).

p-t17 ran the timing checks on the partition's r17, whose only change was
the constraint, and failed two items::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    fail hold/scan_capture/SS: -0.038307 ns (at least 0), scan_en to
         u_lists.u_scheduler.claim_mask_q[0]$_DFFE_PP_/SE; 1 of 13168 endpoints miss

The flow holds ``scan_en`` at 0 in its at-speed mode, so the placer's port
buffering skipped the pin, and the port drove four SE pins directly. The
buffer is now inserted at the pin after global placement
(``flow/global_place_post.tcl``), and the tree is built behind it (r18).

p-t18 left one endpoint, the same SE pin, 4.3 ps short at FF. The clock
tree stage keeps the nets of the ``scan_en`` tree from later repairs (they
are under dont_touch), so the scan hold pass could not pad that pin, and
reported it as a hold fix that setup would pay for. The pass now pads every
SE pin still under the hold margin with buffers of its own, releasing the
tree net for the insertion only (``flow/cts/scan_hold.tcl``). Two buffers
went in at that pin (r19), and p-t19 passed every slack item.

.. list-table:: Partition timing (SS for setup, FF for hold)
   :header-rows: 1

   * - Figure
     - s07 (r15)
     - s11 (r19)
   * - setup, func
     - +49.3 ps
     - +62.8 ps
   * - hold, func
     - +12.9 ps
     - +12.6 ps
   * - hold, scan_capture
     - +12.9 ps (``scan_en`` held)
     - +12.6 ps (``scan_en`` free)
   * - timed endpoints
     - 36,619
     - 40,869

The 4,250 new endpoints are the SE pins of the scan flops and the test
enables of the clock gates, timed from ``scan_en`` in ``scan_capture``.

The partition's design bench
----------------------------

A release counts only the design's own bench. The top's bench caught 25 of
the partition's 30 drawn mutants, one short of the bar, because survivor 23
(class 37's aged flag not masked by its own waiting request) shows only at
the partition's claim pins, which the top's ports never show while the
partition is blocked. ``tb/partition/`` is now the partition's design bench:
eleven runs at the partition's pins, with the spine's arbiter, crossbar and
BIST sequencer modelled from the specification. Its workload run is the full
load at the partition's pins, and its window gives the partition's power.

The head's age counter had two control mutants in the top's draw (a claim
after 48 or 33 cycles instead of 64) that no test could catch, because the
specification gave no exact edge. The specification now gives it (edge
H + 66 after the cell becomes head, see the Scheduler section), the
reference model holds it, and the claim run checks both sides of it for all
255 bitmaps. Copies of ``mcr_lists`` that claim at 63, 48 or 33 cycles fail
at the first bitmap.

.. list-table:: Partition draws
   :header-rows: 1

   * - Bench counted
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Lines, branches
   * - top's bench alone (s07's note of the release count)
     - 25
     - not reported
     - not reported
   * - top's and partition's (s07)
     - 26
     - 16
     - 99.7%, 99.0%
   * - partition's own, as design bench (s11, release)
     - 26
     - 16
     - 100%, 99.5%

The survivors are 0, 15, 19 and 25 of the whole draw and 90, 92, 93 and 107
of the control draw, each listed with its reason in the verification notes.
The one branch left is the descriptor bypass's then-arm
(``rtl/partition/mcr_lists.sv`` line 255).

Partition runs
--------------

s10 (``signoff run signoff/mcr_partition.toml --record -j 8`` from a clean
clone of 6cec5f9, on r19) recorded the new figures, and s11 (``signoff run
signoff/mcr_partition.toml --release -j 8`` from a clean clone of e2bbf3d,
which commits s10's record) judged them under the release bars::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1397 s
    SIGNOFF PASS mcr_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The partition's power is 37.38 mW over the workload's full-load window
(37.29 mW in s07 from the top's workload), of which the macros' Liberty
figure is 31.8 mW, an estimate since their views are typical only.

The top
-------

r19 rebuilt the top with the same changes. The flat timing check (own
check, both levels' routed netlists and SPEF, ``make check-flat-timing``)
failed it by 1.3 ps of hold at FF in every mode::

    Startpoint: egress5_ready (input port clocked by clk)
    Endpoint: u_egress5.egress_data[33]$_DFFE_PP_
         -1.3   slack (VIOLATED)

The top's own timing run on r19 (t-t20, stopped once its reports were
written) read the same path at +10.3 ps, and the routed repair at +13.1 ps.
Flat timing puts the partitions' registers into the mean clock arrival that
the port budgets count from, which comes about 12 ps earlier at FF than the
mean of the top's own registers that sign-off uses. The top's routed repair
now pads hold to 25 ps instead of 12 (``flow/mcr_top/config.mk``), and r20
passes flat timing. The padding costs setup on the same paths from
``egress<e>_ready``, whose budget leaves 35% of the period inside.

.. list-table:: Top, r19 and r20
   :header-rows: 1

   * - Figure
     - r19 (repair margin 12 ps)
     - r20 (repair margin 25 ps)
   * - hold buffers added by the routed repair
     - 3
     - about 3,000
   * - flat timing, setup at SS
     - +32.3 ps
     - +17.2 ps
   * - flat timing, hold at FF
     - -1.3 ps
     - +13.5 ps
   * - sign-off setup at SS (``func``)
     - not reached (t-t20 stopped)
     - +2.1 ps (t-rec21)
   * - sign-off hold at FF
     - +10.3 ps (t-t20 report)
     - +17.9 ps (t-rec21)

t-rec21 (``signoff run signoff/mcr_top.toml --only
size,bench,coverage,mutants,gatesim,equiv,structure,placement,routing,power,ir,timing,levels,goals
--record -j 10 --out build/signoff/t-rec21`` from a clean clone of eff10da,
on r20) judged the checks that the changes since s09 touch. Sign-off runs
its sessions one at a time, and the session's stop ended the run before its
last checks gave a verdict. It printed::

    PASS  size         2 of 2 items passed, 107 s
    PASS  structure    7 of 7 items passed, 113 s
    PASS  equiv        6 of 6 items passed, 216 s
    PASS  bench        16 of 16 items passed, 221 s
    PASS  coverage     3 of 3 items passed, 233 s
    PASS  placement    4 of 4 items passed, 292 s
    PASS  gatesim      24 of 24 items passed, 630 s
    PASS  mutants      2 of 2 items passed, 1011 s
    PASS  power        4 of 4 items passed, 2539 s
    PASS  parasitics   3 of 3 items passed, 5993 s
    PASS  electrical   25 of 25 items passed, 5994 s
    PASS  slack        84 of 84 items passed, 6000 s
    PASS  corners      17 of 17 items passed, 6001 s

Its VDD drop at the bump feed, from the solver's log, is 10.67% (74.7 mV),
as on r16. The top's draw keeps survivors 3, 9, 10 and 27 of the whole draw
and 97 and 100 of the control draw (26 of 30 and 18 of 20). Survivors 97
and 100 are the age counter's early claims, which the partition's claim run
catches but the top's draw does not count. The figures of t-rec21 were not
recorded, since a run writes the record only at its end.

The project's own checks ran on r19 and r20 (``make check-slvt
check-outline check-xprop check-bist-netlist scan-sim-final`` and the flat
timing above) and passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - setup +17.2 ps (SS), hold +13.5 ps (FF), in all four modes, every net annotated
   * - SLVT share
     - partition 0.8% (175 of 22,157), top 7.8% (3,774 of 48,278)
   * - four-state
     - no unknown in 30,140 checks (top with the partition), 4,736 (partition) and 30,140 (top RTL)
   * - BIST, clean
     - ``BENCH PASS``, 2,662 cycles from start to done
   * - BIST, stuck bits
     - ``BENCH PASS`` with the named macro failing at address 201 in partition 3, and at address 90 in partition 6, from the TAP and over AHB-Lite
   * - outline
     - partition 116.64 um square at 52.8%, top 595.08 x 297.54 um, aspect 2.0000, widest channel 9.936 um, 66.6%
   * - scan shift
     - all 36 chains pass: partition chains of 1,059 and 1,060 flops, the top's of 1,794 and 1,795

``make handoff`` and ``make handoff-timing`` passed on the same views
(integration notes, Timing from the hand-off views).

Not run in this record: drc, lvs, crossings, rtl, macros, grid and antenna
at the top on r20, which s09 passed on r16, and any ``--release`` run of
the top, which cannot pass while the drop at the bump feed stands open.
