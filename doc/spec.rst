Riverton-MCR specification
==========================

Riverton-MCR is the multicast cell replication unit of the fabric element
chip. The chip carries 24 of these units, and each one serves eight of its
192 links. A cell of 64 bytes enters on one ingress link, is looked up in
the group table of that link's replication partition, waits in a fanout
class list, and leaves through an 8x8 crossbar once on every egress port
that its bitmap names. The unit is built in ASAP7 for 850 MHz.

The design has two levels. The replication partition ``mcr_partition`` is
hardened once and placed eight times as ``u_partition0`` to
``u_partition7``. The top ``mcr_top`` contains the crossbar, the output
arbiter, the eight egress ports, the AHB-Lite slave, the TAP and the BIST
sequencer. The ports, the registers and the behaviour seen at them are
specified in the Riverton-MCR interface specification, which this document
does not repeat. Where a value below comes from there, the section is named.

Data flow
---------

Link ``i`` feeds partition ``i``. A cell arrives as four 128-bit beats and
is written beat by beat into the partition's cell buffer while its header is
looked up. The lookup gives an 8-bit output bitmap, which is hashed to one
of ``NUM_CLASSES`` fanout classes, and the cell is appended to that class
list. A scheduler picks the head of a class whose outputs are all free and
offers it to the output arbiter as a request. Once granted, the cell streams
its four beats out of the buffer to the crossbar, which copies each beat to
all outputs of the cell in one pass. The egress ports pass the beats to the
link logic through a valid and ready handshake.

Control flows the other way. The arbiter sends each partition a registered
free mask of the outputs that a new pick may use, and the crossbar returns to
each partition a registered ready from the stage where its beats land on the
spine. Credits return to the link as cell slots are freed.

Partition
---------

Ingress and credits
~~~~~~~~~~~~~~~~~~~

Each partition has 128 cell slots and holds one credit per free slot. A
128-bit free-slot map with a next slot selected one cycle ahead gives each
arriving cell its slot on beat 0 without delay. A credit counter returns one
credit a cycle while credits are owed. The protocol errors and their
counting are those of the interface specification (Ingress links).

Header
~~~~~~

Beat 0 carries the group in bits 9:0. The group table holds four 8-bit
bitmaps a word. It is read with group bits 9:2, and group bits 1:0 select
the bitmap. A zero bitmap drops the cell, frees its slot at once and counts
the drop. A hash maps any other bitmap to one of ``NUM_CLASSES`` classes.
Each set bit of the bitmap, from bit 0 to bit 7, adds its column (A3, B1, F6,
3A, 95, 78, 4A and C2 hexadecimal) by exclusive OR into one byte, and the
class is that byte times ``NUM_CLASSES``, divided by 256 and rounded down.
The eight one-hot bitmaps map to eight different classes, so unicast streams
to different outputs do not share a list.

``NUM_CLASSES`` is the sizing parameter of the partition, and any value
from 16 to 48 is accepted. It is 40, the value that brings the partition
nearest the planned 20,000 cells (see Sizes).

The group table is written over the configuration bus. An access gives way
to a lookup for one cycle and then goes first, and the lookup that it delays
is retried in the next cycle, so a table access is bounded whatever the link
sends. The table macro has no write mask, so the table takes whole words
only. A cell already queued keeps the bitmap it was looked up with, and a
table write therefore changes only later cells.

After each fabric reset the partition writes zero to all 256 words of its
table before it returns the first credit, and configuration accesses to the
table wait until the clear has ended. The clear takes 256 cycles and ends
before the first credit edge given in the interface specification (Ingress
links). Until the table is written, cells are dropped as zero bitmaps.

Cell buffer
~~~~~~~~~~~

Bank A holds beats 0 and 2 of each slot and bank B beats 1 and 3. Each bank
is two 256x64 single-port macros side by side, 128 bits wide, addressed by
the slot and bit 1 of the beat number. Reads of a streaming cell alternate
between the banks every cycle, and so do the writes of an arriving cell.

Each bank has a one-beat holding register. An arriving beat is registered
there and written to the macro in the next cycle that no read takes the
bank. The read wins at every beat, and because reads move to the other bank
every cycle, a held beat waits at most one cycle more. One holding entry is
therefore enough, and a read never slips. A read that is stalled by the
read-out stage does not access the banks.

Class lists
~~~~~~~~~~~

Each class keeps in flops its head slot and bitmap, the slot and bitmap of
its successor with a valid bit, its tail slot and a valid bit. The
descriptor RAM, 128 words with one read and one write port, stores for each
queued cell the slot and bitmap of the cell behind it.

An enqueue writes the descriptor at the tail. An enqueue into a class whose
head is its tail writes the successor flops directly instead, and so does an
enqueue in the cycle of a grant that leaves one cell. A picked cell stays at
the head of its class until its grant, and only the grant moves the
successor to the head. The pick starts the read of the successor's
descriptor, which gives the cell after it. The result waits in a holding
register if it returns before the grant. If a cell joins the class while the
request waits, so that the successor is no longer the tail, the read is made
at the grant instead. A withdrawal cancels the read of its class.

A successor written by an enqueue takes priority over a read in flight. A
read and a write of the same entry in one cycle are bypassed in logic,
because the macro's read-during-write result is not relied on.

Scheduler
~~~~~~~~~

The class-select loop is one cycle, so that every pick sees the current free
mask. It covers the eligibility of every class and the rotating pick, and
ends at the request register and the descriptor read address. The head
update is left to the grant, which keeps it out of the loop. A class is
eligible when it is valid, its successor is known or it has none, and its
head bitmap lies inside ``free_mask``. Only eligible classes are picked, and
only while the request register is empty and the read-out stage has room
for another granted cell. Per-class flags that do not depend on
``free_mask`` are registered in the cycle before, to keep the loop shallow.

The rotation starts from the class after the last one granted, and it moves
on only at a grant. When several partitions withdraw requests for the same
outputs in one cycle, their next picks therefore differ, because their last
grants differ. A rotation that moved at every pick would have them pick the
same class again together, cycle after cycle.

Each class counts the cycles that its valid head waits. A head that has
waited for the time given in the interface specification (Egress ports,
Reservation and progress) raises a claim on ``claim_valid`` and
``claim_mask`` with its bitmap, unless it is the cell already waiting in the
request register. One claim stands at a time, from the first aged class in
rotating order. It is held through the pick and the request of that class
until the class is granted, so that the arbiter keeps the reservation with
the partition until the grant. When the claimed class becomes eligible, it
is picked ahead of the rotation. The claim does not use the request
register, which stays free for other eligible classes.

The count starts at the edge H at which the cell becomes head of its class.
For a cell that joins an empty class, H is its enqueue, four edges after
the edge at which the partition's pins sampled its beat 0. For a cell behind
another, H is the edge that samples the ``grant`` of the cell before it. The
count reaches 64 at edge H + 64 and the claim register is loaded at the next
edge, so ``claim_valid`` is first sampled high at edge H + 66, and is low at
edge H + 65. For a cell that joins an empty class this is edge 70 after its
beat 0. The edge is exact when no other claim stands and the cell is not
waiting in the request register when its count reaches 64. Otherwise the
claim waits. ``claim_valid`` is then sampled high one edge after the edge
that first samples the other claim, or the cell's withdrawn request, low,
with the first aged class in rotating order.

Read-out
~~~~~~~~

A picked cell is held as a request (``request_valid``, ``request_mask``)
until ``grant``. The arbiter grants a request only while the free mask that
it sends the partition in the same cycle covers it, and the partition
withdraws a request that its free mask no longer covers. ``request_valid``
then falls at the next edge, the cell stays at the head of its class, and
the request register is free for a pick of another class. The request
register is also free in the cycle after a grant, so the next cell can be
picked, requested and granted while the current one streams.

The read-out stage holds two granted cells, the one being read and the one
after it. Granted cells stream their four beats in grant order to
``readout_data`` with ``readout_first`` on beat 0, and the slot is freed
after the last beat transfers. A read is issued only while the beats already
read, queued and in the output register number three or fewer, so the bank
reads depend on registered state alone. The beats pass a three-entry queue
into the output register.

``readout_ready`` comes from a flop at the spine, and ``free_mask`` arrives
at 20% of the period from the arbiter's register beside the partition's
pins. ``readout_ready`` reaches only the output register's load, the queue
counts and the release of the slot, and ``free_mask`` only the class-select
loop and the withdrawal. Neither reaches a macro pin or a clock gate enable.

Drop mode and BIST collars
~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``bist_drop`` is high, cells are dropped and counted from the edge that
the interface specification gives (BIST), and their credits are returned. Cells already held keep
going out. ``bist_empty`` is high when no cell is held and no beat or lookup
is in flight.

Each of the six macros sits behind a wrapper with a BIST collar. While
``bist_mode`` is high the collars own the macro pins. Each ``bist_valid``
operation writes or reads the same address in all six macros at once, and
the collar compares read data three cycles after the read, keeping a fail
flag and the first failing address (interface specification, Partition
boundary).

Ordering
~~~~~~~~

Cells of one class leave in the order in which they entered, because a class
list is served from its head and a picked cell leaves its class only at its
grant. Order between classes and between links is
free. The ordering rule as seen at the ports is that of the interface
specification (Egress ports).

Top
---

Crossbar
~~~~~~~~

Each partition's read-out beats land at its place on the spine in a head
register with a skid entry behind it. ``readout_ready`` is the inverse of the
skid entry's valid flag, so it comes from a flop, and a beat that the
partition sends while the head waits is kept in the skid entry.

A grant registered at one edge brings the cell's first beat to the head
register five edges later. A partition sends a cell every four cycles, so it
needs three passes in flight for line rate: one streaming, one being read
from the banks and one granted. Each partition therefore has a pass queue of
three output masks, and a grant appends the pass to it. The head of the
queue is the pass that the partition's beats belong to.

Every output serves one pass at a time. A pass that has moved its first beat
has started and keeps its outputs until its last beat. Otherwise an output
serves the oldest servable pass among the heads of the partitions' queues
that name it. Age is the order in which passes reached the heads, and heads
that arrive at one edge are ordered by partition number. The order is the
same at every output, so the oldest servable pass is served by all its
outputs once their started passes end. A pass moves a beat from the head
register when every one of its outputs serves it, and the output register
loads that beat through a one-hot AND-OR select. Each beat therefore reaches
only the outputs of its cell.

A pass may start only when each of its outputs has room for its four beats
in the egress port. The crossbar keeps a credit count of seven for each
port, one for each entry there. A start takes four, and each beat that
leaves the port gives one back, seen at the crossbar one edge later through
the port's registered flag. A started pass therefore never waits for a
port. A pass at a head that has not started and lacks room at one of its
outputs is parked, which leaves its other outputs free to serve younger
passes meanwhile. A multicast cell whose port is stalled thus keeps none of
its other outputs, and cells to those outputs go on at line rate. The beats
of a multicast cell leave its ports together while every port is ready, and
apart when one of them is not.

Seven credits cover a cell and the four edges from a beat's load into the
output register to its credit's return, so each output can start a pass at
every fourth edge. The output registers load every edge that a beat moves,
and the egress port takes every beat sent, since its room was counted before
the start.

The arbiter sees the queues as a count of the passes at each output, taken
over every partition's pass queue. Passes of a partition whose head is
parked for room at another output are left out of that output's count,
since they wait on another port. An output counts as stuck when a pass or a
beat has waited at it for 16 cycles without a beat moving, which the
arbiter uses to void claims.

The head, skid and output data registers are clock-gated, each set by the
enable that loads it, and so are the spare entries of the egress ports.

Output arbiter
~~~~~~~~~~~~~~

The arbiter grants requests in rotating order over the partitions, several
in one cycle when their masks are disjoint. Line rate needs two grants a
cycle on average, because eight partitions each send one cell every four
cycles. The grant logic has no serial chain over the partitions. A partition
is granted when it is eligible and no eligible partition ahead of it in
rotating order wants an overlapping output.

A request is waiting when it is valid, is not being granted in this cycle,
lies inside the free mask sent with it, and its partition is not blocked. A
partition is blocked while it has three passes queued, or a queued pass for
a port that is not ready. A blocked partition takes no grant and neither
reserves nor claims, so it never holds other outputs idle. A waiting request
is eligible when none of its outputs has three passes queued (two if its
port is not ready), is stalled or is withheld.

An output is stalled when its port has been seen not ready at four edges in
a row and a pass or a beat waits at it, counted at the output, in the output
register or in the port's entries. No pass is granted onto a stalled output,
since it would only wait there and fill its partition's pass queue. An empty
output is never stalled, because the port's entries take a whole cell. Nor
is the output of a port that drops ready for fewer than four edges at a
time, so such a port keeps its queue filled. The port's ready and the flag
that it holds a beat reach the arbiter through the port's register and the
arbiter's own, two edges late.

The reserver is the first partition in rotating order that has a request
waiting or a claim that is live. A claim is live when its partition is not
blocked and none of its outputs is stuck. A stalled output leaves the claim
live until it is stuck. The reserver's outputs are
withheld from the other partitions, both in grants and in the free mask sent
to them. The rotating
priority stays on the first partition with a waiting request until that
partition itself is granted, and grants to other partitions do not move it.

``free_mask`` is registered and kept per partition. Bit ``o`` is low when
output ``o`` has a full queue (three passes, or two if its port is not
ready), is stalled, is withheld from the partition, is wanted by a waiting
request of a partition ahead of it in rotating order, or may be filled in
this cycle by a waiting request of another partition. That last term is
built from the other partitions' waiting requests, not from this
cycle's grants, which settle too late in the cycle. Leaving out the outputs
wanted ahead keeps the partitions from all picking the class that the first
one picked and withdrawing together. ``grant`` is a registered one-cycle
pulse. The free mask is kept in two equal registers, one beside the
partition's pins for its input budget and one beside the grant logic.

Egress ports
~~~~~~~~~~~~

Each port has seven entries: the output register beside its pins at the
north edge and six spares. ``egress*_ready`` enables the output register in
the cycle in which it arrives, through one level of multiplexing, because
the next beat is chosen from the spares and the arriving beat before ready
arrives. Every beat that the crossbar sends is taken, since the crossbar
counts the port's free entries before it starts a cell. The port returns a
registered flag for each beat that leaves, which gives the entry back to
that count. ``egress*_valid``, ``egress*_first`` and ``egress*_data`` come
straight from flops. The port also registers its ready and a flag that it
holds a beat by the pins for the arbiter. The flag is taken from the output
register's valid and the arriving beat, not from ``egress*_ready``.

The input budget of ``egress*_ready`` and the output budget of the egress
data each leave 35% of the period inside the block (Riverton-MCR integration
notes, Port budgets). That is 411.6 ps, or 376.6 ps after the 35 ps setup
uncertainty, for ready to reach about 130 register enables or for a register
to drive its pin. Choosing the next beat ahead of ready keeps ready's path
this short.

AHB-Lite slave and configuration bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite slave runs on ``clk`` with 32-bit data. It reaches the eight
group tables and the partitions' counters over a pipelined configuration bus
along the spine, and holds the BIST and status registers itself. A table
access is a single ``config_valid`` pulse to one partition, with the address
and data held until ``config_done``. One access is outstanding per
partition.

Byte and halfword accesses to a group table get an ERROR response and change
nothing, because the table macro has no write mask and a sub-word write
would rewrite the other three groups of the word. Table accesses wait while
the table clear after a reset runs, and are refused with ERROR while a BIST
run is busy.

``ahb_hreadyout`` comes from a flop. It is low while the slave is in reset
and until the edge at which the interface specification first allows a
transfer (Fabric reset). The slave takes the synchronized reset, which falls
at once with ``rst_n``, so at the first ``clk`` edge after ``rst_n`` falls
its state, registered address and read data are cleared, whatever the
transfer in progress. A transfer cut by ``rst_n`` therefore ends as follows.

- An address phase sampled at that first edge is not registered by the
  slave, although the master sees ``ahb_hreadyout`` still high there and
  counts the address phase as taken. Its data phase waits on the low
  ``ahb_hreadyout`` and ends with OKAY when ``ahb_hreadyout`` first rises.
- A data phase in progress at that edge is abandoned and ends in the same
  way. A configuration bus request already sent may still reach its
  partition, which registers the reset one edge later, but its response is
  dropped. An ERROR response loses its second cycle.
- An address phase presented while ``ahb_hreadyout`` is low, as in the first
  cycle after ``rst_n`` rises, is extended, because the bus returns
  ``ahb_hreadyout`` as ``ahb_hready``. It is taken when ``ahb_hreadyout``
  first rises and then proceeds as any other transfer.

A read cut in either phase returns 0 from the cleared read data register. A
write cut in either phase leaves nothing behind, because the reset clears
every register, the BIST state and every group table.

TAP
~~~

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register and
the instructions of the interface specification (TAP). There is no
boundary-scan register at this level, so EXTEST and SAMPLE/PRELOAD select
BYPASS. ``tdo`` and ``tdo_en`` are launched on the falling edge of ``tck``.

A BIST start from the TAP crosses to ``clk`` as a four-phase handshake. The
request crosses through a two-flop synchronizer, and the sequencer sets the
answer and the acknowledge together at its decision. Both clear once the
request is seen low, whether or not the acknowledge was raised, so a request
dropped by a TAP reset leaves no answer behind.

The acknowledge, the answer, busy, done, pass, refused, held and source return
to ``tck`` as one 8-bit word. The sequencer registers the word together with a
toggle, and the TAP synchronizes only the toggle, loads the whole word when the
synchronized toggle changes, and returns its copy of the toggle to ``clk``
through a synchronizer. The sequencer publishes the next word only when that
copy has come back, so the word is stable for two ``tck`` edges before the
load and two ``clk`` edges after it. A round takes at most about three ``tck``
and three ``clk`` periods, so a change reaches the TAP within two rounds,
eight ``tck`` cycles. A fabric reset can flip the toggle outside the
handshake, so after a fabric reset the sequencer waits 64 cycles (75.3 ns)
before it publishes, longer than the TAP takes the word it has already been
sent (three ``tck`` edges, 60 ns plus the crossing bound). The sequencer's
word and the TAP's copy of the toggle have no reset, so that neither reset
breaks the handshake.

The TAP has a reset synchronizer of its own for ``rst_n``, on ``tck`` and
bypassed in ``test_mode`` like the others, followed by a two-flop
synchronizer. The second gives the fabric reset at ``tck`` edges only. While
it shows the reset, the TAP's copy of the word is held at zero and takes no
word, so a capture from the fourth ``tck`` edge after ``rst_n`` falls (the
fifth if a first stage resolves late) reads bits 0 to 5 as zero. The TAP
takes words again from the fifth ``tck`` edge after ``rst_n`` rises, 80 to
100 ns, which is after it has taken the toggle that the reset flipped and
before the first word that the sequencer publishes after its wait can arrive
(at least 116 ns). A change that the fabric side makes after the reset
therefore reaches the TAP within the same eight ``tck`` cycles. The word is
cleared at a ``tck`` edge, so a capture never sees part of the clear.

Result words read by the TAP are qualified by done, through a synchronizer of
its own. A start leaves them unchanged within the window after done falls that
the interface specification gives (BIST), which is 75.3 ns at 850 MHz, more
than three ``tck`` periods. The synchronized done can stay high for up to
three ``tck`` edges after done falls, and a Capture-DR in that time still sees
stable words. A fabric reset clears done at the first ``clk`` edge and the
collars at the second, sooner than a ``tck`` edge can follow, so the
qualifier also takes the output of the TAP's reset synchronizer, which falls
with ``rst_n``. The two-flop copy keeps the qualifier closed after the reset
until the done synchronizer has seen done fall. A capture that meets the fall
of ``rst_n`` can take done low with the result bits still set, or take the
collars as they clear, so at the ``tck`` edge after a ``BIST_RESULT`` capture
the TAP clears bits 14:6 if the captured done is low. They shift out after
bits 5:0, so every capture shows the whole result with done or none of it.

BIST sequencer
~~~~~~~~~~~~~~

The sequencer runs March C- on all 48 macros at once over the BIST command
bus along the spine, which is pipelined to reach the far partitions within
the period. A start is accepted from ``BIST_CTRL`` or from the TAP, and a
start while a run is busy is refused. When starts come from both in one
cycle, the AHB-Lite start is taken.

An accepted start sets busy and raises ``bist_drop`` in all partitions.
After the drain wait of the interface specification (BIST) the sequencer
checks ``bist_empty`` of all partitions. If one is low, the run ends as
refused with held set. Otherwise it pulses ``bist_clear``, raises
``bist_mode`` and issues the March elements with solid backgrounds of all
zeros and all ones. It then collects ``bist_fail`` and ``bist_fail_addr``
from all partitions, sets done and pass, and lowers ``bist_mode`` and
``bist_drop``.

A start under line-rate traffic is normally refused, because a full buffer
cannot drain within the wait. A test program stops the links first, or
retries. A run leaves all group tables at zero, so cells are dropped until
the tables are written again.

Registers
~~~~~~~~~

The AHB-Lite register map, the BIST status bits, the macro numbering and the
TAP data registers are those of the interface specification (Register map,
BIST status bits, BIST, TAP). ``GROUP_TABLE`` and the two counters of each
partition live in the partition and are reached over the configuration bus.
``UNIT_STATUS``, ``BIST_CTRL``, ``BIST_STATUS``, ``BIST_FAIL_LO``,
``BIST_FAIL_HI`` and ``BIST_RESULT`` live in the top.

Pipeline and latency
--------------------

The table gives the stage of beat 0 of an isolated cell at each ``clk``
edge, counted from the edge that samples beat 0 at the ingress pins. The
ingress pins feed the partition's input register directly across the top.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - beat 0 captured at the partition input
   * - 1
     - group table read, beat 0 in bank A's holding register
   * - 2
     - table word registered, beat 0 written to bank A
   * - 3
     - bitmap selected and hashed to a class
   * - 4
     - enqueue
   * - 5
     - pick into the request register
   * - 6
     - grant registered, pass queued in the crossbar
   * - 7
     - cell taken by the read-out stage
   * - 8
     - bank A read
   * - 9
     - read data registered
   * - 10
     - read-out output register
   * - 11
     - head register on the spine
   * - 12
     - crossbar output register
   * - 13
     - egress output register
   * - 14
     - beat 0 valid at the egress pins

The pipeline takes 14 edges against the limit of the interface
specification (Egress ports, Latency), a margin of two cycles. The stages at
edges 7 and 11 were added for timing. The register at edge 9 holds the read
data, because the design does not rely on a macro holding its output (see
Memories).

Throughput follows from the same pipeline. A partition takes one cell every
four cycles and an egress port sends one beat a cycle, so a link sending
back to back to one output fills that port. The three-deep pass queues and
the seven credits of each port let a pass start on the edge after the
previous one ends (Crossbar).

The testbench measures these figures (Riverton-MCR verification, Runs) on
seed 1. Those below are from the bench of the top's sign-off run rel3
(Riverton-MCR run records):

.. list-table::
   :header-rows: 1

   * - Run
     - Figure
     - Result
   * - ``latency``
     - ``latency_cycles``, worst of 32 isolated cells
     - 14
   * - ``linerate``
     - ``linerate_beats_per_cycle``, all eight ports
     - 8.00
   * - ``hotspot``
     - ``hotspot_beats_per_cycle``, two links to output 0
     - 1.00
   * - ``hotspot``
     - ``stalled_port_others_beats_per_cycle``, outputs 1 to 7 with ``egress0_ready`` low
     - 5.06
   * - ``workload``
     - ``workload_egress_utilization``, every cell to four outputs
     - 0.65

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Words x bits
     - Bits used
     - Per partition
     - Total
   * - Group table
     - ``fakeram7_256x32``
     - 256 x 32
     - all (1,024 groups x 8 bits)
     - 1
     - 8
   * - Cell banks
     - ``fakeram_256x64``
     - 256 x 64
     - all (128 cells x 4 beats x 128 bits over four macros)
     - 4
     - 32
   * - Descriptor RAM
     - ``fakeregfile_128x64``
     - 128 x 64, 1R1W
     - 15 of 64 (7-bit slot, 8-bit bitmap)
     - 1
     - 8

Each partition holds 8 KiB of cell data (128 cells of 64 bytes), the 1 KiB
group table and the descriptor RAM. The descriptor RAM is the kit's only
register file of 128 words, and its unused bits are written as zero. All 48
macros sit behind wrappers with BIST collars.

The shipped simulation models of these macros write by OR and drive X while
the chip enable is low, so the project keeps separate models. Read data is
registered by the logic itself, and the design does not rely on the macro
holding its output. The kit gives these macros typical timing views only, so
they carry a 10% derate, and slacks that involve a macro are estimates.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.176 ns (850 MHz) in ``func`` and ``mbist``, 10 ns in the scan modes
     - all logic except the TAP, the AHB-Lite slave included
   * - ``tck``
     - 20 ns (50 MHz) in all modes, asynchronous to ``clk``
     - TAP controller and its registers

Both clocks carry 35 ps of setup and 8 ps of hold uncertainty. Timing is
signed off at SS (0.63 V, 100 C) and FF with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Notes
   * - ``func``
     - 0
     - 0
     - functional traffic; the collars' select is free, so its rise and fall in every BIST run are timed at speed
   * - ``mbist``
     - 0
     - 0
     - as ``func``, with the collars holding the macros by case analysis on their select
   * - ``scan_shift``
     - 1
     - 1
     - TAP held in reset by case analysis on ``trst_n``
   * - ``scan_capture``
     - 1
     - free
     - TAP held in reset by case analysis on ``trst_n``; ``scan_en`` has half the scan period as its input budget, so its fall before the capture edge is timed

``tck`` is defined in the scan modes too, so that the TAP flops are clocked
and constrained in all modes.

The clock enters the top at spine height on the west edge and runs along the
spine to each partition's clock pin, which is in the middle of its spine
edge. Branches to the egress registers run north through the channels as
bare wire, because the channels hold no cells. The top's tree is balanced
against the partition's insertion delay as its timing views give it.

Wide enabled registers are clock gated with the kit's integrated clock gate,
whose test enable is driven by ``scan_en``. No clock gate enable is derived
from a late signal such as ``readout_ready`` or ``free_mask``.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Scheme
   * - ``tck``
     - ``clk``
     - BIST start request
     - four-phase request and acknowledge, both resting at 0, two-flop synchronizer each way, command fields held until acknowledged
   * - ``clk``
     - ``tck``
     - BIST status word: acknowledge, answer, busy, done, pass, refused, held, source
     - loaded whole when its toggle, through a two-flop synchronizer, changes; held until the TAP's copy of the toggle returns through a two-flop synchronizer; cleared and not loaded while the TAP's synchronized fabric reset is low
   * - ``clk``
     - ``tck``
     - BIST result words
     - qualified by done through a two-flop synchronizer, held for 64 ``clk`` cycles after done falls at a start; the qualifier is also closed by the TAP's reset synchronizer for ``rst_n``, which falls a ``clk`` period before the collars clear
   * - port
     - ``clk``
     - ``rst_n``
     - reset synchronizer
   * - port
     - ``tck``
     - ``rst_n``
     - reset synchronizer in the TAP, then a two-flop synchronizer
   * - port
     - ``tck``
     - ``trst_n``
     - reset synchronizer

All other signals stay within ``clk``. The AHB-Lite slave runs on the fabric
clock, so the bus needs no crossing.

Resets
------

``rst_n`` is asynchronous at the port. The reset synchronizer in the top
asserts its output at once and releases it after two ``clk`` edges. In
``test_mode`` it is bypassed, so that the tester controls the reset from the
port. The bypass select is an AO22 cell with its inverter, instantiated in
the RTL, because a select that synthesis builds may carry a consensus term
through which the raw reset reaches the reset tree while ``test_mode`` is
low. All ``clk`` flops other than the synchronizers reset synchronously,
because no ASAP7 scan flop has an asynchronous reset. ``trst_n`` resets the
TAP through a separate synchronizer in the ``tck`` domain. ``rst_n`` also
enters the TAP through a synchronizer of its own on ``tck``, which resets no
flop there and only clears the TAP's view of the BIST state (TAP).

The top passes the synchronized reset straight to the partitions, and each
partition registers it once at its edge. The crossbar, the arbiter and each
egress port register it locally beside their logic, so that no reset net
crosses the die within one cycle. The AHB-Lite slave, the configuration bus
and the BIST sequencer in the west strip take it directly.

The partitions leave reset at edge 2 after ``rst_n`` rises, and their table
clear starts then. The edges at which the credits, ``egress*_valid`` and
``ahb_hreadyout`` change are those of the interface specification (Fabric
reset). ``ahb_hreadyout`` comes from a flop of the slave and is not gated by
the synchronized reset.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

A fabric reset clears the partitions, the crossbar, the arbiter, the egress
ports, the AHB-Lite slave and the BIST sequencer. In each partition the free
map returns to all slots free, the class lists and the read-out queue are
emptied, the counters and collar results are cleared and drop mode ends. The
table clear then runs and the credits follow. In the top the pass queues,
the head and skid registers and the egress entries are emptied, and the
credit counts return to seven.
Cells held and partial cells on either side are discarded. A BIST run in
progress is abandoned, and its results are cleared. The outputs seen during
and after the reset are those of the interface specification (Fabric reset).

The TAP keeps its state and its instruction, and clears its copies of the
BIST status word and of done (TAP). If it holds a start request through the
reset, the fabric side answers that request as refused once it leaves
reset. A request does not start a run, because the fabric side acts
only on a request that rises while it is out of reset.

TAP reset alone
~~~~~~~~~~~~~~~

A TAP reset puts the controller into Test-Logic-Reset, selects IDCODE and
drops a start request that has not been acknowledged. Since request and
acknowledge both rest at 0, the drop raises no new request on the fabric
side. If the fabric side had already taken the request, its run goes on, and
the answer and the acknowledge clear when the low request is seen, so the
TAP's next request gets an answer of its own. The fabric side is otherwise
left as it is, a running BIST included, and the status word goes on reaching
the TAP, which takes it again within a round after the reset.

Floorplan
---------

The floorplan, pin placement and power grid are described in full in the
document Floorplan and power grid. The main sizes are derived here.

Partition outline
~~~~~~~~~~~~~~~~~

The partition is square and sized for 53% utilization, counted over the core
with the macros included. Its six macros take 3,441 um2.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 4
     - 2,809
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 1
     - 351
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 1
     - 281

The cell area is taken from the synthesized netlist, with every flop at the
size of the scan flop that replaces it. At 40 classes the 19,280 cells take
about 3,000 um2, about 0.16 um2 a cell, of which the 4,239 flops take
about half. The core area is then (3,000 + 3,441) / 0.53 = 12,150 um2. The core
sits inside the die by the margins that put the macros on the row and track
grids (Floorplan and power grid, Outline), which makes the die about 114 um
on a side. This figure is an estimate, and the side that the floorplan
derives from the netlist in use is the reference.

Bank A stands as a column of two macros against the west edge and bank B
against the east edge, 84 um tall, with their pin edges facing inward. The
group table and the descriptor RAM stand back to back in the middle of the
south edge. Between the columns about 78 um remain, and beside the middle
pair two logic regions of about 31 um each, so each macro pin edge faces
rows wide enough to get taps. A row of all six macros would have taken 83.6
um and left pin channels of about 7 um, too narrow for the 278 signal nets
of one bank column.

All 446 signal pins of the partition are on its north edge, the one that
faces the spine, in the order of the data flow. Signals and supply use M1 to
M5.

Top outline
~~~~~~~~~~~

The partitions stand in two rows of four. The south row is upright and the
north row is mirrored about the x axis, so both rows face the spine between
them. Column ``c`` holds partition ``2c`` in the south row and ``2c+1`` in
the north row.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - um
   * - Rows and spine
     - 2 partitions of 114 and the spine of 45
     - 273
   * - North strip
     - egress registers
     - about 10
   * - South margin
     - ingress wiring only, one row grid step
     - 4.3
   * - Height
     - rounded up to a whole row
     - about 286
   * - Width
     - twice the height
     - about 572
   * - Columns
     - 4 partitions of 114 and 3 channels of 10
     - 486
   * - End strips
     - west (AHB-Lite, TAP, BIST sequencer, reset synchronizer) 45, east (scan port buffers) the rest
     - about 86

The table gives the plan's estimate, which follows the partition's side. As
built, with a partition of 116.91 um and a spine of 50 um (Floorplan and
power grid, Top), the outline is 595.62 um by 297.81 um. Rows shorter than
14 um get no taps, so the channels and the narrow margins carry hard
placement blockages and hold no cells. The scan ports sit on the east edge
at spine height, beside their buffers, so that no scan wire needs a cell in
a channel. Signals and supply use M1 to M7, and the top's wires cross the
partitions on M6 and M7.

The spine is sized by the cut at its middle. The four read-out buses of each
half cross it toward the outputs of the other half, 8 x 130 = 1,040 nets.
The arbiter handshake of the four partitions beyond the cut (request, claim,
grant, free mask and ready, 28 wires each) adds 112, and the command halves
of the configuration and BIST buses about 50, about 1,200 nets in all. M2 is
left to the cells' own wiring, so the horizontal layers for the buses are M4
(48 nm pitch) and M6 (64 nm pitch), 36.5 tracks per um together. Taking 75%
of them as usable, after supply straps and vias, gives 27.3 tracks per um,
so 1,200 nets need 44 um. The spine is 45 um. A spine of 25 um would have
carried about 680. M6 over the partitions adds room for the return data of
the configuration and BIST buses, which is not counted in the cut.

Ingress reaches the partition pins on the spine edge over the partitions on
M7, about 118 um for the south row and 163 um for the north row. The ingress
budget leaves 55% of the period inside, 611.8 ps after uncertainty, for that
wire and its repeaters. Egress data crosses the north row from the crossbar
output registers in the spine to the north strip in one cycle, about
140 um.

Test
----

Scan
~~~~

The design has full scan with clock gating. There are 36 chains, four in
each partition and four at the top. Top port ``scan_in[4p+c]`` feeds chain
``c`` of partition ``p``, ``scan_in[32]`` to ``scan_in[35]`` feed the top's
chains, and ``scan_out`` is numbered alike. At each level the chains are
within 2% of one another in length and are ordered by placement. A chain
crosses from one clock branch to another (a clock gate's output or the
ungated tree) only through a lockup latch. ASAP7 scan flops have only an
inverted output, so the data inverts at each flop of a chain. The reset
synchronizers and the TAP are not scanned, and no chain ends on a
synchronizer's first stage. The TAP is covered by a simulation of its own.
The chain lengths are given in the Riverton-MCR integration notes (Scan).

Memory BIST
~~~~~~~~~~~

March C- has ten operations per word: {w0} up(r0,w1) up(r1,w0) down(r0,w1)
down(r1,w0) {r0}. All 48 macros run in parallel over 256 addresses, one
operation a cycle. The descriptor RAM ignores addresses from 128 up, so it
is covered by the same sweep.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Start accepted, drop mode raised
     - 1
   * - Drain wait before the empty check (interface, BIST)
     - 64
   * - Collar clear and take-over
     - 2
   * - March C-, 10 x 256
     - 2,560
   * - Command bus and compare pipeline, result collection
     - 35
   * - Start to done, measured by the ``mbist`` run
     - 2,662

The run is well inside the bound of the interface specification (BIST) and
the specification's limit of 50,000 cycles.

Power
-----

Full-load power is all links at rate with cells fanning to four outputs,
which the workload run of each level's testbench produces. For the drop,
each macro is taken at 3 mW (256x64), 2 mW (128x64) or 1 mW (256x32), which
is 15 mW per partition and 120 mW for the unit.

Static IR drop at 1.25 times full-load power must stay within 3% per rail.
Static drop scales with current, so the limit at full-load power is
3% / 1.25 = 2.4%. The drops of the two levels add, and the 2.4% is divided
between them as 0.6% in the partition and 1.8% in the top. Each level's
sign-off holds its drop at full-load power to its share.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Share at full load
   * - ``mcr_partition``
     - rails on M1 and M2, straps on M5 (its supply pins)
     - 0.6%
   * - ``mcr_top``
     - mesh of M6 and M7 straps over the partitions, fed at the bump sites on M7
     - 1.8%

The top takes the larger share because its mesh carries the current of the
whole unit from the bump sites, while a partition's grid spans only about
114 um.
The layer limits bind supply as well as signals, so the partition's grid
ends on M5 and the top's on M7. M8, M9 and the bumps belong to the chip.

The block is fed from one bump array at a pitch of 50 um, with VDD and VSS
alternating in a checkerboard and a VDD site at the block's origin. The
block is placed with its origin on a VDD bump site, so the site at
(50 i, 50 j) um is VDD when i + j is even and VSS when it is odd. Each bump
lands on the block over a square of 20 um centred on its site, the via
field under a bump pad of 25 um kept 2.5 um inside the pad's edge, and
feeds every M7 strap of its own net under that square. The top's drop is
taken with the supplies fed there alone, at each crossing of an M7 and an
M6 strap of the bump's net inside the square (Floorplan and power grid,
Top).

Sizes
-----

The cell counts below are those of synthesis, before scan, clock tree and
repair buffers.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Limit
     - Macros
   * - ``mcr_partition``
     - about 20,000 each
     - 19,429 each
     - 40,000
     - 6 each
   * - ``mcr_top``
     - about 16,000
     - 31,756
     - 32,000
     - none
   * - Unit
     - about 176,000
     - 187,188
     -
     - 48

``NUM_CLASSES`` sets the partition's size. Synthesis of the present RTL at
four values gave the counts below, and 40 is the value nearest the planned
20,000 cells. The first synthesis, of an earlier RTL, gave 14,948 cells at
32 classes.

.. list-table::
   :header-rows: 1

   * - ``NUM_CLASSES``
     - Partition cells
   * - 24
     - 14,443
   * - 32
     - 16,774
   * - 40
     - 19,280
   * - 48
     - 21,943

The top has about 7,200 more registers than planned, for the head and skid
registers of the read-out landing stage and the six spare entries of each
egress port. Those registers are clock-gated, which spares them an enable
multiplexer each, and the top stands about 240 cells under its limit, so
later changes to the top's logic have little room. SLVT cells may make up at most 28% of the
cells at each level.
