014: three placement changes against the overflow, none adopted
===============================================================

The global route leaves 14 tracks of overflow (signoff/pending,
``global-route-overflow``). On the finished layout the standard cells of
the band between the macro rows fill 60 to 72% of 20 x 10 um bins between
x = 160 and 260 um, while its east part (x = 260 to 300 um) stays under
16%. The overflowing gcell edges sit in that dense part, at x = 175, 224
and 229 um. The idea was that a lower target density would spread the
band's cells east and thin out the edges there.

Run: flow from an empty build at commit 6b73ff2 with ``place_density``
0.64 instead of 0.70 in flow/settings.tcl, ``make route THREADS=4``.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - density 0.70 (6b73ff2)
     - density 0.64
   * - Overflow
     - 14 tracks on 14 edges
     - 48 tracks (45 edges in the congestion report)
   * - Congested edges, x 220 to 240 um, y 80 to 120 um
     - 3
     - 31
   * - Congested edges along the south core edge, x 280 to 300 um
     - 0
     - 6
   * - Setup slack, flow, SS
     - +9.7 ps
     - +4.8 ps
   * - Design area
     - 49,621 um2
     - 49,688 um2

Lower density did not spread the band east. It drew more of the weight
store's cells toward the column at x = 224 um, beside the lane 1 macros,
so the edges there that carried one extra track now carry two, and a new
group of six edges overflows along the south core edge near x = 291 um. Setup at global route lost 4.9 ps to longer wires.

A second run at commit 4a9451b kept the density at 0.70 and let the
placer swell cells in congested areas harder (``global_placement
-routability_inflation_ratio_coef 4 -routability_max_inflation_ratio 4``
instead of 2 and 3), since the placement log shows its routing estimate
still 16% over capacity in the top 5% of horizontal edges after its last
round of swelling. The estimate fell only to 15% over (1.159 to 1.148),
the wire grew from 1,083,270 to 1,118,866 um, the global route overflowed
by 13 tracks and setup at global route fell from +9.7 to +5.3 ps.

A third run at commit 6776a24 aimed at the overflowing edges themselves.
Run 015's congestion report puts 13 of its 14 edges in the band: seven at
x = 223 to 225 um and three at x = 229 um, at the top and bottom edges of
the band where the second pin channels meet it, and three at x = 175.6 um
in its middle. Two partial placement blockages at 50% density,
x 216 to 236 um over the band's height and x 168 to 184 um, y 104 to
124 um, guided global placement and were removed before legal placement
(the taps under them are fixed, and the placement check failed on them
while the blockages stood).

The overflow fell to 6 tracks, but it moved to the west side of the same
channels (three edges at x = 205 um, one at x = 208 um) and to x = 240 and
291 um. Setup at global route fell from +9.7 to +3.9 ps, and hold at FF
missed by 0.4 ps at ``waddr_in[3]`` of lane 0's high buffer macro, so the
route stage failed its check.

Decision: ``place_density`` stays at 0.70, the placer keeps its own
swelling and no blockage is added. The overflow row stays open: the
band's horizontal capacity at the feet of the pin channels is short by a
track or two whatever the placement, and the detailed router, with the
real tracks, leaves no violation.
