First route of both levels
==========================

Runs r01 and r02 took both levels from global placement to a merged GDS
with the clock tree, routing and fill stages, on the netlists of the time
(before the egress placement and the at-speed flow constraints).

The partition first stopped at detailed route with two violations. The
upper macro of each bank column stood directly on the lower one, and the
wire into the upper macro's lowest pin (``rd_out[0]`` of ``u_ram_hi``)
landed against the lower macro. The upper macro now stands one row pitch
(2.16 um) higher, and the partition routed with no overflow and no router
violation. Its sign-off timing read +77 ps setup and +11 ps hold, clock skew
15 ps and insertion delay 229 ps at SS. Electrical failed on one item:
``scan_out[1]`` and ``scan_out[2]`` have no port buffer, because the ports
are buffered before the chains are stitched.

The top first stopped at detailed placement (DPL-0033): 91 taps and end caps
stood under the hard blockages of the channels and the south margin. The
rows are now split around every hard blockage before the taps go in. With
that the top routed clean and read -98 ps setup at sign-off, from
``scan_in`` into the partitions and partition ``scan_out`` to the top's
ports timed at 850 MHz (since cut, see the first placement record) and about
40 ps on ``u_partition6`` to ``u_crossbar.next_owner``.

A later top run (t03), with the egress registers fixed in the north strip,
stopped at global route with 9 gcell edges over capacity on M2 near
(323, 289) um, in the north strip, 5.2% of the die above 100% of what
detailed routing can fill. Its slack after the tree was -839 ps, with the
crossbar's select paths worst. Both are open.

DRC, LVS, the grid, power and IR drop were not run on these layouts.
