026: a functional timing check and twelve more hold ECO pins
============================================================

Run 024's record left one reading outside sign-off: the layout tool's
timer under the functional constraints, whose case analysis holds
``scan_en`` at 0 and so takes the kit's conditional arcs of the full
adder (FAx1), read hold of 2.7 ps at FF with sign-off's parasitics at
``g_lane[1].u_lane.stage_b_real[33]``, and 16 ends of the lanes' sample
and power stages under 10 ps. Those figures came from probes that were
not committed. This run makes the reading a check of its own and pads
the ends where a buffer costs little setup.

The check
---------

``make functional-timing`` (commit 41aaefc, checks/README.rst,
Functional timing) opens the recovered layout in the layout tool's timer
with the functional constraints and sign-off's parasitics of the same
build, one corner a session: at FF it lists every end under 10 ps of
hold whose path starts at a register or macro, and at SS it reads the
worst setup and the setup at each listed end. It fails on negative hold
between registers or negative worst setup, and on a missing summary
line. ``make signoff`` runs it after the sign-off command. On run 024's
layout it read what that run's probes read: hold 2.7 ps and 16 ends,
setup 17.3 ps. ``make functional-timing-selftest`` adds 30 ps of hold
and 60 ps of setup uncertainty to the functional constraints, and the
check failed on both (hold -12.6 ps, setup -20.7 ps in the record build
below).

The cause
---------

Every one of the 16 ends is a ``stage_b`` D pin fed from its own bit of
``stage_a`` through the lanes' full adders, with no other logic on the
short path. At FF the conditional arcs that the timer takes with
``scan_en`` held give some of those adders a negative delay, and the
lanes' ``stage_b`` registers sit on later leaves than ``stage_a``: at FF
the launch clock arrived at about 187 ps and the capture clock at about
217 ps on the worst end, so the short path has to cover 30 ps of skew
besides the 10 ps of hold uncertainty. Sign-off's timer reads these paths with wide margins, since it
does not take those arcs.

The pins
--------

Each try ran the eco and recover stages (about 5.5 minutes at 8 threads)
from run 024's routed database, and was read by the functional check.

.. list-table::
   :header-rows: 1

   * - ECO pins after the adders
     - Functional hold at FF, ends under 10 ps
     - Functional setup at SS
     - Outcome
   * - 3 (run 024)
     - +2.7 ps, 16
     - +17.3 ps
     - as signed off in run 024
   * - all 16 ends
     - not kept
     - +7.5 ps
     - not adopted
   * - 15: all but ``g_lane[1].u_lane.stage_b_real[34]``
     - +7.4 ps, 4
     - +17.3 ps
     - adopted (a7dc186)

A BUFx2 in front of a ``stage_b`` D pin costs 30 to 40 ps of setup at
SS in this reading. ``g_lane[1].u_lane.stage_b_real[34]`` had 7.3 ps of
hold and 51.8 ps of setup, and a buffer there set the worst setup of the
whole block at 7.5 ps; it is left unpadded. flow/eco_hold_pins.txt lists
the twelve new pins with their reason; the hold ECO now puts 16 buffers
in (one in front of a macro pin, fifteen in front of register D pins).

With the trial build the sign-off command's slack, electrical and clocks
checks passed on the recovered layout with the same setup (+21.0 ps) and
hold (+6.5 ps) as run 024.

The record
----------

``make signoff THREADS=8 SIGNOFF_CORES=5 SIGNOFF_FLAGS=--record`` on a
fresh clone of a7dc186 with an empty build folder took 41 minutes and
ends SIGNOFF PASS, with the project's own checks passing. The global
route ends with no overflow (first 0 tracks, final 0 tracks). The
recovery read 16.74 ps of setup and 8.03 ps of hold on the flow's
extraction before and after, swapped 6,070 cells and kept 985, and held
the functional worst setup at 16.74 ps. The sign-off command's summary:

.. code-block:: text

   PASS  size         2 of 2 items passed, 53 s
   PASS  frozen       7 of 7 items passed, 230 s
   PASS  equiv        6 of 6 items passed, 259 s
   PASS  lvs          7 of 7 items passed, 342 s
   PASS  electrical   13 of 13 items passed, 513 s
   PASS  slack        36 of 36 items passed, 518 s
   PASS  clocks       16 of 16 items passed, 1126 s
   PASS  power        4 of 4 items passed, 1449 s
   PASS  ir           2 of 2 items passed, 1591 s
   PASS  mutants      2 of 2 items passed, 1938 s
   PASS  drc          3 of 3 items passed, 1945 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dcmb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures equal run 024's record but for the 16 cells that the ECO
adds: setup +21.0 ps at SS (``fft_data[115]``), TT +83.1 ps, FF
+118.7 ps; hold +6.5 ps at FF (``scan_in[3]``), +9.5 ps between
registers and macros (``u_input.buf_data[57]`` to lane 1's low buffer
macro); output hold +45.8 ps; clock slew 52.5 ps at TT; port register
skew 14.7 ps at SS; worst signal slew 298.8 ps at SS (at most 320);
IR drop 1.39% (VDD) and 1.47% (VSS); 100.48 mW; 14,813.1 um2 of cells
(14,812.2 before) and 952,824 um of wire (952,816). The Vt mix after
recovery is SLVT 1.0%, RVT 96.7%, LVT 2.2%, and leakage at TT 2,130.4 uW
before and 2,102.8 uW after. The timing models' smallest clock-to-output
stays at 417.1 ps (SS) and 249.4 ps (FF).

The functional check on the record build, with sign-off's parasitics:

.. code-block:: text

   functional_timing corner=fast hold_between_registers_ps=7.4 at=g_lane[1].u_lane.stage_b_real[34]$_DFF_P_/D ends_under_10_ps=4 hold_all_ps=5.4 PASS
   functional_timing corner=slow setup_ps=17.3 at=u_wstore.load_data_held[153]$_DFF_P_/D listed_ends=4 least_setup_at_listed_ps=26.8 PASS

   hold g_lane[1].u_lane.stage_b_real[34]$_DFF_P_/D       7.4 ps   setup 51.7 ps
   hold g_lane[0].u_lane.stage_b_imag[34]$_DFF_P_/D       8.9 ps   setup 31.8 ps
   hold g_lane[0].u_lane.stage_b_imag[33]$_DFF_P_/D       9.0 ps   setup 46.0 ps
   hold g_lane[0].u_lane.stage_b_imag[35]$_DFF_P_/D       9.6 ps   setup 26.8 ps

The last three carry run 024's buffers already. The worst hold of all
ends in that reading, 5.4 ps, is at ``scan_in[3]``, an input port, which
the check counts but leaves to sign-off (+6.5 ps there). The same script with the hand-off SPEF (the
flow's extraction of the recovered layout, given by hand as ``SPEF`` for
both corners) read hold +8.8 ps at FF between registers, at lane 1's low
buffer macro pin ``wdata_in[57]`` (1 end under 10 ps), and setup
+17.0 ps at SS at ``g_lane[0].u_lane.stage_b_imag[35]``.

Not done: the four ends stay under 10 ps in the layout tool's functional
reading; a second buffer on the three padded ends, or a slower cell in
front of ``stage_b_real[34]``, would cost setup that the reading does
not have to spare at those ends. doc/integration.rst, Known limits,
gives the chip team the list.
