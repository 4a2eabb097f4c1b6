Riverton-MCR run records
========================

Each row is one run of the flow that decided something. Slack is at SS
(WC) with 5% OCV and the setup uncertainty, in the mode the flow times (func
and mbist together). Hold is the worst hold slack at the stage given, which
before the clock tree is with ideal clocks. Overflow counts the global route's
gcell edges over capacity. Area is the level's die. The records below the
table give the failing paths, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Source
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Die (um)
   * - p01
     - partition
     - 6a224fd
     - global placement
     - +44
     - 0
     - -3 (ideal)
     -
     -
     - 120.4 x 120.4
   * - t01
     - top
     - 6a224fd
     - global placement
     - -431
     - -63.4
     - +15 (ideal)
     -
     -
     - 602.6 x 301.3
   * - t02
     - top
     - 206a1f2
     - global placement
     - -282
     - -56.9
     - +17 (ideal)
     -
     -
     - 602.6 x 301.3
   * - r01
     - partition
     - bdb17c2
     - GDS
     - +77
     -
     - +11
     - 0
     - 0 (router)
     - 120.4 x 120.4
   * - r02
     - top
     - bdb17c2
     - GDS
     - -98
     -
     - +9
     - 0
     - 0 (router)
     - 602.6 x 301.3
   * - t03
     - top
     - 206a1f2
     - global route (stopped)
     - -839 (after the tree)
     -
     -
     - 9
     -
     - 602.6 x 301.3

   * - r03
     - partition
     - 206a1f2 + tree
     - GDS
     - +55
     - 0
     - +10
     - 0
     - 0 (router)
     - 116.6 x 116.6
   * - r04
     - top
     - 206a1f2 + tree
     - global route (stopped)
     - -355 (global route)
     -
     -
     - 4
     -
     - 585.9 x 293.0
   * - r05
     - top
     - 206a1f2 + tree
     - scan hold pass (stopped)
     - -246 (after the tree)
     - -87.7
     - -134
     -
     -
     - 585.9 x 293.0
   * - r06
     - top
     - 206a1f2 + tree
     - global route (stopped)
     - -335 (global route)
     - -189.0
     - -84
     - 3
     -
     - 585.9 x 293.0
   * - r07
     - partition
     - b32c09a + tree
     - GDS
     - +46.6
     - 0
     - +9.4
     - 0
     - 0 (router)
     - 116.6 x 116.6
   * - r08
     - top
     - b32c09a + tree
     - GDS
     - -2.5
     - -0.003
     - +4.2
     - 0
     - 0 (router)
     - 586.4 x 293.2
   * - r09
     - top
     - b32c09a + tree
     - GDS
     - -9.1
     - -0.029
     - +13.5
     - 0
     - 0 (router)
     - 586.4 x 293.2
   * - r10
     - partition
     - 9c702fc
     - GDS, sign-off s02
     - +49
     - 0
     - +13
     - 0
     - 0 (router and deck)
     - 116.6 x 116.6
   * - r11
     - top
     - 9c702fc
     - GDS, sign-off s03
     - -8.0
     - -0.121
     - -2.5
     - 0
     - 0 (router)
     - 595.1 x 297.5
   * - r12
     - partition
     - 6cefb15
     - GDS, sign-off s04
     - +44.2
     - 0
     - +12.6
     - 0
     - 0 (router)
     - 116.6 x 116.6
   * - r13
     - top
     - a18d91b, flow of 20e7f4f
     - GDS
     - +21.8
     - 0
     - -4.4
     - 0
     - 0 (router)
     - 595.1 x 297.5
   * - r14
     - top
     - 6cefb15
     - GDS, sign-off t2, s05
     - +17.8
     - 0
     - +11.7
     - 0
     - 0 (router)
     - 595.1 x 297.5
   * - r15
     - partition
     - 4c6c037
     - GDS, sign-off s06, s07
     - +44.2
     - 0
     - +12.6
     - 0
     - 0 (router)
     - 116.6 x 116.6
   * - r16
     - top
     - 77064f3
     - GDS, sign-off s08, rt1, s09, irb-1, irb-allpins
     - +17.8
     - 0
     - +11.7
     - 0
     - 0 (router)
     - 595.1 x 297.5
   * - r17
     - partition
     - f2b4f0d
     - GDS, p-t17
     - not kept
     -
     - -38 (``scan_en`` at SS)
     - 0
     - 0 (router)
     - 116.6 x 116.6
   * - r18
     - partition
     - 48d23a1
     - GDS, p-t18
     - not kept
     -
     - -4.3 (``scan_en`` at FF)
     - 0
     - 0 (router)
     - 116.6 x 116.6
   * - r19
     - partition
     - 9039c2e
     - GDS, p-t19, s10, s11
     - +52.6
     - 0
     - +11.8
     - 0
     - 0 (router)
     - 116.6 x 116.6
   * - r19
     - top
     - 9039c2e
     - GDS, t-t20 (stopped)
     - +23.5 (repair)
     - 0
     - +13.1 (repair)
     - 0
     - 0 (router)
     - 595.1 x 297.5
   * - r20
     - top
     - 9375581
     - GDS, t-rec21
     - +1.8
     - 0
     - +24.2
     - 0
     - 0 (router)
     - 595.1 x 297.5
   * - r21
     - top
     - 7078a97
     - GDS, own flat timing
     - +6.3
     - 0
     - +5.2
     - 0
     - 0 (router)
     - 595.1 x 297.5
   * - r22
     - top
     - fa4a5a1
     - GDS, own flat timing (make signoff, stopped)
     - +25.3
     - 0
     - -12.0
     - 0
     - 0 (router)
     - 595.1 x 297.5
   * - r23
     - top
     - 726d0d6
     - GDS, t23 (parts), own flat timing
     - +6.3
     - 0
     - +5.2
     - 0
     - 0 (router)
     - 595.1 x 297.5
   * - r24
     - top
     - 6407dc6
     - GDS, s14, own checks (make signoff --record)
     - +10.5
     - 0
     - +10.5
     - 0
     - 0 (router)
     - 595.1 x 297.5
   * - r25
     - partition
     - a87b3eb
     - GDS, s15p, s16p
     - +65.1
     - 0
     - +13.7
     - 0
     - 0 (router)
     - 116.9 x 116.9
   * - r26
     - top
     - b62859d
     - GDS
     - -51.8
     - -29.1
     - +2.2
     - 0
     - 0 (router)
     - 595.6 x 297.8
   * - r27
     - top
     - 2f98a58
     - GDS, sign-off lanes s17t, own checks
     - -52.2
     - -35.0
     - +1.6
     - 0
     - 0 (router)
     - 595.6 x 297.8
   * - r28
     - top
     - d279760
     - GDS, s18t-tim, s19t (make check-own beside it)
     - -38.0
     - -19.3
     - +2.8
     - 0
     - 0 (router)
     - 595.6 x 297.8
   * - r29
     - top
     - 5db452d
     - GDS (lane stopped when r30 replaced it)
     - +10.2 (repair)
     - 0
     - +12.4 (repair)
     - 0
     - 0 (router)
     - 595.6 x 297.8
   * - r30
     - top
     - f6da345
     - GDS, s22t (ended by a stop of the machine)
     - +24.5
     - 0
     - +8.3
     - 0
     - 0 (router)
     - 595.6 x 297.8
   * - r31
     - top
     - b710493
     - GDS, rel3 (make signoff beside the own checks)
     - +24.5
     - 0
     - +8.3
     - 0
     - 0 (router)
     - 595.6 x 297.8

The source column gives the commit whose flow and constraints were run. r12
to r16 give the flow's final report; ``runs/closure.rst`` holds the record of
r12 to r14, and ``runs/whole-runs.rst`` that of r15 and r16, whose DEFs are
those of r12 and r14. ``runs/ir-bumps.rst`` records the IR runs of r16 fed
at the bump sites, ``runs/release-closure.rst`` the runs r17 to r20 and
their sign-off runs, ``runs/ir-landing.rst`` the grid of the bump feed (r21)
and its drop, and ``runs/port-hold.rst`` the runs r22 to r24 and their
sign-off runs. The partition was rebuilt unchanged with r22 and r24, with
the figures of r19. ``runs/release-1.0.rst`` records the runs that renewed
the top's record on r24 (rn-fig, rn-tim) and the release runs rel1 and rel2,
whose clean rebuilds of both levels gave r19's and r24's routed netlists,
DEFs and SPEF by checksum. ``runs/design-repairs.rst`` records the layouts r25 to
r31 of the repaired RTL, their sign-off runs, among them rel3, the trial layouts x1 to x3, and the
lock and bench runs lk1 and b1, and the bench runs b30 of the TAP's macro index after a reset. The
RTL of t01, t02 and t03 carried uncommitted edits of the arbiter and class
lists that were in progress at the time, so those figures are indicative.
Runs r03 to r06 ran the flow of this record set on the RTL of the working
tree (+ tree), which was being changed for timing, and r06 left out the
scan hold pass to reach global route. Runs r07 to r09 did the same on the
flow of the clock tree record. The partition views of r08 came from a run
whose ``scan_en`` tree was still over the slew limit.

Records
-------

- `first-placement <first-placement.rst>`_
- `first-route <first-route.rst>`_
- `second-route <second-route.rst>`_
- `clock-tree <clock-tree.rst>`_
- `full-runs <full-runs.rst>`_
- `closure <closure.rst>`_
- `whole-runs <whole-runs.rst>`_
- `ir-bumps <ir-bumps.rst>`_
- `release-closure <release-closure.rst>`_
- `ir-landing <ir-landing.rst>`_
- `port-hold <port-hold.rst>`_
- `release-1.0 <release-1.0.rst>`_
- `design-repairs <design-repairs.rst>`_
