024: the south weight row lifted off the core's edge; no overflow
=================================================================

Run 022 traced the global route's last track of overflow to the foot of
the south weight row. The row's read pins (``rd_out``) lie in the lower
37 um of each macro's pin edge, and the row stood on the core's south
edge, so every store column's read wires that cross between pin
channels did so over the macros, where only M6 runs east-west, or in the
2.16 um die margin under them. Run 018 had seen gcells of that margin
with a horizontal capacity of only 1 to 8 tracks. This run raises the
south row off the core's edge so that a strip without cell rows, inside
the macros' 1.08 um keep-out, lies between the macros and the die margin
and carries M2, M4 and M6 along the row.

Every build started from a clone of 2bcc81d or of a commit of this run,
with the change in the working tree, and the synthesis of run 023 (the same RTL, scripts and
constraints), and ran from the floorplan on, at 8 threads unless said.

The lift
--------

.. list-table::
   :header-rows: 1

   * - Build
     - First route, tracks
     - After repair, tracks
     - Setup on the global routes, SS
     - Route stage check
   * - Run 023 (as signed off, row on the core's edge)
     - 1
     - 1 (x = 291.8 um, y = 8.0 um)
     - +29.4 ps
     - passed (overflow listed)
   * - Row 1.08 um above the edge (four rows; the band 44.76 um high)
     - 2
     - 4, at x = 202.35 um, y = 88.9 to 95.8 um
     - +1.8 ps
     - not judged
   * - Row 0.54 um above the edge (two rows; the band 45.30 um high)
     - 0
     - 0
     - +17.9 ps
     - failed on hold: 1 end at FF, -2.3 ps
   * - Row 0.54 um above the edge, route hold margin 15 ps instead of 10
     - 0
     - 0
     - +9.4 ps
     - passed

At 1.08 um the foot of the row was free, but the band between the rows,
four rows lower, filled at the mouth of the south row's second pin
channel, just above the row (the overfull edges lie at slot 2's pin
wall). At 0.54 um the first route ended with no edge over capacity after
eight extra rounds, and the repair's incremental route left none either;
the same build at 6 threads gave the same figures.

The route stage's hold miss was at ``g_lane[1].u_lane.u_buffer_low.u_macro/wdata_in[51]``,
a lane 1 buffer macro's write data, driven with lane 0's buffer macro by
one INVx6 from ``u_input.buf_data[51]``: the global routes gave it the
10 ps margin of the repair, and the detailed routes read it 12.3 ps
lower. The route stage's hold margin went from 10 to 15 ps. The repair
then put 2,825 hold buffers in against 2,750, and after detailed routing
the worst hold at FF read +12.5 ps. The extra padding lands mostly on the
FFT input paths, whose input hold budget is tight, and costs them setup:
the worst setup on the global routes went from +17.9 to +9.4 ps, both on
``fft_data`` to ``u_input.capture_data`` paths.

The stage's reading of the overflow
-----------------------------------

With no edge over capacity the router wrote no congestion report file, and
the route stage stopped on the missing file. The stage now removes an old
report before it routes, counts the report's entries where there is one,
and takes a missing report as no overflow. The stage check does not take
that on trust: ``tools/route_overflow.py`` reads the router's own
congestion table of the first route and its over-capacity lines of the
last one from the stage log into ``reports/overflow.txt``, which the
check (flow/check_stage.py ``--global-route``) requires, taking the
larger of the two figures. It fails on a log cut before the table, on a
table that disagrees with the over-capacity lines, and on an empty log
(each seen once), and the check fails on a missing ``overflow.txt`` and
on an overflow of 2 tracks that signoff/pending does not list (both
seen once, on copies of this build's reports). Before this run a missing
report file passed the check without a reading.

Leakage recovery
----------------

On the first full build the recovery stage stopped with "worst slack
fell: setup 16.80 against 16.86". The worst path, ``fft_data[1]`` to
``u_input.capture_data[1]``, had no swapped cell on it or on its nets; its
capture clock arrived 0.05 ps earlier. Two of the clock tree's leaf
buffers (``clkbuf_leaf_16_clk``, ``clkbuf_leaf_33_clk``, LVT) reach no
clock pin, so the walk back from the clock pins had not counted them as
part of the tree, and they were swapped to RVT; their input pins load
the tree, and the smaller load moved its arrivals. The recovery now keeps
every cell with an input on a clock net (643 cells instead of 641). With
that the stage swapped 8,262 cells and kept the worst setup at 16.86 ps
and the worst hold at 9.44 ps (the flow's extraction).

The functional reading
----------------------

On that recovered layout the layout tool's timer, under the functional
constraints with the hand-off parasitics (the probe of run 022: the
worst path of ``find_timing_paths`` at SS alone), read setup +0.5 ps
from ``g_lane[1].u_lane.stage_a_real[187]`` to ``stage_b_real[35]``,
through the full adders whose conditional arcs it takes when scan_en is
held at 0. Before recovery (the hold ECO's layout, same parasitics) it
read +15.4 ps, on ``fft_data[1]``. The recovery had judged every swap
with scan_en free, where those adders read faster, and slowed cells that
the functional reading needs.

The recovery now reads both: it times every candidate once with scan_en
held at 0 (``set_case_analysis``, all that the functional constraints add
to the flow's) and keeps a cell whose slack there is under the floor,
swaps the rest as before with scan_en free, then gives back swaps round
the worst functional setup path while that lies under its floor (the
floor, or its value before recovery where lower), gives back again in the
flow's reading, and fails if the functional worst setup ends under its
floor. On the same layout it kept 21 cells for the functional reading,
gave back 4 swaps in it, and swapped 8,258 cells; both readings kept
their worst setup at 16.86 ps (the flow's extraction). With the hand-off
parasitics the functional setup at SS reads +15.4 ps (``fft_data[1]``),
and the functional hold at FF between registers +4.8 ps
(``g_lane[0].u_lane.stage_b_imag[35]``, 7 ends under 10 ps; run 022 read
+2.3 ps and 12 ends on run 021's layout).

Sign-off of the lift
--------------------

On the recovered layout of eba4d75 (before the functional reading),
``signoff run --only slack,electrical`` passed (36 of 36 and 13 of 13
items), with setup +9.35 ps at SS, from ``scan_in[10]`` to the first flop
of chain 10, ``u_wstore.g_row[1].g_column[1].ram_write_data[117]``, then
+14.9 ps on ``fft_data[1]``, and hold +10.5 ps at FF. Run 023 read +27.7
and +8.7 ps. A whole sign-off of a fresh clone of eba4d75 was stopped
when the recovery changed.

The whole sign-off (``make signoff SIGNOFF_FLAGS=--record``) of a fresh
clone of 8f8e411, whose recovered DEF and netlist were byte-identical to
the build above, ended SIGNOFF FAIL with 28 checks passed and one
failed, ``clocks``:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1030 s
           fail slew/func/TT: 62.079 ps (at most 60), u_wstore.g_row[0].g_column[2].ram_write$_DFF_P_/CLK; 3 of 20708 pins over
           fail slew/shift/TT: 62.079 ps (at most 60), u_wstore.g_row[0].g_column[2].ram_write$_DFF_P_/CLK; 3 of 20708 pins over

Its setup was +9.35 ps and its hold +10.5 ps. The run's figures were not
kept in runs/signoff.csv, which the next record run wrote again.

The leaf and the chain heads
----------------------------

The slow pin sits on ``clknet_leaf_54_u_wstore__11161_``: the clock tree
stage hangs each weight macro's clock pin on the leaf with the nearest
register, and both ``g_row[0].g_column[2]`` and ``g_row[1].g_column[2]``
took this one, 9.6 and 2.3 um from its registers. With two macro pins
(about 50 fF) it spans both macros, 65.7 um of wire for 52 pins, and its
BUFx24 driver cannot make up for the wire: the flow's extraction read
76.2 ps at SS at the far register (run 023's layout: 72.0 ps on a leaf
with one macro, 58.7 ps at TT in sign-off). Sign-off's worst setup, on
both layouts of this run, was a scan input: stitching by location ends
each chain at the flop nearest its ``scan_out`` pin, but started chain 10
wherever its stretch of the placement began, in the weight store.

Each try below ran from the stage it changed at 8 threads on the layout of
8f8e411 and was judged by ``signoff run --only slack,electrical,clocks``
(or by the route stage's check where that failed); "functional" is the
layout tool's timer under the functional constraints with the flow's
parasitics (the probes of run 022).

.. list-table::
   :header-rows: 1

   * - Build
     - Global route: overflow, setup
     - Sign-off setup SS, hold FF
     - Clock slew TT
     - Functional setup SS, hold FF
   * - Tree leaves sized for 40 ps instead of 45 (``cts_max_slew``)
     - 0, +4.2 ps
     - -4.6 ps at ``scan_in[10]`` (failed), not read
     - not read (63.5 ps at SS in the flow)
     - +12.4 ps, not read
   * - Each weight macro on the nearest leaf without a macro
     - 0, +18.6 ps
     - -1.2 ps at ``scan_in[11]``, 2 ends (failed)
     - not read
     - -1.5 ps (``stage_b_real[35]``), not read
   * - As above, and the route stage repairs setup again with scan_en
       held at 0
     - 0, +18.6 ps
     - +12.0 ps (``scan_in[10]``), +8.9 ps
     - 47.8 ps
     - +26.0 ps, +2.7 ps
   * - As above, leaves for 40 ps, and each chain starting at the flop
       nearest its ``scan_in`` pin
     - 0, +0.2 ps
     - not read: the route stage's check failed, setup -0.1 ps at three
       FFT capture registers whose clock came 38.8 ps before the mean
     -
     -
   * - Macro leaves, functional setup repair and chain heads (75a7098)
     - 0, +3.1 ps
     - +21.0 ps (``fft_data[115]``), +6.5 ps (``scan_in[3]``)
     - 52.5 ps
     - +21.2 ps, -0.1 ps (``stage_b_imag[35]``)

The leaves sized for 40 ps deepened the tree and put the FFT capture
registers early against the mean arrival, which the port budgets count
from. Keeping a weight macro off a leaf that already carries one fixes
the slew where it arises (47.8 and 52.5 ps at TT), and a chain that starts
at its pin takes the scan inputs off the worst paths. The setup repair
with scan_en held at 0 reaches the full adders' conditional arcs, which
the flow's own constraints never time.

On 75a7098's layout the functional hold with sign-off's FF parasitics read
-2.5, -2.0 and -1.9 ps at ``g_lane[0].u_lane.stage_b_imag[33]``, ``[34]``
and ``[35]``, whose setup in the same reading (SS parasitics) was 78.2,
61.1 and 59.3 ps. The hold ECO now puts a BUFx2 in front of those three D
pins (95226bd; a register's buffer starts at its pin and is legalized):
the functional hold with the hand-off parasitics went from -0.1 to
+4.3 ps (``g_lane[1].u_lane.stage_b_real[33]``, 10 ends under 10 ps), the
functional setup from +21.2 to +16.8 ps (``stage_b_imag[35]``, 34.2 and
21.8 ps at the other two), and the flow's own readings stayed at
+16.74 ps and +8.03 ps.

Adopted: the lift, the route stage's hold margin and overflow reading and
the recovery's clock-net fix (eba4d75), the recovery's functional reading
(8f8e411), the macro leaves, the chain heads and the functional setup
repair (75a7098), and the three ECO pins (95226bd). The overflow row is
gone from signoff/pending.

The record
----------

``make signoff THREADS=8 SIGNOFF_CORES=5 SIGNOFF_FLAGS=--record`` on a
fresh clone of 95226bd with an empty build folder took 47 minutes and
ends SIGNOFF PASS, with the project's own checks passing. Its recovered
DEF and netlist are byte-identical to the build that the figures above
were read on. The global route ends with no overflow
(``reports/overflow.txt``: first 0 tracks, final 0 tracks). The sign-off
command's summary:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 266 s
   PASS  equiv        6 of 6 items passed, 303 s
   PASS  electrical   13 of 13 items passed, 711 s
   PASS  slack        36 of 36 items passed, 715 s
   PASS  clocks       16 of 16 items passed, 1539 s
   PASS  routing      6 of 6 items passed, 1175 s
   PASS  drc          3 of 3 items passed, 2245 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dcmb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Key lines (func mode; shift reads the same hold and 677.8 ps of setup at
SS):

.. code-block:: text

   setup/func/SS        +21.0 ps  fft_data[115] to u_input.capture_data[115]
   setup/func/TT        +83.1 ps, FF +118.7 ps
   hold/func/FF          +6.5 ps  scan_in[3] to u_sequencer.queue[28][19]/SI
   hold/func/SS         +24.9 ps, TT +14.1 ps
   output_hold/func/FF  +45.8 ps  s_axi_rdata[2]
   slew/func/TT (clock)  52.5 ps (at most 60)
   port_skew/func/SS     14.7 ps (at most 36.6), FF 11.5 ps
   slew/func/SS (signal) 298.8 ps at eco_hold_026889/A (at most 320)
   ir drop               VDD 1.39 % (9.76 mV), VSS 1.47 % (10.3 mV)
   power                 100.5 mW at TT on the workload
   size                  70,998 cells (buffers and ties aside)

Between registers and macros the worst hold at FF is +9.5 ps, from
``u_input.buf_data[57]`` to lane 1's low buffer macro. The layout tool's
functional readings with sign-off's parasitics, on the same layout: hold
at FF +2.7 ps (``g_lane[1].u_lane.stage_b_real[33]``, 16 ends under 10 ps,
all ``stage_b`` D pins after full adders), setup at SS +17.3 ps
(``u_wstore.column_row[3][1]`` to ``u_wstore.load_data_held[153]``), and at
the three padded pins setup 46.1, 31.8 and 26.7 ps. The ends under 10 ps
of hold in that reading, each ``$_DFF_P_/D`` (hold at FF with sign-off's
FF parasitics, setup at SS with its SS parasitics; the last three carry
the ECO's buffers):

.. code-block:: text

   g_lane[1].u_lane.stage_b_real[33]    hold  2.7 ps   setup  68.6 ps
   g_lane[1].u_lane.stage_b_real[35]    hold  5.7 ps   setup  78.3 ps
   g_lane[1].u_lane.stage_b_power[33]   hold  6.8 ps   setup  61.0 ps
   g_lane[1].u_lane.stage_b_imag[35]    hold  6.8 ps   setup  73.9 ps
   g_lane[1].u_lane.stage_b_real[34]    hold  7.3 ps   setup  51.8 ps
   g_lane[0].u_lane.stage_b_real[34]    hold  7.6 ps   setup  70.0 ps
   g_lane[0].u_lane.stage_b_real[35]    hold  7.9 ps   setup  73.3 ps
   g_lane[1].u_lane.stage_b_imag[36]    hold  8.1 ps   setup  53.0 ps
   g_lane[0].u_lane.stage_b_real[36]    hold  8.2 ps   setup  76.7 ps
   g_lane[0].u_lane.stage_b_imag[72]    hold  8.3 ps   setup 109.0 ps
   g_lane[1].u_lane.stage_b_imag[33]    hold  8.5 ps   setup  67.0 ps
   g_lane[0].u_lane.stage_b_imag[74]    hold  8.6 ps   setup  98.0 ps
   g_lane[0].u_lane.stage_b_imag[73]    hold  8.7 ps   setup  99.6 ps
   g_lane[0].u_lane.stage_b_imag[34]    hold  8.9 ps   setup  31.8 ps
   g_lane[0].u_lane.stage_b_imag[33]    hold  8.9 ps   setup  46.1 ps
   g_lane[0].u_lane.stage_b_imag[35]    hold  9.7 ps   setup  26.7 ps

These readings come from ad hoc probes in the layout tool (the worst
functional setup path, and the hold and setup paths to these pins, on the
recovered database with the functional constraints at one corner), run
as run 022's were; the probe scripts were not committed.

Not done: the 18 ps of setup that the first lifted layout gave up against
run 023 came back only in part (+21.0 ps on 75a7098's layout against
+27.7 ps). The functional readings of the lanes' full-adder ends remain
timer-dependent (doc/integration.rst, Known limits).

``.ci/run`` passed on a clean clone of 982c233, which holds this record,
with an empty HOME in 511 s; its route stage read no overflow.
