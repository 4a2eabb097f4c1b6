Scan
====

Riverton-MCR has full scan with clock gating. Every flop on the fabric clock
``clk`` is a muxed scan flop of the ``SDFH`` family, and the flops of each
level form four chains, 36 in all. Scan is inserted by the layout flow, not
by synthesis. The flops are swapped once the floorplan stands, and the
chains are stitched in the order of the flops' places after global
placement. The RTL only provides the ports and ties ``scan_out`` low.

Chains
------

Chain ``c`` of ``u_partition<p>`` runs from top port ``scan_in[4p+c]`` to
``scan_out[4p+c]``, which reach the partition's own ``scan_in[c]`` and
``scan_out[c]`` through buffers only. The top's chains use bits 32 to 35. No chain
crosses a partition boundary.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports at the level
     - Flops per chain
     - Lockup latches
   * - ``mcr_partition`` (each of eight)
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 1065, 1065, 1065, 1064
     - 11
   * - ``mcr_top``
     - ``scan_in[35:32]``, ``scan_out[35:32]``
     - 2823, 2823, 2822, 2822
     - 72

The figures come from the stitch of r25 (partition) and r31 (top), and the
chain definitions written by the flow are the reference. The chains of a
level differ by one flop at most, well inside the specification's 2%. A
pattern takes 2823 shift cycles, set by the top's longest chain.

Each ``SDFH`` flop has only the inverted output ``QN``, so a bit is inverted
once at every flop. A bit applied at ``scan_in`` appears at ``scan_out`` after
as many rising edges as the chain has flops, inverted when that number is
odd. Lockup latches add no cycle and do not invert.

What is scanned
---------------

.. list-table::
   :header-rows: 1

   * - Flops
     - Scanned
     - Reason
   * - every ``DFFHQN`` flop on ``clk``, gated or not
     - yes
     -
   * - reset synchronizers (``u_reset_sync``, ``u_tap.u_reset_sync``, ``u_tap.u_fabric_reset_sync``)
     - no
     - they have an asynchronous reset, which no ASAP7 scan flop has
   * - TAP (``u_tap``, on ``tck``)
     - no
     - it is tested by its own simulation, and ``trst_n`` holds it in reset during scan
   * - ``u_bist_sequencer.u_request_sync`` (two flops on ``clk``)
     - no
     - its first stage samples the request from ``tck``. Kept as plain flops, it has nothing but the crossing in front of it, and no chain can end on it

The swap keeps the drive and the threshold flavour of each flop
(``DFFHQNx2_ASAP7_75t_L`` becomes ``SDFHx2_ASAP7_75t_L``). ``DFFHQx4`` has
no scan twin of the same polarity, so synthesis never uses it and the swap
stops the flow if one appears. The clock gates (``ICGx1``) take ``scan_en``
on their test enable in the RTL, so every gated branch runs during shift.

Insertion
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - after the floorplan (``POST_FLOORPLAN_TCL``)
     - ``flow/scan/swap.tcl``
     - flops on ``clk`` become ``SDFH``, ``SE`` joins ``scan_en``
   * - after global placement, at the head of ``flow/global_place_post.tcl``
     - ``flow/scan/stitch.tcl``
     - chains ordered and stitched, lockup latches added, ``scan_out`` taken from its tie, a buffer put at every scan port
   * - after the placed DEF is written
     - ``flow/scan/def_chains.tcl``
     - the chains written into the DEF as ``SCANCHAINS``

Until the stitch, each scan flop's ``SI`` is joined to its own ``QN``. That
net exists anyway, so global placement sees no extra pull.

The stitch groups the scan flops by clock branch. A branch is the net behind
the nearest clock gate, or the ungated ``clk``. Each branch is walked as a
serpentine over its own bounding box, in bands whose height is
:math:`\sqrt{3A/n}` for a box of area :math:`A` holding :math:`n` flops,
which balances the run along a band against the steps across it. The
branches follow one another by nearest centroid, each entered from the
corner nearest the end of the last. The resulting order is cut into four
consecutive runs of equal length. With eleven clock gates in the partition,
a chain changes branch at most eleven times. At the top, the clock gates of
the crossbar and the egress ports make the four chains change branch 72
times in r31. The wire from flop to flop came to about 8.5 mm in the
partition and 10.2 mm at the top in r19 and r20, before the top's clock
gates, and has not been measured since.

The ports are buffered before global placement, when ``scan_in`` has no
load and ``scan_out`` is still tied, so neither gets a port buffer there.
The stitch therefore puts a ``BUFx2_ASAP7_75t_R`` between every ``scan_in``
port and the first element of its chain, and between the last element and
every ``scan_out`` port, each on the row nearest its pin (``scan_in_0_buffer``
and ``scan_out_0_buffer`` for bit 0). A ``scan_in`` that already drives a
buffer keeps it. The only other cells of the stitch are the lockup latches,
which are put on the last flop of their branch. All are legalized with the
rest by the detailed placement.

Lockup latches
--------------

Where a chain passes from one clock branch to the next, a
``DLLx1_ASAP7_75t_R`` latch stands between the last flop of the first
branch and the first flop of the next. The latch is clocked by the branch
that the chain leaves and is transparent while that clock is low, so it
passes the bit half a cycle after the launching edge and holds it across the
following rising edge. The next flop may then be clocked up to half a shift
period (5 ns) later than the last one without a hold failure. The latches
are named ``scan_lockup_<chain>_<index>`` and are marked do-not-touch, so
that no repair step removes them.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``build/LEVEL/results/asap7/LEVEL/base/scan_chains.txt``
     - chain definitions, handed off with the netlist
   * - ``build/LEVEL/results/asap7/LEVEL/base/3_3_place_gp.def``
     - placed layout with its ``SCANCHAINS`` section
   * - ``build/LEVEL/results/asap7/LEVEL/base/3_3_place_gp.v``
     - netlist with scan, written after the stitch

In the DEF each chain is one ordered list in a partition of its own, so
that no tool moves flops between chains or around a lockup latch. A later
DEF of a level gets the same section from ``scan_chains_to_def`` in
``flow/scan/def_chains.tcl``.

The chain definitions are plain text, one chain after another:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``design mcr_partition``, ``chains 4``
     - the level and its number of chains
   * - ``chain 0 in scan_in[0] out scan_out[0] length 1060 lockup_latches 5``
     - a chain, its ports, its flops and its lockup latches
   * - ``flop NAME CELL inverting``
     - the next flop from ``scan_in``, with its instance name and cell
   * - ``lockup NAME CELL clock NET``
     - a lockup latch, not inverting, clocked by ``NET``
   * - ``end``
     - the end of the chain at its ``scan_out``

Scan enable tree
----------------

``scan_en`` reaches the ``SE`` pin of each of the partition's 4,239 scan
flops and the test enable of every clock gate, from a buffer placed at its
pin after global placement, since the placer's port buffering skips a port
under case analysis. The placement repair buffers
it as it does any high-fanout net. Every mode then holds ``scan_en`` by case
analysis, and a net that carries a constant is left alone by each later
repair of slew and capacitance. In the routed partition one net of the tree
drove ten loads at 0.338 ns against the limit of 0.32 ns.

The clock tree stage therefore lifts the case analysis on ``scan_en``,
repairs slew and capacitance with a margin of 20% of each limit and sets the
case analysis again (``flow/cts/cts_post.tcl``). The margin covers the
routed wire, which is not known at that point. The same step runs at the top.

In ``scan_capture`` the tree is timed from ``scan_en`` with half the scan
period as its budget, so its fall before the capture edge is checked at
every ``SE`` pin and clock gate. The scan hold pass then pads any ``SE`` pin
still under the hold margin with a buffer of its own, since the tree's nets
are kept from the repair (two buffers at one pin of the partition in r19).

Hold in the scan modes
----------------------

The flow times ``func`` and ``mbist`` together, and its repair after the
clock tree works in that mode. Once that repair is done, a session of its
own loads two modes (``flow/cts/scan_hold.tcl``): the flow's at-speed
constraints and the flow's own ``scan`` mode, each at both corners. Hold is
repaired there with the flow's margin of 15 ps, and the new cells are
legalized. Because at-speed setup is loaded in the same session, the repair
takes no hold buffer that costs setup. The session reads the worst slack and
the total negative slack of the at-speed mode at the slow corner before and
after the repair, and stops the flow if the worst slack now fails by more
than 1 ps, or the total grew by more than 1 ps.

The ``scan`` mode is the scan modes' constraints with ``scan_en`` left free.
The timer then keeps every hold arc of a scan flop's D pin. Those that hold
in capture need ``SE`` low, and the one left in shift asks up to 5 ps more,
so a pass in ``scan_capture`` alone had left the top's ``egress<e>_ready``
paths into the egress flags 13 ps short in ``scan_shift`` at sign-off (run
s03). With ``scan_en`` free the clock gates also pass the clock, which a
held test enable would stop, so the registers behind them are timed too.

Repaired in a scan mode alone, where setup has the 10 ns period, the pass
had padded ``egress<e>_ready`` paths that the at-speed repair had left
short of the margin on purpose, and at-speed setup at the top fell from
-42.2 to -89.6 ps with seven buffers.

The misses left after routing are repaired on the routed database by the
flow's repair stage (see the floorplan document, Flow).

Shift simulation
----------------

``scripts/scan_shift_sim.py`` checks every chain of a level on its netlist.
It holds ``test_mode``, ``scan_en`` and ``rst_n`` high and ``trst_n`` low,
every other input low, and clocks ``clk`` at 10 ns. Each chain gets its own
random bits for as many cycles as the longest chain has flops, plus 256
more. The script then compares the last 256 bits of each ``scan_out`` with
what was applied at its ``scan_in``, delayed by the chain's length and
inverted by its parity. An unknown value counts as wrong. For a failing
chain it also reports the delay and inversion with which the pattern does
arrive.

The cells run on the kit's RVT models for every threshold flavour, with the
timing checks removed, and the clock gate and SRAMs on the project's models
in ``models/``. The top runs with the partition's netlist in all eight
places. ``SCAN_SIMULATOR`` names the simulator's command (``tools/``).

.. list-table::
   :header-rows: 1

   * - Command
     - Netlist
     - Chains
     - Result
     - Time
   * - ``make scan-sim-mcr_partition``
     - partition after the stitch
     - 4
     - all pass
     - 9 s
   * - ``make scan-sim-mcr_top``
     - top and partition after the stitch
     - 36
     - all pass
     - 219 s
   * - ``make scan-sim-case``
     - partition with one flop skipped in chain 1
     - 4
     - chain 1 fails, found 1 edge early, as required
     - 10 s

``SCAN_PARTITION_NETLIST`` and ``SCAN_TOP_NETLIST`` point the simulation at a
later netlist of a level. The chain definitions stay valid as long as no
later step reorders the chains. ``make scan-sim-final`` runs both levels on
their routed netlists, with the clock trees, the buffered ``scan_en``, the
hold buffers and the repair stage's changes. On r12 and r14 the partition's
four chains passed in 29 s and all 36 chains of the top in 488 s.

The failing case is made by ``tests/cases/scan_skipped_flop.tcl``, which
joins the scan input of the 501st flop of chain 1 to the output of the
499th in the placed partition. The simulation must then fail on that chain
alone.

The simulation has no delays, so it shows connectivity, order, inversion
and the clock gates' test enable, not shift timing. Shift timing and the
lockup latches' margins are checked by static timing in the ``scan_shift``
mode. Capture is not simulated.

Area
----

``SDFHx1`` is 1.35 um wide against 1.08 um for ``DFFHQNx1``, so each swap
adds 0.073 um2. The partition's 4,239 flops add 309 um2 and its eleven
latches 2.4 um2, about 2.4% of its 12,858 um2 core. The floorplan must count
the flops at their scan size to keep the partition's utilization at 53%.
