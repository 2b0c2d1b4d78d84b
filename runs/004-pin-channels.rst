004: crowding in the pin channels, and a density cap that was dropped
=====================================================================

The flow at 1efd447 on RTL b6c10b2 (port and link registers added) placed
with +22.1 ps of func setup slack at the slow corner, ideal clocks. Synthesis
gave 71,251 cells with 20,556 registers, the outline 341.7 x 213.6 um, and
placement 81,177 cells at 66.7%. The floorplan check passed and the early
sign-off run was PARTIAL with lock, placement, sdc, constrained and
exceptions passed.

The router's estimate got worse from run to run: about 3,700 violations in
a first detailed routing in 002, 5,300 in 003 and 6,200 here, where it
calls the design crowded (one die in ten like it stayed open). The crowded
places lie in one pin channel, the second pair of the south row, between
x = 205 and 228 um and below y = 32 um. There the word registers of two
macros meet the 523 pins on each side.

A soft blockage was tried over every pin channel that caps its density at
50%, so that only what must sit there stays. It made things much worse.
The word registers moved to the channel mouths, and the crowding followed
them to the band just outside the rows (y = 86 to 91 um and 123 to
127 um):

.. list-table::
   :header-rows: 1

   * - Figure
     - Channels free
     - Channels capped at 50%
   * - Worst func setup slack
     - +22.1 ps
     - +35.0 ps
   * - Estimated violations of a first detailed routing
     - about 6,200
     - about 58,000
   * - Router's verdict
     - routes, crowded
     - may not route
   * - Share of the die over 100%
     - 10%
     - 17%

The cap was dropped. The word registers belong in the channels, as the plan
has them. Whether the crowded channel needs more width is for the first
detailed routing to decide, with the congestion report of this run as the
starting point.

The longest paths, for the RTL owners (levels count buffers)::

   slack ps levels  start -> end
       22.1     20  u_input.capture_carrier[1] -> u_input.beat_fraction[18]
       26.4     14  u_slicer.info_mode[1] -> u_slicer.error_imag[7]
       28.5     21  g_lane[0].u_lane.gradient_b_real[1] -> g_lane[0].u_lane.step_real[17]
       30.1     24  g_lane[1].u_lane.gradient_b_real[13] -> g_lane[1].u_lane.step_real[16]
       31.4     21  g_lane[1].u_lane.step_real[1] -> g_lane[1].u_lane.write_value[29]
       31.8     20  u_slicer.captured_real[4] -> u_slicer.decide_real[23]

Not checked: hold, shift timing, the fast corner and routing.
