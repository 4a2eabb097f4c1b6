First placement of both levels
==============================

Runs p01, t01 and t02 placed both levels through global placement at
1,176 ps, the partition at NUM_CLASSES 48 (25,900 cells, 120.4 um square at
52.8% planned utilization) and the top around it (602.6 x 301.3 um).

The partition met its period at placement, with the one-cycle class-select
loop the worst path (``free_mask[7]`` to ``u_lists.read_address_q[3]``,
+44 ps with 235 ps of input delay on ``free_mask``).

The top missed by 431 ps. Its worst endpoints were scan paths and egress
outputs::

    -431.23 u_egress0.egress_data[64]  -> scan_out[34]
    -386.95 u_egress0.egress_data[64]  -> egress0_data[64]
    -290.41 scan_en                    -> u_partition0
    -290.38 u_egress3.egress_data[11]  -> egress3_data[11]

The flow's constraints left ``scan_en`` and ``test_mode`` free, so the scan
ports and ``scan_en`` were timed at 850 MHz from the east edge, where
sign-off times them only in the scan modes at 10 ns. The egress output
registers were placed by the placer wherever their fan-in pulled them, up to
300 um from their pins, against the 35% of the period that the egress budget
leaves.

The fix (206a1f2) times func and mbist together in the flow, with setup cut
from ``scan_in`` and to ``scan_out`` outside the scan modes and hold kept,
and places each egress port's output and spare registers in the north strip
under their own pins. Placement regions for the egress logic and the spine
were tried first and dropped: the placer treats a region as a fence, and the
crossbar's unnamed logic was pushed 150 um from its registers (-2,307 ps).

t02 then read -282 ps. What remains needs RTL changes:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Cause
   * - ``egress<e>_ready`` to ``ready_low``
     - -282
     - the registered ready sits in the spine, 150 um from the pin
   * - crossbar ``owner_queue`` to ``out_data``
     - -278
     - the select fans out over 128 bits and eight outputs along the spine
   * - partition ``request_mask`` to arbiter ``free_mask``
     - -191
     - the free mask depends on this cycle's grants, about 25 levels
   * - partition ``readout_data`` to crossbar ``out_data``
     - -154
     - a partition can sit 480 um from an output register
   * - crossbar to partition ``readout_ready``
     - -130
     - the 35% budget of ``readout_ready`` is missed
   * - arbiter to partition ``free_mask``
     - -119
     - the 20% budget of ``free_mask`` is missed

Nothing past global placement was judged in these runs.
