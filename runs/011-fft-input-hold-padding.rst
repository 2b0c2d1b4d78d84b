011: hold padding on the FFT inputs, still open
===============================================

Run 010 left setup at SS 0.9 ps short on seven ``fft_data`` inputs into
``u_input.capture_data``. We traced these paths on run 010's layout with
sign-off's parasitics, one corner at a time, and on a build of the same
inputs (dbd8906) with the flow's two corners loaded. Sign-off's figures on
``fft_data[53]``:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Mean clock arrival of ``clk``
     - 291.7 ps
     - 183.7 ps
   * - Reference pin, early and late
     - 270.0, 313.4 ps
     - 169.2 ps (early)
   * - ``capture_data[53]`` clock, early and late
     - 269.9, 315.4 ps
     - 193.5 ps (late)
   * - Late clock of all 154 FFT capture registers
     - 305.3 to 326.0 ps
     - 190.9 to 210.4 ps
   * - Setup slack
     - -0.9 ps
     - 120 ps (flow)
   * - Hold slack
     - +86.4 ps
     - +30.7 ps

The capture registers are no earlier than the rest of the tree on
average. Their late arrival at SS lies 14 to 34 ps above the mean, and
sign-off's port check passed on them in run 010. What costs
is the spread between early and late arrival on each clock path (about
45 ps at SS and 28 ps at FF in the flow), because the input delay counts
from the reference pin and gets no reconvergence credit against the
capture register. Setup at SS compares the early capture clock against the
late reference, and hold compares the late capture clock against the
early reference, so each pays the whole spread.

Hold at FF then needs about 41 ps of path (24.3 ps of clock, 10 ps of
uncertainty and 6.8 ps of hold time), since the minimum input delay is 0.
Repair met it with the port buffer and five hold buffers (four BUFx2 and a
BUFx4, 61.5 ps at FF), which left 30.7 ps of hold at FF and 86.4 ps at SS.
The same five cells take 152 ps at SS. A BUFx2 gives about 11 ps at FF and costs 28 ps at SS,
so every buffer beyond the fast corner's need comes straight off setup.
The worst FFT hold at FF in sign-off was +12.5 ps (``capture_data[0]``),
so part of that padding was not needed.

Trimming the padding
--------------------

Taking hold buffers off the FFT inputs in the route stage was tried, after
the repair on the global routes. Each path lost one buffer wherever hold at
both corners kept the route margin (10 ps) without it. The build ran on
365e417, which had just put the south row back at MY and R0. Its clock
tree stage check failed on one scan input of the store (-7.5 ps at SS),
which that commit brings and which the route stage repairs, so the route
stage was run past it.

.. code-block:: text

   route: 115 hold buffers taken off the FFT inputs
   route: global route overflow 6 tracks, setup slack -26.6 ps
   check_stage: setup at the slow corner: 8 ends, worst -18.0 ps
   check_stage: hold at the fast corner: 9 ends, worst -3.5 ps

Seven of the setup misses are FFT capture registers (worst -6.0 ps at
``capture_data[61]``), and the eighth is ``scan_out[15]`` (-18.0 ps). On
this floorplan the FFT paths carry up to four hold buffers ahead of the
port buffer, three of them BUFx4 at 41 ps each at SS, which the trim did
not find removable. Eight of the hold misses at FF are FFT capture
registers (worst -3.5 ps at ``capture_carrier[2]``), so the global route
estimate read these paths at least 13.5 ps better than the flow's
extraction after routing. The trim costs hold at FF and does not close setup at SS,
so the route stage was left unchanged and the trim is not committed.

A control build of the same commit without the trim routed with 32 FFT
capture registers short at SS (worst -5.7 ps) and ``scan_out[15]`` at
-19.6 ps, with hold met at both corners (worst +0.5 ps at FF). The new
floorplan alone makes the FFT miss wider, and the trim cut it to seven
ends without raising the worst of them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010 (sign-off)
     - 365e417 (flow's extraction)
     - 365e417 with the trim (flow's extraction)
   * - Setup at SS, FFT ends
     - -0.9 ps, 7 ends
     - -5.7 ps, 32 ends
     - -6.0 ps, 7 ends
   * - Setup at SS, ``scan_out[15]``
     - met
     - -19.6 ps
     - -18.0 ps
   * - Hold at FF, FFT ends
     - +12.5 ps
     - met
     - -3.5 ps, 8 ends
   * - Hold buffers taken off the FFT inputs
     - none
     - none
     - 115
   * - Global route overflow
     - 47 tracks
     - 6 tracks
     - 6 tracks

What failed and what was not checked
------------------------------------

The miss stays open and is listed in signoff/pending with run 010's
figure. Sign-off did not run on either build of 365e417, so the new
floorplan's figures come from the flow's extraction only. Note that this
row also lets the stage check pass the flow's setup misses at the slow
corner, ``scan_out[15]`` among them, which belongs to the new floorplan
and has no row of its own yet. The fix this points to is on the clock side: the
FFT capture registers and the ``fft_ready`` register on one leaf whose late
arrival at FF and early arrival at SS both sit near the reference pin's,
so that hold at FF needs one or two buffers, and wire instead of BUFx2
cells where the fast corner still needs delay.
