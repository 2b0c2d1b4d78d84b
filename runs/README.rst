Run records
===========

Each run that changed the layout or signed it off has a record here, with its cause, its fix and lines from its reports. ``runs.csv`` holds the main figures of every run, and ``signoff.csv`` the figures that sign-off's record check holds later runs to (written by ``make signoff SIGNOFF_FLAGS=--record``).

How the signed-off layout came about
------------------------------------

Runs 001 to 012 brought up the flow, placed the two rows of weight macros along the north and south edges with pin channels between the pairs, moved the output formatter to the east edge, and closed the first whole sign-off of the frozen design. Run 013 added the first hold ECO buffer (in front of a macro pin), and run 015 was the first SIGNOFF PASS of the recovered layout.

Runs 014, 016 and 018 looked for the last tracks of global-route overflow at the mouths of the pin channels, and adopted none of their changes. Run 020 gave each store column's macros neighbouring slots, so that the multiplexer reading a column's word spans two channels instead of three, and left one track of overflow. Runs 021 and 023 signed that layout off. Run 022 found that the layout tool, under the functional constraints, takes the kit's conditional full-adder arcs in the lanes, which read some lane paths slower, and the route stage now repairs setup in that reading as well.

Run 024 lifted the south weight row 0.54 um off the core's south edge, which leaves the global route with no overflow. It also closed what the lift exposed: a clock leaf that carried two weight macros (62.1 ps of clock slew at TT against 60, now a leaf for each macro), scan chains that started in the weight store (each chain now starts at the flop nearest its ``scan_in`` pin), and short hold ends in the lanes' functional reading. Run 026 made that reading a check of its own (``make functional-timing``) and padded twelve more of its short ends, for 16 hold ECO buffers in all. Its whole sign-off is the record in ``signoff.csv``.

Runs 025 and 027 to 030 are release runs on fresh clones. Each passed the release bars with every recorded figure equal to run 026's, and the recovered DEF and netlist of runs 028 to 030 are byte-identical to run 027's.

Run 031 is the release run of release 1.0 (commit 1b9632d), again with every recorded figure equal to run 026's and the recovered DEF and netlist byte-identical to run 027's.

Run 032 brought up release 1.1, the SATURATED register as a functional ECO on release 1.0's recovered layout, and signed it off with its own configuration.

Run 033 is the release run of releases 1.0 and 1.1 together (commit 6e3aae3).

Runs 034 to 038 brought ``dcmb8``, the one-lane derivative, from its first synthesis to a recovered layout in its own build folder, with the outline fixed before the first placement (``dcmb8.rst``). Its timing and layout checks passed in sign-off, and ``dcmb``'s DEFs and netlists rebuilt byte-identically with the changed scripts.

Run 039 is the first whole sign-off of ``dcmb8`` (SIGNOFF PASS dcmb8), whose figures are its record in ``signoff.csv``.

Run 040 is the release run of releases 1.0, 1.1 and 1.2 together (commit 1f457eb).

Runs 041 to 043 laid out and signed off the three releases again with the AXI port's reset mend (``041-reset-mend.rst``). The new synthesis gave ``dcmb`` a new placement, whose global route needed thinned strips along both macro rows, a design repair after the route's hold repair, and a buffer of its own for the SATURATED ECO's reset loads. Their figures are the records in ``signoff.csv``.

Run 044 is the release run of the three releases with the mend (commit 48ef606).

Runs 045 to 047 laid out and signed off the three releases again with the FFT port's reset mend, and with the recovery's new first step, which moves the cells of functional paths under 5 ps in the layout tool's own reading to a faster flavor, so that the slow timing models meet the clock (``045-fft-ready-mend.rst``). The route stage of ``dcmb`` repairs hold once more after its slew-margin design repair. Their figures are the records in ``signoff.csv``.

Run 048 is the release run of the three releases with the FFT ready mend (commit fa91e38).
