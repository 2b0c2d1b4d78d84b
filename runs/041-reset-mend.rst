041 to 043: the AXI port's reset mend laid out and signed off in all three releases
===================================================================================

The AXI front end offered a request one axi_clk cycle ahead and read the
core reset only when it made the offer, so a request offered in the
cycle before the core reset took effect was transferred one clk cycle
after the core had been cleared. A ready registered in the cycle before
the port's own reset stayed high at the edge where that reset was in
effect. The mend (commit 6f6a59e) makes an offer only while neither
reset is asserted or about to be, from a new output of the reset
synchronizer, so the readies still leave registers. The new directed
case reset_race failed on the previous RTL in all three releases:

.. code-block:: text

   ERROR: AXI transfer (AW 0 W 0 AR 1) at clk edge 6 after rst_n fell, with the core reset in effect

and passes on the mended one (30 race requests taken before their
reset took effect, 50 after it ended).

Scan shift of the hand-off netlists
-----------------------------------

The scan check used to shift a netlist written from the placed DEF. It
now shifts the netlists that the hand-off copies (commit a3dfa8e). On a
build of a2d16c0 that reproduced the recorded checksums of releases 1.0
and 1.1, and on its dcmb8 build, every chain of the three released
netlists shifted clean, so no earlier release had a broken chain:

.. code-block:: text

   scan_shift chains=16 longest=1375 bits_checked=5120 mismatches=0 PASS   (1.0, recovered)
   scan_shift chains=16 longest=1391 bits_checked=5120 mismatches=0 PASS   (1.1, ECO)
   scan_shift chains=16 longest=863 bits_checked=5120 mismatches=0 PASS    (1.2, recovered)

The mended builds below give the same three lines.

Layout
------

The mend changes synthesis everywhere (71,021 cells for 71,057), so
every layout is a new draw. All flows ran at 8 threads, as in make
signoff.

``dcmb8`` closed through recovery with its committed scripts. Adding
its two new settings later (no strips, no second design repair) rebuilt
its synthesized netlist, recovered DEF and netlist byte-identically.

``dcmb`` failed three stage checks in turn, each mended in commit
60ba6be:

* Global route left 12 tracks over the adjusted capacity (after 3
  before hold repair) on gcell edges at x = 175 to 197 um along both
  macro rows. The placement picture showed the band edge there full,
  where the previous draw had left a hole: 546 cells of lane 1 and 550
  of lane 0 now sat in 35 x 12 um boxes beside the store's read
  multiplexers. Blockages that fill the strips x = 160 to 204 um,
  10 um deep along each row, to 40% in global placement alone gave no
  overflow. Of the trials at 4 threads, 50% on x = 168 to 200 um
  moved one track to the strip's west edge, 50% on x = 160 to 200 um
  left none with 0.7 ps of setup at global route and 3,042 buffers in
  the last hold repair, and routability-driven placement left 7. The
  40% strips were taken for their 1.9 ps and 2,940 buffers.
* After detailed routing, two hold buffers (BUFx2, RVT) that drive the
  write address of all four buffer macros read 375 and 370 ps of slew
  against 320 ps. A design repair with a 20% slew margin after the
  route's hold repair resized them.
* The SATURATED ECO hung its 21 reset loads on the reset net nearest
  the register file, driven there by a weak repair buffer and
  dont_touch in the ECO's repairs: 23 pins at 327 ps. The loads now hang
  on a BUFx4 of the ECO's own.

.. list-table::
   :header-rows: 1

   * - Route stage of dcmb
     - First routes, tracks over
     - After hold repair
     - Buffers of the last hold repair
     - Setup at global route
   * - Before (12 over)
     - 32,039
     - 12
     - 3,909
     - 17.8 ps
   * - Strips at 40%
     - 28,356
     - 0
     - 2,940
     - 1.9 ps

Sign-off runs
-------------

Each run used ``--record``, one at a time on five cores, on builds whose
RTL, patches, constraints and flow scripts are those of commit 60ba6be
(dcmb8's layout was built before its two new settings were added and
rebuilt byte-identically after). All three ended SIGNOFF PASS, 29 checks
passed, with antenna, rebuilt, levels, faults and record not applicable.
The benches of runs 041 and 042 ran before the directed case reached the
tree, or while it did; the release run 044 runs every bench with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - 042 dcmb (1.0)
     - 043 ECO (1.1)
     - 041 dcmb8 (1.2)
   * - Setup at SS, func (TT, FF)
     - +19.6 ps (90.2, 120.0)
     - +19.2 ps (90.2, 120.0)
     - +9.1 ps (81.6, 121.5)
   * - Hold at FF (SS, TT)
     - +1.0 ps (24.3, 14.3)
     - +0.9 ps (21.9, 14.5)
     - +9.8 ps (23.5, 16.2)
   * - Shift setup at SS
     - +679 ps
     - +679 ps
     - +683 ps
   * - Clock slew at TT, port register skew
     - 36.6 ps, 16.2 ps
     - 57.1 ps, 16.3 ps
     - 35.5 ps, 10.4 ps
   * - IR drop VDD, VSS
     - 1.38%, 1.46%
     - 1.38%, 1.46%
     - 1.49%, 1.42%
   * - Power at the workload (TT)
     - 100.65 mW
     - 100.70 mW
     - 55.52 mW
   * - Synthesized cells, placed cells
     - 71,021; 92,371
     - 71,178; 92,521
     - 45,957; 57,559
   * - Coverage; mutants, control mutants
     - 99.8%, 99.8%; 30 of 30, 19 of 20
     - 99.8%, 99.8%; 30 of 30, 19 of 20
     - 99.8%, 99.8%; 30 of 30, 18 of 20

The ECO added 150 cells (141 written, 9 from its repairs), rerouted 325
nets and changed 9 cells' flavor, with no cell of release 1.0 moved. Its
clock slew at TT, 57.1 ps against 60 ps, is on a leaf that took new
flops. The hold of 1.0 ps at FF is on input ports: ``fft_data[61]`` into
``u_input.capture_data[61]``, with the other bits of ``fft_data`` at 1 to
2 ps, against a minimum input delay of 0 and 10 ps of hold uncertainty.
The previous layout read 6.5 ps at a scan input. The flow pads only
register and macro ends on ``dcmb``, and these were left as they are.

The project's own checks on the same builds passed: four-state
simulation, scan shift of the three hand-off netlists, utilization
(63.2%), Vt mix (1.0: SLVT 1.0%, RVT 96.6%, LVT 2.4% after recovery,
from 4.2%, 89.0%, 6.9%; 1.2: 0.8%, 97.1%, 2.1%), leakage at TT (1.0:
cells 86.9 uW before recovery, 42.4 uW after; 1.2: 46.2 uW and 22.6 uW),
clock tree (1.0: skew 55.4 ps at SS, 45.5 ps at FF), the functional
reading (1.0: hold 6.3 ps at FF between registers, 8 ends under 10 ps,
setup 6.6 ps at SS; 1.2: hold 4.7 ps at
``g_lane[0].u_lane.stage_b_real[33]``, setup 9.0 ps), its self-test,
dcmb8's equivalence proof (EQUIVALENT), the hand-off views (1.0
comparison 0.663) and the check self-tests.

Mutants
-------

dcmb's one surviving control mutant is the known one, bank_busy stuck
at 1, which only keeps the store's clock gate open and which make bench
catches. dcmb8's draw now has two survivors. 108 is the slicer's
layer_shift_base load enable, equivalent at the ports as before. 102
holds ``host_start`` at 1 in the register file's host-command block, so
host_waiting stays set and host_op follows decode_wdata every cycle.
decode_wdata changes only when a new request is captured, and the port
issues none while a host command is under way (the acknowledge returns
at host_done), so host_op keeps the command's code until host_done, and
host_waiting is read only together with host_done. The mutant is
therefore equivalent at the ports by this reasoning; no simulation
compared the two.

What was not done
-----------------

The regs_tb unit bench's count of commands executed against commands
accepted fails on the mended RTL, 3,399 for 3,397: where both resets
overlap for a single axi_clk edge as the core's reset ends, the port
clears the request toggle in the cycle in which the core copies it for
the last time, and the register file runs a false read of ID whose
response is discarded. It was there before, hidden by the two transfers
that the old front end ignored. It is a listed miss and is not mended.
