013: hold ECO on the finished layout
====================================

The final build (870863c) missed hold at FF by 0.29 ps at one endpoint in
both modes, the write address pin ``waddr_in[0]`` of
``g_lane[1].u_lane.u_buffer_low.u_macro``. The path starts at
``u_input.buf_addr[0]``, whose QN drives an INVx6 (``_3141_``, fanout 4,
about 50 fF), and reaches the macro over a 33 ps wire. The flow's own
extraction read +8.9 ps there, so the route stage's hold margin never saw
the miss.

The fix is a new stage, ``eco``, after ``finish``. It reads the finished
database and the pins listed in the ECO pin list, and judges them with the
func SDC at the fast corner alone, on sign-off's FF parasitics. On the
final build those give +0.41 ps at the pin, against sign-off's -0.29 ps.
A BUFx2 (RVT) is placed 2 um outside the macro edge in front of each
listed pin, so the long wire stays on the inverter's net and the new net
is short. Every other cell is locked while the new one is legalized, the
two touched nets lose their wires and go through an incremental global
route and a detailed route, and the stage then fills, connects supplies,
writes the database, DEF, netlist and GDS, and runs the stage check on the
flow's extraction at both corners.

The stage ran on a copy of the final build's finish folder.

.. code-block:: text

   eco: eco_hold_025719 drives eco_hold_net_025269 to g_lane[1].u_lane.u_buffer_low.u_macro/waddr_in[0]
   [INFO DRT-0199]   Number of violations = 0.
   check_stage: build/eco_try/eco/reports PASS

The buffer sits at (24.1, 22.7) um, next to the macro, with 0.5 ps of
wire to the pin. On the flow's extraction hold at FF at the pin went to
+32.3 ps and setup at FF to 523 ps. The stage took 2 minutes 10 seconds on
4 threads, of which the edit and the router took 21 s, the reports 16 s
and the GDS merge about 90 s.

Results
-------

Sign-off's slack step ran on the ECO's layout (``--only slack``,
``-D stage=eco``, 4 cores) in 12 minutes 37 seconds. Every timing item
passed. The step still fails, because the two pending rows for hold at FF
now cover nothing:

.. code-block:: text

   FAIL  slack        36 of 38 items passed, 756 s
     fail pending/hold/func/FF: nothing fails under the pending row dcmb:slack:hold/func/FF: remove the row
     fail pending/hold/shift/FF: nothing fails under the pending row dcmb:slack:hold/shift/FF: remove the row
   figures: period_ns=0.73242 setup_slack_ns=0.028618 hold_slack_ns=0.003115

Figures in ps, the target pin first and the worst endpoint of the whole
block below it. The func and shift modes read the same hold at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Final build
     - After the ECO
   * - Hold at FF, ``waddr_in[0]`` of lane 1's low buffer
     - -0.29
     - +28.0
   * - Setup at SS, same pin
     - +465.4
     - +394.9
   * - Worst hold at FF, func and shift
     - -0.29 (1 end)
     - +3.1 (``u_regs.channel_config[4][1]`` scan input)
   * - Worst hold at SS
     - +12.2
     - +12.2
   * - Worst hold at TT
     - +11.7
     - +11.7
   * - Worst setup at SS, func
     - +28.6
     - +28.6
   * - Worst setup at TT, func
     - +90.8
     - +90.8
   * - Worst setup at FF, func
     - +122.5
     - +122.5

What failed and what was not checked
------------------------------------

The two pending rows for hold at FF have since left the list, and
``make signoff`` now runs the ECO stage and judges its layout
(``-D stage=eco``). A second run on the ECO's layout took the layout and
logic checks that a new cell and two rerouted nets can move
(``--only routing,electrical,lvs,equiv,rtl,slack,clocks,placement,structure``)::

   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      6 of 6 items passed

Its clocks check had not finished after 36 minutes and was stopped, so
clock slew and port skew were not judged on the ECO's layout (the ECO adds
no clock cell and touches no clock net). DRC, IR drop, power, gate
simulation and the rest of the whole command were not run on it either, and the hand-off views were not
rewritten from its database. The buffer adds about 28 ps at FF
where 0.3 ps was needed, because BUFx2 is the smallest buffer the cell
list allows, and the path had 465 ps of setup to spend at SS. The new
worst hold at FF (+3.1 ps on a scan input) was already there in the final
build, behind the fixed miss.
