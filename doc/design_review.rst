Riverton-MCR design review
==========================

The plan of Riverton-MCR was reviewed before design work by working concrete
cases through it. Each row below is a case that failed in the plan as
written, with the fix as the design is built. Findings R1 to R15 come from
the first review of the plan and S1 to S5 from a second one. C1 to C4 come
from a review of the architecture changes made since, which worked cases
through the specification and the interface specification alone, and P1 to
P5 from a review of the change to the top's bump feed and grid, which worked
cases through the requirements, the plan's power and floorplan sections and
the changed grid. No
requirement was eased by a fix.

A serious finding breaks a stated requirement in normal use. A minor one
breaks it only at a boundary or leaves a check unable to run. Testbench runs
are named by their ``+test`` argument. The physical findings are covered by
the placement and route records in runs/ and by the sign-off checks named.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A registered egress ready is a cycle late. Ready high and then low
       drops a beat, low and then high sends one twice, and waiting for the
       registered value halves the rate.
     - serious
     - ``egress*_ready`` enables the egress output register in the cycle in
       which it arrives. Each port has the output register and six spare
       entries, and the crossbar starts a cell only when they have room for
       it, counting each beat that leaves the port.
     - ``+test=stall`` (egress ready drawn at random in every cycle, each
       beat checked once and in order) and ``+test=linerate``
   * - R2
     - The starvation guard counted picks. Two unicast streams freeing
       outputs 0 and 1 in alternate cycles do not free both in one cycle, so
       a class with bitmap 0x03 is not picked, the count stays still and the
       link fills and stops.
     - serious
     - The guard counts the cycles that a valid head waits. An aged head
       claims its outputs, which makes its partition the reserver as S1
       describes and puts the class first in the rotation once it is
       eligible. The claim replaces the forced pick of the plan.
     - ``+test=hotspot`` (bitmap 0x03 cells while unicast streams keep
       outputs 0 and 1 busy, from two links and from seven, with a bound on
       the wait of each)
   * - R3
     - A multicast pass started on the outputs it owned so far. With output 1
       still held by a stalled pass, beat 0 went to output 0 alone and output
       1 later received the cell without its first beat.
     - serious
     - A pass moves a beat from its head register on the spine only when
       every one of its outputs serves it, and it starts only when each of
       them has room for the whole cell in its egress port. Every beat of a
       started pass therefore reaches all its outputs.
     - ``+test=stall`` (a multicast cell to outputs 0 and 1 meeting output 1
       stalled at random offsets, whole cells checked at every output)
   * - R4
     - A class list lost its head's successor. A second cell enqueued while
       a single head waits wrote a descriptor that was not read. Reading at
       enqueue instead raced a third enqueue and lost a cell with its slot
       and credit.
     - serious
     - Each class keeps its successor in flops. An enqueue into a class whose
       head is its tail writes them directly, and that write wins over a
       descriptor read in flight. A picked cell stays at the head until its
       grant. The pick reads the successor's descriptor, or the grant does if
       a cell joined while the request waited, and a withdrawal cancels the
       read.
     - ``+test=classlist`` (output 0 stalled while a class gets one, two and
       three cells behind its head, and a further cell timed so that one
       arrives in the cycle of a pick)
   * - R5
     - Read slips became output bubbles. Two links sending only to output 0
       kept both buffers full, each bank A write met the next pass's first
       read, and the output idled one cycle in nine.
     - serious
     - The read wins at every beat and the write waits in a one-beat holding
       register, which is enough because reads alternate banks. Reads do not
       slip. A grant takes longer to reach the spine than a cell takes to
       stream, so the crossbar queues three passes per partition and per
       output, and passes follow back to back.
     - ``+test=hotspot`` (two links to output 0, that output's beats per
       cycle) and ``+test=linerate`` (beats per cycle over all ports)
   * - R6
     - Either reset alone started a BIST run. A toggle request left at 1 on
       one side and cleared by a reset on the other looked like a new
       request, and the run dropped traffic and zeroed the group tables.
     - serious
     - Request and acknowledge form a four-phase handshake that rests at 0,
       the acknowledge says accepted or refused, and busy returns to
       ``tck``. A request held through a fabric reset is answered as refused.
     - ``+test=reset`` (a fabric reset and a TAP reset each in mid-BIST and
       after a finished run, a TAP request held through a fabric reset
       answered as refused, no run starting unasked) and
       ``+test=bist_traffic`` (TAP and AHB-Lite starts close together, one
       taken and the other refused)
   * - R7
     - The TAP captured result words while they were cleared. An AHB-Lite
       start drops done, the TAP's synchronized done stays high for up to two
       ``tck`` periods, and a Capture-DR then takes words in mid-clear.
     - serious
     - Result words hold still after done falls for longer than the
       synchronizer's delay, as the interface specification gives (BIST).
     - ``+test=mbist`` (runs started over AHB-Lite while the TAP captures
       the result register)
   * - R8
     - BIST lost credits and caught a cell in flight. A link spent its
       credits on cells dropped during the run, which returned none, and a
       beat 0 in the cycle of the start was written into a bank that the
       collars then owned.
     - serious
     - A start puts all partitions into drop mode, which returns a credit
       for each dropped cell. The start is refused if a cell is still held
       once the header pipeline has drained, and only then do the collars
       take the macros.
     - ``+test=bist_traffic`` (a start under line-rate traffic, credits and
       cells checked after it)
   * - R9
     - A byte write to one group rewrote the three other groups of its word,
       because ``fakeram7_256x32`` has no write mask.
     - serious
     - The group table takes word accesses only. Byte and halfword accesses
       get ERROR and change nothing.
     - ``+test=table`` (sub-word accesses idle and in mid-traffic, ERROR and
       unchanged neighbours checked)
   * - R10
     - The first credit came four edges after ``rst_n`` rose and could reach
       a link whose reset path is slower.
     - minor
     - The first credit comes at a stated edge, never earlier. S4 moves that
       edge past the table clear. The partition registers the synchronized
       reset once at its edge, and its credit count starts from the edge at
       which it leaves reset.
     - ``+test=reset`` (a fabric reset in mid-traffic), and the start-up
       check of the credit edges in every run
   * - R11
     - The scan modes defined no ``tck``, so the TAP flops were unclocked
       there.
     - minor
     - ``tck`` is defined in every mode, and the TAP is held in reset by case
       analysis on ``trst_n`` in the scan modes.
     - sign-off check ``constrained`` in both scan modes
   * - R12
     - A row of all six macros (83.6 um) in the 105 um square left pin
       channels of about 7 um for the 278 nets of a bank, too few tracks on
       M3 and M5.
     - serious
     - Banks stand as columns on the west and east edges with pins facing
       inward, and the group table and descriptor RAM back to back in the
       middle of the south edge. The square is sized from the first
       synthesis.
     - utilization and global route overflow in the partition's first
       placement and route records in runs/, sign-off checks ``placement``
       and ``routing``
   * - R13
     - A 25 um spine could not carry the crossbar. The cut at its middle
       carries about 1,200 nets against about 680 usable tracks.
     - serious
     - The spine is 45 um, derived from the cut, and M6 over the partitions
       is usable too. The 540 um by 270 um outline is kept.
     - global route overflow and the crossbar paths in the top's first
       placement record in runs/, sign-off check ``routing``
   * - R14
     - Cells placed in the 10 um channels would have no taps, because rows
       under 14 um get none.
     - minor
     - The channels and narrow margins carry hard placement blockages. Clock
       branches cross them as bare wire, and the scan ports sit at spine
       height.
     - sign-off check ``placement`` at the top
   * - R15
     - The top's grid was fed from M8 and M9, above the top's layer limit of
       M7.
     - minor
     - The layer limits bind supply too. The top's grid ends on M7 and is fed
       at the bump sites on its M7 straps. M8, M9 and the bumps are the
       chip's.
     - sign-off checks ``routing`` and ``ir`` at the top
   * - S1
     - The forced pick of an aged head let one stalled port stop the unit.
       With ``egress0_ready`` low and one cell for output 0 in each
       partition, every partition picked that cell, its request could not be
       granted, and outputs 1 to 7 went idle with cells waiting. At fanout
       four the rule also overrode the free mask in most picks.
     - serious
     - Only classes whose outputs are all in the free mask are picked, and a
       partition withdraws a request that its free mask no longer covers. An
       aged head sends a separate claim and leaves the request register
       free. A claim withholds nothing while one of its outputs is stuck
       (interface specification, Egress ports), and a partition with a pass
       queued for a port that is not ready neither reserves nor claims. The
       scheduler moves its rotation on only at a grant, so partitions that
       withdraw together pick different classes next.
     - ``+test=hotspot`` (``egress0_ready`` low while every partition holds
       a cell for output 0, outputs 1 to 7 held to a rate together and to a
       count each) and ``+test=workload`` (every cell to four outputs)
   * - S2
     - The crossbar could not tell a partition's current pass from its next.
       A cell granted for idle output 1 while the previous cell streamed to
       output 0 made output 1 take that cell's remaining beats, and
       ``readout_ready``, now following the new mask, lost a beat when
       output 0 stalled.
     - serious
     - The crossbar keeps a pass queue of three output masks per partition.
       A grant appends to it, and the last beat of a pass pops it. Only the
       head of the queue selects the outputs that take a beat.
     - ``+test=stall`` (one partition alternating cells to outputs 4 and 5
       with output 4 stalled at random)
   * - S3
     - A multicast request could lose its reservation for ever. Each grant
       to another partition moved the rotating priority on, and others took
       the reserved outputs. At two grants a cycle this can repeat without
       end and stop the link.
     - serious
     - The rotating priority stays on the first partition with a waiting
       request until that partition itself is granted. Outputs that a waiting
       request ahead in rotating order wants are left out of the free masks
       of the partitions behind it, and a grant is made only inside the free
       mask sent with the request.
     - ``+test=hotspot`` (bitmap 0x03 cells against unicast streams to
       outputs 0 and 1 from two links and from seven, with a bound on their
       wait)
   * - S4
     - Links got credit while the group tables held power-up contents, or
       the old bitmaps after a later reset, and cells were copied to
       arbitrary outputs.
     - serious
     - After each fabric reset every partition writes zero to all 256 table
       words before its first credit, whose edge moves later (interface
       specification, Ingress links). The clear starts at the edge at which
       the partition's own reset register releases it. Table accesses wait
       meanwhile.
     - ``+test=reset`` (a cell sent right after the first credit with no
       table written, checked as dropped), and the start-up check of the
       credit edges in every run
   * - S5
     - An AHB-Lite write in the first cycle after reset was acknowledged and
       lost, because the slave in reset gave no defined
       ``ahb_hreadyout``.
     - serious
     - ``ahb_hreadyout`` comes from a flop of the slave. It is low while the
       slave is in reset and until the first edge at which a transfer is
       taken (interface specification, Fabric reset). The bus returns it as
       ``ahb_hready``, so that address phase is extended.
     - ``+test=reset`` (a table write presented in the first cycle after a
       fabric reset in mid-traffic), and the start-up check of
       ``ahb_hreadyout`` in every run
   * - C1
     - A claim was void whenever one of its outputs was not ready with a beat
       waiting. With ``egress0_ready`` high on even cycles and
       ``egress1_ready`` on odd ones, and both ports oversubscribed by
       unicast cells, one of them is stalled in every cycle, so a claim for
       a 0x03 cell never withholds anything and the cell starves.
     - serious
     - A claim is void only on an output that has had a pass or a beat
       waiting for 16 cycles without a beat moving (interface
       specification, Reservation and progress).
     - ``+test=stall`` (``egress0_ready`` and ``egress1_ready`` high on
       alternate edges with both ports oversubscribed)
   * - C2
     - A grant pulse arrives one cycle after it was computed, when the free
       mask that the partition sees may no longer cover the request, and
       neither document said whether the grant or the withdrawal wins.
     - minor
     - The grant always wins and the cell is sent; a request is withdrawn
       only in a cycle with no grant (interface specification, Partition
       boundary).
     - ``+test=hotspot`` (two links alternating on one output, where this
       meets at every grant)
   * - C3
     - The outcome of an AHB-Lite transfer whose data phase spans a fabric
       reset was not given, and an ERROR response cut by the reset breaks
       the two-cycle rule.
     - minor
     - Specified: the transfer completes at edge 3 with OKAY and no effect,
       a read returns 0, and the master must be reset with the fabric or be
       idle (interface specification, Fabric reset).
     - ``+test=reset`` (table writes, a BIST start and reads cut by a fabric
       reset in their data phase)
   * - C4
     - A stalled port also stops later cells of a partition that has a pass
       queued for it, which the interface's wording on stalled ports denied.
     - minor
     - The wording now states it. Granting no pass onto a port that is not
       ready was not taken, since a port that drops ready for a cycle would
       then lose its turn.
     - ``+test=hotspot`` (outputs 1 to 7 while egress0 is stalled)
   * - P1
     - Dense M6 over the whole top leaves 361 of the 777 M6 tracks across the
       spine free, where the old grid left 624, about 1,090 usable tracks
       against the cut's 1,200 nets.
     - serious
     - The dense M6 straps are put in the partitions' instance grid, so
       they cover the partitions alone, and the spine keeps the core's
       sparse M6 (Floorplan and power grid, Top).
     - global route of the top (runs/ir-landing.rst), sign-off's routing
       check
   * - P2
     - The 3% drop is counted from the bumps, and the levels' shares use
       all of it, so the via field that the chip builds under each bump has
       no share of its own.
     - minor
     - Not changed in the shares. The integration notes state the landing
       square and that the field's drop lies outside the block's limit, and
       the top's figure is kept below its share with margin.
     - sign-off's IR check of the top
   * - P3
     - A fixed M6 offset tuned to the partition rows' middles fits only one
       floorplan, and helps only the solver's lumped load at the pins'
       middles.
     - minor
     - The M6 straps over a partition are laid relative to the partition
       itself, in its instance grid. The lumped load and the band beyond
       the last row of sites are listed as a weakness of the check
       (Floorplan and power grid, Top, Drop at the bump feed).
     - sign-off's IR check of the top
   * - P4
     - At 0.544 the M6 straps take a V5 via of 16 single cuts rather than
       two bars, which the floorplan's drop derivation did not describe.
     - minor
     - The via is described, and sign-off's DRC and grid checks run on the
       rebuilt top.
     - sign-off's drc and grid checks of the top
   * - P5
     - A script that holds the feed list written from the grid script to
       the routed DEF tests the build scripts rather than the design.
     - minor
     - The feed points are written from the straps laid in the placed top,
       and the holding script was removed.
     - ``make bumps-mcr_top``
