005: first clock tree and routing, stuck in the south row's second pin channel
=============================================================================

The placed design of run 004 went through the new clock tree and routing
stages for the first time. Three faults of the clock tree came first and
were mended before the route could be judged.

The first tree built the macros' clock pins into the register tree, as the
plan asks, but the search for the leaves did not follow the tree's CKINVDC
inverters. The twelve weight macros were hung on four leaves up to 241 um
away, and one macro path missed setup by 302 ps and hold by 622 ps. With
the inverters followed, every macro sits within 4 um of a register of its
leaf. The tree also left the buffer macros' clock gates as ICGx1 cells far
from their macros, 242 ps from gate input to output at the slow corner::

   242.1  568.5 ^ g_lane[1].u_lane.u_buffer_low.u_read_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    94.4  662.9 ^ g_lane[1].u_lane.u_buffer_low.u_macro/rclk (fakeregfile_128x64)

These gates are now ICGx4 cells set beside their macro and fed one level up
the tree. The third fault was the AXI clock. Its 96 registers got a tree of
two levels, 68 ps deep against 304 to 337 ps for ``clk``, and hold repair
put in 11,412 buffers on the paths between the two clocks. A chain of ten
buffers at the root of ``axi_clk`` now brings its mean arrival to that of
``clk`` at the slow corner. With the tree built of LVT buffers the
insertion delay of ``clk`` fell from about 500 ps to about 320 ps.

Global routing at the kit's usual capacity cut of 25% ended with 4,121
tracks of overflow after 32 rounds and repair on the global routes left
-113 ps, so the stage stopped before detailed routing, as it should. With a
cut of 15% it ended with 1,276 tracks over on 1,081 gcell edges, all with
free tracks. The router then went from 11,699 violations to 211 in 41 s and
gave up on the rest, mostly shorts and end-of-line spacing on M6 and cut
spacing on V5 and V6, with more nets than tracks at each of its worst
places between x = 207 and 210 um and y = 18 and 28 um. The global route's
tightest gcell, at (225.7, 13.7) um, asked for 134% of what detailed
routing fills with ease, and 6% of the die asked for over 100%. The tools'
log excerpts keep these lines.

Of the 2,679 congested gcell edges of the global route, nearly all lie
between x = 200 and 240 um below y = 40 um, the lower half of the south
row's second pin channel. The cause is the weight macro's pin order. Its
read data pins take the lowest 36 um of the pin edge, above them come the
write data and then address and control. In the north row that edge faces
the band of logic in the middle of the die. In the south row it faces the
die's edge, and the three-way row select of each store column gathers the
read data of all three pairs at the bottom of the middle channel. The first
loads of the read pins lie in each pair's own channel, but many of those of
rows 0 and 2 sit in channel 2 (loads of the read pins of columns 2 and 3,
by 20 um bin):

.. list-table::
   :header-rows: 1

   * - Macro (column, row)
     - Loads in its own channel
     - Loads in channel 2, y below 60 um
   * - 2, 0
     - 235
     - 20
   * - 3, 0
     - 145
     - 97
   * - 3, 2
     - 224
     - 3
   * - 2, 2
     - 174
     - 74

The fix that stays within the plan is a wider pin channel. The floorplan
check allows 12 to 18 um, and run 006 takes 18 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - Mended tree, route at 15%
   * - Insertion delay of ``clk``, slow corner
     - 494 to 508 ps
     - 304 to 337 ps
   * - Mean arrival of ``axi_clk`` against ``clk``
     - 90 against 500 ps
     - 324 against 332 ps
   * - Hold buffers at the tree
     - 11,412
     - 9,381
   * - Global route overflow
     - 4,121 tracks (at 25%)
     - 1,276 tracks
   * - Router violations
     - not routed
     - 211
   * - Setup, slow corner, extracted
     - -113 ps on global routes
     - -2.3 ps (``scan_out[15]``)

The first stage check also failed, rightly, on 41,112 supply pins of the
scan flops and of the cells that the tree and the repairs had added, which
no stage had joined to VDD and VSS since the grid. Every stage from the
clock tree on now runs ``global_connect`` before it writes its database.

Not checked: sign-off, the shift mode on its own constraints and the
finish stage.
