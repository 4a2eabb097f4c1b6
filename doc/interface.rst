Riverton-MCR interface
======================

Riverton-MCR replicates multicast cells for eight links. A cell of 64 bytes
enters on one ingress link as four 128-bit beats, is looked up in the group
table of its link's replication partition, and leaves once on every egress
port that its 8-bit output bitmap names. This document specifies what is seen
at the ports of ``mcr_top`` and of the hardened partition ``mcr_partition``,
and the registers reached over AHB-Lite and the TAP. It is written to verify
from: every number that a test needs is given here once.

Clock edges are counted as follows. Edge 0 after a fabric reset is the first
rising edge of ``clk`` at which ``rst_n`` is sampled high. "At edge n" means
the value sampled at that edge.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - fabric clock, 850 MHz in function and BIST, 100 MHz in scan
   * - ``rst_n``
     - in
     - 1
     - async
     - fabric reset, active low, asynchronous at the port
   * - ``ingress<i>_valid``, ``ingress<i>_first``
     - in
     - 1
     - clk
     - beat valid, and first beat of a cell (link i, 0 to 7)
   * - ``ingress<i>_data``
     - in
     - 128
     - clk
     - beat data
   * - ``ingress<i>_credit``
     - out
     - 1
     - clk
     - one cell credit for every edge at which it is high
   * - ``egress<e>_valid``, ``egress<e>_first``
     - out
     - 1
     - clk
     - beat valid, and first beat of a cell (port e, 0 to 7)
   * - ``egress<e>_data``
     - out
     - 128
     - clk
     - beat data
   * - ``egress<e>_ready``
     - in
     - 1
     - clk
     - the port takes the beat at this edge
   * - ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_haddr[15:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - clk
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - clk
     - AHB-Lite slave outputs
   * - ``tck``
     - in
     - 1
     -
     - test clock, 50 MHz (20 ns), asynchronous to ``clk``
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``tms``, ``tdi``
     - in
     - 1
     - tck
     - sampled on the rising edge of ``tck``
   * - ``tdo``, ``tdo_en``
     - out
     - 1
     - tck
     - change on the falling edge of ``tck``
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in both scan modes; bypasses the reset synchronizer
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - 36
     - clk
     - chain ``c`` of partition ``p`` on bit ``4p+c``; the top's chains on bits 32 to 35

In functional use ``test_mode``, ``scan_en`` and ``scan_in`` are held low.
``scan_out`` is then a don't-care.

Ingress links
-------------

A cell is four beats on consecutive edges, with ``ingress<i>_valid`` high on
all four and ``ingress<i>_first`` high on beat 0 only. Beat 0 carries the
10-bit multicast group in bits 9:0. The other bits of all four beats are
payload and leave unchanged.

The link may start a cell only while it holds a credit, and spends one credit
on each cell. It holds no credit after a fabric reset. Each partition owns
128 cell slots. After a fabric reset it returns 128 credits on consecutive
edges: ``ingress<i>_credit`` is low at every edge up to 279 and high at edges
280 to 407. Before edge 280 the partition clears its group table (see Group
table). From then on one credit is returned for every slot that is freed,
one credit an edge while credits are owed, in no fixed delay after the slot
is freed. A slot is freed when the cell's last beat has left the partition
for the crossbar, or when the cell is dropped.

A cell is dropped and counted in the partition's drop counter when its bitmap
is zero, or when it arrives in drop mode (see BIST). Its credit is returned.

The following are protocol errors. Each is counted once in the partition's
protocol error counter and the cell it belongs to is dropped without reaching
an output:

- ``ingress<i>_valid`` low on beat 1, 2 or 3 of a cell;
- ``ingress<i>_first`` high on beat 1, 2 or 3 (the beat starts a new cell);
- ``ingress<i>_valid`` high with ``ingress<i>_first`` low outside a cell, where
  each such beat is one error, and no cell is dropped for it;
- beat 0 of a cell while the link holds no credit. A credit sampled at the
  edge that samples beat 0 counts as held.

Egress ports
------------

Each port carries whole cells, four beats with ``egress<e>_first`` on beat 0.
A beat transfers at an edge at which ``egress<e>_valid`` and
``egress<e>_ready`` are both high. ``egress<e>_valid``, ``egress<e>_first``
and ``egress<e>_data`` come straight from flip-flops and never depend on
``egress<e>_ready`` in the same cycle. Once valid is high, valid, first and
data hold until the beat transfers. ``egress<e>_ready`` may change in every
cycle. The beats of one cell may be separated by idle cycles.

A cell whose bitmap has bit e set leaves on port e exactly once. Cells of one
class leave each port in the order in which they entered the partition. A
class is the cells of one link with one bitmap value (the hash of the bitmap
picks the class list, and several bitmaps may share a list). Order between
classes, and between links, is free.

Latency. An isolated cell, with every egress port ready and no other traffic,
is at its first egress port with ``egress<e>_valid`` and ``egress<e>_first``
high at most 16 edges after the edge that sampled its beat 0 at the ingress
pins. All of its outputs start on the same edge.

Throughput. With every link sending back-to-back cells, each to its own
output only, and every port ready, each port transfers one beat at every
edge after warm-up.

Reservation and progress. When two partitions want one output, the output
arbiter serves them in rotating order over the partitions. The first
partition in rotating order that is waiting keeps its place until it is
granted, and the outputs it waits for are withheld from the others, so a
multicast cell is never overtaken for ever by unicast traffic. A cell that
has waited 64 cycles at the head of its class claims its outputs in the same
way, and its claim stands until the cell is granted. A claim on an output
that is stuck withholds nothing. An output is stuck when a pass or a beat
has waited at it for 16 cycles without a beat moving, so a port that drops
ready now and then never voids a claim. A partition that has a granted pass
for a port that is not ready, or three granted passes not yet sent, is
blocked. While it is blocked it is not granted, neither reserves nor claims,
and may lose its place in the rotating order.

A port is stalled while ``egress<e>_ready`` has been low at four edges in a
row and a beat or a granted cell waits for the port. No cell is granted to a
stalled port. A port that is empty, or that drops ready for fewer than four
edges at a time, is never stalled. A stalled port therefore stops the cells
that go to it and every later cell of a partition that has a pass queued for
it, and traffic from the other partitions to the other ports goes on. A
cell starts on its ports only when each of them has room for the whole cell
in the block, so once started it never waits for a port, and a cell that
waits for room at one port keeps none of its others. The beats of a
multicast cell leave its ports on one edge while they are ready, and at
different edges when one of its ports is not ready.

Once every port has been ready for 16 edges, and while every port stays
ready, some port transfers a beat at least once in every 100 edges for as
long as a cell is held, so every cell leaves.

Fabric reset
------------

``rst_n`` may fall at any time, with traffic in flight. Within two ``clk``
edges of ``rst_n`` falling, ``ingress<i>_credit`` and ``egress<e>_valid`` are
low and ``ahb_hreadyout`` is low. They stay low while ``rst_n`` is low. A
fabric reset discards every cell held, the partial beats of cells in transfer
on both sides, every credit owed, the counters and the BIST state, and clears
every group table to zero (the clear ends before edge 280). The links are
reset by the same ``rst_n`` and start with no credit. The TAP keeps its state
and its selected instruction, and its view of the BIST state is cleared with
the fabric side's (TAP).

``ahb_hreadyout`` is low at edges 0, 1 and 2 and high at edge 3 with the slave
idle. A transfer whose address phase is presented in the first cycle after
``rst_n`` rises is therefore extended, not lost. The master must feed
``ahb_hreadyout`` back as ``ahb_hready``. Group table accesses are further
held with ``ahb_hreadyout`` low until the table clear has ended.

A transfer whose data phase is in progress when ``rst_n`` falls is discarded:
it completes at edge 3 with OKAY, a write has no effect and a read returns 0.
The same holds for a transfer whose address phase is sampled at the first
``clk`` edge after ``rst_n`` falls. ``ahb_hreadyout`` is still high at that
edge, so the master counts the address phase as taken, but the slave is
already in reset and does not take it. An ERROR response cut by the reset is
not finished. The bus master must
therefore be reset with the fabric, or be idle when ``rst_n`` falls, for its
transfers to keep AHB-Lite's response rules.

An egress port takes no cell before edge 280, because no cell can enter
earlier.

TAP reset
---------

``trst_n`` low puts the TAP into Test-Logic-Reset at once, selects IDCODE and
drops a BIST start request that has not been acknowledged. It leaves the
fabric side as it is: cells, counters, the group tables and a running BIST
run go on. A TAP reset never starts a BIST run. A fabric reset never starts
one either, even if the TAP holds a request high through it: the request is
then answered as refused. ``tms`` must be high at the first two rising
``tck`` edges after ``trst_n`` rises.

AHB-Lite slave
--------------

The slave follows AHB-Lite with 32-bit data and 16-bit addresses. A transfer
is taken at an edge with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans`` of
NONSEQ (2) or SEQ (3). BUSY and IDLE are ignored with an OKAY response.
Transfers must be naturally aligned. ``ahb_hsize`` of 0 (byte), 1 (halfword)
and 2 (word) are taken; larger sizes get ERROR. An ERROR response is the usual
two cycles: ``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high. A
write that gets ERROR changes nothing. Registers that are read-only ignore
writes and respond OKAY. Unmapped addresses read 0, ignore writes and respond
OKAY.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - ``0x0000 + 0x400*p + 4*w``
     - ``GROUP_TABLE[p][w]``
     - RW, word only
     - partition p (0 to 7), word w (0 to 255): bitmap of group ``4w+j`` in bits ``8j+7:8j``
   * - ``0x2000``
     - ``UNIT_STATUS``
     - RO
     - bit 0 table clear done in every partition, bit 1 BIST busy, bit 2 BIST done, bit 3 drop mode
   * - ``0x2004``
     - ``BIST_CTRL``
     - WO
     - writing bit 0 as 1 starts a BIST run (a byte or halfword write only if it covers byte 0); reads 0
   * - ``0x2008``
     - ``BIST_STATUS``
     - RO
     - see BIST status bits
   * - ``0x2010``
     - ``BIST_FAIL_LO``
     - RO
     - fail flags of macros 0 to 31
   * - ``0x2014``
     - ``BIST_FAIL_HI``
     - RO
     - fail flags of macros 32 to 47 in bits 15:0
   * - ``0x2100 + 4*m``
     - ``BIST_RESULT[m]``
     - RO
     - macro m (0 to 47): bit 8 fail, bits 7:0 first failing address
   * - ``0x2200 + 4*p``
     - ``DROP_COUNT[p]``
     - RO
     - cells dropped in partition p (zero bitmap, drop mode, protocol error), 32 bits, wraps
   * - ``0x2240 + 4*p``
     - ``PROTOCOL_ERRORS[p]``
     - RO
     - protocol errors on link p, 32 bits, wraps

Every register resets to 0 on a fabric reset. The counters keep counting
during a BIST run. A read returns the whole word whatever its size.

Access timing
~~~~~~~~~~~~~

The data phase of a transfer ends at the edge given below, counted from the
edge that takes its address phase. A transfer may be presented in the data
phase of the one before it, and is then taken at the edge that ends that data
phase.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Data phase ends
   * - ``UNIT_STATUS``, ``BIST_CTRL``, ``BIST_STATUS``, ``BIST_FAIL_LO``, ``BIST_FAIL_HI``, ``BIST_RESULT``, unmapped addresses, writes to read-only registers
     - 2 edges later (one wait state)
   * - reads of ``DROP_COUNT`` and ``PROTOCOL_ERRORS``
     - 7 edges later
   * - ``GROUP_TABLE``
     - 8 edges later, or 9 when a cell lookup takes the table in the same cycle
   * - ERROR
     - 3 edges later, with ``ahb_hresp`` high from the second edge on and ``ahb_hreadyout`` high only at the third

Group table access
~~~~~~~~~~~~~~~~~~

The group table macro has no write mask, so the table takes word accesses
only. A byte or halfword access to ``GROUP_TABLE`` (read or write) gets ERROR
and changes nothing. A table access is held with wait states until the
partition's table has been read or written (Access timing), and longer
during the table clear after a reset. It is refused with ERROR while a BIST
run is busy.

A write and a cell lookup can meet on one table word. A cell whose beat 0 is
sampled at an edge after the edge that completes the write's data phase
(``ahb_hreadyout`` high) uses the new bitmap. A cell whose beat 0 is sampled
before the edge that takes the write's address phase uses the old one.
Between the two, the order is free. A cell already held keeps the bitmap it
was looked up with.

BIST status bits
~~~~~~~~~~~~~~~~

``BIST_STATUS`` over AHB-Lite and the capture of the TAP's ``BIST_STATUS``
data register share these bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - busy
     - a run is in progress (from the accepted start to done)
   * - 1
     - done
     - the last run ended and its results stand
   * - 2
     - pass
     - done, and no macro failed
   * - 3
     - refused
     - the last start was refused (a run was busy, or a cell was still held)
   * - 4
     - held
     - the last start was refused because a cell was still held
   * - 5
     - source
     - the last accepted start, one later refused with held included, came from the TAP (1) or AHB-Lite (0)

Over the TAP, bits 6 and 7 of the ``BIST_STATUS`` register give the TAP's own
handshake: bit 6 a start request is waiting for its answer, bit 7 the last
answer from the fabric side was accepted.

BIST
----

A run tests all 48 macros at once with March C-:
{w0} up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) {r0}, where 0 and 1 are
all-zero and all-one words, at one operation a cycle. A run starts from
``BIST_CTRL`` or from the TAP's ``BIST_CTRL`` instruction.

An accepted start sets busy, clears done and pass, and puts every partition
into drop mode: every cell whose beat 0 is sampled at edge s + 2 or later is
dropped and counted, and its credit is returned. Cells already held keep
going out. 64 cycles later the run checks that no partition holds a cell. If
one does, the run ends at once as refused with held set, drop mode ends, the
results of the previous run stand and done is set again if it was set before.
Otherwise the macros are taken from the logic, the results are cleared, and
March C- runs. The fail flag and first failing address of every macro are then
set, done and pass are set and busy and drop mode end. After a run every
group table holds zero, so every cell is dropped until the tables are written
again.

Counted from the edge s at which a start is accepted, busy is set at s, the
check for held cells is made at s + 64 and done is set at s + 2,660. A start
refused with held ends at s + 64. Over AHB-Lite, s is the edge that ends the
data phase of the write to ``BIST_CTRL``.

The results of a run never change within 64 ``clk`` cycles after done falls
at a start. A fabric reset clears done and the results together. Over AHB-Lite, ``BIST_FAIL_LO``, ``BIST_FAIL_HI`` and ``BIST_RESULT`` show
the collars as they are, so they hold a run's results only while done is set.

Starts that meet other activity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a start from either side while a run is busy
     - refused. The run goes on unchanged, refused is set, held is cleared and the TAP is answered refused.
   * - starts from both sides in one ``clk`` cycle
     - the AHB-Lite start is taken, and the TAP is answered refused (bit 7 low) while refused stays clear
   * - a start while the links still send
     - taken as any other, and every cell whose beat 0 is sampled at edge s + 2 or later is dropped. If a cell is still held at s + 64, the run ends there, refused with held.
   * - a fabric reset during a run
     - the run is abandoned and its status and results are cleared (Fabric reset)
   * - a write to ``BIST_CTRL`` cut by a fabric reset
     - no run, whatever phase the transfer was in (Fabric reset)
   * - a TAP request held high through a fabric reset
     - answered refused once the fabric side leaves reset, with no run, and refused is set
   * - a TAP reset or Test-Logic-Reset while a request waits
     - the request drops, and a run that the fabric side has already accepted goes on
   * - a TAP reset that falls after the fabric side has taken a request and before it has acknowledged it
     - the run starts or is refused as usual, and the TAP's next request gets an answer of its own
   * - a TAP reset during a run
     - the run goes on, and no other run starts
   * - a start that ends at the edge at which busy falls
     - refused, as during the run. At s + 64 of a start refused with held, held stays set.

Macro numbering is ``m = 6p + k``, where p is the partition and k is

.. list-table::
   :header-rows: 1

   * - k
     - Macro
     - Instance in the partition
   * - 0
     - bank A, bits 63:0
     - ``u_buffer.u_bank_a.u_ram_lo.u_macro``
   * - 1
     - bank A, bits 127:64
     - ``u_buffer.u_bank_a.u_ram_hi.u_macro``
   * - 2
     - bank B, bits 63:0
     - ``u_buffer.u_bank_b.u_ram_lo.u_macro``
   * - 3
     - bank B, bits 127:64
     - ``u_buffer.u_bank_b.u_ram_hi.u_macro``
   * - 4
     - descriptor RAM
     - ``u_lists.u_descriptor_ram.u_macro``
   * - 5
     - group table
     - ``u_header.u_group_table.u_macro``

The first failing address is that of the first read, in March order, that
returned a wrong word. The descriptor RAM has 128 words and is tested over
them alone, so its addresses are 7 bits, zero-extended.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures ``0001``. There is no boundary-scan register at this level, so
EXTEST and SAMPLE/PRELOAD are not implemented and select BYPASS, as does
every code not listed. The instruction and data registers shift from ``tdi``
toward ``tdo``, so bit 0 leaves first.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Length
     - Capture-DR loads
     - Update-DR
   * - ``0001``
     - IDCODE, selected in Test-Logic-Reset
     - 32
     - ``0x14D43001`` (version 1, part ``0x4D43``, manufacturer field 0)
     - no effect
   * - ``1000``
     - BIST_CTRL
     - 1
     - bit 0: a start request is waiting, as bit 6 of ``BIST_STATUS``
     - bit 0 set raises a start request (see below)
   * - ``1001``
     - BIST_STATUS
     - 8
     - the BIST status bits, with the TAP's bits 6 and 7
     - no effect
   * - ``1010``
     - BIST_RESULT
     - 16
     - bits 5:0 the macro index, 13:6 that macro's first failing address, 14 its fail flag, 15 done
     - bits 5:0 become the macro index
   * - ``1111`` and every code not listed
     - BYPASS
     - 1
     - 0
     - no effect

The macro index is 0 after ``trst_n``. Test-Logic-Reset entered with ``tms``
leaves it unchanged. Bits 14:6 of ``BIST_RESULT`` read 0
while done is low and for an index of 48 or more. Because Capture-DR comes
before Update-DR, a scan of ``BIST_RESULT`` captures the macro named by the
scan before it and names the macro for the next one.

``tdo_en`` is high while the TAP is in Shift-IR or Shift-DR. ``tdo`` and
``tdo_en`` change on the falling edge of ``tck``.

A BIST start from the TAP is a four-phase handshake with the fabric side. The
request rises at the rising ``tck`` edge that leaves Update-DR of
``BIST_CTRL`` with bit 0 set, and the fabric side takes it at the third
``clk`` edge after that edge (the fourth if the synchronizer's first stage
resolves late), which is its edge s. The fabric side
answers accepted or refused, the TAP drops the request and keeps the answer
in bit 7 of its ``BIST_STATUS``, and the answer drops. An Update-DR of
``BIST_CTRL`` is ignored while a request waits and until the answer has
dropped.

The fabric side's busy, done, pass, refused, held and source reach the TAP
together with the answer as one word, which the TAP takes whole. A capture of
``BIST_STATUS`` therefore shows bits 0 to 5 exactly as the fabric side had
them at one time, never a mix of two states. The word reaches the TAP at most
eight ``tck`` cycles after a change, so bit 6 stays high for up to eight
``tck`` cycles after Update-DR. Bits 15 and 14:6 of ``BIST_RESULT`` follow
done through a synchronizer of their own, within three ``tck`` edges.

Both registers follow a fabric reset. From eight ``tck`` cycles after
``rst_n`` falls, a capture of ``BIST_STATUS`` shows bits 0 to 5 as 0 until a
change made after the reset reaches the TAP, which it does within the same
eight ``tck`` cycles. A capture of ``BIST_RESULT`` at any ``tck`` edge after
``rst_n`` falls shows bits 15 and 14:6 as 0, and one at an edge that
coincides with the fall shows either that or the whole result of the last
run.

BIST test program
-----------------

A run is started and read over AHB-Lite with the transfers below, each
ending as Access timing gives.

.. list-table::
   :header-rows: 1

   * - Step
     - Transfers
     - Cycles
   * - start
     - write 1 to ``BIST_CTRL``
     - 2, and the run starts at the edge s that ends the data phase
   * - wait
     - read ``BIST_STATUS`` until bit 0 (busy) is low
     - 2 a read, with busy falling at s + 2,660, or at s + 64 if the start is refused with held
   * - check
     - if bit 4 (held) is high, the start was refused and the results are those of the run before, and otherwise bit 1 (done) is high and bit 2 gives pass
     -
   * - results
     - read ``BIST_FAIL_LO`` and ``BIST_FAIL_HI``, and ``BIST_RESULT[m]`` of each failing macro
     - 2 a read

Over the TAP, every step starts and ends in Run-Test/Idle. An instruction
scan takes 10 ``tck`` cycles and a data scan of n bits takes n + 5.

.. list-table::
   :header-rows: 1

   * - Step
     - Scans
     - ``tck`` cycles
   * - start
     - instruction ``1000``, then a 1-bit data scan of 1; the request rises at its Update-DR
     - 10 and 6
   * - answer
     - instruction ``1001``, then 8-bit data scans until bit 6 is low, when bit 7 gives the answer (1 accepted, 0 refused)
     - 10, then 13 a scan
   * - wait
     - 8-bit data scans until bit 0 (busy) is low, about 157 ``tck`` cycles for the run's 2,660 ``clk`` cycles
     - 13 a scan
   * - check
     - as over AHB-Lite, from bits 1, 2 and 4 of the last scan
     -
   * - results
     - instruction ``1010``, then 16-bit data scans, each naming the next macro in bits 5:0, and one more to capture the last
     - 10, then 21 a scan

Reading all 48 results over the TAP takes 49 data scans, 1,039 ``tck``
cycles with the instruction scan. A start refused because a run was busy
(bit 7 low, bit 3 high) leaves that run going, and it is followed and read
with the same steps.

Partition boundary
------------------

``mcr_partition`` has the following ports. Every input is registered at the
partition's edge before use, except ``readout_ready``, ``free_mask`` and
``grant``, which are used in the cycle they arrive, against the budgets
written in its constraints. Every output comes from a flip-flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - fabric clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset synchronizer
   * - ``ingress_valid``, ``ingress_first``, ``ingress_data``
     - in
     - 1, 1, 128
     - the link, as at the top
   * - ``ingress_credit``
     - out
     - 1
     - the link's credit, as at the top, with the first credit at edge 278, counted from the first edge that samples the partition's ``rst_n`` high
   * - ``request_valid``, ``request_mask``
     - out
     - 1, 8
     - a picked cell wants these outputs; held until ``grant``, or withdrawn (see below)
   * - ``claim_valid``, ``claim_mask``
     - out
     - 1, 8
     - a head cell has waited 64 cycles for these outputs; held until its class is granted
   * - ``grant``
     - in
     - 1
     - one-cycle pulse: the request is granted and the request register is free in the next cycle
   * - ``free_mask``
     - in
     - 8
     - outputs that a new pick of this partition may use
   * - ``readout_valid``, ``readout_first``, ``readout_data``
     - out
     - 1, 1, 128
     - beats of granted cells, in grant order
   * - ``readout_ready``
     - in
     - 1
     - the beat transfers at this edge when valid is high
   * - ``config_valid``
     - in
     - 1
     - one-cycle pulse: an access of this partition's config space
   * - ``config_write``, ``config_addr``, ``config_wdata``
     - in
     - 1, 9, 32
     - the access; held from ``config_valid`` to ``config_done``
   * - ``config_done``, ``config_rdata``
     - out
     - 1, 32
     - one-cycle pulse ending the access, with the read data
   * - ``bist_drop``
     - in
     - 1
     - drop mode (level)
   * - ``bist_empty``
     - out
     - 1
     - no cell is held in the buffer or the class lists, and no lookup or bank write is in flight
   * - ``bist_mode``
     - in
     - 1
     - the collars own the six macros (level)
   * - ``bist_clear``
     - in
     - 1
     - one-cycle pulse: clear fail flags and failing addresses
   * - ``bist_valid``, ``bist_write``, ``bist_addr``, ``bist_data``
     - in
     - 1, 1, 8, 1
     - one March operation on all six macros: write ``bist_data`` to every bit, or read and compare with it
   * - ``bist_fail``, ``bist_fail_addr``
     - out
     - 6, 48
     - fail flag of macro k in bit k; first failing address of macro k in bits ``8k+7:8k``
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 1, 1, 4
     - test
   * - ``scan_out``
     - out
     - 4
     - test

The config space of a partition is ``config_addr`` 0 to 255, the group table
words, and 256 the drop counter, 257 the protocol error counter (read-only).
A table access is done when the macro has been read or written, so within
four cycles of ``config_valid`` once the clear after reset has ended. The
access gives way to a cell lookup in its first cycle only. A lookup that meets
it in its second cycle reads the table one cycle later, and its cell is
enqueued one cycle later. Only a beat 0 that cuts short the cell before it
(see Ingress links) can meet an access in that cycle.

A ``bist_valid`` operation with address 128 or more does nothing in the
descriptor RAM. A read sampled at edge t is compared at edge t + 3, and a
failing read sets the fail flag and, if it was clear, the address. A
``bist_clear`` sampled at edge t + 2 acts at the same edge and wins.

Exactly one outstanding config access is allowed per partition. ``grant``
comes only while ``request_valid`` is high.

The arbiter computes ``grant`` for a request only while the ``free_mask`` that
it sends to that partition in the same cycle covers ``request_mask``. The
``grant`` pulse is seen one cycle later, and by then the ``free_mask`` of that
cycle may no longer cover the request: the grant always wins, and the cell is
sent. When ``free_mask`` no longer covers a waiting request and no ``grant``
arrives in that cycle, the partition withdraws it.
``request_valid`` falls at the next edge without a grant, the cell stays at
the head of its class, and the request register is free for a pick of
another class. A request that waits behind a stalled output therefore never
blocks the partition's other classes. The cells of a class still leave in
order, because a picked cell leaves its class only at its grant.

In drop mode the beats of dropped cells touch no macro, so they do not hold
``bist_empty`` low. A link sending cells through a BIST start therefore does
not by itself make the start refused.
