045 to 047: the FFT port's reset mend and slow models that meet the clock
=========================================================================

Two faults changed the layout of all three releases, so each was laid
out once more and signed off again.

FFT port in reset
-----------------

``fft_ready`` and its twin were registers that only the core reset
cleared. A reset that rose after the fourth ``clk`` edge left the pin
high at the fifth, where the reset takes effect, so the beat offered
there was transferred and lost. Their next value is now gated with the
core reset's ``rst_soon`` (commit 70f40b6), as the AXI readies are since
run 041, and the last beat is taken at the third edge. The directed case
``reset_race`` now offers three whole carriers one beat a cycle around
each of its 22 core resets, with ``rst_n`` falling from 2 cycles before
to 8 after a carrier's first beat, and a port check fails on any beat
taken while the core reset is in effect. On the previous RTL it failed in
``dcmb``, in release 1.1's copy and in ``dcmb8``:

.. code-block:: text

   ERROR: FFT beat (channel 5 carrier 0001 symbol 31) transferred at clk edge 5 after rst_n fell, with the core reset in effect

and on the mended RTL it passes in all three (22 race streams, the last
beat taken at most at clk edge 3). The bench self-test copy
``ready_reset`` removes the gate and must fail with that message.

Slow models over the clock
--------------------------

The slow timing model of release 1.0 and 1.1 from run 042's layout gave
``clk`` a minimum period of 732.88 ps, over the clock's 732.42 ps. The
models are written under the functional constraints with the flow's own
extraction, where the layout tool takes the kit's conditional full-adder
arcs and read -0.46 ps of setup through the leakage recovery. Two
changes close it:

* The hand-off step now compares each slow model's minimum period with
  its clock's period and fails when it is longer (commit eab7583). On
  the build of 0a529d4, release 1.0's layout as it stood, it stopped:

  .. code-block:: text

     views minimum_period axi_clk slow=1098.29 period=1464.844 PASS
     views minimum_period clk slow=732.88 period=732.422 FAIL
     views: slow view's minimum period on clk is 732.88 ps, over the clock's 732.422 ps

* Before the leakage recovery, the flow moves the cells of the worst
  functional path one flavor faster until that reading holds 5 ps, and
  fails otherwise (commit 0c79fc8). On the eco stage of 0a529d4's build,
  6 swaps took it from -0.46 to +20.43 ps. That layout was not signed
  off, since the RTL mend needed a new one.

Layout
------

The mend gives synthesis 70,987 cells for ``dcmb`` (71,021 before) and
45,962 for ``dcmb8``, so every layout is a new draw. Both flows ran at 8
threads, side by side, as in make signoff.

``dcmb``'s route stage failed its check at first: hold at FF of -1.4 ps
at the read address of lane 0's low buffer macro, after detailed routing
(8.8 ps at global route). The hold repair had left it at 15.0 ps, and
the design repair with 20% slew margin that follows it sped the hold
buffer up again. A second hold repair after that design repair (commit
81fe281) left 15.0 ps at global route, and the flow ran through. The
recovery then moved 6 cells to a faster flavor, which took the layout
tool's functional reading from -6.01 to +9.66 ps; it swapped 7,347 cells
to slower flavors after that. ``dcmb8``'s functional reading was 36.95 ps
and needed no swap.

Timing repair had put a CKINVDCx16 behind a flop on chain 14, which the
project's scan trace did not follow ('chain 14 after
u_wstore.g_row[2].g_column[2].word_out[116]$_DFF_P_ reaches nothing').
It now counts clock inverters as repeaters (commit 0d06697); every
chain of the three hand-off netlists shifts clean.

The slow models now meet the clock:

.. code-block:: text

   views minimum_period clk slow=722.76 period=732.422 PASS    (1.0)
   views minimum_period clk slow=722.76 period=732.422 PASS    (1.1)
   views minimum_period clk slow=703.10 period=732.422 PASS    (1.2)

Read flat with the hand-off SPEF under the functional constraints, the
recovered layout of ``dcmb`` gives setup at SS of 9.7 ps and hold at FF
of 3.7 ps (``make functional-timing`` with the recovered SPEF for both
corners).

Sign-off runs
-------------

Each run used ``--record``, one at a time on eight cores, on builds
whose RTL, patches, constraints and flow scripts are those of commit
0d06697.

All three ended SIGNOFF PASS, 29 checks passed, with antenna, rebuilt,
levels, faults and record not applicable.

.. list-table::
   :header-rows: 1

   * - Figure
     - 045 dcmb (1.0)
     - 046 ECO (1.1)
     - 047 dcmb8 (1.2)
   * - Setup at SS, func (TT, FF)
     - +10.2 ps (80.0, 110.8)
     - +10.2 ps (79.9, 110.5)
     - +28.4 ps (91.9, 124.2)
   * - Hold at FF (SS, TT)
     - +6.6 ps (28.2, 20.2)
     - +6.6 ps (28.2, 20.2)
     - +3.6 ps (6.0, 5.4)
   * - Shift setup at SS
     - +677 ps
     - +677 ps
     - +681 ps
   * - Clock slew at TT, port register skew
     - 38.2 ps, 12.8 ps
     - 49.9 ps, 12.7 ps
     - 51.2 ps, 8.9 ps
   * - IR drop VDD, VSS
     - 1.44%, 1.47%
     - 1.44%, 1.47%
     - 1.51%, 1.38%
   * - Power at the workload (TT)
     - 101.22 mW
     - 101.27 mW
     - 55.65 mW
   * - Synthesized cells, placed cells
     - 70,987; 93,397
     - 71,176; 93,553
     - 45,962; 57,943
   * - Coverage; mutants, control mutants
     - 99.8%, 99.8%; 30 of 30, 19 of 20
     - 99.8%, 99.8%; 30 of 30, 19 of 20
     - 99.8%, 99.8%; 30 of 30, 19 of 20
   * - ECO: cells added, resized, moved; nets rerouted
     -
     - 156, 7, 0; 281
     -

Lines of the three runs' reports (sign-off's summary and its slack and
drop items):

.. code-block:: text

   SIGNOFF PASS dcmb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dcmb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dcmb8: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   045 dcmb      setup/func/SS 0.010204 ns (at least 0), fft_data[61] to u_input.capture_data[61]$_DFF_P_/D
   045 dcmb      hold/func/FF  0.006614 ns (at least 0), u_input.buf_data[53]$_DFF_P_/QN to g_lane[1].u_lane.u_buffer_low.u_macro/wdata_in[53]
   045 dcmb      drop/VDD 1.4421 % (at most 3), drop/VSS 1.4741 % (at most 3)
   046 dcmb_eco  setup/func/SS 0.010176 ns (at least 0), fft_data[61] to u_input.capture_data[61]$_DFF_P_/D
   046 dcmb_eco  hold/func/FF  0.00661 ns (at least 0), u_input.buf_data[53]$_DFF_P_/QN to g_lane[1].u_lane.u_buffer_low.u_macro/wdata_in[53]
   047 dcmb8     setup/func/SS 0.028445 ns (at least 0), fft_symbol[1] to u_dcmb.u_input.capture_symbol[1]$_DFF_P_/D
   047 dcmb8     hold/func/FF  0.003646 ns (at least 0), scan_in[4] to u_dcmb.u_slicer.error_imag[12]$_DFFE_PP_/SI
   047 dcmb8     drop/VDD 1.5126 % (at most 3), drop/VSS 1.3774 % (at most 3)

The worst setup of ``dcmb`` is now at an FFT data input (``fft_data[61]``)
and its worst hold at lane 1's low buffer macro (``wdata_in[53]``).
``dcmb8``'s worst hold at FF is a scan input path from ``scan_in[4]``.
Of ``dcmb8``'s control mutants, 102 was proved equivalent by sign-off's
mutants check and 108 survives as before.

Own checks on the same builds: scan shift of the three hand-off
netlists (16 chains each, longest 1,375, 1,391 and 863), four-state runs
of RTL and netlists, Vt mix (SLVT 1.2%, RVT 96.4%, LVT 2.4% for
``dcmb``), clock tree, ECO and ``dcmb8`` equivalence EQUIVALENT,
release-compare self-test, and the benches of the patched copies, all
passing. The functional reading with sign-off's parasitics gives hold
at FF of 2.5 ps at ``g_lane[1].u_lane.stage_b_power[35]`` with 6 ends
under 10 ps, and setup at SS of 10.2 ps (``dcmb``).
