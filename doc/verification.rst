Riverton-MCR verification
=========================

The design is verified at the ports of ``mcr_top`` by one self-checking
testbench (``mcr_tb`` in ``tb/``) written from the interface specification,
and by a cell-level reference model (``model/mcr_model.py``) that states the
same rules in Python. The testbench drives every input at the falling edge of
``clk`` and reads every output there, as the next rising edge will sample it,
so no result depends on the simulator's ordering of events. ``tck`` runs at
20 ns from its own generator, out of phase with ``clk``.

Testbench
---------

Each ingress link is a sender that counts its credits from zero after a
fabric reset and starts a cell only while it holds one. Every beat carries its
cell number, link and beat index, and the rest of the beat is derived from
them, so a beat is recognized wherever it appears. The scoreboard gives each
cell the bitmap of its group at the edge that sampled beat 0. Where the
specification leaves the outcome open, the cell is allowed two outcomes:

- a group table write between the cycle before its address phase and the cycle
  after its data phase (old or new bitmap);
- a cell that arrives between a BIST start and the moment the start is seen
  as busy (forwarded or dropped).

At every egress transfer the scoreboard checks that the beat belongs to a cell
whose bitmap names the port, that beats come 0 to 3 with ``egress<e>_first``
on beat 0 only, that valid, first and data hold until the beat transfers, and
that no cell of the same link and bitmap has already passed it on that port.
At the end of a run the links stop, every port is made ready, and each cell
since the last fabric reset must have left whole on exactly the ports of one
allowed outcome. Every link must then hold 128 credits, and ``DROP_COUNT`` and
``PROTOCOL_ERRORS`` of each partition must equal the cells the scoreboard saw
dropped and the errors the senders made.

Checks made in every run:

.. list-table::
   :header-rows: 1

   * - Rule
     - Check
   * - Reset
     - from the third edge after ``rst_n`` falls until it rises, every
       credit, every ``egress<e>_valid`` and ``ahb_hreadyout`` are low
   * - Start-up
     - ``ahb_hreadyout`` low at edges 0 to 2 and high at edge 3, credits low
       at edges 0 to 279 and high at edges 280 to 407, no egress valid before
       edge 280
   * - Credits
     - a link never holds more than 128 credits
   * - Tables
     - a group table access ends within 24 cycles of its address phase once
       the clear after reset has ended
   * - AHB-Lite
     - ERROR is the two-cycle response

A run that still has work after 120,000 cycles fails on the watchdog. The last
line of a passing run is ``BENCH PASS``. A failing run prints every error with
its cycle, ``BENCH FAIL`` and an ``$error``.

Runs
----

The runs are chosen with ``+test=NAME``. The last column names the cases of
the design review table that each run covers. ``+seed=N`` changes the traffic
(seed 1 by default) and ``+verbose`` prints the protocol errors made and the
idle cycles of egress port 0 in the line-rate window. Figures are printed as
``FIGURE name value``.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic and checks
     - Covers
   * - ``linerate``
     - every link back to back to its own output, every port ready; beats per
       cycle over 4,000 cycles after 400 of warm-up, at least 7.92
       (``linerate_beats_per_cycle``)
     - throughput, R5
   * - ``workload``
     - every link back to back, every cell to four outputs; the activity for
       power, and ``workload_egress_utilization`` over 4,000 cycles
     - full-load power
   * - ``latency``
     - 32 isolated cells, unicast and multicast from every link; beat 0 valid
       at egress at most 16 edges after beat 0 at ingress, all outputs of a
       cell on one edge (``latency_cycles``, the worst)
     - latency
   * - ``mbist``
     - March C- started from the TAP, then twice over AHB-Lite; pass, fail
       flags and first failing address against ``+sram_fault``, all 48
       ``BIST_RESULT`` registers over AHB-Lite and, over the TAP, the first
       failing macro, every index one bit away from it and both ends; the TAP
       captures ``BIST_RESULT`` just after an AHB-Lite start while
       ``BIST_RESULT`` is read over AHB-Lite for 64 cycles; a group table is
       zero after a run; ``mbist_cycles`` from start to done, at most 3,000.
       It runs twice, with one failing macro and with all 48 failing.
     - BIST, R7
   * - ``reset``
     - a cell right after the first credit with no table written is dropped;
       a fabric reset in mid-traffic with junk on the links while it is held,
       a table write presented in the first cycle after it, the TAP keeping
       its instruction, tables zero; a TAP reset in mid-traffic followed at
       once by an IDCODE read; a fabric reset in mid-BIST; a TAP reset in
       mid-BIST, the run finishing; either reset after a finished run; a TAP
       request held through a fabric reset answered as refused; no run starts
       unasked; AHB-Lite transfers cut by a fabric reset in a wait state of
       their data phase (table writes 0 to 5 edges into it, a ``BIST_CTRL``
       start, a table read and a ``UNIT_STATUS`` read), each ending at edge 3
       with OKAY, a read returning 0, the table word and ``BIST_STATUS``
       unchanged by it, and the bus taking accesses at once
     - fabric and TAP reset, R6, R10, S4, S5, C3
   * - ``stall``
     - mixed bitmaps with every port ready at random in every cycle; a
       multicast cell to outputs 0 and 1 meeting output 1 stalled, 24 times
       at random offsets; one partition alternating cells to outputs 4 and 5
       with output 4 stalled at random; ``egress0_ready`` high on even edges
       and ``egress1_ready`` on odd ones for about 1,700 cycles, both ports
       oversubscribed by two unicast streams each, and twelve cells from link
       0 to both outputs, each leaving within 1,000 cycles
     - R1, R3, S2, C1
   * - ``hotspot``
     - two links to output 0 only, at least 0.99 beats per cycle there
       (``hotspot_beats_per_cycle``); bitmap 0x03 cells while unicast streams
       keep outputs 0 and 1 busy, from two links and from seven, each leaving
       within 2,000 cycles of arriving; from each link in turn, bitmap 0x07
       cells one at a time while two other links stream to outputs 0 and 1
       two cycles apart, each leaving within 1,000 cycles
       (``claim_wait_cycles``, the worst); from each link in turn, a bitmap
       0x42 cell against one stream to output 1 and five to output 6, each
       leaving within 100 cycles; a bitmap 0x26 cell held 140 to 180 cycles
       behind two cells of its own link for a stalled output 7 while outputs
       1 and 2 are kept busy, leaving within 40 cycles of the release;
       ``egress0_ready`` low while every partition holds a cell for output 0,
       outputs 1 to 7 moving at least 3.5 beats per cycle together and 100
       beats each in 2,000 cycles (``stalled_port_others_beats_per_cycle``)
     - R2, R5, S1, S3
   * - ``classlist``
     - output 0 stalled while a class gets one, two and three more cells
       behind its head, and a further cell 0 to 11 cycles after the output is
       released, so that one arrives in the cycle of a pick; then 200 cells
       from every link over all 256 bitmap values, in runs of one group, with
       every port ready 70% of cycles; each partition in turn blocked by two
       cells for a stalled port while a cell for its own output waits as a
       request and two to four cells of its class join behind it; 200 cells
       from link 0 over four bitmaps in each of three class lists, in random
       order, with cells for output 7 whose ready is high in 25% of cycles
     - R4
   * - ``table``
     - register reads and writes, word writes read back with their
       neighbours, byte, halfword and doubleword accesses answered with ERROR
       and changing nothing, table writes and refused sub-word writes in
       mid-traffic
     - AHB-Lite, group table access, R9
   * - ``bist_traffic``
     - starts under line-rate and light traffic, refused as held exactly when
       a cell that entered before the start was still held 64 cycles later,
       cells in drop mode never forwarded, links kept supplied with credits;
       a start refused with cells held at a stalled port, leaving the status
       and tables as they were; TAP and AHB-Lite starts close together, one
       taken and the other refused
     - R8, BIST start rules
   * - ``protocol``
     - valid low on beat 2, first on beat 2 and a beat outside a cell, three
       times each on three links; a cell without a credit after 128 cells
       filled every slot behind a stalled port
     - ingress protocol errors

The partition also has a bench of its own, ``mcr_partition_tb``
(``+test=claim``), which the partition's sign-off runs beside the top's bench.
It stands in for the spine at the partition's pins: it writes the group
table, sends cells within the credits, grants each request one cycle after it
is seen while grants are open, and takes every read-out beat, comparing each
cell with the one sent. It holds the claim pins, which the top's ports do not
show while a partition is blocked, to the rules of the specification
(Scheduler): a lone cell that waits in the request register for 100 cycles
claims nothing and keeps its request, for each of the 255 nonzero bitmaps in
turn, so that every class meets the rule; a cell of another class behind it
claims its own bitmap between 56 and 80 cycles after it arrives; the claim
lapses once its cell has left. With the aged flag of a class no longer masked
by its own waiting request in class 37 alone (``mcr_lists``, line 60, the
partition's draw), the run fails in the first cycle of the claim, with bitmap
0x2a.

The ``mbist`` runs take a fault as ``+sram_fault=PATH,ADDR,BIT``, which the
macro models read. It makes bit BIT read as 1 at address ADDR in every macro
that PATH names: each part of PATH must end one part of the macro's instance
path, in order, and the last part must end the last, so that the same
argument works on a flattened netlist. The testbench finds the macro numbers
by the same rule and expects exactly those macros to fail with first failing
address ADDR, because the first r0 read of March C- meets the fault there. A
descriptor RAM fails only for ADDR below 128 and a group table only for BIT
below 32. The runs use these faults:

.. list-table::
   :header-rows: 1

   * - Argument
     - Failing macros
   * - ``u_partition3.u_buffer.u_bank_b.u_ram_hi.u_macro,201,37``
     - 21 alone, address 201
   * - ``u_macro,90,3``
     - all 48, address 90

The first shows that each result register is read from its own macro, and
the second that every collar compares. Without the argument every macro must
pass.

Limits that the specification does not give
-------------------------------------------

The bench holds six figures to limits of its own. The hot-spot output is
held to 0.99 beats per cycle, the margin of the line-rate goal (7.92 of 8).
Outputs 1 to 7 are held to 3.5 beats per cycle while output 0 is stalled,
half of what seven links can supply. A cell whose bitmap waits behind unicast
traffic must leave within 2,000 cycles, and one that waits alone behind two
line-rate streams within 1,000. The claim after 64 cycles brings the second
case to about 90 cycles.

Two limits hold the claim to its timing. With every port ready, a claim
withholds all of its outputs, so the claimed cell waits only for the passes
already queued there, at most three of four beats, and for the 14-edge
pipeline. The bitmap 0x42 cell that meets five streams on output 6 is
therefore held to 100 cycles from its arrival, and leaves after 86. A cell
that has waited longer than 64 cycles in a blocked partition claims in the
first cycle after the partition is unblocked, and is held to 40 cycles from
the release (18 measured).

The runs cut AHB-Lite transfers only while ``ahb_hreadyout`` is low. A
transfer whose last data cycle, with ``ahb_hreadyout`` already high, meets
``rst_n`` falling ends at the next edge as usual, which the two-edge rule of
the interface specification (Fabric reset) allows.

Mutants
-------

Each level draws its own mutants. The top's draw takes them from every module
of the unit, and the partition's from ``mcr_partition`` alone, through the
same testbench. A mutant of the partition is present in all eight copies.

The top's draw catches 26 of 30 mutants (86.7%, at least 85%) and 18 of 20 in
control logic (90%, at least 70%). The survivors change nothing that the
interface specification states:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run fails
   * - the slave's ready held low for one more cycle after a register access
       (``mcr_ahb_slave``)
     - it adds one wait state, and the wait states of a register access are
       not specified
   * - bit 31 of a protocol error counter stuck at 0 (``mcr_config``)
     - a run would need 2\ :sup:`31` errors
   * - bit 4 of a bitmap ignored by the class hash of partition 0
       (``mcr_header``)
     - the eight one-hot bitmaps still get eight classes, and which other
       bitmaps share a list is free
   * - a class tail slot bit inverted after a pick that refills the
       successor at its grant (``mcr_lists``)
     - it needs a class at least three cells deep whose grant comes after
       the successor read returns, with no cell joining in that cycle, which
       the runs reach only a few times in each partition and not for this
       class
   * - the age count of a class running 1.3 and 2 times too fast
       (``mcr_lists``, control)
     - a head then claims before 64 cycles, and an earlier claim is not seen
       as a failure at the ports, because a cell may also leave as soon as
       its outputs are free

The partition's draw catches 26 of 30 (86.7%, at least 85%) and 16 of 20 in
control logic (80%, at least 70%) in its whole run s07, with the partition's
own bench run beside the top's. The top's bench alone catches 25 of 30, and
sign-off notes that a release counts the design's own bench alone, so a
release run of the partition would miss the first bar by one mutant. The
four survivors change no output of the partition under any input, and
neither do the four survivors in control logic. The fifth row of the table
below, caught only by the partition's own bench, changes the claim pins
alone, which the arbiter does not pass on to the top's ports while the
partition is blocked. All lines are in ``mcr_lists`` and ``mcr_ingress``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run fails
   * - bit 3 of ``fetch_slot`` from classes 0 to 20 stuck at 0 where class 21
       is added (line 104)
     - the winner is one-hot, so the bits of the classes before 21 are zero
       whenever class 21 wins
   * - bit 5 of the tail slot stuck at 0 when class 33 is granted with one
       cell (line 307)
     - the tail of a class with one cell is read neither by a descriptor
       write, which needs two cells, nor by a successor read, which needs
       three, and the next cell to join writes it again
   * - ``~next_valid_q`` stuck at 0 in the ingress discard (line 77)
     - the term is never high with a cell accepted: a freed slot enters the
       free map, and the next slot is chosen from it, before its credit
       reaches the link
   * - ``enqueue_behind`` stuck at 0 (line 131)
     - ``enqueue_behind_pick`` matches the same enqueue one cycle later and
       stores the same slot, and the read at the grant that uses it needs a
       second cell behind, which arrives at least four cycles later
   * - a head of class 37 claims while its own request waits (line 60)
     - caught by the partition's own bench (``claim``); through the top's
       ports the claim names the outputs that the waiting request already
       reserves, so only in the cycle of the grant or of a withdrawal are
       they withheld from other partitions for one more cycle, and another
       aged class of the partition claims a cycle or two later
   * - a withdrawal no longer cancels the successor read in its second
       stage (line 221, control)
     - the read returns the descriptor of a cell that is still queued, which
       no write changes, so it fills nothing or fills the same successor
   * - the head of class 36 loaded at a grant that leaves the class empty
       (line 307, control)
     - the head of an empty class is not read, and the next arrival writes it
   * - the late read of classes 0 to 32 forced low where class 33 is added
       (line 151, control)
     - ``picked`` is one-hot, as the winner above
   * - the head slots loaded during reset (line 295, control)
     - every class is empty after the reset, and the first arrival writes its
       head

The runs that catch the rest reach the class lists in three ways: a
partition blocked by its own pass to a stalled port, so that a request waits
while cells join its class; bitmaps that share a class list, so that a
successor taken at a grant has another bitmap than the cell before it; and
claims whose outputs are withheld only by the claim.

Reference model
---------------

The model takes group table words and cells, or the beats of each link, and
gives the cells that each port must carry together with the drop and protocol
error counts. Its checker rejects a cell on the wrong port, a cell carried
twice, a missing cell and a cell that passes an earlier cell of its class. The
tests run with ``python3 -m pytest model``. From the command line it takes a
case file and prints the streams, for example::

   python3 model/mcr_model.py tests/cases/model_order.json

which reports the out-of-order stream in that case and exits with 1.
