Riverton-MCR verification
=========================

The design is verified by two self-checking testbenches written from the
interface specification, and by a cell-level reference model
(``model/mcr_model.py``) that states the same rules in Python. ``mcr_tb``
(``tb/``) tests ``mcr_top`` at its ports. ``mcr_partition_tb``
(``tb/partition/``) tests the hardened partition ``mcr_partition`` at its
own pins, and is the testbench of the partition's sign-off, whose coverage
and mutants it alone decides. Both testbenches drive every input at the
falling edge of ``clk`` and read every output there, as the next rising edge
will sample it, so no result depends on the simulator's ordering of events.

Top-level testbench
-------------------

``tck`` runs at 20 ns from its own generator, out of phase with ``clk``.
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
~~~~

The runs are chosen with ``+test=NAME``, and ``+test=A,B`` runs B after A
from a TAP reset and a fabric reset, with the links idle, every port ready
and the seed applied again. The last column names the cases of the design review table
that each run covers. ``+seed=N`` changes the traffic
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
       failing macro, every index one bit away from it and both ends; the
       first ``BIST_RESULT`` capture after a Test-Logic-Reset entered with
       ``tms`` shows the index named before it, and the first after
       ``trst_n`` shows index 0; the TAP
       captures ``BIST_RESULT`` just after an AHB-Lite start while
       ``BIST_RESULT`` is read over AHB-Lite for 64 cycles; a group table is
       zero after a run; ``mbist_cycles`` from start to done, at most 3,000.
       It runs twice, with one failing macro and with all 48 failing.
     - BIST, R7
   * - ``reset``
     - a cell right after the first credit with no table written is dropped;
       a fabric reset in mid-traffic with junk on the links while it is held,
       a table write presented in the first cycle after it and taken at edge
       3, the TAP keeping
       its instruction, tables zero; a TAP reset in mid-traffic followed at
       once by an IDCODE read; a fabric reset in mid-BIST; a TAP reset in
       mid-BIST, the run finishing; either reset after a finished run; a TAP
       request held through a fabric reset answered as refused; no run starts
       unasked; AHB-Lite transfers cut by a fabric reset in a wait state of
       their data phase (table writes 0 to 5 edges into it, a ``BIST_CTRL``
       start, a table read and a ``UNIT_STATUS`` read), each ending at edge 3
       with OKAY, a read returning 0, the table word and ``BIST_STATUS``
       unchanged by it, and the bus taking accesses at once; a
       ``UNIT_STATUS`` read and a table write whose address phase is sampled
       at the first edge of a fabric reset, each ending at edge 3 with OKAY,
       the read returning 0 and the table word as the clear leaves it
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
       leaving within 100 cycles and valid at egress no earlier than edge 79
       after its beat 0; a bitmap 0x26 cell held 140 to 180 cycles
       behind two cells of its own link for a stalled output 7 while outputs
       1 and 2 are kept busy, leaving within 40 cycles of the release;
       ``egress0_ready`` low while every partition holds a cell for output 0,
       outputs 1 to 7 moving at least 3.5 beats per cycle together and 100
       beats each in 2,000 cycles (``stalled_port_others_beats_per_cycle``)
     - R2, R5, S1, S3
   * - ``aged_classes``, after ``hotspot``
     - in twenty rounds, every link sends three cells to output 6 at edges 0,
       4 and 8 of its own count while ``egress6_ready`` is held low behind a
       cell of link 0, and the port is released at edge 80. The bitmaps are
       chosen by the class hash (Riverton-MCR specification, Header), and
       over the rounds each of the 40 classes is one of the two younger cells
       in every partition. The first cell claims at edge 70 and its claim
       stands until its grant, so it must be valid at egress ahead of the two
       younger cells of its link
     - R2, S1
   * - ``stall_multicast``, after ``stall``
     - ``egress7_ready`` low from the first edge; link 0 sends 20 cells (then,
       in a second case, one cell) for port 7, link 3 a cell for ports 7 and 1
       50 edges later, and link 6 50 cells for port 1 100 edges after that;
       link 6's 50 cells must all leave within 240 edges of its first beat
     - Reservation and progress
   * - ``class_order``, after ``classlist``
     - for each bit of the bitmap, two bitmaps with no port in common that
       share a class list by the specification's hash, the second with that
       bit and the first without it; the first's ports stalled and taken by
       one cell, then on every other link a cell of each, and no cell of the
       second may leave within 40 edges, while the first waits at the head
       of the list; the ports are then released and every cell leaves. Done
       twice, with the ports taken from link 0 and from link 4
     - Ordering
   * - ``class_join``, after ``class_order``
     - the last join of ``classlist`` (a cell behind a stalled port with a
       cell of another bitmap of its list behind it, whose extra port stays
       stalled) in the class of each one-hot bitmap, on every link, with the
       third cell joining 0 to 3 edges after the release; every cell leaves
       exactly once
     - Ordering
   * - ``stall_onset``, after ``stall_multicast``
     - link 1 sends back to back to ports 4 and 7, link 0 to port 4 and link
       7 to port 7, every port ready, and ``egress4_ready`` falls 300 to 303,
       305, 306, 320 or 340 edges after the links start and stays low for
       1,200 edges. Links 1 and 0 stop 40 edges after the fall. From then on
       port 7 must move at least 0.99 beats per cycle over 1,000 edges
       (``stall_onset_beats_per_cycle``, the worst), and every cell leaves
       once port 4 is ready again. The falls must land both between cells
       and inside a multicast cell. The same with links 3, 4 and 6 and ports
       2 and 5
     - Reservation and progress
   * - ``aged_multicast``, before ``protocol`` with ``+seed=21``
     - every link back to back, 70% of cells to every port and the rest to the
       link's own port, port e ready at random in 30 + 10e percent of edges
       for 25,000 edges; then every port ready, with some egress beat in every
       100 edges while a cell is held, and every cell leaving
     - Reservation and progress
   * - ``classlist``
     - output 0 stalled while a class gets one, two and three more cells
       behind its head, and a further cell 0 to 11 cycles after the output is
       released, so that one arrives in the cycle of a pick; then 200 cells
       from every link over all 256 bitmap values, in runs of one group, with
       every port ready 70% of cycles; each partition in turn blocked by two
       cells for a stalled port while a cell for its own output waits as a
       request and two to four cells of its class join behind it; 200 cells
       from link 0 over four bitmaps in each of three class lists, in random
       order, with cells for output 7 whose ready is high in 25% of cycles;
       in each partition a bitmap 0x04 cell granted ahead of a bitmap 0x88
       cell of the same class list whose output 7 is stalled, with a third
       cell joining 0 to 11 cycles after output 2 is released
     - R4
   * - ``table``
     - register reads and writes, word writes read back with their
       neighbours, byte, halfword and doubleword accesses answered with ERROR
       and changing nothing, table writes and refused sub-word writes in
       mid-traffic
     - AHB-Lite, group table access, R9
   * - ``table_restart``, after ``table``
     - each link in turn drives valid and first high at every edge for 500
       edges while ``GROUP_TABLE`` reads of its partition take 8 or 9 edges
       and ``UNIT_STATUS`` reads 2; a cell cut short and then a full cell at
       12 offsets to a table read, the full cell leaving with its bitmap at
       most one cycle late; a whole cell at 12 offsets to a table read of
       each partition, exactly one read taking 9 edges and no cell late
     - group table access, ingress protocol errors
   * - ``bist_traffic``
     - starts under line-rate and light traffic, refused as held exactly when
       a cell that entered before the start was still held 64 cycles later,
       cells in drop mode never forwarded, links kept supplied with credits;
       a start refused with cells held at a stalled port, leaving the status
       and tables as they were; TAP and AHB-Lite starts close together, one
       taken and the other refused
     - R8, BIST start rules
   * - ``bist_status_reset``, after ``bist_status_end``
     - ``BIST_STATUS`` captured from the TAP every 14 ``tck`` cycles while
       ``rst_n`` falls for 100 ``tck`` periods, 300 edges into a run started
       over AHB-Lite and again after a passing run; every capture from eight
       ``tck`` cycles after the fall reads 0x00 up to a start presented in
       the first cycle after the reset, every capture from eight ``tck``
       cycles after that start's edge s reads busy, and the run passes
     - fabric reset, BIST status bits
   * - ``bist_result_reset``, after ``mbist`` with one failing macro
     - after a run with the failing macro of ``+sram_fault``, that macro's
       ``BIST_RESULT`` captured back to back from the TAP while ``rst_n``
       falls, at six phases that put a capture on each of the first three
       ``tck`` edges after the fall; every capture before the fall shows done
       with the whole result, and every capture after it shows done and bits
       14:6 low
     - fabric reset, R7
   * - ``protocol``
     - valid low on beat 2, first on beat 2 and a beat outside a cell, three
       times each on three links; a cell without a credit after 128 cells
       filled every slot behind a stalled port
     - ingress protocol errors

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

Partition testbench
-------------------

``mcr_partition_tb`` places one ``mcr_partition`` as ``dut`` and stands in
for the top around it. It uses the beat format of the top-level testbench
(``tb/mcr_bench_pkg.sv``), so every beat names its cell. Edges are counted
from the first edge at which the partition samples ``rst_n`` high, which is
edge 2 of the interface specification's count, because the top's reset
synchronizer releases the partitions two edges after ``rst_n`` rises.

Spine
~~~~~

The testbench computes a spine of its own edge by edge. Its output arbiter
follows the specification (Output arbiter): it keeps the rotating pointer on
the first waiting partition until it is granted, reserves the outputs of the
first partition with a waiting request or a live claim, grants an eligible
request unless an eligible partition ahead wants an overlapping output, and
sends a registered one-cycle ``grant`` and a registered ``free_mask``. The
free mask leaves out full queues, outputs withheld by the reservation,
outputs wanted by waiting requests ahead, and outputs that another waiting
request may fill. An output's count of queued passes takes in every queued
pass that names it. The crossbar that it models is not the top's crossbar of
the specification (Crossbar). It keeps a pass queue per partition and an
owner queue per output, each three passes deep. A grant appends to both, a
beat moves only when its pass heads the owner queue of every output that it
names and each of those ports takes it, and the last beat of a pass pops
both. It counts no credits and parks no pass, so a pass waits at all its
outputs while one of their ports is not ready. The partition's beats land
in a head register with a skid entry behind it, and ``readout_ready`` is the
inverse of the skid entry's valid flag. Each egress port is ready at random
in a share of cycles set by the run, and the arbiter sees the port flags two
edges late, as at the top. The partition's boundary rules (interface
specification, Partition boundary) are what the partition must meet,
whichever spine drives it.

The other seven partitions are modelled at their pins. Each receives cells
at a rate set by the run, holds up to 16 class heads, picks the first head
that its free mask covers, withdraws as the DUT does, and claims the first
head that has waited 64 cycles. A partition is blocked by three queued
passes or by a queued pass for a port that is not ready, and a claim is
voided only by a stuck output (Egress ports, Reservation and progress).

The BIST collar pins are driven as the BIST sequencer drives them: drop
mode, the drain wait of 64 cycles and the check of ``bist_empty``,
``bist_clear`` with ``bist_mode``, March C- one operation a cycle over 256
addresses, a flush of 32 cycles, and the fall of ``bist_mode`` and
``bist_drop``. Macro faults are planted with the macro models'
``+sram_fault`` argument, with paths inside the partition.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Rule
     - Check
   * - Reset
     - ``ingress_credit`` low from the first edge after ``rst_n`` is
       sampled low; ``request_valid``, ``claim_valid``, ``readout_valid``,
       ``config_done``, ``bist_empty`` and every collar result low from the
       second
   * - Start-up
     - ``ingress_credit`` low at edges 0 to 277 and high at edges 278 to
       405; no request, claim or read-out before a cell can enter
   * - Credits
     - the link never holds more than 128 credits
   * - Request
     - a new request names the bitmap of a waiting cell, at least 6 edges
       after its beat 0, inside the free mask of the cycle of its pick; a
       waiting request keeps its mask, falls at the edge after its grant or
       after a cycle whose free mask does not cover it, and stays otherwise
   * - Grant and order
     - each grant takes the oldest waiting cell of the requested bitmap;
       cells are read out whole in grant order, every beat as sent, with
       ``readout_first`` on beat 0 only; valid, first and data hold while
       ``readout_ready`` is low
   * - Claim
     - a claim names the bitmap of the oldest waiting cell of that bitmap,
       no earlier than 66 edges after that cell could have become head; its
       mask holds while it stands; it falls only at the edge of its class's
       pick or the edge after; it never stands for the cell in the request
       register after the edge of the pick
   * - Configuration
     - ``config_done`` ends each access, within 4 edges of ``config_valid``
       once the table clear has ended and never before edge 257; table
       words read back as written; the counters equal the drops and
       protocol errors made
   * - Drain
     - where a run watches it, ``bist_empty`` low while a cell is held and
       high once none has been for 12 edges
   * - End of run
     - every kept cell read out, 128 credits back, ``bist_empty`` high,
       both counters as expected

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic and checks
   * - ``workload``
     - the link back to back, every cell to four outputs, and the other
       seven partitions the same; every port ready; the activity for power,
       and over 4,000 cycles after 400 of warm-up
       ``workload_readout_beats_per_cycle`` and
       ``workload_egress_utilization``, the window bounded by
       ``workload_start_ns`` and ``workload_end_ns``
   * - ``linerate``
     - the link back to back to output 0 and each other partition to its
       own output; at least 0.99 read-out beats per cycle over 4,000 cycles
       (``linerate_beats_per_cycle``)
   * - ``latency``
     - 32 isolated cells of eight bitmaps; the request at edge 6 after beat
       0 and the first read-out beat at the fourth edge after the grant,
       as the pipeline table of the specification gives them
       (``latency_readout_cycles``, beat 0 in to beat 0 out)
   * - ``mbist``
     - a start refused with cells held at a stalled output, cells arriving
       meanwhile dropped; a run with the link sending into drop mode
       throughout; every fail flag and first failing address against
       ``+sram_fault``; the table zero after a run; the results kept until
       the next clear; a second run after the table is written again, then
       a clear alone (``mbist_partition_cycles``). It runs twice, with
       bank B's upper macro failing at address 201 and with all six failing
       at address 90.
   * - ``reset``
     - a cell before any table write dropped; six resets in mid-traffic
       with junk on the link, each followed by a configuration access
       sampled at the first edge after the partition leaves reset (a table
       write, a counter read, a table read), the table access held until
       the clear has ended; the table zero after a reset; a reset while the
       collars own the macros clearing their results
   * - ``stall``
     - mixed bitmaps with ports ready at random, free mask bits dropped at
       random, the other partitions loaded and grants delayed; four cells
       at a time whose passes to a stalled port block the partition while
       other classes wait
   * - ``classlist``
     - 1,000 cells over all 256 bitmaps in runs of one group, grants in
       60% of eligible cycles; 800 cells over bitmaps that share five
       class lists, with output 7 ready in 25% of cycles; a request that
       waits while one to four cells of its class join behind it, its
       grant 0 to 11 cycles after the last
   * - ``table``
     - table words written and read back with their neighbours; writes to
       the counters ignored; a write that meets a cell's lookup changes
       only the cells whose beat 0 comes after it; writes and reads in
       mid-traffic
   * - ``protocol``
     - valid low on beat 2, first on beat 2 and a beat outside a cell, four
       times each; a cell without a credit after 128 cells filled every
       slot behind a stalled output; drop mode in mid-traffic, with
       ``bist_empty`` watched
   * - ``claim``
     - for each of the 255 nonzero bitmaps: a lone cell kept from its pick
       by a free mask of zero claims at edge 70 after its beat 0 and not
       at edge 69, and every 32nd holds its claim for 150 more cycles; a
       cell that waits in the request register for 86 cycles claims
       nothing, claims one edge after its request is first sampled low
       when a free mask of zero withdraws it 149 edges after it became
       head, and the cell behind it, which becomes head at the grant,
       claims at edge 66 after that grant and not at edge 65; eight times,
       a one-hot cell that ages while another holds the claim for about 150
       cycles claims two edges after that one's grant

The aged claim is tested on both sides of its edge. With the head's count
reaching the claim at 63, 48 or 33 cycles instead of 64 (a local copy of
``mcr_lists`` with the threshold changed), the ``claim`` run fails at the
first bitmap, with a claim 65, 50 or 35 edges after the cell became head.
The count must also hold once it has reached 64. A head that has waited
more than 128 cycles, in the request register or behind another claim,
claims as soon as the request or the other claim falls. With a count that
wraps at 128 instead, neither head claims at its edge and the run fails at
the first bitmap.

Full load
~~~~~~~~~

The ``workload`` run is the full load of the specification (Power) as one
partition sees it. The link sends back to back within its credits, every
cell to four outputs, and the other seven partitions receive the same
traffic at their pins, so the arbiter and the crossbar give the DUT the
grants, free masks and read-out ready of a fully loaded unit. In run
pbench-4 the egress ports are busy in 66% of cycles, against 59% in the
top-level testbench's ``workload`` run, and the DUT is granted 143 cells in
the window against 167 for each other partition on average. Its buffer
stays full, as in the unit. The run prints the start and end of its window
as ``workload_start_ns`` and ``workload_end_ns``, and the partition's
sign-off takes its power from the activity between them, without the
warm-up and the drain. Run pbench-gp gives 37.38 mW over that window, of
which 31.82 mW is the macros' figure from their typical-only Liberty views,
so the total is an estimate. The top-level testbench's workload run gave
37.29 mW over its whole run (s07). Every run of the partition testbench
also passes in pbench-gp on the synthesized and the final netlist, from
three random starts and from all ones.

Limits that the specification does not give
-------------------------------------------

The top-level testbench holds six figures to limits of its own. The
hot-spot output is held to 0.99 beats per cycle, the margin of the line-rate
goal (7.92 of 8), and the partition testbench holds its read-out at line
rate to the same 0.99 beats per cycle.
Outputs 1 to 7 are held to 3.5 beats per cycle while output 0 is stalled,
half of what seven links can supply. A cell whose bitmap waits behind unicast
traffic must leave within 2,000 cycles, and one that waits alone behind two
line-rate streams within 1,000. The claim after 64 cycles brings the second
case to about 90 cycles.

Two limits hold the claim to its timing. With every port ready, a claim
withholds all of its outputs, so the claimed cell waits only for the passes
already queued there, at most three of four beats, and for the 14-edge
pipeline. The bitmap 0x42 cell that meets five streams on output 6 is
therefore held to 100 cycles from its arrival, and leaves after 85. Output
6 is free to it only once its claim withholds it, so it is also held to be
valid at egress no earlier than edge 79 after its beat 0: the claim is first
sampled at edge 70 (Riverton-MCR specification, Scheduler), and a pick
reaches the egress pins nine edges later (Pipeline and latency). It is valid
at edge 82. A cell
that has waited longer than 64 cycles in a blocked partition claims in the
first cycle after the partition is unblocked, and is held to 40 cycles from
the release (18 measured).

Mutants
-------

Each level draws its own mutants. The top's draw takes them from every module
of the unit, through the top-level testbench, in which a mutant of the
partition is present in all eight copies. The partition's draw takes them from
``mcr_partition`` alone, through the partition testbench.

The top's draw in the whole run s09 catches 26 of 30 mutants (86.7%, at least
85%) and 18 of 20 in control logic (90%, at least 70%). The numbers are
those of the draw. The survivors change nothing that the interface
specification states:

.. list-table::
   :header-rows: 1

   * - No.
     - Mutant
     - Why no run fails
   * - 3
     - the slave's ready held low for one more cycle after a register access
       (``mcr_ahb_slave``)
     - it adds one wait state, and the wait states of a register access are
       not specified
   * - 9
     - bit 31 of a protocol error counter stuck at 0 (``mcr_config``)
     - a run would need 2\ :sup:`31` errors
   * - 10
     - bit 4 of a bitmap ignored by the class hash of partition 0
       (``mcr_header``)
     - the specification now gives the class hash, and the ``class_order``
       test catches this mutant (11 of the draw of f6da345, below)
   * - 27
     - a class tail slot bit inverted after a pick that refills the
       successor at its grant (``mcr_lists``)
     - it needs a class at least three cells deep whose grant comes after
       the successor read returns, with no cell joining in that cycle, which
       the runs reach only a few times in each partition and not for this
       class

Control mutants 97 and 100 of s09 also survived. They make the age count of
a class reach 64 after 48 or 33 cycles, as 99 and 102 below do, and the
``hotspot`` run now fails on both counts.

The draw of the repaired RTL in run s19t catches 28 of 30 mutants and 16 of
20 in control logic, two of each by a hang. Its survivors are 9 and 10,
explained above, and four in control logic, which the runs below now catch.
Each was applied by hand to a copy of the RTL in all eight partitions, and
then in the one partition that the draw names. The run fails with the message
shown, and passes on the RTL.

.. list-table::
   :header-rows: 1

   * - No.
     - Mutant
     - Run that fails, and its first message
   * - 95
     - the header's flag of a table access that has waited inverted
       (``mcr_header``, line 90), so that an access never gives way to a
       lookup
     - ``table,table_restart``: "0 of 12 table reads of partition 0 gave way
       to a lookup, expected exactly one", and the cell that met the read
       leaves a cycle late
   * - 99, 102
     - the age count of a class reaching 64 after 48 or 33 cycles
       (``mcr_lists``, line 345)
     - ``hotspot,aged_classes``: "cell 70 of link 3 class 5 (bitmap 4d) left
       ahead of cell 54 of class 6, which entered 8 edges earlier and claimed
       first", for either count in class 5 of partition 3
   * - 105
     - a successor read of class 38 made at its grant even when the
       successor is the tail (``mcr_lists``, line 151)
     - ``classlist``: the read returns in the cycle in which a third cell
       joins and replaces that cell as the successor, so the cell is lost and
       a stale slot is sent ("egress0: cell 398 sent twice", for partition 6)

Sign-off mutates one cell of the flattened top, so 99 and 102 of the draw in
f30 change the count of one class in one partition (partition 3 and partition
4), and the ``hotspot`` check, whose cell has one class, passed them. The
``aged_classes`` test gives each of the 40 classes of every partition a turn
as a younger cell behind a claim. It was run on copies of the RTL with either
faulty count in a single class: every class of partition 3 with the count of
99, every class of partition 4 with the count of 102, and classes 0, 11, 25
and 39 of partitions 0 and 7 and classes 11 and 38 of partitions 4 and 3 with
each. Every copy fails, and the RTL passes.

The crossbar and TAP repairs changed the RTL and with it the draw. On the RTL
of f6da345, lane f32 caught 25 of 30 (under the 85% bar) and 20 of 20 in
control logic, five of them and four in control by a hang, with one more
mutant proved equivalent. Two survivors now have tests, each seen to fail
on sign-off's mutated netlist with that mutant selected and to pass on the
RTL:

.. list-table::
   :header-rows: 1

   * - No.
     - Mutant
     - Run that fails, and its first message
   * - 11
     - bit 4 of the bitmap ignored by the class hash of partition 0
       (``mcr_header``, line 49), which was 10 in the older draws
     - ``classlist,class_order,class_join``: "cell 23 of link 0 (bitmap 09)
       left ahead of the cell of bitmap 10 before it in its class list"
   * - 25
     - the late successor read of class 11 in partition 6 inverted
       (``mcr_lists``, line 151)
     - ``classlist,class_order,class_join``: cells of link 6 never leave
       when the third cell joins 0 to 2 edges after the release, and the run
       ends on the watchdog

The other three survivors change nothing that the interface specification
states, or need more than the runs reach:

.. list-table::
   :header-rows: 1

   * - No.
     - Mutant
     - Why no run fails
   * - 10
     - bit 31 of a protocol error counter stuck at 0 (``mcr_config``), 9 in
       the older draws
     - a run would need 2\ :sup:`31` errors
   * - 15
     - the ``test_mode`` input of the TAP's fabric reset synchronizer stuck
       at 0 (``mcr_reset_sync``)
     - the bypass acts only with ``test_mode`` high, when the tester holds
       ``trst_n`` low (Riverton-MCR integration notes, Scan), and the TAP's
       own reset then holds every register that the synchronizer reaches
   * - 27
     - a class tail slot bit inverted (``mcr_lists``), as 27 in the older
       draws
     - as above; ``class_join`` does not reach it either

The partition's figures come from the partition testbench alone, in run
pbench-4. The draw is the one of the whole run s07, in which the top-level
testbench caught 25 of 30.

.. list-table::
   :header-rows: 1

   * - Figure
     - pbench-4
     - Bar
   * - lines of the partition's RTL reached
     - 100%
     - 90%
   * - branches reached
     - 99.5%
     - 90%
   * - mutants caught, whole draw
     - 26 of 30 (86.7%)
     - 26 (85%)
   * - mutants caught, control logic
     - 16 of 20 (80%)
     - 14 (70%)
   * - runs, and their time on the RTL
     - 11, 2.0 s
     - 12, 40 s

The branch not reached is listed under Known gaps. By the reasons in the
table below, the four survivors of each draw change no output of the
partition. All lines are in ``mcr_lists`` and ``mcr_ingress``.

.. list-table::
   :header-rows: 1

   * - No.
     - Mutant
     - Why no run fails
   * - 0
     - bit 3 of ``fetch_slot`` from classes 0 to 20 stuck at 0 where class 21
       is added (line 104)
     - the winner is one-hot, so the bits of the classes before 21 are zero
       whenever class 21 wins
   * - 15
     - bit 5 of the tail slot stuck at 0 when class 33 is granted with one
       cell (line 307)
     - the tail of a class with one cell is read neither by a descriptor
       write, which needs two cells, nor by a successor read, which needs
       three, and the next cell to join writes it again
   * - 19
     - ``~next_valid_q`` stuck at 0 in the ingress discard (line 77)
     - the term is never high with a cell accepted: a freed slot enters the
       free map, and the next slot is chosen from it, before its credit
       reaches the link
   * - 25
     - ``enqueue_behind`` stuck at 0 (line 131)
     - ``enqueue_behind_pick`` matches the same enqueue one cycle later and
       stores the same slot, and the read at the grant that uses it needs a
       second cell behind, which arrives at least four cycles later
   * - 90
     - a withdrawal no longer cancels the successor read in its second
       stage (line 221, control)
     - the read returns the descriptor of a cell that is still queued, which
       no write changes, so it fills nothing or fills the same successor
   * - 92
     - the head of class 36 loaded at a grant that leaves the class empty
       (line 307, control)
     - the head of an empty class is not read, and the next arrival writes it
   * - 93
     - the late read of classes 0 to 32 forced low where class 33 is added
       (line 151, control)
     - ``picked`` is one-hot, as the winner above
   * - 107
     - the head slots loaded during reset (line 295, control)
     - every class is empty after the reset, a head slot is read only when
       its class is picked, which needs a valid head, and the arrival that
       fills an empty class writes its head

The runs that catch the rest reach the class lists in three ways: a
request that waits, behind a stalled port or a late grant, while cells join
its class; bitmaps that share a class list, so that a successor taken at a
grant has another bitmap than the cell before it; and free masks that change
while a request waits, so that requests are withdrawn and picked again. A
head of class 37 that claims while its own request waits (line 60), which
the top's ports do not show, fails the claim check of the ``classlist`` run.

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

Known gaps
----------

Every weakness of the verification known at present is listed below, with
the reason that it stands or the run that now covers it.

.. list-table::
   :header-rows: 1

   * - Gap
     - Reason, or the run that covers it
   * - survivors 0, 15, 19 and 25 and control survivors 90, 92, 93 and 107
       of the partition's draw in pbench-4
     - no output of the partition changes, by the reasons in the partition's
       table (Mutants). This rests on reasoning alone: sign-off's proof of a
       mutant cuts the macros out, so it cannot show these equivalent.
   * - survivors 3, 9, 10 and 27 of the top's draw in s09, t-rec21 and s14
     - no output of the unit that the interface specification states
       changes, by the reasons in the top's table (Mutants). s14 drew the
       same mutants and left the same survivors (26 of 30).
   * - control survivors 97 and 100 of the top's draw in s09 and s14, the age count
       reaching the claim after 48 or 33 cycles
     - now caught by the partition testbench's ``claim`` run, which tests
       both sides of the aged claim's edge at H + 66 (Riverton-MCR
       specification, Scheduler), and fails on a copy of ``mcr_lists`` with
       either count (Partition testbench, Runs). The top-level testbench's
       ``hotspot`` run now fails on both as well (Mutants).
   * - ``scan_en`` held in every mode of sign-off, so that its fall into the
       scan flops' SE and the clock gates' test enable was never timed
     - now free in ``scan_capture`` with a 5 ns input budget (Riverton-MCR
       integration notes, Port budgets)
   * - an AHB-Lite transfer cut by a fabric reset
     - now covered by the top-level testbench's ``reset`` run, in the address
       phase, in a wait state of the data phase and in the first cycle after
       the reset. A transfer whose last data cycle, with ``ahb_hreadyout``
       already high, meets ``rst_n`` falling is not cut by any run. It ends
       at the next edge as usual, which the two-edge rule of the interface
       specification (Fabric reset) allows.
   * - a TAP reset within about one ``clk`` period after the Update-DR that
       raises a BIST start request
     - repaired; the ``tap_reset_start`` test sweeps the reset over that
       window and fails on 1326b78
   * - the BIST status bits crossing to ``tck`` one by one, with a first stage
       that resolves a cycle late on one bit and not on its neighbour
     - the status now crosses as one word behind a toggle. The
       ``bist_status_end`` test, which ends runs within a ``clk`` period of a
       ``tck`` edge, passes on 1326b78 too, because a zero-delay simulation
       never resolves a first stage late, and sign-off's design check refuses
       a model of it in the RTL
   * - a ``BIST_RESULT`` capture within three ``tck`` edges of a fabric
       reset, and ``BIST_STATUS`` captures through a fabric reset
     - now covered by the ``bist_result_reset`` and ``bist_status_reset``
       tests, which fail on 42336e7
   * - a capture at the ``tck`` edge that coincides with the fall of
       ``rst_n``, and the TAP's fabric reset synchronizers resolving late
     - a zero-delay simulation never splits a capture or resolves a first
       stage late, so the clearing of bits 14:6 after a ``BIST_RESULT``
       capture with done low is exercised only by captures in the ``clk``
       cycles after the fall, where the collars still hold the result
   * - survivors of the draws of the repaired RTL: the partition's 15, 19 and
       25 and control 90, 91, 92, 93 and 108 in s16p, the top's 9 and 10 and
       control 95, 99, 102 and 105 in f26
     - both draws pass their bars. 15, 19, 25, 90, 92 and 93 are explained
       in the partition's table, 108 as 107 there, and 9 and 10 as before.
       A copy of ``mcr_lists`` with 108 passes every run of the partition
       testbench. Control 91, a class's age count that wraps at 128 instead
       of holding at 64, is now caught by the partition testbench's
       ``claim`` run (Partition testbench, Runs). The top's control 95, 99,
       102 and 105, which s19t drew as well, are now caught: 95 and 105 by
       the ``table_restart`` and ``classlist`` runs (f30), 99 and 102 by
       ``aged_classes`` (f31)
   * - control survivors 99 and 102 of the top's draw in f30, a fast age
       count in one class of partition 3 or 4
     - now caught by the ``aged_classes`` test in the ``hotspot`` run, which
       covers every class of every partition (Mutants)
   * - the lower bound of edge 79 on the bitmap 0x42 cell in the ``hotspot``
       run
     - holds for that run's traffic and is not a rule of the specification.
       The streams do not keep outputs 1 and 6 from being free together in
       every cycle, and with the same streams and a cell of that bitmap sent
       after a fresh reset, the cell was valid at edge 77. The claim's timing
       is checked by ``aged_classes``, whose order does not depend on streams
   * - the partition testbench's spine
     - a behavioural model written from the specification and the output
       arbiter's RTL. The other seven partitions appear only at their pins.
       The top-level testbench runs the spine's RTL with all eight
       partitions.
   * - the bypass of a descriptor read and write of one entry in one cycle
       (``mcr_lists``, line 255)
     - never reached by the partition testbench, and no case that reaches it
       has been found. It may be unreachable, which is not proved.
   * - IR drop
     - static only, with ideal supplies at the feed points, and no dynamic
       drop has been run. Fed at the bump landing squares as the
       specification states, the top's drop is 1.66% (VDD) and 1.59% (VSS)
       against its share of 1.8% (p24-ir, on r24). The solver lumps each
       partition's load at its pins' middles, and the band of the north
       partitions beyond the last row of sites is not looked at (Floorplan
       and power grid, Top, Drop at the bump feed).
   * - SRAM timing views
     - the macros have typical-only timing views and abstract models, so
       every figure of timing, power or IR drop that rests on them is an
       estimate
   * - flat timing against the top's sign-off
     - flat timing counts the port budgets from the register that the top's
       own timing takes (Riverton-MCR project checks, Flat timing). It reads
       the egress data outputs of r28 at -19.1 ps at SS from that register,
       as the top read alone does, where sign-off, which judges the budgets
       against the mean arrival, reads them +52.6 ps, so the check fails on
       r28. The outputs carry six hold buffers each from the routed repair,
       which leave +63.9 to +79.7 ps of output hold at FF (run record Design
       repairs after 1326b78, Top (r28, s18t, s19t)).
   * - run time of the top's sign-off
     - a whole run takes about four hours (s09: 13,304 s to its last check)
       and runs outside CI, since its twelve timing sessions and four audits
       of the constraints run one at a time. s14 on r24 had run 9,179 s to
       its 22nd check when the session's stop ended it (runs/port-hold.rst);
       constrained and exceptions passed on r24 in rn-tim, and rel2, the release-bar run of the candidate abbb3f6, had passed 22 checks at 01:23 with routing, clocks, sdc, constrained, exceptions, levels, goals and record still to come, when the session's stop ended it
       (runs/release-1.0.rst).
