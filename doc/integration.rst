GUZHENG-DCMB integration notes
==============================

These notes are for the chip team that places ``dcmb`` in the demodulator.
The ports and registers are specified in the GUZHENG-DCMB interface; the
floorplan, clocking and test structure are in the GUZHENG-DCMB
specification, Physical plan. Figures below name the run that gave them
(runs/).

Hand-off views
--------------

``make handoff`` writes the views of each release into its own folder:
``build/flow/handoff/1.0`` from release 1.0's recovered layout, the flow's
last stage after the hold ECO and the leakage recovery, and
``build/flow/handoff/1.1`` from release 1.1's layout, which is release
1.0's with the functional ECO that adds SATURATED (specification, Physical
plan, ECO stages). Both folders hold the same files. ``make signoff`` ends
with it.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``dcmb.gds``
     - Layout, merged from the routed DEF with the kit's cell layouts. The
       16 macros are the kit's abstract macros and carry no layout of
       their own.
   * - ``dcmb.lef``
     - Abstract: outline, pins and the blockages of the used layers
   * - ``dcmb_slow.lib``, ``dcmb_fast.lib``
     - Timing models at SS and FF, each written in a session with that
       corner alone, from the extracted parasitics and an SDC without
       driving cells (``dcmb_views.sdc``), so that the chip's own drivers
       are not counted twice. ``checks/views.py`` then requires the same
       arcs in both and the fast delays and minimum periods below 0.8 of
       the slow ones (``views.txt``), because a fast view written with
       both corners loaded carries the slow minimum periods
   * - ``dcmb.v``
     - Flat netlist without taps, fill and decap
   * - ``dcmb.spef``
     - Parasitics of the routed layout, from the flow's extraction
   * - ``dcmb_func.sdc``, ``dcmb_ports.sdc``
     - The block's functional constraints as signed off. The port budgets
       are set against the mean clock arrival at the registers with the
       sign-off command's SDC helper (``/opt/signoff/sdc.tcl``), which a
       top that reads these files needs on its path.
   * - ``dcmb_func_slow.sdc``, ``dcmb_func_fast.sdc``,
       ``dcmb_shift_slow.sdc``, ``dcmb_shift_fast.sdc``
     - The same constraints for each mode and corner, read on the
       recovered layout with its parasitics and written out as plain SDC
       (``flow/resolve_sdc.tcl``). Each port budget names the register
       clock pin that the helper chose as the reference at that corner,
       as sign-off does with one corner loaded, so a top needs no helper.
       The written files carry no comments: the reasons for the exceptions
       are in the constraints above. Read back at SS on an earlier
       recovered layout (run 024) with the flow's parasitics
       (flow/sdc_readback.tcl), the resolved functional file and the
       original gave the same worst setup and hold slack and the same
       slack on a path from ``fft_data[5]``. The files of the current
       layouts (runs 045 to 047), and the fast and shift files, were not
       read back.
   * - ``views.txt``
     - The comparison of the two timing models
   * - ``vt_mix.txt``
     - Vt mix and typical-corner leakage before and after recovery (1.0),
       or before and after the ECO (1.1)

Release 1.1
-----------

Release 1.1 differs from release 1.0 only by the SATURATED register
(interface, Registers) and the cells that implement it. Ports, pins, pin
order, outline and the placement of every release 1.0 cell are unchanged,
and the clock tree gains the 18 new flops as sinks on existing leaves.
Seventeen of them join scan chain 2, which grows to 1,391 flops, and one
joins chain 4. The chain order of release 1.1 is written to
``build/flow/eco_saturated/scan_chains.txt``. A top that takes release 1.1
needs its new views, since the netlist, SPEF, GDS and timing models all
change.

Release 1.2: dcmb8
------------------

``dcmb8`` is the eight-channel combiner on one lane (specification, the
eight-channel derivative). It has the ports, clocks, resets, modes and
register map of ``dcmb`` with SATURATED, and the interface's dcmb8
section lists what differs in use: channels 8 to 15 are not served, the
FFT port sustains one carrier every 32 cycles, and an initialization
takes about 110 cycles. ``make dcmb8-handoff`` writes its views into
``build/flow8/handoff/1.2`` from its recovered layout. The files are
those of the table above, named ``dcmb8.gds``, ``dcmb8.lef``,
``dcmb8_slow.lib``, ``dcmb8_fast.lib``, ``dcmb8.v`` and ``dcmb8.spef``,
with the same constraint files, since the constraints are shared. In its
timing models the smallest clock-to-output is 272.4 ps at SS and
165.8 ps at FF, and the minimum period of ``clk`` at SS is 703.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - ``dcmb8``
   * - Die, core
     - 262.17 x 165.51 um, core 2.16 um inside it (257.85 x 161.19 um)
   * - Pins
     - ``fft_*`` on M4 along the west edge and ``dm_*`` on M4 along the
       east edge, both below the macro row along the north edge; AXI,
       scan, clock and reset pins on M5 along the south edge
   * - Supply straps
     - M8 and M9 as for ``dcmb``, 2 um wide every 10.8 um (VDD from
       x = 14.4 um, VSS from x = 10.8 um on M9). Sign-off's drop assumes
       each M9 strap fed every 50 um on four rows from y = 9 um
   * - ``clk`` tree (make dcmb8-clock-tree)
     - 12,944 sinks; insertion 220.6 / 230.5 / 259.5 ps at SS (skew
       38.8 ps) and 126.4 / 136.1 / 156.0 ps at FF (skew 29.6 ps)
   * - ``axi_clk`` tree
     - 96 sinks; 237.4 ps mean at SS, 134.0 ps at FF (skew 1.4 and
       1.5 ps)
   * - Scan
     - 16 chains on the same ports, stitched by location: chains 0 to 14
       of 862 or 863 ``clk`` flops and chain 15 of the 96 AXI flops; the
       order is in ``build/flow8/place/scan_chains.txt``
   * - Vt mix and leakage at TT
     - SLVT 0.8%, RVT 97.0%, LVT 2.2% after recovery (3.6%, 89.8%, 6.7%
       before); cell leakage 23.3 uW (52.0 before), 1,054.5 uW with the
       macros

The known limits of release 1.0 below hold for ``dcmb8`` too, with its
own figures: hold at FF is 3.6 ps from ``scan_in[4]`` to a scan input and
setup at SS 28.4 ps from ``fft_symbol[1]`` to its capture register. The
layout tool's functional reading with sign-off's parasitics puts one end
between registers under 10 ps, 9.2 ps at
``u_dcmb.g_lane[0].u_lane.stage_b_real[33]``, with 72.7 ps of setup in the
same reading (run 047).

Outline, pins and supplies
--------------------------

The die is 346.14 x 218.16 um with the core 2.16 um inside it. The FFT
pins are on M4 along the west edge, the demapper pins on M4 along the
east edge, and the AXI, scan, clock and reset pins on M5 along the south
edge, west of the lane 1 macro row. Signals use M1 to M7 only, so M8 and
M9 are free above the block except for its straps.

The supply pins are the block's M8 and M9 straps of VDD and VSS, 2 um wide
every 10.8 um (VDD from x = 14.4 um, VSS from x = 10.8 um on M9). The
chip's grid is expected to meet them along their length. The static drop
that sign-off reports assumes each M9 strap fed every 50 um, on five rows
from y = 9 um, which stands for a bump pitch of about 50 um for each rail.
A coarser feed than that needs the drop to be checked again at the top.

Clocks and resets
-----------------

``clk`` runs at 732.422 ps and ``axi_clk`` at twice that, divided from the
same source outside the block with rising edges aligned. Paths between the
two are timed as synchronous, so the top must deliver both clocks with
their edges aligned at the block's pins within the uncertainty of the
constraints (22 ps setup, 10 ps hold). The clock trees inside start at the
``clk`` and ``axi_clk`` pins. On the recovered layout with its extracted
parasitics (``make clock-tree`` on the layout of run 045), the late
arrival at the register and macro clock pins is:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Sinks
     - Insertion, min / mean / max
     - Skew
   * - ``clk``, SS
     - 20,632
     - 318.3 / 331.7 / 382.2 ps
     - 63.9 ps
   * - ``clk``, FF
     - 20,632
     - 191.6 / 204.1 / 234.7 ps
     - 43.1 ps
   * - ``axi_clk``, SS
     - 96
     - 391.5 / 392.5 / 393.2 ps
     - 1.7 ps
   * - ``axi_clk``, FF
     - 96
     - 219.2 / 220.4 / 221.1 ps
     - 1.9 ps

``axi_clk`` has 17 buffers ahead of its tree so that its registers meet
``clk``'s mean arrival at the fast corner, where hold between the two
is decided; at the slow corner they arrive later than ``clk``'s. The top
balances the two clocks at the pins, not inside the block.

Both resets are asynchronous at the pins, active low, and synchronized
inside on their own clock. Each must be held low for at least 8 cycles of
its own clock (GUZHENG-DCMB interface, Ports).

Test
----

Full scan with 16 chains, stitched by location, each starting at the flop
nearest its ``scan_in`` pin and ending at the flop nearest its
``scan_out`` pin. Chains 0 to 14 hold the
``clk`` flops, about 1,375 each, and chain 15 the 96 flops of the AXI front
end on ``axi_clk``. Shift runs with ``scan_en`` high and every clock at
5 ns. The chains invert, since the kit's scan flop has only an inverted
output. The chain ends are timed at half a cycle of their chain's clock,
so the scan pins need no more than that from the top. The chain order of
each build is written to ``build/flow/place/scan_chains.txt``.

Vt mix and leakage
------------------

The product mix is SLVT at most 32% and RVT at least 35% of the standard
cells, taps, fill and decap excluded. ``vt_mix.txt`` gives the mix and the
typical-corner leakage of the finished layout and of the recovered one.

Known limits
------------

- The macros have a typical view only. Timing derates their cells by 10%
  either way at SS and FF, and power, IR drop and leakage rest on that
  typical view, so those figures are estimates.
- The timing models are written by the layout tool from the block's own
  constraints, under the functional constraints with the flow's own
  extraction. In release 1.0's models the smallest clock-to-output is
  397.8 ps at SS and 238.0 ps at FF, and the minimum period of ``clk`` is
  722.8 ps and 430.8 ps, 9.7 ps inside the clock's 732.4 ps at SS
  (release 1.1's models give the same figures to 0.1 ps; the views of the
  layout of run 045). The hand-off step fails when a slow model's minimum
  period exceeds its clock's period. A top that drives an input with less
  than the minimum input delay of the constraints, or delivers the clocks
  with more skew between the pins than the 10 ps of hold uncertainty,
  should time the block flat with the SPEF rather than trust the models
  for hold.
- Timed flat, the block's internal timing depends on which arcs of the
  kit's full adder (FAx1) the timer takes. Sign-off reads the block's
  worst hold at FF as 6.6 ps, from ``u_input.buf_data[53]`` to lane 1's
  low buffer macro, its worst setup at SS as 10.2 ps, from
  ``fft_data[61]`` to its capture register, and its worst output hold as
  45.0 ps (run 045). The layout tool's timer, under the functional
  constraints, whose case analysis holds ``scan_en`` at 0, takes the full
  adders' conditional arcs, several of which have negative delay at FF,
  and then reads less on the ends of bits 33 to 36 of the lanes' sample
  stage (``stage_b_real``, ``stage_b_power``). The flow repairs setup in
  that reading at global route, and before the leakage recovery it moves
  the cells of the paths still under 5 ps in it to a faster flavor (6
  cells on run 045's layout, which took that reading from -6.0 to
  +9.7 ps). With the hand-off SPEF that reading gives setup at SS of
  9.7 ps and hold at FF of 3.7 ps; with sign-off's parasitics
  (``make functional-timing``) it gives 10.2 ps and 2.5 ps, with 6 ends
  between registers and macros under 10 ps of hold. The hold ECO's list
  was drawn up on earlier layouts, and none of these six ends carries one
  of its buffers, although each has 66.8 ps or more of setup in the same
  reading. All of these readings are positive, but a top whose flat
  timing reads hold a few picoseconds worse than the block alone, and
  takes the conditional arcs, would see those ends miss first among the
  block's own paths. They are, with their setup in the same reading:

  .. code-block:: text

     g_lane[1].u_lane.stage_b_power[35]                   hold 2.5 ps   setup 83.5 ps
     g_lane[1].u_lane.stage_b_power[34]                   hold 3.2 ps   setup 72.9 ps
     g_lane[1].u_lane.u_buffer_low.u_macro/wdata_in[53]   hold 7.1 ps   setup 447.5 ps
     g_lane[1].u_lane.stage_b_real[34]                    hold 8.0 ps   setup 71.9 ps
     g_lane[0].u_lane.stage_b_power[33]                   hold 8.1 ps   setup 66.8 ps
     g_lane[1].u_lane.u_buffer_low.u_macro/wdata_in[48]   hold 8.3 ps   setup 438.2 ps

  (run 045, sign-off's parasitics; release 1.1's layout is read in the
  same way by ``make signoff``).
