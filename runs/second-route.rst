Second route of both levels
===========================

Runs r03 to r06 took both levels past placement on the RTL in the working
tree, which changed between runs. The partition of r03 came from synthesis
with 21,943 cells on a 116.6 um square, and the top of r04 to r06 with
20,965 cells on 585.9 x 293.0 um. They added a buffer at every scan
port, a hold pass in ``scan_capture`` after the clock tree, and a router
setting against the buffering of nets over the partitions.

Scan port buffers
-----------------

The ports are buffered before global placement. At that point ``scan_in``
drives nothing and ``scan_out`` is tied, so none of them got a buffer, and
the stitch then joined ``scan_in`` straight to the first ``SI`` and
``scan_out`` to the last flop's ``QN``, which also drives logic. Sign-off's
electrical check had failed ``scan_out[1]`` and ``scan_out[2]`` on this in
r01. The stitch now puts a ``BUFx2_ASAP7_75t_R`` at each of the eight scan
ports of a level, on the row nearest the pin::

    - scan_in[0] ( PIN scan_in[0] ) ( scan_in_0_buffer A ) + USE SIGNAL ;
    - scan_out_1_buffered ( PIN scan_out[1] ) ( scan_out_1_buffer Y ) + USE SIGNAL ;

Scan hold pass
--------------

After the clock tree's at-speed repair, hold is repaired again with the
constraints in ``scan_capture``, in a session of its own, and at-speed setup
is then read again. In the partition (r03) the pass found nothing under the
15 ps margin (the build of 21,602 cells before it had 51
endpoints and took 9 buffers), and setup went from +37.7 to +35.7 ps.

At the top (r05) the pass found 2,844 endpoints, inserted 9,582 buffers and
ended at -87.5 ps. Nearly all were ``egress<e>_ready`` into the egress
registers (about 130 a port). At-speed setup then fell from -245.9 to
-431.5 ps, and the setup check stopped the run::

    setup after the tree: worst -245.9 ps, tns -87690.6 ps
    setup after the scan hold pass: worst -431.5 ps, tns -622976.4 ps
    Error: setup_check.tcl, 24 the scan hold pass made at-speed setup worse

The cause lies in the top's clock tree, not in the scan mode. The tree
reached 1,303 to 1,430 ps of latency over 40 levels, with a leaf slew of
2,673 ps at ``clknet_leaf_1_clk`` and 127 ps of skew. The egress registers
are clocked about 180 ps after the mean arrival that the port budgets count
from, so ``egress<e>_ready`` misses hold by up to 140 ps in every mode. The
repair after the tree had already left -134 ps in func (7,962 buffers,
RSZ-0064).

Top route overflow
------------------

r04 stopped at global route with 4 gcell edges over capacity, the tightest
near (311, 152) um in the spine. The repair after the first global route
had inserted 15,435 buffers on 13,079 nets (12,071 of them nets into or
over the partitions, buffered against their neighbours, which no limit asks
for). A check of the routability after that repair put the worst places in
the north strip's lowest rows, where the crossbar's nets leave the north
row for the egress registers::

    Crowded  514 violations, 147 nets  (264.5, 282.7) - (269.1, 287.3)
    Crowded  471 violations, 140 nets  (342.0, 282.7) - (346.6, 287.3)

This is the spot of the 9 edges of t03. With that buffering turned off
(r06, with the scan hold pass left out to reach global route), the same
repair inserted 183 buffers and the first route after it was clean. The
final route of the stage still left 3 edges, at (297.5, 169.9) um, where
the channel between columns 1 and 2 meets the spine, after 9,255 more hold
buffers at global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Buffers of the repair after global route
     - Hold buffers at global route
     - Edges over capacity
     - Tightest area
   * - r04
     - 15,435
     - not reached
     - 4
     - (311, 152), spine
   * - r06
     - 183
     - 9,255
     - 3
     - (297.5, 169.9), channel mouth

Partition results
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - WC
     - BC
   * - worst setup slack (ps)
     - +54.9
     - +278.7
   * - worst hold slack (ps)
     - +40.1
     - +9.6
   * - clock skew (ps)
     - 14.8
     - 10.6

TNS is 0 at both corners. Global route left no edge over capacity, the
router no violation. The design area is 7,191 um2 (56%), with 25,683 cells
other than taps and fill. A run of the same flow just before (in another
build folder) stopped at global route with one edge over capacity near
(43, 43) um, north-west of the group table. The next run routed clean, so
the partition's margin there is small.

Sign-off of the partition
-------------------------

The partition of r03 was judged by sign-off on placement, macros, grid,
routing, parasitics, slack, clocks, electrical, constraints and exceptions
(715 s with four jobs). Ten of the eleven passed. Setup slack was +64 ps and
hold slack +7.9 ps over all modes and corners, on 39,947 timed endpoints.
Every scan port now has its buffer, and electrical failed on slew alone::

    FAIL  electrical   21 of 25 items passed
        fail slew/func/SS: 10 pins over; worst rebuffer479/A 0.3377 ns (at most 0.32)

The ten pins are loads of one net of the ``scan_en`` tree (``net470``,
driven by ``rebuffer470``), which the early setup repair built. Every mode
holds ``scan_en`` by case analysis, so the later repairs of slew leave its
nets alone. This is open.

What was not run
----------------

The top has not reached detailed route in these runs, so it has no GDS, no
final timing and no sign-off. Scan shift simulation was not run on the new
netlists of the top. The routed partition netlist of r03 passed it on all
four chains (1,164, 1,164, 1,164 and 1,163 flops, port buffers included).
DRC, LVS and IR drop were not run.
