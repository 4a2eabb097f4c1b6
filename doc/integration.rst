Riverton-MCR integration notes
==============================

Riverton-MCR is delivered as one hard block, ``mcr_top``, with its eight
replication partitions already placed and routed inside it. The fabric
element places 24 copies, one for every eight of its 192 links. The block is
a 595.62 um by 297.81 um rectangle in ASAP7 and uses M1 to M7 for signals
and supply. M8, M9 and the bumps above it belong to the chip.

The behaviour at the ports and the registers is specified in the
Riverton-MCR interface specification. These notes give what the chip must
supply and what it may assume at the block's boundary.

Pins
----

Each signal pin is on the edge that faces the logic it connects to, in port
order along that edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Placement
   * - South
     - ``ingress0*`` to ``ingress7*`` (131 pins each)
     - links ``2c`` and ``2c+1`` over column ``c`` of partitions, in port order from west to east
   * - North
     - ``egress0*`` to ``egress7*`` (131 pins each)
     - eight equal spans in port order from west to east
   * - West
     - ``clk``, ``rst_n``, ``ahb_*``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``trst_n``
     - ``clk`` at spine height, ``ahb_*`` below it, ``rst_n`` and the TAP above it
   * - East
     - ``scan_en``, ``test_mode``, ``scan_in*``, ``scan_out*``
     - at spine height

The exact pin coordinates are in the block's LEF.

Port budgets
------------

The budgets are the share of the clock period taken outside the block, on
the chip's side of the pin, at SS (0.63 V, 100 C) with 5% OCV. The period
is that of the clock in the table: 1.176 ns for ``clk``, 10 ns for ``clk``
in the scan modes, and 20 ns for ``tck``. They count
from the mean clock arrival at the block's port registers. The chip's clock
tree must be balanced so that the chip's registers on these paths see the
clock edge at that time, which is the insertion delay given by the block's
Liberty view.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Left to the chip
   * - ``egress*``
     - ``clk``
     - 65% of the period
     - 65%
     - 764.4 ps
   * - ``ingress*``
     - ``clk``
     - 45%
     - 45%
     - 529.2 ps
   * - ``ahb_*``
     - ``clk``
     - 50%
     - 50%
     - 588.0 ps
   * - ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - ``tck``
     - 40% of the period
     - 40%
     - 8 ns
   * - ``scan_in*``, ``scan_out*``
     - ``clk``
     - 50%
     - 50%
     - 5 ns at the 10 ns scan period
   * - ``scan_en``
     - ``clk``
     - 50% in ``scan_capture``
     -
     - 5 ns at the 10 ns scan period

The egress budgets are the widest because the output link logic sits across
the die. The block keeps its side of them short. ``egress*_valid``,
``egress*_first`` and ``egress*_data`` come straight from flops beside the
pins, and ``egress*_ready`` reaches only the output register enables. All
the block's other outputs also come from flops.

``tdo`` and ``tdo_en`` are launched on the falling edge of ``tck`` and
sampled outside on the next rising edge. The 40% output budget leaves the
block 2 ns from the falling edge to the pin.

``rst_n`` and ``trst_n`` are asynchronous in the functional modes and enter
only their reset synchronizers, so they carry no budget. ``test_mode`` is
static in every mode of the block's timing: held at 0 in ``func`` and
``mbist`` and at 1 in the scan modes. ``scan_en`` is held at 0 in ``func``
and ``mbist`` and at 1 in ``scan_shift``. In ``scan_capture`` it is free
with the budget in the table, so that its fall after the last shift edge is
timed into every scan flop's SE and every clock gate's test enable at SS and
FF, and its buffer tree is held to the same slew and capacitance limits as
any other net. The tester must drive ``scan_en`` within that budget, as it
drives ``scan_in``.

Drivers and loads
-----------------

The block is timed with the drivers and loads in the table, taken from the
top's constraints. The chip must drive each input pin at least as strongly
and load each output pin no more, or the budgets above no longer hold.

.. list-table::
   :header-rows: 1

   * - Pins
     - Assumed at the pin
   * - every input
     - driven by ``BUFx4_ASAP7_75t_R`` (output ``Y``)
   * - every output
     - 4 fF of load
   * - ``clk``, ``tck``
     - as the other inputs, so the chip's clock tree must end in a driver at least as strong

The 4 fF load assumes a chip buffer placed at the pin with a short stub. A
longer route on the chip's side must be rebuffered near the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Supply
   * - ``clk``
     - 850 MHz (1.176 ns) in functional use and BIST, 100 MHz (10 ns) in scan
   * - ``tck``
     - 50 MHz (20 ns), asynchronous to ``clk``, or stopped while the TAP is not used
   * - ``rst_n``
     - active low, asynchronous assertion, released with ``clk`` running
   * - ``trst_n``
     - active low, asynchronous, held low while the TAP is not used

Both clocks carry 35 ps of setup and 8 ps of hold uncertainty in the block's
timing. The chip's jitter and skew at the pins must fit within these.

The block's flops reset synchronously behind a reset synchronizer, so
``clk`` must run while ``rst_n`` is low for the reset to take effect. The
start-up order is as follows.

#. Power up with ``rst_n`` and ``trst_n`` low, and ``test_mode``,
   ``scan_en`` and ``scan_in`` low.
#. Start ``clk``, and ``tck`` if the TAP is used.
#. Release ``rst_n`` and ``trst_n`` in either order. They are independent.
#. Reset the link logic and the AHB-Lite master with the same ``rst_n``, so
   that a link starts with no credit.
#. Write the group tables over AHB-Lite. Accesses issued before the table
   clear has ended are held with wait states, not lost, provided the master
   returns ``ahb_hreadyout`` as ``ahb_hready``.
#. Send cells once credits arrive. Until a group is written, its cells are
   dropped and counted.

The first credit edge, the state of the outputs during reset and the
effect of each reset alone are given in the interface specification (Fabric
reset, TAP reset). A fabric reset clears the group tables, so they must be
written again after each fabric reset, not only at power-up.

The TAP may be left unused. With ``trst_n`` held low it stays in
Test-Logic-Reset, and memory BIST can be run over AHB-Lite alone.

Scan
----

Scan is entered with ``test_mode`` high for the whole session, which
bypasses the reset synchronizer so that ``rst_n`` acts directly. ``scan_en``
is high to shift and low to capture. ``clk`` runs at 10 ns in both. The
tester holds ``trst_n`` low throughout, because the TAP is not on a chain.

There are 36 chains. The top's chain definitions hold its own four chains,
on bits 32 to 35. The other 32 are the four chains of the partition's chain
definitions in each of the eight instances: chain ``c`` of ``u_partition<p>``
is on ``scan_in[4p+c]`` and ``scan_out[4p+c]``, which reach the partition's
``scan_in[c]`` and ``scan_out[c]`` through buffers only. ASAP7 scan flops
have only an inverted output, so the data seen at ``scan_out`` is inverted
once per flop. Lockup latches neither invert nor add a cycle. The chain
definitions give the order of each chain and the inversion of each element.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Length (flops)
     - Lockup latches
     - At ``scan_out``
   * - partition ``p``, chain 0
     - ``scan_in[4p]``, ``scan_out[4p]``
     - 1065
     - 5
     - inverted
   * - partition ``p``, chain 1
     - ``scan_in[4p+1]``, ``scan_out[4p+1]``
     - 1065
     - 0
     - inverted
   * - partition ``p``, chain 2
     - ``scan_in[4p+2]``, ``scan_out[4p+2]``
     - 1065
     - 0
     - inverted
   * - partition ``p``, chain 3
     - ``scan_in[4p+3]``, ``scan_out[4p+3]``
     - 1064
     - 6
     - as applied
   * - top, chain 0
     - ``scan_in[32]``, ``scan_out[32]``
     - 2823
     - 21
     - inverted
   * - top, chain 1
     - ``scan_in[33]``, ``scan_out[33]``
     - 2823
     - 22
     - inverted
   * - top, chain 2
     - ``scan_in[34]``, ``scan_out[34]``
     - 2822
     - 8
     - as applied
   * - top, chain 3
     - ``scan_in[35]``, ``scan_out[35]``
     - 2822
     - 21
     - as applied

The figures are those of the chain definitions handed off with the netlists
of r25 (partition) and r31 (top). They change with every netlist, and the
chain definitions are the reference. The chains of a level differ by one
flop at most, inside the specification's 2%. The top's chains are the
longest, so a pattern takes 2823 shift cycles.

Power grid
----------

The block's supply pins are its M7 straps. The top's grid is a mesh of M6
and M7 straps over the whole block, joined to each partition's M5 straps
where they cross. M7 straps of each net repeat every 2.176 um (Floorplan and
power grid, Top). Over each bump, the chip drops a field of via stacks
through M9 and M8 onto every M7 strap of the bump's own net inside a square
of 20 um centred on the bump site. No other connection to the block's
supply is needed.

The specification's limit on static IR drop (Riverton-MCR specification,
Power) covers the block from those landing squares on its M7 straps to the
cells. The drop in the chip's bumps, package and via stacks above them is
outside it and must be covered by the chip's budget. Fed there at full load
(317.9 mW), the top reads 1.66% on VDD and 1.59% on VSS against its share of
1.8% (p24-ir, on r24; estimates, since the macros' power is modelled).

Bump sites
~~~~~~~~~~

The bumps over the block must form one array at a pitch of 50 um, with VDD
and VSS alternating in a checkerboard. The block is placed with its origin
on a VDD bump site, so the site at (50 i, 50 j) um from the block's origin
is VDD when i + j is even and VSS when it is odd. The die holds 72 sites,
36 of each rail. Each bump needs a via field of at least 20 x 20 um under
it, down to M7. The block's drop is checked with the supplies fed at these
squares alone (``signoff/mcr_top.bumps.toml``), and a placement off this
array, or a smaller via field, voids that figure.

Hand-off views
--------------

The hand-off is the folder ``build/handoff``, one subfolder per level.
``make views-LEVEL`` writes a level's views from its final database into
``build/LEVEL/views``, one router session for the layout, one for each
corner and one for each mode. ``make handoff`` builds the views of both
levels as needed and copies them into the hand-off, with the chain
definitions that the stitch writes, under the kit's corner names SS, TT and
FF in place of the flow's WC, TC and BC. None of it is committed, and
``make handoff`` rebuilds it from the routed databases.

``make handoff`` then checks that every flop and lockup latch of each
level's chain definitions is in that level's netlist with the same cell, and
only then writes ``build/handoff/MANIFEST``, which lists every file with its
path, its size in bytes and its SHA-256.

In the table ``LEVEL`` is ``mcr_partition`` or ``mcr_top``. Each level has
all fourteen files.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner or mode
     - Written by
   * - ``LEVEL.gds``
     - layout, the top's with the eight partitions merged in
     - all
     - the flow's final GDS, copied by ``make views-LEVEL``
   * - ``LEVEL.lef``
     - abstract: outline, signal pins, supply pins (M5 at the partition, M7
       at the top) and obstructions on every routing layer of the level
     - all
     - layout session of ``make views-LEVEL``
   * - ``LEVEL.v``
     - scan-inserted routed netlist without physical-only cells (taps and
       fill); the top's instantiates ``mcr_partition`` as a block
     - all
     - layout session of ``make views-LEVEL``
   * - ``LEVEL_scan_chains.txt``
     - chain definitions (Scan)
     - ``scan_shift``, ``scan_capture``
     - the scan stitch after global placement
   * - ``LEVEL_SS.lib``
     - timing model
     - SS, 0.63 V, 100 C
     - corner session (WC)
   * - ``LEVEL_TT.lib``
     - timing model
     - TT, 0.70 V, 25 C
     - corner session (TC)
   * - ``LEVEL_FF.lib``
     - timing model
     - FF, 0.77 V, 0 C
     - corner session (BC)
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics extracted from the routed database
     - SS, TT and FF
     - corner session of each
   * - ``LEVEL_func.sdc``, ``LEVEL_mbist.sdc``, ``LEVEL_scan_shift.sdc``,
       ``LEVEL_scan_capture.sdc``
     - constraints of one mode as the router resolves them, clocks propagated
     - ``func``, ``mbist``, ``scan_shift``, ``scan_capture``
     - mode session

Each corner session loads its own corner alone, so that no view takes an arc
of another corner. The timing models are written from constraints without
the input drivers, which would count into every arc, and without source
latency, which the chip gives again. The top's typical session reads the
partition's TT model beside the kit's cells. ASAP7 has one set of extraction
rules, so the three SPEF files of a level hold the same parasitics to within
rounding.

The router writes the slow library's name into every ``set_driving_cell``
of a mode's constraints, and no other corner has that library. The
hand-off's constraints leave the library out, so that each corner takes its
own ``BUFx4_ASAP7_75t_R``, as the project's constraints do.

Timing from the hand-off views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-timing`` times each level from the hand-off alone, with the
kit's cells and macros from the platform: the level's netlist, its SPEF and
the constraints of all four modes, one corner a session. The top is linked
with the partition's timing model of the same corner, as integration will
link it. A session fails on a missing file, a cell without a timing view, a
name that is not found, a loaded net without parasitics, or a mode with no
timed path or a negative slack. ``make handoff-timing-case`` takes the
parasitics of one net out of the partition's FF SPEF, and the session
refused it::

   hand-off timing: FAIL 1 loaded nets without parasitics at FF

The table gives the worst slack of ``make handoff-timing`` on the views of
r25 (partition) and r31 (top), built by the sign-off run rel3 in a clean
clone of 9ee8527, with the parasitics that the router extracted; ``make
handoff`` and ``make handoff-timing`` ran in rel3's build folder. The TT
views are handed off but not timed.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - ``mcr_partition``
     - ``func``
     - SS
     - 60.7
     - 40.9
   * - ``mcr_partition``
     - ``mbist``
     - SS
     - 60.7
     - 40.9
   * - ``mcr_partition``
     - ``scan_shift``
     - SS
     - 3693.7
     - 40.9
   * - ``mcr_partition``
     - ``scan_capture``
     - SS
     - 3693.7
     - 40.9
   * - ``mcr_partition``
     - ``func``
     - FF
     - 305.1
     - 13.6
   * - ``mcr_partition``
     - ``mbist``
     - FF
     - 305.1
     - 13.6
   * - ``mcr_partition``
     - ``scan_shift``
     - FF
     - 3834.7
     - 13.6
   * - ``mcr_partition``
     - ``scan_capture``
     - FF
     - 3834.7
     - 13.6
   * - ``mcr_top``
     - ``func``
     - SS
     - 22.3
     - 25.1
   * - ``mcr_top``
     - ``mbist``
     - SS
     - 22.3
     - 25.1
   * - ``mcr_top``
     - ``scan_shift``
     - SS
     - 1658.9
     - 40.4
   * - ``mcr_top``
     - ``scan_capture``
     - SS
     - 1658.9
     - 25.1
   * - ``mcr_top``
     - ``func``
     - FF
     - 169.2
     - 15.0
   * - ``mcr_top``
     - ``mbist``
     - FF
     - 169.2
     - 15.0
   * - ``mcr_top``
     - ``scan_shift``
     - FF
     - 1820.2
     - 15.0
   * - ``mcr_top``
     - ``scan_capture``
     - FF
     - 1820.2
     - 15.0

For comparison, the partition's sign-off in rel3 gives a worst setup slack
of +69.6 ps (SS) and a worst hold slack of +13.5 ps (FF) from its own
extraction, against +60.7 ps and +13.6 ps here. The top's sign-off sessions in rel3 read +14.6 ps of setup (``func`` at SS) and
+11.6 ps of hold (FF), against +22.3 ps and +15.0 ps here; the hand-off
constraints can name another reference register for the port budgets than
sign-off's session picks.

The SRAM macros have typical timing views only and carry a 10% derate in
the partition's constraints. Arcs of the timing models that pass through a
macro, and every slack above that involves one, are estimates until the
memories have views at the sign-off corners.
