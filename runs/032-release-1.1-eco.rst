032: release 1.1, the SATURATED register as a functional ECO
===========================================================

Release 1.1 adds SATURATED (0x018), the per-channel clamp flags, on
release 1.0's signed-off layout (specification, Clamp flags and Physical
plan, ECO stages). The RTL, model and bench changes are a patch applied to
a copy of the project, and ``flow/eco_saturated.tcl`` writes the gate change
by hand on the recovered layout of run 031's build. This record covers
the stage's bring-up and its first sign-off run, on the build of commit
886392e.

Bring-up
--------

The first placement put each new cell at the centre of every cell on its
nets, and the loads of a register's output net are spread over the block,
so the flags landed far from the register file and setup read -520 ps. A
cell now counts only the drivers of the nets it reads. After the edits and
the incremental route, setup read -142 ps on the flow's extraction, from
``decode_error`` through the clear logic into the 16 flags. A repair round
with every old cell and net dont_touch sized the new logic and added 17
buffers. Two paths still missed by about 8 ps, both release 1.0 paths
that now pass a spliced gate (into ``decode_error`` and into bit 6 of the
read data). The slowest cell of each worst path then moves to a faster
flavor of the same outline, which took 5 old cells, and 27 new cells go
back to slower flavors where 30 ps of setup remain.

Four sign-off runs of the ECO were stopped before this one (runs.csv, rows
032-eco-attempt-0 to 3). The first was stopped by hand, because the
repairs had left 60 new cells at SLVT, and the step that moves new cells
to slower flavors was added. The second stopped when power and IR drop
could not read the netlist, because new cells and new nets shared names,
and new nets now take the prefix eco_sat_net_. The third stopped on the
frozen check, since the legalization of the repair round had moved 6 old
cells by one site: only cells marked PLACED had been locked. Every old
cell now stays locked from the start of the stage until fill goes back.
In the fourth, the new flops had names with bare brackets, while the
database holds every other register's brackets escaped, so sign-off's
extraction found 39 of their nets open. Apart from these, the first
self-test of the equivalence proved release 1.0's layout against the
patched RTL, which the checker could not decide. It now changes one gate
of the ECO netlist.

.. list-table::
   :header-rows: 1

   * - Step, flow's extraction at SS
     - Worst setup
     - Cells
   * - Edits, placed and routed
     - -141.6 ps
     - 140 (122 gates, 18 scan flops)
   * - Repair of the new paths
     - about -8 ps
     - 157
   * - 5 old cells to a faster flavor
     - +10.1 ps
     - 157
   * - 27 new cells to a slower flavor
     - +10.0 ps
     - 157

Sign-off
--------

``signoff run signoff/dcmb_eco.toml -j 6 -D flow=build/flow --record``
took 31 minutes and ended with SIGNOFF PASS. It wrote the ECO's figures to
runs/signoff.csv, so its record check was not applicable:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 55 s
   PASS  size         2 of 2 items passed, 72 s
   PASS  structure    7 of 7 items passed, 91 s
   PASS  grid         7 of 7 items passed, 95 s
   PASS  design       14 of 14 items passed, 121 s
   PASS  frozen       7 of 7 items passed, 280 s
   PASS  equiv        6 of 6 items passed, 389 s
   PASS  lvs          7 of 7 items passed, 422 s
   PASS  electrical   13 of 13 items passed, 484 s
   PASS  parasitics   3 of 3 items passed, 486 s
   PASS  corners      11 of 11 items passed, 489 s
   PASS  slack        36 of 36 items passed, 489 s
   PASS  coverage     3 of 3 items passed, 568 s
   PASS  crossings    4 of 4 items passed, 607 s
   PASS  macros       11 of 11 items passed, 844 s
   PASS  routing      6 of 6 items passed, 987 s
   PASS  bench        13 of 13 items passed, 1032 s
   PASS  power        4 of 4 items passed, 1085 s
   PASS  rtl          6 of 6 items passed, 1186 s
   PASS  ir           2 of 2 items passed, 1262 s
   PASS  gatesim      18 of 18 items passed, 1278 s
   PASS  exceptions   3 of 3 items passed, 1294 s
   PASS  constrained  19 of 19 items passed, 1294 s
   PASS  clocks       16 of 16 items passed, 1295 s
   PASS  sdc          21 of 21 items passed, 1295 s
   PASS  mutants      2 of 2 items passed, 1793 s
   PASS  drc          3 of 3 items passed, 1868 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dcmb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check holds the ECO to release 1.0's recovered layout: no old
cell moved or removed, ports, pins, pin order and outline unchanged, and
the clock tree changed only by the 18 new flops as sinks. It counts 157
cells added, 5 resized (the flavor changes) and 274 nets rerouted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 031)
     - Release 1.1 (this run)
   * - Setup at SS
     - +21.0 ps
     - +17.6 ps, ``decode_channel[0]`` to ``resp_rdata[9]`` through the spliced OR
   * - Hold at FF
     - +6.5 ps
     - +6.5 ps
   * - Synthesized cells (patched RTL)
     - 71,057
     - 71,085
   * - Placed cells
     - 91,595
     - 91,752
   * - Cell area
     - 14,813.1 um2
     - 14,832.1 um2
   * - Wire
     - 952,824 um
     - 956,490 um
   * - Power at TT
     - 100.48 mW
     - 100.52 mW
   * - Vt mix, SLVT / RVT / LVT
     - 1.0 / 96.7 / 2.2%
     - 1.1 / 96.7 / 2.3%
   * - Leakage at TT
     - 2,102.8 uW
     - 2,103.3 uW
   * - Coverage, lines and branches
     - 99.8%, 99.8%
     - 99.8%, 99.8%
   * - Mutants, control mutants
     - 100%, 95%
     - 100%, 95%

The project's own checks on the same build: ``make equivalence-eco`` proved
the ECO netlist equal to the patched RTL, and its self-test read
INCONCLUSIVE on a netlist with one gate changed, so it did not pass. The
scan shift ran through all 16 chains with the new flops (17 in chain 2,
which grows to 1,391 flops, and one in chain 3) without a mismatch. The
layout tool's functional reading on sign-off's parasitics gave hold of
7.3 ps at FF (4 ends under 10 ps) and setup of 17.4 ps at SS. The nine
bench cases, the unit benches and the bench self-tests passed on the
patched copy, the new case ``saturated`` with its set and clear meeting in
11 cycles. The 17 flops of the register file share one clock leaf
(``clknet_leaf_102_clk``), and the clock slew stays at 52.5 ps at TT.
