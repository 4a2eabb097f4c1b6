Release bars
============

These runs took both levels toward sign-off under the release bars. Four
things changed against s07 and s09: the locked limits gained outline goals,
``scan_en`` is timed in ``scan_capture``, the partition's own testbench
became its design bench, and the top's IR drop is fed at the bump sites
(``runs/ir-bumps.rst``). Layout runs r17 to r20 rebuilt the levels. Runs
p-t17 to p-t19 and t-t20 are sign-off runs of the timing checks alone
(``signoff run CONFIG --only timing`` with an ``--out`` of their own), and
s10 and s11 are whole runs of the partition from clean clones.

Outline goals
-------------

The limits now carry a goal on ``die_area_um2`` at each level: 13,300 to
13,900 um2 for the partition and at most 178,000 um2 for the top. The
partition's 116.64 um square (13,605 um2) passes in s10 and s11. The top's
outline (177,060 um2) is unchanged.

scan_en in capture
------------------

``scan_en`` was held by case analysis in every mode, so its fall between the
last shift edge and the capture edge was never timed. In ``scan_capture``,
and in the flow's ``scan`` mode that repairs scan hold, it is now free with
half of the 10 ns scan period as its input budget (constraints of both
levels, and a ``[[timing.port]]`` entry in each sign-off configuration).

p-t17 ran the timing checks on the partition's r17, whose only change was
the constraint, and failed two items::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    fail hold/scan_capture/SS: -0.038307 ns (at least 0), scan_en to
         u_lists.u_scheduler.claim_mask_q[0]$_DFFE_PP_/SE; 1 of 13168 endpoints miss

The flow holds ``scan_en`` at 0 in its at-speed mode, so the placer's port
buffering skipped the pin, and the port drove four SE pins directly. The
buffer is now inserted at the pin after global placement
(``flow/global_place_post.tcl``), and the tree is built behind it (r18).

p-t18 left one endpoint, the same SE pin, 4.3 ps short at FF. The clock
tree stage keeps the nets of the ``scan_en`` tree from later repairs (they
are under dont_touch), so the scan hold pass could not pad that pin, and
reported it as a hold fix that setup would pay for. The pass now pads every
SE pin still under the hold margin with buffers of its own, releasing the
tree net for the insertion only (``flow/cts/scan_hold.tcl``). Two buffers
went in at that pin (r19), and p-t19 passed every slack item.

.. list-table:: Partition timing (SS for setup, FF for hold)
   :header-rows: 1

   * - Figure
     - s07 (r15)
     - s11 (r19)
   * - setup, func
     - +49.3 ps
     - +62.8 ps
   * - hold, func
     - +12.9 ps
     - +12.6 ps
   * - hold, scan_capture
     - +12.9 ps (``scan_en`` held)
     - +12.6 ps (``scan_en`` free)
   * - timed endpoints
     - 36,619
     - 40,869

The 4,250 new endpoints are the SE pins of the scan flops and the test
enables of the clock gates, timed from ``scan_en`` in ``scan_capture``.

The partition's design bench
----------------------------

A release counts only the design's own bench. The top's bench caught 25 of
the partition's 30 drawn mutants, one short of the bar, because survivor 23
(class 37's aged flag not masked by its own waiting request) shows only at
the partition's claim pins, which the top's ports never show while the
partition is blocked. ``tb/partition/`` is now the partition's design bench:
eleven runs at the partition's pins, with the spine's arbiter, crossbar and
BIST sequencer modelled from the specification. Its workload run is the full
load at the partition's pins, and its window gives the partition's power.

The head's age counter had two control mutants in the top's draw (a claim
after 48 or 33 cycles instead of 64) that no test could catch, because the
specification gave no exact edge. The specification now gives it (edge
H + 66 after the cell becomes head, see the Scheduler section), the
reference model holds it, and the claim run checks both sides of it for all
255 bitmaps. Copies of ``mcr_lists`` that claim at 63, 48 or 33 cycles fail
at the first bitmap.

.. list-table:: Partition draws
   :header-rows: 1

   * - Bench counted
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Lines, branches
   * - top's bench alone (s07's note of the release count)
     - 25
     - not reported
     - not reported
   * - top's and partition's (s07)
     - 26
     - 16
     - 99.7%, 99.0%
   * - partition's own, as design bench (s11, release)
     - 26
     - 16
     - 100%, 99.5%

The survivors are 0, 15, 19 and 25 of the whole draw and 90, 92, 93 and 107
of the control draw, each listed with its reason in the verification notes.
The one branch left is the descriptor bypass's then-arm
(``rtl/partition/mcr_lists.sv`` line 255).

Partition runs
--------------

s10 (``signoff run signoff/mcr_partition.toml --record -j 8`` from a clean
clone of 6cec5f9, on r19) recorded the new figures, and s11 (``signoff run
signoff/mcr_partition.toml --release -j 8`` from a clean clone of e2bbf3d,
which commits s10's record) judged them under the release bars::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1397 s
    SIGNOFF PASS mcr_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The partition's power is 37.38 mW over the workload's full-load window
(37.29 mW in s07 from the top's workload), of which the macros' Liberty
figure is 31.8 mW, an estimate since their views are typical only.
