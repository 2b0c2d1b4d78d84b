022: full-adder arcs under the functional mode's case analysis, and the last track again
=========================================================================================

No layout was adopted: the signed-off layout of runs 020 and 021 stands.
This run measured how the layout tool's timer reads the signed-off
layout under the functional constraints, tried two ways of padding what
it found, and tried three more ways of removing the global route's last
track of overflow. Every build started from a fresh clone of e88a9c1 at
8 threads, from the synthesis and stages of run 021 (``/var/cache``
copies of its build folder), and reran only the stages that changed.

Hold and setup under the functional mode's case analysis
--------------------------------------------------------

The hold probe (flow/hold_probe.tcl, functional constraints, FF alone)
reads 2.3 ps between registers on the recovered layout of run 021 with
the flow's extraction, against sign-off's 8.8 ps. Run 020 left that gap
unexplained. Read again, with the path's input pins and both sets of
constraints, on the same database and parasitics:

.. code-block:: text

   scan_en free (flow constraints)        scan_en at 0 (functional constraints)
   stage_a_power[34]/QN     +41.7 ps      stage_a_power[34]/QN     +41.7 ps
   _24741_ CI -> SN         +14.8 ps      _24741_ CI -> SN          -1.1 ps
   _24742_ CI -> SN         +13.0 ps      _24742_ CI -> SN          -9.6 ps
   _24744_ A -> Y            +9.8 ps      _24744_ A -> Y            +9.1 ps
   _30778_ A -> SN          +17.2 ps      _30778_ A -> SN           -4.4 ps
   _30779_ CI -> SN         +10.6 ps      _30779_ CI -> SN          -6.1 ps
   hold slack at stage_b_power[34]/D      hold slack at stage_b_power[34]/D
                            +81.1 ps                                +2.3 ps

(lane 1, FF, the flow's extraction). The cells, pins and input slews are
the same; the full adders' arcs are not. The kit's FAx1 has a default arc
from each input to SN and conditional arcs that depend on the other two
inputs, and several conditional arcs have negative delay at FF. The
timer takes the conditional arcs only when scan_en is held at 0 by case
analysis: holding an unread AXI input or a scan input at 0 instead
changes nothing, and no input of these adders is constant. The flow's
stages time with scan_en free, so that shift paths get hold repair, and
so they read the default arcs.

On the signed-off layout, the same probe and a list of the worst ends
give:

.. list-table::
   :header-rows: 1

   * - Reading
     - Worst hold, FF, between registers
     - Ends under 10 ps
     - Worst setup, SS
   * - Sign-off (run 020)
     - +8.8 ps; +63.1 ps at ``stage_b_power[34]``
     - not counted
     - +27.7 ps
   * - Flow's constraints, flow's extraction (recovery's own figures)
     - +9.1 ps
     - not counted
     - +30.0 ps
   * - Functional constraints, flow's extraction
     - +2.3 ps
     - 12
     - +24.5 ps (``fft_ready``)
   * - Functional constraints, sign-off's parasitics
     - +0.9 ps
     - 20, of which 11 are D pins after full adders
     - +21.9 ps (``load_data_held[176]``)

Every reading is positive. The eleven D pins are the ends of bits 33 to
36 of the lanes' power and sample stages; the other nine under 10 ps,
eight scan inputs and one write address pin of a buffer macro, sign-off
reads within 0.3 ps of the same figures. The eleven, under the
functional constraints with sign-off's parasitics (hold at FF, setup at
SS):

.. code-block:: text

   g_lane[1].u_lane.stage_b_power[34]$_DFF_P_/D   hold  0.9 ps   setup 76.8 ps
   g_lane[1].u_lane.stage_b_power[33]$_DFF_P_/D   hold  2.9 ps   setup 58.1 ps
   g_lane[1].u_lane.stage_b_real[36]$_DFF_P_/D    hold  6.7 ps   setup 49.2 ps
   g_lane[0].u_lane.stage_b_power[34]$_DFF_P_/D   hold  6.9 ps   setup 72.4 ps
   g_lane[0].u_lane.stage_b_real[33]$_DFF_P_/D    hold  6.9 ps   setup 77.9 ps
   g_lane[0].u_lane.stage_b_imag[33]$_DFF_P_/D    hold  7.2 ps   setup over 80 ps
   g_lane[1].u_lane.stage_b_power[35]$_DFF_P_/D   hold  7.3 ps   setup 48.8 ps
   g_lane[0].u_lane.stage_b_power[33]$_DFF_P_/D   hold  7.3 ps   setup 75.5 ps
   g_lane[0].u_lane.stage_b_real[34]$_DFF_P_/D    hold  7.4 ps   setup over 80 ps
   g_lane[1].u_lane.stage_b_real[35]$_DFF_P_/D    hold  8.9 ps   setup 36.4 ps
   g_lane[1].u_lane.stage_b_imag[33]$_DFF_P_/D    hold  9.1 ps   setup 63.0 ps

Two ways of padding them were built and neither is kept:

* A second hold repair on the global routes with scan_en held at 0
  (flow/route.tcl): it added 332 buffers and resized 379 cells, reached
  only +4.1 ps at ``stage_b_power[33]``, and left two ends of the
  buffer macros' write address at -14.6 and -0.4 ps in the flow's own
  reading, so the route stage's check failed. Setup on the global
  routes fell from +29.4 to +27.4 ps.
* A BUFx2 in front of the nine D pins under 8 ps, added to the hold ECO
  (flow/eco_hold_pins.txt, with the ECO placing a register pin's buffer
  at the pin): the functional reading of hold rose to +9.1 ps, the same
  as the scan inputs', but setup under the functional constraints fell
  to +7.4 ps at ``stage_b_power[35]`` and +8.2 ps at
  ``stage_b_real[36]``, from +39.5 and +40.1 ps on the same extraction
  without the buffers: at SS the buffer and the adders' conditional arcs
  add about 32 ps to these ends. Judging the leakage recovery under the
  functional constraints as well (its setup floor then holds in the
  mode that sign-off judges) let it slow cells on scan paths, which the
  flow's constraints time at the core clock, and the recover stage's
  check failed at -84.3 ps on 132 ends.

doc/integration.rst gives the chip team the functional readings, and
the README lists them as open.

The last track
--------------

Read on run 021's routed layout, the M6 wires that cross the gap between
store column 3's two south-row macros at x = 258.3 um number about 12.5
per micron of height from y = 4 to 32 um and about 5 per micron above
40 um (M6 has 15.6 tracks a micron, less the straps). The south row's
read pins (``rd_out``, the lower 37 um of each macro's pin edge) lie at
the core's south edge, so every column's read wires that cross between
channels do so at the foot of the row. The nine nets on the overfull
edge are six read wires or word-register outputs of column 3 and three
nets of buffer chains that run from the foot of one channel to the foot
of the other (for example from a cell of column 3's read multiplexer at x = 294 um,
y = 8 um to a buffer at x = 222 um, y = 8 um whose loads stand at
y = 82 um).

.. list-table::
   :header-rows: 1

   * - Build
     - Overflow after repair
     - Setup on the global routes, SS
   * - Run 021 (as signed off)
     - 1 track, x = 291.8 um, y = 8.0 um
     - +29.4 ps
   * - Global router given its 50 rounds explicitly (no early end)
     - 1 track, same edge; it still ends after round 16
     - +29.4 ps
   * - Global router without timing weights (a probe)
     - 1 track, x = 223.4 um, y = 16.5 um, the other pin wall
     - +18.6 ps
   * - M6 straps of 0.160 um instead of 0.288 um (four more M6 tracks in
       every 10.8 um)
     - 1 track, same edge (its gcell holds no strap)
     - +9.7 ps
   * - South row turned over (R180 and MX), so its read pins face the band
     - 14 tracks, in the band at x = 175 to 197 um, y = 89 to 126 um
     - +7.0 ps

Turning the south row over moves the crossings into the band, where the
north row's read wires cross as well, and costs 22 ps of setup; with the
row-paired layout it had left 47 tracks (run 009). None is kept, and the
overflow row in signoff/pending gives these builds.

``.ci/run`` passed on a clean clone of eea1fb5, which holds this record,
with an empty HOME in 514 s.
