Top clock tree and the scan_en tree
===================================

Runs r07 to r09 rebuilt the top's clock tree on the routed partition's
views, changed the scan hold pass to load the at-speed modes beside
``scan_capture``, and repaired the partition's ``scan_en`` tree after the
clock tree. Both levels reached GDS. The RTL was that of the working tree,
which was being changed for timing at the same time (21,943 cells in the
partition, 20,965 at the top after synthesis).

Top clock tree
--------------

The top of r05 and r06 had been placed, and its tree built, on the views of
the placed partition. That partition has no clock tree, so its timing view
puts every flop straight on the clock pin, with no insertion delay::

    pin("clk") {
      capacitance : 1814.0201;
      timing_type : max_clock_tree_path;  values("0.00000");

Each partition pin was a load of 1.8 pF on a ``BUFx12`` leaf of its own.
The leaf of ``u_partition1`` had the 2,673 ps slew of r05, and the tree
builder delayed every register of the top to meet the late edges at the
partition pins, which took 40 levels::

    [INFO CTS-0901]  Latency 1302.8 - 1429.9 ps, skew 127.1 ps, largest slew at a register 2672.7 ps, wire 8506 um

The top is now placed on the routed partition's views from ``make
views-mcr_partition`` (``flow/flow.mk``, ``flow/mcr_top/config.mk``),
whose clock pin has 3.6 fF and the partition's tree as its insertion delay.
The placed partition's own views are no longer written. With the same
settings the builder then reached the partition pins that much earlier than
the registers::

    [INFO CTS-0901]  Latency 359.2 - 672.1 ps, skew 312.8 ps, largest slew at a register 37.8 ps, wire 7739 um
    [INFO CTS-0017]     Max level of the clock tree: 16.

The 313 ps of this line is the span from the partition pins to the
registers, and the registers alone spread over 6.7 ps at SS. The latency is
set by the column 3 pins, about 480 um of wire from the port. A trunk placed
by hand along the spine, with the partition pins on four taps of equal wire
length, reached the input of its taps at 334 ps with ``BUFx12f`` and 350 ps
with ``BUFx24``. The tree builder reached the input of the partitions' last
buffers at 345 to 353 ps, so the trunk was dropped.

Scan hold pass
--------------

With the new tree, the pass in ``scan_capture`` found 17 endpoints, put in
seven buffers and took at-speed setup from -42.2 to -89.6 ps, on
``egress0_ready`` into ``u_egress0.egress_data[44]``, three of whose hold
buffers were new. Hold in ``scan_capture`` is the same as in the at-speed
mode at both corners (5.1 ps at FF), so the pass was padding paths that the
at-speed repair had left under the 15 ps margin because setup had no room.
The pass now loads the at-speed constraints and ``scan_capture`` as two
modes at both corners, and the repair then keeps at-speed setup::

    flow_WC before: setup -42.2 ps, hold 25.8 ps
    flow_BC after: setup 105.3 ps, hold 15.0 ps
    at-speed setup before the pass: worst -42.2 ps, tns -1560.3 ps
    at-speed setup after the pass: worst -42.2 ps, tns -1558.2 ps

The check now reads setup before and after in that session. The separate
check had compared the clock tree stage's own figure, taken with the
constraints read twice (-1,490.0 ps of total), with a fresh read
(-1,560.3 ps on the same database), so it failed on an unchanged design.

The worst at-speed path after the tree, -42.2 ps, is the ``set_max_delay``
path from ``u_partition2/bist_fail_addr[16]`` through a chain of 14 AO
cells into ``u_tap.dr_shift[6]``, which is logic, not clock.

Partition scan_en tree
----------------------

Sign-off's electrical check of r03 had failed ten loads of ``net470`` of the
``scan_en`` tree. A repair of slew with ``scan_en`` free, run in the clock
tree stage ahead of the timing repair, did not hold. The stage ended with
the tree over the limit and sign-off failed 25 pins::

    fail slew/func/SS: 25 pins over; worst rebuffer475/A 0.3925 ns (at most 0.32), rebuffer471/A 0.3923 ns (at most 0.32)

``rebuffer470`` was an ``INVx1`` driving four ``INVx11``. The repair now
runs after the timing repair, with a margin of 20% of each limit, and the
tree's nets and cells (298 of them) are then marked do-not-touch. On the
routed partition of r07, with ``scan_en`` free, no pin is over its slew
limit.

Results
-------

r08 ran the top on the views of a partition whose ``scan_en`` tree was still
over the limit. r09 ran it again, placement included, on the views of the
partition of r07, and with the repair of the top's own ``scan_en`` tree.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - r05 and r06
     - r08
     - r09
   * - tree levels and buffers
     - 40, 297
     - 16, 221
     - 16, 251
   * - largest slew at a register clock pin after the tree (ps)
     - 2,673
     - 38
     - 37
   * - at-speed setup after the tree (ps)
     - -246
     - -42.2
     - -41.8
   * - hold buffers after the tree
     - 7,962
     - 745
     - 671
   * - hold buffers of the scan hold pass
     - 9,582 (r05)
     - 198
     - 312
   * - at-speed setup after the scan hold pass (ps)
     - -431.5 (r05)
     - -42.2
     - -41.8
   * - hold buffers at global route
     - 9,255 (r06)
     - 1,954
     - 1,969
   * - gcell edges over capacity
     - 3 (r06)
     - 0
     - 0
   * - router violations
     - not reached
     - 0
     - 0
   * - final setup at SS, worst and total (ps)
     - not reached
     - -2.5, -2.5
     - -9.1, -29.3
   * - final hold (ps)
     - not reached
     - +4.2
     - +13.5
   * - routed register insertion at SS (ps)
     - not reached
     - 607.5 to 642.9
     - 606.5 to 644.9
   * - routed register skew at SS and FF (ps)
     - not reached
     - 35.4, 24.1
     - 38.4, 29.6
   * - egress registers' mean against the register mean, SS (ps)
     - about +180
     - -1.0
     - -3.1

The skew of the routed tree is about five times that estimated after the
tree (6.7 ps at SS in r08). The most any register lies from the mean, 22.5 ps
at SS in r09, is inside sign-off's 30 ps for port registers with little to
spare.

The seven setup failures of r09 are logic and budgets, not clock::

    Startpoint: u_partition1 ... Endpoint: u_tap.dr_shift[6]$_DFFE_PP0P_      -9.11 slack (VIOLATED)
    Startpoint: egress2_ready ... Endpoint: u_egress2.stalled$_SDFF_PP0_       -4.97 slack (VIOLATED)
    Startpoint: u_partition6 ... Endpoint: u_arbiter.free_mask[6]$_SDFF_PP0_  -1.69 slack (VIOLATED)

The first is the ``bist_fail_addr`` path under ``set_max_delay``. Four are
``egress<e>_ready`` into the port's ``stalled`` register, which stands in
the spine, not in the north strip under the pins.

The partition of r07 passed sign-off's electrical, clocks and slack checks
(setup +60.8 ps, hold +7.4 ps, clock skew 18 ps, clock slew 27 ps at
typical). On the top of r09 the same three checks passed electrical and
clocks (latency 631 ps, skew 38.5 ps, port registers within 19.9 ps of the
mean, clock slew 27 ps at typical) and failed slack::

    fail setup/func/SS: -0.008809 ns (at least 0), egress3_ready to u_egress3.stalled$_SDFF_PP0_/D; 11 of 9488 endpoints miss, by 0.05289 ns in all
    fail removal/scan_shift/SS: -0.046057 ns (at least 0), rst_n to u_reset_sync.stage1$_DFF_PN0_/RESETN; 2 of 2 endpoints miss, by 0.07848 ns in all

The removal check of the reset synchronizer fails in both scan modes at
every corner. The hold repairs of the flow do not pad it, and the scan hold
pass did not either. This is open.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Time
   * - r07
     - ``make place-partition route-mcr_partition views-mcr_partition``
     - 2 min 43 s, then 1 min 16 s for the route again
   * - r08
     - ``make route-mcr_top``
     - 5 min 19 s
   * - r09
     - ``make route-mcr_top``, placement included
     - 5 min 40 s

What was not run
----------------

Sign-off was run on both levels for electrical, clocks and slack only (5
minutes for the partition, 35 for the top, four jobs). DRC, LVS, IR drop,
the scan shift simulation and the equivalence check were not run on these
layouts.
