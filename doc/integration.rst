Riverton-MCR integration notes
==============================

Riverton-MCR is delivered as one hard block, ``mcr_top``, with its eight
replication partitions already placed and routed inside it. The fabric
element places 24 copies, one for every eight of its 192 links. The block is
a 2:1 rectangle in ASAP7, sized from its synthesized netlists at about
572 um by 286 um (an estimate, see Riverton-MCR specification, Top outline),
and uses M1 to M7 for signals and supply. M8, M9 and the bumps above it
belong to the chip.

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
the chip's side of the pin, at SS (0.63 V, 100 C) with 5% OCV. They count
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
     - Left to the chip in ``func``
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
     - 5 ns at the scan period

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
and ``mbist`` and at 1 in ``scan_shift``. In ``scan_capture`` it is free,
with half of the 10 ns scan period as its input budget, so that its fall
after the last shift edge is timed into every scan flop's SE and every clock
gate's test enable at the slow and the fast corner, and its buffer tree is
held to the same slew and capacitance limits as any other net. The tester
drives ``scan_en`` like ``scan_in``, within that budget. Hold in the scan
modes is repaired after the clock tree in a pass that leaves ``scan_en``
free with the same budget.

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

There are 36 chains. Chain ``c`` of partition ``p`` is on ``scan_in[4p+c]``
and ``scan_out[4p+c]``, and the top's four chains are on bits 32 to 35.
ASAP7 scan flops have only an inverted output, so the data seen at
``scan_out`` is inverted once per flop. The chain definitions handed off
with the netlist give the order and the parity of each chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Length (flops)
   * - partition ``p``, chains 0 to 3
     - ``scan_in[4p+3:4p]``, ``scan_out[4p+3:4p]``
     - 1164, 1164, 1164, 1163
   * - top, chains 0 to 3
     - ``scan_in[35:32]``, ``scan_out[35:32]``
     - 981, 980, 980, 980

The lengths are those of the stitch that the Scan document gives, and they
change with every netlist. The chain definitions handed off with the
netlist are the reference. The chains of a level differ by one flop at
most, inside the specification's 2%. The longest chain sets the shift cycles
of a pattern.

Power grid
----------

The block's supply pins are its M7 straps. The top's grid is a mesh of M6
and M7 straps over the whole block, joined to each partition's M5 straps
where they cross. M7 straps of each net repeat every 12.48 um (Floorplan and
power grid, Top). The chip drops a via stack from each bump through M9 and
M8 to the M7 strap of the bump's own net nearest to it. No other connection
to the block's supply is needed.

Static IR drop at 1.25 times full-load power is limited to 3% per rail,
which is 2.4% at full-load power because static drop scales with current.
That 2.4% is the block's whole budget from the feed points on its M7 straps
to the cells, divided as 0.6% in the partitions' grids and 1.8% in the top's
mesh (Riverton-MCR specification, Power). The drop in the chip's bumps,
package and via stacks above the feed points is outside this budget and must
be covered by the chip's budget. Full-load power is all links at rate with
cells fanning to four outputs, and the block's figures at that load are in
the project's run records. Fed at the bump sites, the top reads 10.66% on
VDD and 10.24% on VSS (run irb-1), over its share, and this stands as an
open item of the top's sign-off.

Bump sites
~~~~~~~~~~

The bumps over the block must form one array at a pitch of 50 um, with VDD
and VSS alternating in a checkerboard. The block is placed with its origin
on a VDD bump site, so the site at (50 i, 50 j) um from the block's origin
is VDD when i + j is even and VSS when it is odd. The block's 595.08 um by
297.54 um die holds 72 sites, 36 of each rail. The block's drop is signed
off with the supplies fed at these sites alone (``signoff/mcr_top.bumps.toml``),
and a placement off this array voids that figure.

Hand-off views
--------------

All views are built by the project's Makefile from the routed databases of
both levels.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - ``mcr_top`` with the eight partitions merged in
   * - LEF
     - abstract of ``mcr_top``: outline, signal pins, M7 supply pins and obstructions on M1 to M7
   * - Liberty
     - one view per corner (SS 0.63 V 100 C, FF), each written in a separate session
   * - Netlist
     - scan-inserted Verilog of ``mcr_top`` and ``mcr_partition``, with the chain definitions
   * - SPEF
     - parasitics of each level, maximum and minimum RC
   * - SDC
     - the top's constraints in each mode (``func``, ``mbist``, ``scan_shift``, ``scan_capture``)

The SRAM macros have typical timing views only and carry a 10% derate in the
block's timing. Arcs of the Liberty views that pass through a macro, and
slacks that involve one, are estimates until the memories have
views at the sign-off corners.
