018: thinner rail via columns, a smaller M4 reserve and wider pin channels, whole flow; none adopted
====================================================================================================

Run 016 put the last tracks of the global route's overflow on the columns
of via stacks that join the M2 rails to the M5 straps, and at the pin
walls and mouths of the second pin channels. Its via-column probe only
rerouted run 015's clock-tree database. This run takes the three changes
that the diagnosis points to through the whole flow, from the power grid
or the floorplan to the end of the route stage, so that placement, the
clock tree and the repairs answer to them as they would in a build.

Each build started from commit f527daf with one change, on four threads,
three side by side; synthesis is that of f527daf. "First route" is the
first global route, "after repair" the route that the stage judges.
Setup and hold are the route stage's reports on the flow's extraction
after detailed routing.

The changes
-----------

* M5 every 10.8 um instead of 5.4 (``m5_pitch``), as before run 009. It
  halves the via columns. Each column puts an M4 pad at every row
  boundary, about two of the five or six M4 tracks that cross a row.
* M4 cut by 5% like M5 to M7, not 15% like M2 and M3. The standard
  cells' pins are on M1 and are reached from M2 and M3; M4 carries
  through routes and the macros' pins, which it reaches on its own
  tracks.
* Pin channels of 19.08 um and 20.16 um instead of 18 um, taken from the
  lane region at the west (the core is fixed). A second channel's mouth
  passes the wires of two macros' 523 pins each north or south into the
  band.

.. list-table::
   :header-rows: 1

   * - Build
     - First route, tracks
     - After repair, tracks
     - Setup at global route, SS
     - Setup, SS
     - Hold, FF
     - Router violations
     - Design area
   * - Run 015 (as signed off)
     - 10
     - 14
     - +9.7 ps
     - +22.3 ps
     - +3.8 ps
     - 0
     - 49,621 um2
   * - M5 at 10.8 um
     - 28
     - 21
     - +5.2 ps
     - +12.0 ps
     - +5.6 ps
     - 0
     - 49,707 um2
   * - M5 at 10.8 um, M4 at 5%
     - 22
     - 17
     - +1.4 ps
     - +13.5 ps
     - +6.4 ps
     - 0
     - 49,699 um2
   * - M4 at 5%
     - 2
     - 4
     - +9.4 ps
     - +21.5 ps
     - +3.9 ps
     - 0
     - 49,613 um2
   * - Channels of 19.08 um, M4 at 5%
     - 22
     - 18
     - +16.5 ps
     - +8.3 ps
     - -3.8 ps
     - 0
     - 49,806 um2
   * - Channels of 20.16 um, M4 at 5%
     - 137
     - 107
     - +2.4 ps
     - +11.1 ps
     - +8.0 ps
     - 0
     - 50,007 um2
   * - Channels of 20.16 um
     - 255
     - 200
     - +1.6 ps
     - +13.8 ps
     - -1.9 ps
     - 0
     - 49,988 um2

Where the tracks went
---------------------

* With M5 at 10.8 um the edges left the via columns in the band and
  gathered at the pin walls of the south row (x = 137.4, 205.2, 223.4
  and 292 um), inside the channels near the core's south edge, and in
  the die margin under them (y = 0 to 2.3 um), where the router takes
  wires along the row. Several of those gcells have a horizontal
  capacity of 1 to 8 tracks. The reroute-only probe of run 016 had
  read 10 to 6 on run 015's placement; with the placement redone the
  count rose, so the via columns are not the cause by themselves.
* With M4 at 5% the four edges left lie at x = 229.1 to 230.3 um just
  above the south row (y = 87.2 um) and at x = 223.4 to 225.2 um just
  below the north row (y = 127.1 to 128.3 um): the corners where the
  second channels open into the band, on the via column at x = 224.6
  and 230.0 um. Placement and clock tree are run 015's (the same DEF,
  byte for byte); what changed is the router's account of M4. The
  detailed router still ended clean, its markers going from 11,733 to 0
  against 11,402 to 0.
* Wider channels made the lane region 3.2 or 6.5 um narrower. The
  overflow then grew in the south row's second channel near the core's
  edge (x = 200 to 220 um, y = 0 to 20 um: 124 of the 196 edges) and
  in the band at x = 170 to 200 um, and hold at FF failed twice.

Three more runs rerouted run 015's clock-tree database globally only (its
first route left 10 tracks), without the rail via stacks in front of each
of the six channel mouths: from 8 um west of the channel to 8 um east of
it and 6 um into the band, 15 tracks; the same with M4 cut by 5%, 2; from
12 um either side and 10 um deep, 7. Taking the columns away only where
the last edges lie does not settle them either.

Decision
--------

Nothing is adopted. Thinning the via columns and widening the channels
both made the overflow larger once placement answered to them. A 5%
cut on M4 takes the count from 14 to 4 with timing unchanged, but on
the same placement the same corners stay over, so it would shrink the
figure rather than the congestion; the 15% cut stays.

What the runs leave is the store's read path. The word registers of all
twelve weight macros (3,072 bits) meet in one AND-OR multiplexer per
column near the second channels, and the write-back assembly reads the
whole 256-bit word of a column from it, so a narrower path across the
band would need a second read cycle for each word. That is an RTL change
after the freeze, with every result behind it to be redone, for 14
tracks that detailed routing clears; it is not made. The pending row
gives these figures.
