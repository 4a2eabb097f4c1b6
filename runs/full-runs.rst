Full runs of both levels and the partition's sign-off
=====================================================

Runs r10 (partition) and r11 (top) built both levels from the committed
sources of 9c702fc to GDS and hand-off views with ``make place-partition
route-mcr_partition views-mcr_partition syn-top place-mcr_top route-mcr_top
views-mcr_top``, in about 10 minutes on four threads a stage. Run s02 is the
whole sign-off of the partition on r10, and s03 that of the top on r11.

Two changes came out of the runs just before them. A top with a 44 um spine
left two gcell edges over capacity on M2 where a channel meets the spine
(120% of what detailed routing can fill at (282, 140) um), since the
crossbar's landing and skid registers now stand in the spine; the spine is
now 50 um and the top routes with no overflow. A partition sized for 52.8%
read 55.7% once routed, outside the own outline check's 51 to 55%; it is
now sized for 50.2% and reads 53.0% routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition (r10, s02)
     - Top (r11)
   * - Die
     - 116.64 x 116.64 um
     - 595.08 x 297.54 um
   * - Cells after synthesis
     - 19,280
     - 31,026
   * - Cells placed (sign-off's count)
     - 22,541
     - 50,726 (the own SLVT check's count)
   * - Utilization, routed
     - 53.0%
     - 70.8% of the core, partitions included
   * - Setup, SS
     - +49 ps (sign-off, worst mode)
     - -8.0 ps, TNS -0.12 ns (flow's final report)
   * - Hold, worst corner
     - +13 ps (sign-off)
     - -2.5 ps (flow's final report)
   * - Clock latency and skew
     - 257 ps, 17 ps
     - see s03
   * - Global route overflow, router violations
     - 0, 0
     - 0, 0
   * - Power at the workload, IR drop
     - 37.3 mW, 0.17% (limit 0.6%)
     - see s03
   * - SLVT share (own check)
     - 0.4%
     - 10.3%

The top's remaining setup misses are the output paths of the westmost egress
port, at most 8 ps::

    -8.00 u_egress0.egress_data[60]  -> egress0_data[60]
    -7.22 u_egress0.egress_data[61]  -> egress0_data[61]
    -7.08 u_egress0.egress_data[23]  -> egress0_data[23]

No ECO stage exists yet to resize them on the routed database.

The partition's sign-off (s02, 16 minutes on six threads) passed lock, size,
structure, design, bench, gatesim, coverage (98.7% of lines, 98.0% of
branches), equiv, rtl, crossings, placement, macros, grid, routing, power,
ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained and exceptions, and failed only mutants::

    FAIL  mutants      0 of 2 items passed, 957 s
            fail all: 73.333 % (at least 85), 22 of 30 caught
            fail control: 60 % (at least 70), 12 of 20 caught

Its own draw lands in the class lists, the aging and the ingress discard,
which the top-level runs do not reach through the ports; the draw at the top
passes (26 of 30 and 18 of 20). The survivors stand in signoff/pending.

A first run of the same checks (s01, on the layout before the resizing)
failed structure, since the lockup latches and the unread ``test_mode`` were
not listed, and gatesim, since the gate-level runs flatten the partition and
rename its macros (``u_buffer`` becomes ``u_u_buffer``), so the macro
models never matched the injected fault's path and the BIST run saw no
failure. Both were mended before s02.

The top's whole sign-off (s03, started on r11 beside the last part of s02)
passed lock, size, design, equiv, bench (16 items), rtl, coverage, gatesim
(24 items), placement, mutants (26 of 30, 18 of 20) and lvs. It failed
structure, on the unread ``ahb_htrans[0]`` (the slave takes SEQ as NONSEQ and
BUSY as IDLE; now listed), and crossings::

    fail unlisted/func: 464 crossings with no [[crossing]] entry: scan_in[31] (asynchronous) to
      u_partition7.scan_in[3] (clk), u_partition0.bist_fail[5] (clk) to u_tap.dr_shift[14] (tck) ...
    fail reset/rst_n: rst_n reaches u_partition0.rst_n, which is no flip-flop ... and 255 more
    fail reset/trst_n: trst_n to u_tap.bist_request: stage 1 of 2 (u_tap.bist_request) must feed one
      flip-flop of its own clock and nothing else ...

The result words now come straight from the partitions' collars, and the
configuration still named the sequencer's old copy; the entry is mended and
the scan inputs are listed as static in the at-speed modes, neither yet
rerun. The reset findings come from the synchronizers' asynchronous clears,
through which the raw resets reach the partitions' reset pins and the TAP's
flops; they are open. Its hold reports in scan_shift showed misses of up to
13 ps at FF from ``egress*_ready`` into the egress flags::

    Startpoint: egress5_ready (input port clocked by clk)
    Endpoint: u_egress5.room$_DFF_P_
                                           -0.0132   slack (VIOLATED)

The flow's scan hold pass repairs scan_capture alone, so these are open too.
By the time the work was committed s03 had also passed grid, macros and power
(each partition counted with the 37.29 mW of its own run); its timing, IR
drop and DRC verdicts are not recorded.
