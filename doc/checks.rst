Riverton-MCR project checks
===========================

The sign-off command judges each level on its own. Five scripts of the
project cover what it leaves out: timing across the partition boundary, the
SLVT share, a four-state simulation through reset, the BIST run on the final
netlists and the final outline. Each reads the files that the flow writes for
both levels and fails, with a one-line reason, when an input is missing or a
step ends without its result. The scan shift simulation is described in Scan.

The make targets are in ``scripts/checks.mk``. They read the final results of
``build/LEVEL/results/asap7/LEVEL/base`` under ``CHECK_BUILD`` (``build`` by
default) and keep their work in ``build/checks``. ``CHECK_TOP_NETLIST`` and
``CHECK_PARTITION_NETLIST`` point a check at another netlist of a level. The
timer and the simulator are named in ``tools/`` (``STATIC_TIMER`` and
``SCAN_SIMULATOR``).

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Inputs
   * - ``make check-flat-timing``
     - ``scripts/flat_timing.tcl``
     - ``6_final.v`` and ``6_final.spef`` of both levels, ``constraints/mcr_top.sdc``
   * - ``make check-slvt``
     - ``scripts/slvt_share.py``
     - ``6_final.v`` of both levels
   * - ``make check-xprop``
     - ``scripts/xprop_sim.py``
     - ``6_final.v`` of both levels, the RTL
   * - ``make check-bist-netlist``
     - ``scripts/bist_netlist_sim.py``
     - ``6_final.v`` of both levels, ``tb/``
   * - ``make check-outline``
     - ``scripts/outline_check.py``
     - ``6_final.def`` and ``floorplan.mk`` of both levels
   * - ``make check-own``
     - all five
     -
   * - ``make check-cases``
     - each check on its failing case
     -

Flat timing
-----------

The top's netlist is linked with the partition's netlist in all eight
places. The top's SPEF is read for the top, and the partition's SPEF at each
instance (``read_spef -path u_partition<p>``). ASAP7 has one set of
extraction rules, so one routed SPEF of a level serves both corners. Every
session reads one corner and one mode, which reaches
``constraints/mcr_top.sdc`` as ``SIGNOFF_MODE`` as in sign-off. The four
modes at SS and FF make eight sessions.

The cells are timed with the platform's NLDM views of the three threshold
flavours at SS or FF, and the macros with their typical views. The derates
are those of the top's constraints (5% early and late on cells and nets), and
the macros keep the 10% that the partition's constraints give them, so every
slack through a macro is an estimate. Clocks are propagated through both
trees.

The port budgets count from the clk register that the top's own timing
takes, the one nearest the mean clock arrival at the top's registers. Read
flat, ``at_mean_arrival`` would take the partitions' registers into that
mean as well, and choose a partition flop, which is later by the partition's
own tree. A session of the routed top with the partitions as their timing
views of the same corner (``scripts/port_reference.tcl``) therefore names the
register for each mode and corner, and the flat session hands it to the
constraints in ``mcr_port_reference``. The budgets then count from that
register's clock pin, with the credit of the tree that it shares with each
port's register. Sign-off judges the port budgets against the mean arrival
by its own rule, and reads some port paths differently. On r28 the egress
data outputs read -19.1 ps at SS here, as does the top alone with the same
register and parasitics, where sign-off read +52.6 ps (``egress2_data[52]``,
lane s18t-tim).

Each session writes setup and hold WNS and TNS for all path groups, and the
five worst setup and hold paths through a pin of any partition. The check
fails on a negative slack and on any loaded net without parasitics. Drivers
whose net has no load are left out of that count, because they need none. A
session that ends without its result line fails as well.

The check does not judge slew, capacitance, fanout or clock skew, which
sign-off checks at each level.

SLVT share
----------

The specification allows at most 28% SLVT cells (``*_ASAP7_75t_SL``) at
each level. The cells counted are those of the level's own module in its
final netlist, with every standard cell counted once. Fill, tap and decap
cells are left out, as in the specification's cell counts, and so are the
macros and, at the top, the partition instances. The final netlists hold no
fill or decap cells. The placed ones hold taps, which the script reports as
left out.

Four-state simulation
---------------------

The simulator starts the level with every register and memory unknown.
``rst_n`` and ``trst_n`` are low from the start for 100 ``clk`` edges and
then high for 500 more, which covers the initial credits (interface, Ingress
links). Every other input is held at 0, except ``tms``, ``ahb_hready`` and
``ahb_hsize`` (1, 1 and 2). The testbench is written by the script.

.. list-table::
   :header-rows: 1

   * - Level
     - Control signals checked
   * - ``mcr_top``
     - ``ingress<i>_credit``, ``egress<e>_valid``, ``egress<e>_first``, ``ahb_hreadyout``, ``ahb_hresp``, ``tdo_en``, and ``request_valid``, ``readout_valid`` and ``grant`` at the pins of each partition
   * - ``mcr_partition``
     - ``ingress_credit``, ``request_valid``, ``claim_valid``, ``readout_valid``, ``readout_first``, ``config_done``, ``bist_empty``, ``bist_fail``

Each signal is sampled at the falling edge of ``clk`` in every cycle from the
8th edge of the reset on, which leaves the reset synchronizer, the register
stage in the top and the partition's input register time to act. ``tdo_en``
is checked from the 4th rising edge of ``tck`` after ``trst_n`` falls. A 0 or
1 passes and X or Z fails. 592 edges are checked at each signal.

The netlists run on the kit's RVT cell models for every flavour, with the
timing checks removed, and the clock gate and SRAMs on the models in
``models/``, as in the scan shift simulation. ``XPROP_LEVELS`` selects the
runs: ``top`` (the top's netlist with the partition's netlist), ``partition``
(the partition's netlist alone) and ``rtl`` (the top's RTL). The simulation
has no delays, so it shows the reset's reach, not its timing.

BIST on the final netlist
-------------------------

The testbench's ``mbist`` run (Riverton-MCR verification) runs on the top's
netlist with the partition's netlist in all eight places, on the same cell
and macro models. It starts March C- on all 48 macros from the TAP and over
AHB-Lite and checks every result register. The check runs it twice: clean,
and with a bit stuck at 1 at address 201 of bank B's upper macro in
``u_partition3`` (``+sram_fault``), where the testbench requires exactly that
macro's fail flag and first failing address. Each run must end with
``BENCH PASS``.

Outline and utilization
-----------------------

The die is read from the final DEF and the core from the level's
``floorplan.mk``, whose die must match the DEF's. The utilization counts
standard cells and macros over the core, taps included and fill and decap
left out, as in the floorplan check of the placed level.

.. list-table::
   :header-rows: 1

   * - Level
     - Target
     - Checked as
   * - ``mcr_partition``
     - square, 53% utilization
     - sides equal within 0.005 um, utilization 51% to 55%
   * - ``mcr_top``
     - 2:1 rectangle, channels at most 10 um
     - width over height within 1% of 2, eight partitions, every gap between neighbours in a row above 0 and at most 10 um

Failing cases
-------------

``make check-cases`` runs each check on one bad input and requires the
check to refuse it with the named reason.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Required reason
   * - flat timing
     - ``tests/cases/flat_timing_tight.sdc``, the top's constraints with a 20 ps bound through ``u_partition0/request_valid`` (func, SS)
     - a negative slack, and a setup WNS below -500 ps, which only the bound gives
   * - SLVT share
     - ``tests/cases/slvt_heavy.v``, three SLVT cells among five and eight taps
     - 60.0% SLVT cells
   * - four-state simulation
     - the partition's final netlist with the ``D`` pin of the ``request_valid`` flop joined to its own ``QN`` by ``tests/cases/rewire_pin.py``, so that no reset sets it
     - ``request_valid`` unknown at edge 8
   * - BIST on the netlist
     - the partition's final netlist with the fail flag of bank B's upper macro fed from ``scan_en`` (never set), and the stuck bit of the clean run's fault
     - a testbench error on ``BIST_FAIL_LO``
   * - outline
     - ``tests/cases/top_wrong_aspect.def``, a top of 602.64 x 320.76 um
     - aspect 1.8788

Each case has been seen refused with its reason: the SLVT and outline cases
in under a second, the four-state case in 5 s, the flat timing case in 11 s
on the earlier routed pair (setup WNS -1,106.6 ps) and the BIST case in 533 s
on the placed top, where ``BIST_FAIL_LO`` read 0 where bit 21 was expected.

A flat timing session with a missing SPEF is refused on its unannotated nets
in the same way, which the top's placed netlist shows (33,270 loaded nets
without parasitics).

Results
-------

All five checks ran on the final netlists of r12 (partition) and r14 (top)
with ``make check-own`` and passed, after two fixes to the checks
themselves: the RTL run of the four-state check had no model for the kit
cells that the reset synchronizer now instantiates, and the top's outline
check looked for the partition's LEF where the flow no longer writes it.
Both were run again alone.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - flat timing
     - setup +7.6 ps (SS) and +181.4 ps (FF) in func and mbist, hold +16.1 ps (SS) and +2.8 ps (FF) in every mode, all nets annotated
     - 126 s
   * - SLVT share
     - partition 0.4% (90 of 22,541), top 9.7% (4,763 of 49,343)
     - 1 s
   * - four-state
     - no unknown in 30,140 checks (top with the partition), 4,736 (partition) and 30,140 (top RTL)
     - 54 s, 6 s, 1 s
   * - BIST, clean
     - ``BENCH PASS``, 2,662 cycles from start to done
     - 1,009 s
   * - BIST, stuck bit
     - ``BENCH PASS``, the named macro failing at address 201 from the TAP and over AHB-Lite
     - 974 s
   * - outline
     - partition 116.64 um square at 53.0%, top 595.08 x 297.54 um, aspect 2.0000, widest channel 9.936 um
     - 10 s

The scan shift simulation passed on the same final netlists (``make
scan-sim-final``, Scan).
