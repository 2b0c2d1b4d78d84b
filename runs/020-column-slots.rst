020: a store column's macros in neighbouring slots; recovery gives back swaps round the worst path
===================================================================================================

Runs 016 and 018 left the global route's last tracks at the mouths and
pin walls of the second pin channels, next to the weight store's read
multiplexers. Each of those multiplexers ORs the word registers of one
store column, and with each pair of macros placed by store row (pair r
holding row r of the lane's two columns) a column's three macros stood
in all three channels of its row, so every column's word crossed the
band from all three channels to one multiplexer.

Reading the routed layout of run 015 showed a second part of the same
cause: of the 3,072 word registers, 1,010 lie more than 20 um from the
pin edge of the macro whose word they hold, and 657 of the 3,072 write
data registers (flow/word_registers.tcl, a probe that reads each
register's location against its macro's pin edge). Between a macro's output pin and the multiplexer the
register's two wires have the same length wherever it sits on the
line, so global placement puts a third of them in another channel or in
the band, and the macro's output then runs there as a long wire.

The changes
-----------

* ``weight_slots`` in the flow's settings: a column's three macros take
  neighbouring slots of the lane's row, the lane's first column the
  three western slots and its second column the three eastern ones.
  Two of a column's word registers then share a pin channel and the
  third is one channel away, so a column's multiplexer spans two
  channels. The pairs still face each other across 18 um channels at MY
  and R0, lane 0 north and lane 1 south; only which macro stands where
  changes, and a group's two words for a lane no longer share a pair.
* Recovery (the leakage ECO) judged each swap by the slack at its own
  cell's outputs. On the new layout it ended 0.11 ps under its floor of
  30 ps and with the worst hold 0.14 ps lower than before, because a
  swapped cell's input pins load the nets that drive it and so move
  the slack of the paths beside it. It now gives back, while the block's
  worst setup lies under the floor or its worst hold under the value
  before recovery, the swaps of the worst path's cells and of the other
  loads on that path's nets, and logs each one given back. On run 015's
  layout nothing is given back.

Each build started from the synthesis of 55c1361 (the RTL of the freeze
and unchanged since), from the floorplan on. "First route" is the first
global route, "after repair" the route that the stage judges; setup and
hold are the worst over the route stage's reports at SS and FF after
detailed routing, on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Build
     - Placed setup, SS
     - First route, tracks
     - After repair, tracks
     - Setup at global route
     - Setup after routing, SS
     - Hold after routing, FF
     - Design area
   * - Run 015 (pairs by row)
     - +15.2 ps
     - 88,823
     - 14
     - +9.7 ps
     - +22.3 ps
     - +3.8 ps
     - 49,621 um2
   * - A: slots {0 1 2} {3 4 5}, 8 threads
     - +17.3 ps
     - 29,243
     - 1
     - +29.4 ps
     - +31.3 ps
     - +9.1 ps
     - 49,734 um2
   * - A on 4 threads
     - +17.3 ps
     - 29,243
     - 1
     - +29.4 ps
     - +31.3 ps
     - +9.1 ps
     - 49,734 um2
   * - B: slots {0 1 3} {2 4 5}, 4 threads
     - +14.8 ps
     - 45,247
     - 1
     - +9.3 ps
     - +6.4 ps
     - -1.3 ps
     - 49,646 um2
   * - D: A, each macro's registers and wrapper cells held to its pin channel
     - -1.9 ps
     - 45,416
     - 60
     - +17.6 ps
     - +12.2 ps
     - +8.0 ps
     - 49,692 um2
   * - E: A, only the word registers held to their pin channel
     - +2.0 ps
     - 44,293
     - 46
     - +21.9 ps
     - +28.3 ps
     - +7.3 ps
     - 50,102 um2

The first global route of A has a third of run 015's overflow, and the
repair leaves one track. B, which puts the middle pair's two macros the
other way round, leaves one track at the same place but loses 20 ps of
setup and fails hold at FF. Holding the registers in their channels by
placement regions (D and E) does not help: the multiplexers and the
assembly registers then crowd the band and the channels' mouths (E's
edges lie on the east wall of the first channel, x = 137 um, all the way
up the band), and placed setup falls by 15 to 19 ps. A's placement is
the same at 4 and 8 threads. In A's routed layout 1,044 word registers
still lie more than 20 um from their macro, but only 60 write data
registers do, against 657.

The last track
--------------

A's one track is a horizontal gcell edge at x = 291.8 um, y = 8.0 um:
over the south row's fifth macro, at its pin wall on the third channel
near the core's south edge, where only M6 crosses the macro (capacity 8,
usage 9). Its nine nets run east-west over that macro at the foot of the
row: six of column 3's read wires or word register outputs, whose
registers stand in the channel of the other macro (the row 0 macro's
registers in the third channel, a row 2 register in the second), and
three buffers that the timing repair put on such wires. The detailed
router leaves no violation.

Decision
--------

A and the recovery change are adopted (commit 7eb0a91). The overflow row
in signoff/pending now gives A's one track. The region probes D and E
and the order B are not kept.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_CORES=5 SIGNOFF_FLAGS=--record`` ran on
a fresh clone of commit 7eb0a91 with an empty build folder and took 41
minutes in all. Its synthesis is that of the freeze again, and its
recovered DEF is byte-identical to build A's. The record was renewed,
since the new layout moves the recorded setup, hold, wire length, cell
area and power by more than the record's 2%. The sign-off command's
summary:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 55 s
   PASS  size         2 of 2 items passed, 69 s
   PASS  grid         7 of 7 items passed, 81 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 208 s
   PASS  frozen       7 of 7 items passed, 225 s
   PASS  crossings    4 of 4 items passed, 358 s
   PASS  lvs          7 of 7 items passed, 406 s
   PASS  bench        12 of 12 items passed, 582 s
   PASS  electrical   13 of 13 items passed, 614 s
   PASS  parasitics   3 of 3 items passed, 615 s
   PASS  slack        36 of 36 items passed, 618 s
   PASS  corners      11 of 11 items passed, 618 s
   PASS  rtl          6 of 6 items passed, 739 s
   PASS  macros       11 of 11 items passed, 787 s
   PASS  coverage     3 of 3 items passed, 964 s
   PASS  routing      6 of 6 items passed, 1050 s
   PASS  power        4 of 4 items passed, 1094 s
   PASS  exceptions   3 of 3 items passed, 1224 s
   PASS  clocks       16 of 16 items passed, 1224 s
   PASS  constrained  19 of 19 items passed, 1224 s
   PASS  sdc          21 of 21 items passed, 1225 s
   PASS  gatesim      16 of 16 items passed, 1235 s
   PASS  ir           2 of 2 items passed, 1236 s
   PASS  mutants      2 of 2 items passed, 1825 s
   PASS  drc          3 of 3 items passed, 1935 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dcmb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 015 layout (runs 015 to 019)
     - Run 020
   * - Setup, func, SS
     - +28.6 ps
     - +27.7 ps (``column_row[3][1]`` to ``load_data_held[176]``)
   * - Hold, FF
     - +3.1 ps (``scan_in[2]``)
     - +8.7 ps (``s_axi_wdata[17]``); between registers +8.8 ps
   * - Wire length
     - 1,158,180 um
     - 944,882 um
   * - Global route after repair
     - 14 tracks
     - 1 track
   * - Power at the workload, TT
     - 100.66 mW
     - 100.28 mW
   * - IR drop, VDD and VSS
     - 1.50%, 1.45%
     - 1.40%, 1.45%
   * - Cells moved to slower flavors by recovery
     - 8,394
     - 7,113
   * - Vt mix after recovery, SLVT and RVT
     - 1.0%, 96.4%
     - 0.9%, 96.9%
   * - Leakage at TT after recovery
     - 2,105.6 uW
     - 2,101.6 uW
   * - ``clk`` skew, SS and FF
     - 62.7 ps, 41.4 ps
     - 71.8 ps, 55.9 ps
   * - Port register skew, SS (limit 36.6 ps)
     - 13.7 ps
     - 25.9 ps
   * - Clock slew at TT (limit 60 ps)
     - 36.5 ps
     - 58.7 ps

Setup after recovery stays near the recovery floor, as before, so the
gain of the layout shows as hold, wire and overflow rather than setup.
The clock tree's skew, the port registers' skew and the clock slew at TT
grew and keep less margin than before; the slew of 58.7 ps is on a
weight store write register's clock pin. Mutants were caught 30 of 30
and 19 of 20 in control logic, with the same survivor (``bank_busy``
stuck at 1). Coverage was 99.8% of lines and 99.8% of branches.

The project's own checks in the same target passed: the four-state run
(1,090 edges, no unknown), the scan shift through all 16 chains (the
longest 1,375 bits), starting utilization 63.2%, the Vt mix after
recovery, the clock tree figures and the hand-off views (the two timing
models compared, 734 arcs).

With the flow's own extraction (the hand-off SPEF) and the functional
constraints at FF alone (flow/hold_probe.tcl), the worst hold between
registers reads 2.3 ps
(lane 1, ``stage_a_power[34]`` to ``stage_b_power[34]``), and 12
endpoints of 44,016 lie under 10 ps, against sign-off's 8.8 ps; on run 015's layout the same probe read 6.2 ps. Read
back at SS on this layout with the flow's parasitics
(flow/sdc_readback.tcl), the resolved functional SDC of the hand-off and
the original give the same worst
setup and hold (24.5 and 10.6 ps).
