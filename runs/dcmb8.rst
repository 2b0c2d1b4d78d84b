dcmb8: the one-lane level from synthesis to the recovered layout
================================================================

``dcmb8`` is built by the same stages as ``dcmb``, as ``make dcmb8-STAGE``
in its own build folder (``build/flow8``), with ``flow/settings_dcmb8.tcl``
over dcmb's settings and its RTL files from its design file. Every build
below ran at 8 threads, one at a time. Runs 034 and 035 synthesized an
early state of the derivative's patched copy. From run 036 on, the copy
had the unserved channels' registers removed, and the flow rebuilt from
synthesis.

Outline
-------

The outline was fixed before the first placement. The row of six weight
macros, three facing pairs with 18 um pin channels and 2.16 um between
pairs, is 257.82 um wide, which binds, since the synthesized area at 63%
and 1.6:1 needs a narrower core. The floorplan log prints the derivation:

.. code-block:: text

   floorplan: cells 7260.5 um2, macros 17319.8 um2, utilization 0.63
   floorplan: width 249.858 um for the area at 0.63, 257.850 um for the macro row of 257.82 um
   floorplan: derived core 257.850 x 161.190 um = 41562.8 um2, aspect 1.600
   floorplan: fixed core 257.850 x 161.190 um = 41562.8 um2, aspect 1.600, utilization 0.591
   floorplan: die 262.170 x 165.510 um = 43391.8 um2 with the 2.16 um margin
   floorplan: weight row 257.82 um wide from x = 2.16, band of 76.95 um south of it

Run 034 read 7,372.4 um2 of cells (59.4%) with the same core.

034: first placement
--------------------

Synthesis gave 46,313 cells (13,206 registers), against 48,000 planned.
The floorplan found one weight row, so the six weight macros stand along
the north edge and both buffer macros stand on the band's south edge,
24 um from the west edge, with the FFT pins on the west edge and the
demapper pins on the east edge below the row. Placement read +18.8 ps of
setup at SS, the clock tree +31.1 ps with no hold end under zero at
either corner. The picture shows the lane between the buffer macros and
x = 150 um, the slicer under it to the east, the store's word registers
and read multiplexers in a strip under the row and in the pin channels,
and the output formatter packed against the west side of its region.
The band from x = 190 to 230 um stays nearly empty. The floorplan check
passed with a placed utilization of 63.1%, and the early sign-off run on
this DEF passed (SIGNOFF PARTIAL, 5 checks).

035: overflow under the middle pin channel
------------------------------------------

The route stage stopped before detailed routing:

.. code-block:: text

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   route: global route overflow 2 tracks, setup slack 31.8 ps
   route: no detailed route

Both edges are horizontal, one on M2 and one on M4, at x = 115.7 and
121.4 um, y = 74.7 and 78.1 um, under the south-east corner of slot 2 at
the mouth of the middle pin channel. Their nets are the store's read
multiplexer nets. Column 0 takes slots 0 to 2 and column 1 slots 3 to 5,
so each column's word is gathered from two pin channels, and both
columns meet at the middle channel, whose mouth opens under the row.
The same mouth was the hot spot of ``dcmb``'s rows (run 016).

Global routes of run 035's clock-tree database with the route stage's
own set-up, one change at a time:

.. list-table::
   :header-rows: 1

   * - M4 reserve
     - First routes, tracks over
     - Final overflow
   * - 15% (as ``dcmb``)
     - 6,753
     - 2 tracks
   * - 5%
     - 6,059
     - 0

The fix gives M4 the upper layers' 5% reserve in ``dcmb8``'s settings
(``route_pin_layers``, ``route_upper_layers``). Run 018 had reasoned the
same way for ``dcmb``: M4 carries through routes and the macros' pins,
which it reaches on its own tracks, while the cells' pins lie on M1.

036: routed
-----------

With the final RTL (45,892 cells, 13,030 registers, 59.1% starting
utilization) and M4 at 5%, the route stage passed its check, and the
early sign-off run on the new placement passed again. On this
clock-tree database the first global route left no overflow at 15% either
(5,078 against 4,628 tracks of first routes), so the change is kept as
margin, not as a cure. The route stage's repair added 1,889 hold buffers
at the 15 ps margin.

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction)
     - Place
     - Clock tree
     - Route
     - Finish
   * - Setup, SS
     - +24.4 ps
     - +26.7 ps
     - +25.2 ps
     - +24.8 ps
   * - Hold, FF
     -
     - +5.0 ps
     - +10.6 ps
     - +10.7 ps
   * - Hold, SS
     -
     - +18.5 ps
     - +12.6 ps
     - +12.6 ps
   * - TNS
     - 0
     - 0
     - 0
     - 0
   * - Overflow
     -
     -
     - 0
     - 0
   * - Router violations
     -
     -
     - 0
     - 0
   * - Design area
     - 26,068 um2
     - 26,583 um2
     - 26,790 um2
     - 26,790 um2
   * - Cells
     - 50,663
     - 55,878
     - 57,772
     - 57,772

The worst setup path at SS runs from ``u_input.capture_carrier[5]`` to
``u_input.beat_group[5]`` through 23 cells.

037: hold ECO and leakage recovery
----------------------------------

The hold pin list (``flow/eco_hold_pins_dcmb8.txt``) comes from the
finished layout under the functional constraints at FF with the flow's
extraction (``checks/functional_timing.tcl``). No end between registers
read under 10 ps. Seventeen ends from input ports did, the worst
``u_input.capture_symbol[0]`` at +1.9 ps. Read end by end, fifteen of
them are FFT tag capture registers at +2.1 to +9.0 ps, each with 86 ps
or more of setup at SS, and these got a buffer, because sign-off's
extraction reads hold at FF some 7 to 9 ps worse than the flow's. The
ECO stage read +8.7 ps before and +22.7 ps after at those pins.

The first recovery stopped on its own check:

.. code-block:: text

   recover: 1 swaps taken back round the worst paths in 1 rounds
   recover: functional reading: 0 candidates kept under the floor, 2 swaps taken back in 1 rounds
   recover: 0 more swaps taken back in the flow's reading in 0 rounds
   recover: after: worst setup 23.90 ps, worst hold 12.14 ps, 0 slew, capacitance or fanout violations
   recover: ERROR worst slack fell: setup 23.901138305664062 against 24.755142211914062, ...

The worst path (``capture_carrier[5]`` to ``beat_group[5]``) lost 0.86 ps
although neither its cells nor the loads on its nets had been swapped.
Its slew rose from 65.9 to 70.7 ps at the output of ``u_input._1541_``, a
full adder whose other input comes from a swapped driver, and the timer
takes an output's slew from its slowest input. The give-back looked only
at the path's cells and their nets' loads. It now takes a second round
that also gives back the swapped drivers of the path cells' other inputs,
while either reading is under its limit. That took back four swaps:

.. code-block:: text

   recover: side inputs, pass 1: functional setup 23.90 ps, 4 swaps taken back
   recover: functional reading: worst setup 24.76 ps before, 24.80 ps after
   recover: 2183 cells swapped, 511 kept, 0 swaps refused for slew
   recover: after: worst setup 24.80 ps, worst hold 12.14 ps, 0 slew, capacitance or fanout violations

``dcmb``'s recovery does not reach that round, and its recovered DEF,
netlist and SPEF stay byte-identical.

.. list-table::
   :header-rows: 1

   * - Figure
     - Finish (before)
     - Recover (after)
   * - Setup, SS (flow)
     - +24.8 ps
     - +24.8 ps
   * - Hold, FF (flow)
     - +10.7 ps
     - +12.1 ps
   * - SLVT / LVT / RVT
     - 1.5% / 4.8% / 93.7%
     - 0.6% / 2.1% / 97.3%
   * - Cell leakage at TT (``checks/leakage.py``)
     - 27.19 uW
     - 19.49 uW
   * - Leakage at TT with the macros
     - 1,058.4 uW
     - 1,050.7 uW
   * - Router violations
     - 0
     - 0
   * - Design area, utilization
     - 26,790 um2
     - 26,791 um2, 64.5%

The product mix (SLVT at most 32%, RVT at least 35%) was already met
before the recovery, because synthesis prefers RVT and this level's
paths keep about 25 ps of setup.

Sign-off's timing and layout checks on the recovered layout passed but
for power and IR drop, which could not run: the bench cases of the
patched copy were still those of ``dcmb``, whose workload sets up
channel 9, and its weight command there ended with SLVERR on ``dcmb8``,
which does not serve that channel. With cases
written by the patched model, power and IR drop passed in a run of their
own:

.. code-block:: text

   figures: die_area_um2=43392 core_area_um2=41563 cell_area_um2=9350.5 ... setup_slack_ns=0.033277 hold_slack_ns=0.010693
   drop/VDD  1.4833 % (at most 3), 10.4 mV at u_dcmb.g_lane[0].u_lane.u_buffer_low.u_macro (30.316, 19.104)
   drop/VSS  1.373 % (at most 3), 9.61 mV at u_dcmb.g_lane[0].u_lane.u_buffer_high.u_macro (30.316, 52.512)

The functional reading on sign-off's parasitics (``make
dcmb8-functional-timing``) passed, with two lane ends under 10 ps of hold
at FF:

.. code-block:: text

   functional_timing corner=fast hold_between_registers_ps=8.7 at=u_dcmb.g_lane[0].u_lane.stage_b_power[33]$_DFF_P_/D ends_under_10_ps=2 hold_all_ps=8.7 PASS
   functional_timing corner=slow setup_ps=33.1 at=u_dcmb.g_lane[0].u_lane.step_real[17]$_DFF_P_/D listed_ends=2 least_setup_at_listed_ps=70.8 PASS

038: the lane's short ends padded
---------------------------------

Both ends lie after the lane's full adders, where ``dcmb``'s list padded
every end under 10 ps that keeps its setup, so they join the list with
70.8 and 87.0 ps of setup at SS. The ECO now inserts 17 buffers, and its
listed pins read +20.8 ps of hold after it. The
recovery's figures did not move (2,183 swaps, +24.80 ps of setup and
+12.14 ps of hold in the flow's reading, 0.6% SLVT, 19.49 uW of cell
leakage at TT).

Sign-off's timing and layout checks on this recovered layout passed
(SIGNOFF PARTIAL, 14 passed, antenna not applicable on the kit):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +33.3 ps
     - +96.6 ps
     - +130.0 ps
     - +19.4 ps
     - +17.5 ps
     - +10.7 ps
   * - shift
     - +684.2 ps
     - +700.7 ps
     - +705.9 ps
     - +19.4 ps
     - +17.5 ps
     - +10.7 ps

The worst setup path at SS ends at ``g_lane[0].u_lane.step_imag[17]``,
the worst hold at FF at a scan input of the store's write data
registers. Clock slew at TT is 46.4 ps at most, port registers sit
within 8.8 ps of the mean arrival, and the static drop is 1.48% on VDD
and 1.37% on VSS, both at the buffer macros, for 55.3 mW at TT on the
workload, 27.8 mW of it in the macros. Both figures are estimates, since
the macros' power rests on the specification's estimates and their
timing views are typical only. The bench's workload passed on the final
netlist at 42.67 carriers per us. The functional reading on this run's
parasitics leaves no end under 10 ps:

.. code-block:: text

   functional_timing corner=fast hold_between_registers_ps=10.0 at=none under the floor ends_under_10_ps=0 hold_all_ps=10.4 PASS
   functional_timing corner=slow setup_ps=33.1 at=u_dcmb.g_lane[0].u_lane.step_real[17]$_DFF_P_/D listed_ends=0 least_setup_at_listed_ps=none PASS

A second build from synthesis with the final scripts gave byte-identical
DEFs and netlists from placement to recovery. ``dcmb``, synthesized and
built again with the same scripts in a scratch folder, gave a synthesized
netlist, DEFs from the floorplan to the recovery, netlists and the
recovered SPEF byte-identical to release 1.0's build. Its GDS files
differ only in their records' time stamps.

Not run
-------

Equivalence of ``dcmb8``'s netlists, the scan shift simulation (the scan
testbench instantiates ``dcmb``), the four-state simulation, DRC and LVS
were not run, and neither was the whole sign-off. The floorplan check was
seen to fail on two altered copies of the placed DEF: a buffer macro
moved into weight slot 0 (an overlap) and an FFT pin moved above the row.

Mutant runs of the patched copy
-------------------------------

Sign-off's mutants check on the first dcmb8 cases (``signoff run
signoff/dcmb8.toml --only lock,design,bench,mutants,coverage``) passed its
bars with five survivors. Two runs with only bench, mutants and coverage,
each on a scratch copy of the patched tree under a scratch configuration
that differed from signoff/dcmb8.toml only in its design file, judged the
better cases before they were committed. The first (cases extended in
``edges``, ``interleaved`` and ``group_switch``) left two survivors, 17
and 108; the second, with the ``released`` check in ``backpressure`` and
its statement in the specification, left 108 alone, 30 of 30 caught and
19 of 20 in control logic, as run 039 read again. Survivor 108 changes no
output (tb/README.rst in the patched copy, Mutants of dcmb8).
