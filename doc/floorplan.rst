Floorplan and power grid
========================

Riverton-MCR is laid out in two levels. The replication partition
``mcr_partition`` is hardened once and placed eight times in the top
``mcr_top``. Both outlines, all pins and the macro positions are derived
from the synthesized netlists by ``flow/floorplan.py`` and placed by the
scripts under ``flow/``. Sizes below are in micrometres.

Partition
---------

Outline
~~~~~~~

The partition is square. Its routed core stands at 53% utilization,
counting standard cells and macros over the core. The side is computed from
the cell area of the synthesized netlist for 50.2%, because the taps, the
clock tree and the timing and hold repairs add about 5.5% of cell area by
the routed layout: a die sized for 52.8% read 55.7% once routed. The core sits 1.08 inside the die on the west and east
and 2.16 on the south and north, so that a macro flush with the south core
edge lands on both the row grid (0.27) and the M4 track grid (0.048), and
the side is rounded up to a whole row.

With a cell area ``A`` and the macro area ``M``, the side ``s`` solves
``(s - 2.16)(s - 4.32) = (A + M) / 0.502``. The six macros take
``M = 4 x 16.72 x 42.0 + 8.36 x 42.0 + 8.36 x 33.6 = 3,441 um2``. The
synthesized partition at 40 classes has about 3,000 um2 of cells once its
flops are counted as scan flops.

Macros
~~~~~~

Every macro has its pins on one edge (M4), the west edge of the LEF view.
Macros are found by master name and placed by ``flow/mcr_partition/macros.tcl``.

.. list-table::
   :header-rows: 1

   * - Macro
     - Master
     - Place
     - Orientation
     - Pins face
   * - bank A, ``u_ram_lo`` and ``u_ram_hi``
     - ``fakeram_256x64``
     - column against the west core edge, low half at the bottom
     - MY
     - east
   * - bank B, ``u_ram_lo`` and ``u_ram_hi``
     - ``fakeram_256x64``
     - column against the east core edge, low half at the bottom
     - R0
     - west
   * - group table
     - ``fakeram7_256x32``
     - south core edge, east side ending at the middle
     - R0
     - west
   * - descriptor RAM
     - ``fakeregfile_128x64``
     - south core edge, west side starting at the middle
     - MY
     - east

The bank columns are 84.0 tall and 16.72 wide. The group table and the
descriptor RAM stand back to back, 16.72 wide together. For a side of 105
this leaves two logic regions of 26.3 between the columns and the middle
pair, which hold the header (west) and the class lists and scheduler (east).
All logic north of the macros is one region.

Rows keep 1.08 from every macro on each side. Any row piece shorter than
14 after that cut is removed and covered by a hard placement blockage,
because a row that short gets no tap within reach of its cells. Taps and end
caps use ``TAPCELL_ASAP7_75t_R`` at 25 spacing.

Pins
~~~~

All 446 signal pins are on the north edge, which faces the spine, on M5.
``clk`` is at the middle of the edge. The others follow the data flow from
west to east, in these groups, bus bits in ascending order:

.. list-table::
   :header-rows: 1

   * - Half
     - Ports, west to east
   * - west (222)
     - ``ingress_valid``, ``ingress_first``, ``ingress_data``, ``ingress_credit``,
       ``config_valid``, ``config_write``, ``config_addr``, ``config_wdata``,
       ``config_done``, ``config_rdata``, ``rst_n``, the ``bist_*`` inputs
   * - middle
     - ``clk``
   * - east (223)
     - ``bist_empty``, ``bist_fail``, ``bist_fail_addr``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``, ``claim_*``, ``request_*``,
       ``grant``, ``free_mask``, ``readout_ready``, ``readout_valid``,
       ``readout_first``, ``readout_data``

Each half spreads its pins evenly on M5 tracks over about 49, at least four
tracks (0.192) apart. The ingress pins stand above the west logic that holds
the ingress and header stages, and the read-out pins above the east logic.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Spacing
     - Pitch
   * - M1, M2
     - rails along the rows
     - 0.018
     -
     - 0.54
   * - M5
     - VDD and VSS straps, the partition's supply pins
     - 0.12
     - 0.072
     - 2.88

The macros' VDD and VSS pins are M4 stripes across the whole macro (0.768
apart), joined to every M5 strap that crosses them. The straps end at the
core edge, so they never meet the signal pins on the north edge. Signals use
M2 to M5 (``MAX_ROUTING_LAYER = M5``), the clock M4 and M5.

Top
---

Outline
~~~~~~~

The partitions stand in two rows of four. Column ``c`` holds
``u_partition<2c>`` in the south row, upright (R0), and ``u_partition<2c+1>``
in the north row, mirrored about the x axis (MX), so that the pin edges of
both rows face the spine between them. With a partition side ``s``:

.. list-table::
   :header-rows: 1

   * - Part
     - Size
     - Note
   * - west strip
     - 45
     - AHB-Lite slave, TAP, BIST sequencer, reset synchronizer
   * - columns
     - ``4 s + 3 x 10``
     - channels of at most 10
   * - east strip
     - about 45
     - scan port buffers
   * - south margin
     - 4.32
     - ingress wiring only
   * - spine
     - 50
     - crossbar with its landing and skid registers, arbiter, configuration and BIST buses
   * - north strip
     - about 10
     - egress registers

The height is ``2 s + 50 + 10 + 4.32``, rounded up to a whole row, and the
width is twice the height, so the east strip takes what is left. For
``s = 113.7`` (the partition at 40 classes) the outline is 584.8 x 292.4.
The plan's spine of 45 was derived from the cut at its middle, about 1,200
nets against 27.3 usable tracks a micron. Since then the crossbar's landing
and skid registers, some 2,000 flops, stand in the spine as well, and a top
with a 44 spine left two gcell edges over capacity on M2 where a channel
meets the spine, so the spine is 50. Partition origins are snapped
to 0.432 in x (the least common step of sites and M5 tracks) and 2.16 in y,
and the column pitch is rounded down, so that channels never exceed 10.

The channels and the south margin carry hard placement blockages, so their
rows hold no cells and need no taps. Clock branches to the north strip cross
the channels as bare wire.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - south
     - M5
     - ``ingress<i>_*`` over the column of ``u_partition<i>``, link ``2c`` in
       the west half of column ``c`` and link ``2c+1`` in the east half, in
       port order
   * - north
     - M5
     - ``egress<e>_*``, eight equal spans over the columns, in port order
   * - west
     - M4
     - ``clk`` at the middle of the spine, the ``ahb_*`` ports below it,
       ``rst_n`` and the TAP ports above it
   * - east
     - M4
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` at spine height

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Spacing
     - Pitch
   * - M1, M2
     - rails along the rows
     - 0.018
     -
     - 0.54
   * - M5
     - straps between the partitions, joining the rails
     - 0.12
     - 0.072
     - 2.88
   * - M6
     - straps over the spine, the strips and the channels
     - 0.288
     - 0.096
     - 4.32
   * - M6
     - straps over each partition, in its own grid
     - 0.544
     - 0.096
     - 1.92
   * - M7
     - straps over the whole block, the top's supply pins and bump feed
     - 0.544
     - 0.352
     - 2.176

M6 and M7 are the kit's widest straps, and the thinnest metals that carry the
block's current from the bumps (0.38 and 0.401 ohm a square). Over a
partition the top has only M6 and M7, so its M6 straps there belong to the
partition's instance grid, which takes the place of the core's M6 over the
partition and its halo. The spine keeps the core's sparse M6, because its
cut needs the tracks (Outline). The instance grid starts 0.4 from the
partition's south edge, so that one pair straddles its middle with VSS 0.32
below and VDD 0.32 above it, and the mirrored north row gets the same
pattern. Each VSS and VDD pair takes 0.544 + 0.096 + 0.544 of every pitch,
which leaves 25% of the M6 tracks over a partition and 34% of the M7 tracks
for signals.

The M6 straps join each partition's M5 straps wherever they cross, through
16 single V5 cuts over a partition and two V5 bars over the spine. The M6 to
M7 vias are spread to a cut pitch of 0.078, because the default array breaks
the V6 spacing rule, which leaves 49 cuts at each crossing of two 0.544
straps. Signals use M2 to M7 (``MAX_ROUTING_LAYER = M7``).

Bump feed
~~~~~~~~~

The chip feeds the block from one bump array at a pitch of 50, with VDD and
VSS alternating in a checkerboard. The array's origin is a VDD site at the
die's lower-left corner, so the site at (50 i, 50 j) is VDD when i + j is
even and VSS when it is odd, and the block is placed with its origin on a
VDD bump site. Each rail has a site every 5,000 um2, on a square lattice
turned by 45 degrees with 70.7 between neighbours. The die of 595.62 x
297.81 holds 12 x 6 sites, 36 of each rail.

A bump lands on the block over a square of 20 centred on its site, the via
field under a bump pad of 25 kept 2.5 inside the pad's edge, and feeds every
M7 strap of its own net there. Sign-off is fed at each crossing of an M7 and
an M6 strap of the bump's net inside the square, where the vias put the
grid's nodes. ``make bumps-mcr_top`` writes these points to
``signoff/mcr_top.bumps.toml``, which the top's sign-off configuration
includes, from the straps that the grid generator laid in the placed top
(``scripts/bump_feed.py``). The routing step makes it first, so the list
always follows the grid. The present grid gives 4,782 points, 110 at a site
whose square lies wholly on the die and 8 at a corner of the die, where a
quarter of it does.

Drop at the bump feed
~~~~~~~~~~~~~~~~~~~~~

The top draws 316.8 mW at full load (s09, with each partition at the
37.29 mW of its own run), which is 453 mA a rail at 0.7 V, so a site carries
12.6 mA on average. The solver loads each partition's 53.3 mA at the middles
of its 40 VDD pins, 1.33 mA a pin, so the drop has two parts: the spreading
from the landing squares through the M7 and M6 mesh to the partitions'
middles, and the run from the nearest M6 strap of each pin's net along the
0.12 wide M5 pin (3.9 ohm/um) and through the V5 cuts. The north row is
worst, since its middle lies 21 and 29 from the nearest rows of sites, where
the south row's lies 12.6 from one.

The first grid (M6 0.288 every 4.32, M7 0.544 every 12.48) could not meet the
share. Fed at one point per site on the nearest M7 strap, it read 10.66% on
VDD and 10.24% on VSS (irb-1), about 65 mV of spreading from a point of half
a strap's width and 9 mV in the partitions' pins. A point feed stays above
the share with any mesh that M6 and M7 can carry (1.74% with every track of
both layers given to supply), so the feed was taken as the via field under
the bump's pad. The grid was then sized with the solver that sign-off uses,
on the grid laid over the top's floorplan, with the partitions at their own
run's power and no top cells, one rail at a time (runs/ir-landing.rst):

.. list-table::
   :header-rows: 1

   * - Run
     - M6 over the partitions (width, pitch)
     - M7 (width, pitch)
     - Feed
     - VDD
     - VSS
   * - irx-2
     - 0.288, 4.32
     - 0.544, 12.48
     - along the M7 straps in a square of 16
     - 5.52%
     - not run
   * - irx-5
     - 0.544, 2.88
     - 0.544, 2.176
     - along the M7 straps in the square
     - 1.41%
     - 1.71%
   * - irx-7
     - 0.544, 2.56
     - 0.544, 1.92
     - crossings
     - 1.63%
     - 1.60%
   * - irx-8
     - 0.544, 2.56
     - 0.544, 2.176
     - crossings
     - 1.70%
     - 1.76%
   * - irx-9 (built)
     - 0.544, 1.92
     - 0.544, 2.176
     - crossings
     - 1.62%
     - 1.55%

M7 at a pitch of 1.92 overflowed global routing over the north partitions,
where the egress buses cross them on M7 alone, and dense M6 over the spine
left it short of the tracks that its cut needs. The grid above is the
densest that kept both. Sign-off's IR check on the routed top (p24-ir, on r24, with each partition
at the 37.38 mW of its own run and the top at 317.9 mW in all) reads 1.66% on
VDD (11.6 mV) and 1.59% on VSS (11.1 mV), worst in the middle of partition
3, against the top's share of 1.8%. These rest on the macros' power, so they
are estimates.

The solver lumps each partition's load at its pins' middles, so the pair of
M6 straps that straddles each middle carries much of the drop that it finds.
With a partition's current spread over its area, as in the silicon, the
worst point lies instead in the north band of the north partitions, beyond
the last row of sites, and the check does not look there. A sheet model of
that case, made for an earlier and denser grid and not repeated for this
one, put the worst drop there at about 70% of the lumped figure.

Clock trees
-----------

Both levels build their trees with the tree builder from ``clk``, with a
``BUFx12f_ASAP7_75t_R`` at the root and ``BUFx12`` and ``BUFx12f`` below,
and a bound of 25 ps on skew (``flow/cts/config.mk``). Clock wire is
estimated on M5 (19 ohm/um), where the platform's default of 51 ohm/um is
close to M2. The clock routes on M4 and above.

Partition
~~~~~~~~~

The tree starts at ``clk`` in the middle of the north edge. The six SRAMs'
clock pins are taken off the net before the tree is built and then each
hangs on a buffer of its own, a copy of the nearest register leaf's buffer
fed from the same net (``flow/cts/cts_pre.tcl`` and ``cts_post.tcl``).
Left on the net, the SRAMs are balanced on a tree of their own and clocked
well ahead of their registers. The routed partition's registers are clocked
248.9 to 267.0 ps after ``clk`` at SS (mean 255.9 ps) and 132.6 to 147.1 ps
at FF (mean 139.3 ps), and the SRAMs 2.5 to 17.9 ps after the register mean
at SS (r19, rebuilt alike in s12, the flow's final clock report).

Top
~~~

The top's clock net has the 7,182 registers (r23) of the spine, the egress strip
and the west strip, and the eight partition clock pins. The routed
partition's timing view gives each partition pin its own tree as an
insertion delay, and the tree builder balances the pins against the top's
registers with that delay included. A partition pin is therefore reached
earlier than the top's registers by the partition's insertion delay, and
the partition's flops are clocked with the top's registers. The egress
registers in the north strip are clocked at the mean arrival like the
others, which the egress port budgets count from.

The latency is set by the farthest partition pins. Those of column 3 lie
about 480 um of wire from ``clk`` on the west edge, and at SS a repeated
clock wire takes about 0.7 ps/um, so the partition pins are reached at
about 350 ps and the registers at about 620 ps. A trunk placed by hand
along the spine (a repeater every 100 um to the middle of the columns, then
two splits to a tap at each column, every tap the same length of wire from
the port) reached its taps no earlier, with ``BUFx12f`` or ``BUFx24``, and
is not used.

.. list-table:: Top clock tree, routed and extracted (r23, the flow's final clock report)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - register insertion, min to max (ps)
     - 609.3 to 645.9
     - 338.6 to 370.4
   * - register skew (ps)
     - 36.6
     - 31.8
   * - most off the register mean (ps)
     - 22.1
     - 16.1
   * - partition pins (ps)
     - 321.0 to 359.5
     - 186.0 to 211.8
   * - partition flops' mean against the top's register mean (ps)
     - -47 to -8
     - -29 to -4

The partition flops' row adds the partition's own mean insertion (255.9 ps at
SS and 139.3 ps at FF, the partition's final clock report) to each pin. The
tree builder balances a partition pin with the latest of its flops, which
the partition's timing view gives as its insertion delay, so the
partitions' flops come earlier than the top's registers on average.

The port budgets count from the register nearest the mean arrival. In the
top's own timing that is a top register (u_crossbar.head_data[821] in r23's
hand-off constraints). Flat timing takes the mean over every register, and
its reference is a partition flop, whose branch of the tree leaves the top's
near the root, so the 5% derates of the two branches do not cancel. A hold
path from a top input reads 9 to 19 ps less there at FF than in the top's
own timing. The top's routed repair therefore pads the registers behind the
input ports to 40 ps of hold before its own rounds, on the input of their
driver that sets hold where the setup through it allows, and may buffer on
the scan_en tree's nets (``flow/route/eco.tcl``, runs/port-hold.rst).

Sign-off allows registers on port paths 30 ps from the mean; the top's
routed tree keeps them within 22.1 ps at SS in r23, by the flow's report,
and sign-off's clocks check judges it on its own extraction.

Flow
----

Each level runs the stock flow's stages from its synthesized netlist through
global placement. The database of every stage is kept in
``build/LEVEL/results/asap7/LEVEL/base``, with ``3_3_place_gp.def`` for the
tools that read DEF, and the placed timing in
``build/LEVEL/reports/asap7/LEVEL/base/3_3_place_gp_timing.rpt``. Timing is
read at the slow corner (``CORNER = WC``), with the fast corner loaded
alongside, four threads a run.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make place-mcr_partition``
     - partition placed
   * - ``make place-mcr_top``
     - top placed on the routed partition's views, which ``make
       views-mcr_partition`` writes
   * - ``make stage-LEVEL STAGE=2_4_floorplan_pdn``
     - the named stage and those after it run again
   * - ``make check-LEVEL``
     - constraints, macros and supply checked on the placed database, then the
       floorplan checked by ``scripts/check_floorplan.py``
   * - ``make check-floorplan-case``
     - the floorplan check refuses ``tests/cases/partition_bank_flipped.def``
   * - ``make images``
     - ``doc/images/LEVEL_placed.png`` from each placed DEF

The check on the placed database fails on an SDC name that matches nothing,
an unconstrained endpoint, a macro that is not fixed, outside the die, off
the manufacturing grid, turned or overlapping another, and a supply pin or
grid that is not connected. ``scripts/check_floorplan.py`` fails unless the
partition's utilization lies within 51% to 55%, every pin is on its edge and
layer in the planned order, macros and partitions stand as planned, the
halos, channel and margin blockages are in place, and the routing layers
stay within M5 (partition) and M7 (top).

After global placement, ``make route-LEVEL`` takes a level through the
clock tree, routing, fill and the GDS merge, and ``make views-LEVEL`` writes
its hand-off views. The clock tree stage repairs the at-speed modes and the
``scan_en`` tree. A session of its own then repairs hold with the flow's
``scan`` mode loaded beside the at-speed modes (see the scan document,
Hold in the scan modes). Global route must end with no gcell edge over
capacity, and detailed route with no violation, or the run stops there.

After fill, a repair stage (``flow/route/eco.tcl``) works on the routed
database. It loads the at-speed and ``scan`` modes at both corners, extracts
the wires, and repairs setup to a margin of 5 ps and hold to 12 ps, routing
each round again and keeping a round only if it gained. It then places the
fill again, and stops the flow on any router violation. Its database stands
in for ``5_route.odb``. Sign-off read hold at the top's egress flags about
6 ps worse than this extraction does, hence the larger hold margin. A change of a script under
``flow/cts/`` or ``flow/route/`` clears the databases from the clock tree
on.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make route-LEVEL``
     - routed level, ``6_final.gds`` and the final reports
   * - ``make route-stage-LEVEL STAGE=5_1_grt``
     - the named stage and those after it run again
   * - ``make views-LEVEL``
     - GDS, LEF, netlist, DEF, Liberty and SPEF a corner, SDC a mode, in
       ``build/LEVEL/views``

The top's route needs the partition's views, whose GDS it merges. The
repair after the first global route can buffer every net that runs over a
hardened block against its neighbours. At the top that came to about 15,000
buffers where the crossbar's nets leave the north row for the egress strip
and along the spine, and the route overflowed there. The router's setting
that stops this is given by the tool's make include (``MCR_ROUTER_TCL``).

Scan is inserted in two places. Flops are swapped for scan flops in
``POST_FLOORPLAN_TCL``, once the floorplan stands, and chains are stitched by
location at the head of ``flow/global_place_post.tcl``, after global
placement and ahead of the DEF and timing report. Once the placed DEF holds
the chains, ``scripts/check_floorplan.py`` also requires four of them at each
level.
