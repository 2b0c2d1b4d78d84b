016: the overflow sits at the pin channels' mouths; more room, padding and effort, none adopted
==============================================================================================

The global route of the signed-off build (run 015) leaves 14 tracks over
the adjusted capacity after repair, one on each of 14 gcell edges
(signoff/pending, ``global-route-overflow``). Run 014 tried placement
density, stronger cell swelling and partial blockages. This run asks
whether the band between the macro rows is short of horizontal tracks as
a whole, or only at a few spots.

Where the edges are
-------------------

The congestion report of run 015's route stage names the edges and the
nets through them. The nets were read from the routed database with a
short script (pins, cells and places of each net; not committed, since it
only printed them):

* x = 224 to 225 um, y = 126 to 132 um, and x = 229 um, y = 90 to 95 um:
  where the second pin channel of each row (x = 206 to 224 um) opens into
  the band, beside the wall of the channel's east macro, whose pins face
  the channel. Its nets are the weight store's: the word registers of all
  twelve macros into the read multiplexers (OA332 cells) that cluster at
  y = 126 um around x = 206 to 257 um, and the write data registers.
* x = 175.6 um, y = 110 to 117 um: the middle of the band, where lane 1's
  weight selection (AO332 cells) reaches east from the lane region.
* x = 137 um at the north core edge, beside the first channel's east wall.

In the report each edge lists its capacity and usage summed over the
horizontal layers, and several read usage at or under capacity with one
track of congestion: the excess is on one layer (the final table puts 7
of the 10 first-route tracks on M4, 2 on M2 and 1 on M6) while another
layer of the same edge has room.

Runs
----

From the placed or clock-tree database of run 015's inputs (commit
ed96c3a, whose flow is that of a2e24fe), each with one change, to the end
of the route stage on four threads:

* Rails: no M2 rails. The M1 rails join the M5 straps directly
  (``add_pdn_connect -layers {M1 M5}``), which raises M2's capacity by
  14% (1,091,242 to 1,240,606 after adjustment).
* Padding: one free site on either side of every cell with seven inputs
  or more (63 masters, above all the AO332 and OA332 of the read
  multiplexers and the weight selection), in global and legal placement.
* Both changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 015
     - Rails
     - Padding
     - Both
   * - Placement's routing estimate, top 5% horizontal
     - 1.159
     - 1.102
     - 1.144
     - 1.116
   * - Overflow of the first global route, tracks
     - 10
     - 9
     - 20
     - 21
   * - Overflow after repair, tracks
     - 14
     - 14
     - 11
     - 16
   * - Setup at global route, flow, SS
     - +9.7 ps
     - +19.7 ps
     - +1.9 ps
     - +0.2 ps
   * - Setup after detailed route, flow extraction, SS
     - +22.3 ps
     - +16.4 ps
     - +9.3 ps
     - -1.4 ps
   * - Hold after detailed route, flow extraction, FF
     - +3.8 ps
     - -5.6 ps
     - +9.1 ps
     - +4.6 ps
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Design area
     - 49,621 um2
     - 49,660 um2
     - 49,656 um2
     - 49,701 um2

With the rails gone the overflow moved but stayed at the second
channels: four edges at the east wall of the south row's second channel
in the die margin below the core (x = 223 to 224 um, y = 0 to 2.3 um),
six in the band just above that channel's mouth (x = 224 to 225 um,
y = 89 to 96 um), one at the north row's second channel mouth and one at
x = 175.6 um. Padding moved part of it onto the pin walls of the south
row's channels, at the macro edges x = 205, 224 and 292 um, where the
edges hold 2 to 8 tracks, and left the rest at the mouths of the second
channels. Both changes together put 16 tracks on the same walls and
mouths.

Two more runs routed run 015's clock-tree database globally only, with
run 015's settings but one:

* 200 rounds of rip-up and reroute instead of 50: 10 tracks, the same
  edges.
* M4 cut by 5% like the upper layers, not 15%: 2 tracks, both at the
  mouth of the north row's second channel (x = 223.4 to 224.6 um,
  y = 128.8 to 131.7 um).

Three more runs kept cells out of aprons in front of the six channel
mouths during global placement (the channel's width and 2 um on either
side, from the row's edge into the band; the aprons are removed before
legal placement because of the fixed taps under them), to leave the
turning wires room:

.. list-table::
   :header-rows: 1

   * - Apron
     - Overflow after repair
     - Setup, SS
     - Hold, FF
   * - 4 um deep, no cells
     - 32 tracks
     - +3.7 ps
     - +3.2 ps
   * - 8 um deep, no cells
     - 29 tracks
     - +12.1 ps
     - +5.9 ps
   * - 8 um deep, at most 50% cells
     - 12 tracks
     - +14.0 ps
     - +7.2 ps

With the 4 um apron, 17 of the 32 edges lie in one column at
x = 224.0 to 224.6 um over the band's whole height. That column, like
x = 175.6 and 229.7 um of run 015's edges, holds a pair of the grid's M5
straps (x = 3.24 + 5.4k um), and the via stacks that join the M2 rails to
them put an M4 landing pad of 0.12 x 0.046 um at every row boundary,
which takes about two of the five or six M4 tracks that cross a row there.
Taking the via stacks away under every second strap pair east of the lane
region (x > 86 um) on run 015's clock-tree database brought the first
global route from 10 to 6 tracks. The rest lay on the remaining columns
(x = 175.6 um), at a macro corner and in the die margin under the south
row, which the router uses as a bypass along the band. This was a probe
of the cause, not a grid change: the rails' share of the IR drop would
rise, and it was not measured.

Decision
--------

Nothing is adopted. Fourteen percent more M2 leaves the count as it
was, aprons at the mouths make it larger, thinning the grid's via columns
moves the last edges to the columns left, and cutting M4 by 5% instead of
15% still leaves the mouth of the north row's second channel over.
Padding trades 3 tracks for 13 ps of setup, and taking the rails away
costs 5.6 ps of hold at FF (its effect on IR drop was not measured). The
last tracks fall where the band's busiest crossings meet its weakest
edges: the grid's via columns, the gcells at the macros' pin walls and
the die margin. The row stays open with this diagnosis.

The one lever not tried is the store's arrangement, where the word
registers of three macros spread along the band meet in one multiplexer
for each column. Whether another arrangement would cross the band with
fewer wires was not worked out. It would be an RTL change after the
freeze and would reopen every result behind it, for one track on each of
14 edges that detailed routing clears, so it is not made.
