IR drop at the bump feed
========================

Runs irb-1 and irb-allpins are sign-off runs of the power and IR checks
alone on r16, the layout that s09 signed off. irb-1 feeds each rail at its
36 bump sites, irb-allpins at every M7 pin as s09 did. Both took the
partition's power from its own run (s07, 37.29 mW each).

Feed points
-----------

s09 fed each supply over all of the top's M7 pins, which is sign-off's
default, and read 1.31% (VDD) and 1.32% (VSS) against the top's share of
1.8%. The specification feeds the block from one bump array at a pitch of
50 um, VDD and VSS in a checkerboard with a VDD site at the origin. The
top's floorplan step now writes one feed point for each site, on the
nearest M7 strap of the site's net, to ``signoff/mcr_top.bumps.toml``, and
the top's configuration includes it. ``make check-bumps`` found all 72
points on M7 straps of their own net in r16's DEF::

    check_bumps: VDD 36 points, 47 wires on M7
    check_bumps: VSS 36 points, 48 wires on M7
    check_bumps: PASS 72 points on straps of their own net

and ``make check-bumps-case`` refused a VDD point moved onto the VSS strap
beside it::

    check_bumps: FAIL VDD point M7 (7.320, 100.000) is on a strap of VSS
    check_bumps: FAIL 1 of 3 points

Drop at the bump sites (irb-1)
------------------------------

irb-1 is ``signoff run signoff/mcr_top.toml --only power,ir -j 4 --out
build/signoff/irb-1``::

    PASS  power        4 of 4 items passed, 1269 s
    FAIL  ir           0 of 2 items passed, 2698 s
            fail drop/VDD: 10.661 % (at most 1.8), 74.6 mV at u_partition5 (356.952, 228.96)
            fail drop/VSS: 10.236 % (at most 1.8), 71.7 mV at u_partition5 (356.76, 228.956)
            note: static, with ideal supplies: VDD at the 36 points of power.sources; VSS at the 36 points of power.sources

The solver's report for VDD gives an average drop of 25.3 mV over all
instance pins. The partitions read 56.7 mV (partition 0) to 74.6 mV
(partition 5), the north row's middle columns (partitions 3 and 5) worst.
The worst of the top's own cells reads 58.1 mV, in the north strip at
(289.0, 293.0) um, above the last row of sites at y = 250 um.

Drop at every M7 pin (irb-allpins)
----------------------------------

irb-allpins ran a copy of ``signoff/mcr_top.toml`` without the feed points,
taken out of the working tree afterwards, with ``--only power,ir -j 4 --out
build/signoff/irb-allpins``::

    PASS  power        4 of 4 items passed, 1177 s
    PASS  ir           2 of 2 items passed, 2517 s
            note: static, with ideal supplies: VDD over its 47 pin shapes on M7; VSS over its 48 pin shapes on M7

It gives 1.3077% (9.15 mV) on VDD at u_partition6 (483.528, 62.64) um and
1.3249% (9.27 mV) on VSS at u_partition4 (356.76, 62.643) um, the figures and
places of s09, so the layout under both runs is s09's.

Cause
-----

The drop has two parts (Floorplan and power grid, Top, Drop at the bump
feed). A site's 12.6 mA spreads from one point half a strap wide through a
mesh of 7.2 ohm a square for each rail, which takes about 65 mV. Each
partition's 53.3 mA is loaded by the solver at the middle of its 40 M5
pins and reaches the M6 straps through up to 2.2 um of M5 and a two-cut
V5, about 9 mV. Fed at every M7 pin only the second part remains, which is
s09's 1.31%.

No change of the top's mesh was made. Straps of the widest size that the
kit allows on M6 and M7 (0.544 um), on every track of both layers, still
leave about 12.2 mV (1.74%) by the same derivation, against the share of
12.6 mV and the aim of 10.5 mV (1.5%) with margin, and leave no track of
M6 or M7 to the ingress buses and the spine. A mesh within M7 therefore
cannot meet the share with one feed point a site, and rebuilding the top
with a denser mesh would not close the check. The miss stands in
``signoff/pending`` as ``mcr_top:ir``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Mesh (um)
     - Feed
     - VDD
     - VSS
     - Run
   * - M6 0.288 every 4.32, M7 0.544 every 12.48 (r16)
     - every M7 pin
     - 1.3077%, u_partition6 (483.5, 62.6)
     - 1.3249%, u_partition4 (356.8, 62.6)
     - s09
   * - same
     - every M7 pin
     - 1.3077%, u_partition6 (483.5, 62.6)
     - 1.3249%, u_partition4 (356.8, 62.6)
     - irb-allpins
   * - same
     - 36 bump sites a rail
     - 10.661%, u_partition5 (357.0, 229.0)
     - 10.236%, u_partition5 (356.8, 229.0)
     - irb-1

Not run: a rebuilt top with another mesh, and therefore the routing, grid,
DRC and LVS checks on one (irb-phys). The drop is static, at the typical
corner, with the partitions' power from their own run; no dynamic drop has
been run.
