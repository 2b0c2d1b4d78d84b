003: output formatter at the east edge
======================================

In run 002 the placer put the output formatter beside the slicer, about
240 um from the ``dm_`` pins, so the port paths carried the whole crossing
inside their 402 ps. The worst of them had 35.6 ps left with ideal clocks,
101 ps of clock-to-output and 245 ps of inverters and wire::

   slack ps levels  group      start -> end
       35.6      4  clk        u_output.dm_carrier[6] -> dm_carrier[6]
       47.5      6  clk        u_output.dm_data[24] -> dm_data[24]

The plan puts the formatter against the east edge. The floorplan now holds
the cells of ``u_output`` in a region 21.6 um wide at the east end of the
band, between the weight rows, so that the crossing falls on the FIFO's
write side, which has a whole cycle. Same RTL (f8b7e97) and settings
otherwise. The 2,048 formatter cells now sit between x = 315 and 328 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - 002
     - 003
   * - Worst ``dm_`` output slack
     - 35.6 ps
     - over 64 ps (not among the ten worst outputs)
   * - Worst func setup slack, slow corner
     - +17.0 ps
     - +10.1 ps
   * - Utilization after repair
     - 66.5%
     - 66.6%
   * - Routability: share of the die over 100%
     - 15%
     - 12%
   * - Routability: first detailed routing's violations, estimated
     - about 3,700
     - about 5,300
   * - Tightest spot (pin edge of the south row's second MY macro)
     - 123%
     - 134%

The worst path moved to the input stage and is logic, not wire: a credit
count through four ripple full adders and an OR5 into ``fft_ready``::

   slack ps levels  group      start -> end
       10.1     12  clk        u_input.beat_index[2] -> u_input.fft_ready
       10.6     15  clk        u_input.capture_carrier[10] -> u_input.beat_group[3]
       11.2     20  clk        u_slicer.compares_imag[5] -> u_slicer.error_imag[15]

In 002 the same path had 75.5 ps of slack, with the OR4 in SLVT and the
four full adders in LVT. In 003 every cell of it is RVT. Repair sizes all
cells together for slack and area, so a path that meets can lose its faster
cells, and the worst slack at placement says little once it is positive.
The Vt mix shows the same trade:

.. list-table::
   :header-rows: 1

   * - Vt
     - 002
     - 003
   * - RVT
     - 87.3%
     - 89.6%
   * - LVT
     - 9.6%
     - 8.0%
   * - SLVT
     - 3.0%
     - 2.3%

The region stays, because it buys the port its margin by construction.
The router's crowding at the macro pin edges grew, and the first detailed
routing will tell whether the pin channels need to widen.

Not checked: the same comparison on a second placement draw; hold and
routing, as in 002.
