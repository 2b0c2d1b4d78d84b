GUZHENG-DCMB specification
==========================

GUZHENG-DCMB combines the 32 branch samples of every OFDM carrier into one carrier for the demapper of a 16-channel ISDB-T headend. Eight roof antennas each reach the FFT cluster, which cuts every symbol into four time segments and hands the block the partial FFT of each, so each carrier arrives as 32 complex branch samples. Every carrier group of a channel has its own 32 complex weights, and a decision-directed, power-normalized LMS loop updates them carrier by carrier.

The block is one flat ASAP7 level, ``dcmb``, clocked at 1365.33 MHz (168 times the 512/63 MHz sample clock), with about 75,000 cells and 16 SRAM macros. It serves up to 16 ISDB-T mode 3 channels (5,617 carriers, guard 1/8), which need 16 x 5,617 / 1,134 us = 79.25 M carriers/s. With two lanes the block completes one carrier every 16 cycles, 85.33 M carriers/s.

The ports and registers are specified in the interface document. This document specifies the arithmetic, the carrier flow, the loop, the memories, the clocks and resets, and the physical plan.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Unit (module)
     - Clock
     - Contents
   * - Input stage (``dcmb_input``)
     - ``clk``
     - Capture and ready registers at the west edge, beat counter, tag checks, two pipeline stages to the lane buffers, carrier commit, run detection, credit counter
   * - Lane (``dcmb_lane``, ``LANES`` copies)
     - ``clk``, gated
     - Input buffer and its control, two banks of weights, combining complex MAC, branch-power squarers, gradient multiply with add and saturate, weight link port
   * - Loop sequencer (``dcmb_sequencer``)
     - ``clk``
     - Carrier queue, slot timing, run ends, bank selection, loop advance and the lane gate enables
   * - Combiner and slicer (``dcmb_slicer``)
     - ``clk``
     - Cross-lane sum, rounding and saturation, power exponent, carrier class and layer lookup, pilot PRBS, decision, error scaling, broadcast to the lanes
   * - Weight store (``dcmb_wstore``)
     - ``clk``, gated
     - Run queue, bank loads and write-backs, word registers at the twelve macros, host access and channel initialization
   * - Output formatter (``dcmb_output``)
     - ``clk``
     - Eight-entry output FIFO and the demapper handshake at the east edge
   * - Register block (``dcmb_axi``, ``dcmb_regs``)
     - ``axi_clk`` front end, ``clk`` registers
     - AXI4-Lite handshake, toggle crossing to the core, configuration, status and counters, indirect weight access
   * - Wrappers
     -
     - ``dcmb_tp_ram`` (two-port buffer macro), ``dcmb_sp_ram`` (weight macro), ``dcmb_clock_gate``, ``dcmb_reset_sync``

The sizing parameter ``LANES`` on ``dcmb`` is 1 or 2 (default 2). A lane has 32/``LANES`` branches, a slot is 32/``LANES`` cycles, and the block serves 8 x ``LANES`` channels with two buffer macros and six weight macros per lane. With ``LANES`` = 1, ``dcmb`` keeps the registers of all 16 channels but has weight words for channels 0 to 7 only, so channels 8 to 15 must stay disabled. ``dcmb8`` removes their registers.

Formats and the reference scale
-------------------------------

Samples are 2 x 16-bit Q1.15 (real and imaginary). Weights are 2 x 16-bit Q2.14. A complex value packed in 32 bits has its real part in bits 31:16 and its imaginary part in bits 15:0.

The reference scale puts a signal of unit average power at an amplitude of 0.5. At that scale the constellation levels, the pilots and the slicer thresholds are these Q1.15 integers (each is the exact value rounded to the nearest integer):

.. list-table::
   :header-rows: 1

   * - Layer modulation
     - Levels on each axis
     - Thresholds on each axis
   * - QPSK
     - +-11585 (1/(2 sqrt 2))
     - 0
   * - 16QAM
     - +-5181, +-15543 (1 and 3 times 1/(2 sqrt 10))
     - 0, +-10362
   * - 64QAM
     - +-2528, +-7584, +-12641, +-17697 (1, 3, 5, 7 times 1/(2 sqrt 42))
     - 0, +-5056, +-10112, +-15169
   * - Pilots (SP, CP)
     - real +-21845 (2/3), imaginary 0
     -

Rounding is round half to even wherever a value loses fraction bits. Saturation clamps to the range of the destination format.

Combining and the weight update
-------------------------------

For carrier n with branch samples x(b) and weights w(b), b = 0 to 31, the block computes, bit-exactly:

1. Products. p(b) = w(b) x(b), complex. Each real product is a signed Q3.29 integer (the integer w times the integer x), and the real part wr xr - wi xi and imaginary part wr xi + wi xr are 33-bit Q4.29 integers.
2. Sum. S = sum of p(b) over all 32 branches, 38-bit integers. With two lanes each lane sums its 16 branches and the lane sums are added.
3. Output. y = sat16(rne(S, 14)) on each part, Q1.15. rne(v, k) divides by 2^k and rounds half to even, and sat16 clamps to -32768 .. 32767.
4. Branch power. P = sum over b of xr(b)^2 + xi(b)^2, an unsigned integer of at most 37 bits (Q6.30). Its exponent is E = floor(log2 P) - 30, which lies in -30 .. 6 for P > 0, and E = -128 for P = 0. ``dm_exp`` carries E as an 8-bit two's complement number.
5. Reference. d is the pilot value for a pilot carrier, and otherwise the nearest point of the layer's constellation. On each axis the decided level has the index equal to the number of thresholds that are less than or equal to the value, counting from the most negative level.
6. Error. e = d - y on each part, a 17-bit Q2.15 integer (the magnitude of each part is at most 1.67).
7. Scaled error. With the channel's step s (2 .. 10) the shift is h = s + E, which lies in -28 .. 16. For h >= 0, u = rne(e, h). For h < 0, u = e x 2^(-h). Each part of u is then clamped to -32768 .. 32767 (Q1.15). This is the normalized step 2^-s / 2^E with the branch power rounded down to a power of two.
8. Gradient. g(b) = u conj(x(b)): real ur xr + ui xi, imaginary ui xr - ur xi, 33-bit Q3.30 integers. The weight increment is dw(b) = rne(g(b), 16) in Q2.14.
9. Update. w'(b) = sat16(w(b) + dw(b)) on each part, where w(b) is the weight as it stands when the update is applied.

A carrier updates no weight when it is a TMCC or AC carrier, when it is a data carrier whose layer's modulation code is 3, or when P = 0. Such carriers are still combined and delivered.

Update order
~~~~~~~~~~~~

Carriers are combined in the order they were committed by the input stage. A run is a sequence of consecutive committed carriers of one channel, symbol and group (the group rule is given below). Within a run, the update of the run's k-th carrier is applied before the combining of carrier k+2 and after that of carrier k+1. So carrier k of a run (k >= 1) is combined with the weights as they stood at the start of the run plus the updates of carriers 0 .. k-2, and carriers 0 and 1 both use the weights at the start of the run. Updates are applied one after another in run order, each to the weights left by the one before. A run starts with every update of all earlier runs of its channel and group applied.

Carrier classes, layers and pilots
----------------------------------

Carrier positions follow ARIB STD-B31, Transmission System for Digital Terrestrial Television Broadcasting, in its sections on the frame structure for synchronous modulation and on the pilot signals, for mode 3 with all thirteen segments in synchronous modulation. Carrier k (0 .. 5,616) of symbol n has the first class that applies:

.. list-table::
   :header-rows: 1

   * - Class (``dm_class``)
     - Carriers
   * - Pilot (1)
     - k = 5,616 (the continual pilot at the upper band edge), or k mod 12 = 3 (n mod 4) (scattered pilots)
   * - TMCC (2)
     - the 52 TMCC positions below
   * - AC (3)
     - the 104 AC positions below
   * - Data (0)
     - every other carrier

TMCC positions, in carrier index over the band: 70, 133, 233, 410, 476, 587, 697, 787, 947, 1033, 1165, 1289, 1319, 1474, 1537, 1637, 1814, 1880, 1991, 2101, 2191, 2351, 2437, 2569, 2693, 2723, 2878, 2941, 3041, 3218, 3284, 3395, 3505, 3595, 3755, 3841, 3973, 4097, 4127, 4282, 4345, 4445, 4622, 4688, 4799, 4909, 4999, 5159, 5245, 5377, 5501, 5531.

AC positions: 10, 28, 161, 191, 277, 316, 335, 425, 452, 472, 614, 640, 683, 727, 832, 853, 868, 953, 1012, 1061, 1088, 1144, 1195, 1277, 1394, 1397, 1414, 1432, 1565, 1595, 1681, 1720, 1739, 1829, 1856, 1876, 2018, 2044, 2087, 2131, 2236, 2257, 2272, 2357, 2416, 2465, 2492, 2548, 2599, 2681, 2798, 2801, 2818, 2836, 2969, 2999, 3085, 3124, 3143, 3233, 3260, 3280, 3422, 3448, 3491, 3535, 3640, 3661, 3676, 3761, 3820, 3869, 3896, 3952, 4003, 4085, 4202, 4205, 4222, 4240, 4373, 4403, 4489, 4528, 4547, 4637, 4664, 4684, 4826, 4852, 4895, 4939, 5044, 5065, 5080, 5165, 5224, 5273, 5300, 5356, 5407, 5489, 5606, 5609.

None of these positions is a multiple of 3, so none meets a scattered pilot.

Pilot values come from the generator g(x) = x^11 + x^9 + 1, an 11-bit register r. The bit for carrier k is r[0]. Stepping to the next carrier makes r = {r[2] xor r[0], r[10:1]}. The register holds all ones at carrier 0 of the band. A pilot is +21845 when its bit is 0 and -21845 when it is 1, with imaginary part 0. The register's value at the first carrier of each segment (k = 432 f for the f-th segment from the low edge) follows. These start values were computed from the all-ones start; they have not been compared digit by digit with the standard's table.

.. list-table::
   :header-rows: 1

   * - f
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - Segment number
     - 11
     - 9
     - 7
     - 5
     - 3
     - 1
     - 0
     - 2
     - 4
     - 6
     - 8
     - 10
     - 12
   * - r (hex)
     - 7FF
     - 6E5
     - 4A0
     - 389
     - 119
     - 736
     - 10B
     - 73D
     - 353
     - 5D2
     - 312
     - 7A5
     - 09C

Carrier 5,616 continues the sequence of the twelfth segment (f = 12).

Layers. Carrier k below 5,616 lies in segment f = k / 432 from the low edge, whose segment number is given in the table above. Segment number m belongs to layer A when m < SEG_A, to layer B when m < SEG_A + SEG_B, and to layer C otherwise (SEG_A and SEG_B are fields of the channel's configuration). The layer's modulation code (0 QPSK, 1 16QAM, 2 64QAM, 3 no decision) selects the slicer. Only data carriers use the layer.

Input rules
-----------

A beat is one antenna's four segment samples of one carrier, with the carrier's tags. The eight beats of a carrier carry antennas 0 to 7 in order, and sample s of beat a (bits 32s+31 : 32s of ``fft_data``) is branch b = 4a + s.

The input stage counts the beats of the carrier being received. A carrier is complete, and is committed, at its eighth beat. When a beat's tags (channel, carrier, symbol) differ from those of the incomplete carrier before it, that carrier is dropped from both lanes' buffers and counted in DROPPED, and the new beat starts a carrier as its beat 0. A stream that resumes mid-carrier after a core reset is handled by the same rule: its first beats are taken as the start of a carrier, which is then dropped when the next carrier's tags arrive.

At its eighth beat a carrier is discarded instead of committed, and counted in DISCARDED, when its channel is disabled or its index is above 5,616. A discarded carrier produces no output and takes no part in runs. Every committed carrier is delivered at the demapper port, in commit order.

Only committed carriers exist for the rest of the block. An incomplete carrier requests no load, ends no run and never starts in the loop.

Runs and groups
---------------

Carrier k belongs to group g = min(k / 117, 47), so group 47 holds carriers 5,499 to 5,616. A committed carrier starts a new run when any of these hold:

* it is the first carrier committed since reset,
* its channel, symbol or group differs from that of the carrier committed before it,
* the carrier committed before it was the last of its group by index (117g + 116 for g below 47, and 5,616 for g = 47),
* a flush command was executed after the carrier before it was committed.

A flush command (CTRL.FLUSH) ends the open run after the last carrier committed before the command executes. A carrier whose eighth beat was transferred at the FFT port before the AXI write of FLUSH was accepted counts as committed before the command, because the input stage commits a carrier within 3 ``clk`` cycles of its last beat and a register command takes at least 4. A register write takes effect before its response, so a carrier whose eighth beat is transferred after the response counts after the write. One in between may fall on either side. The flush is needed only when a stream stops in the middle of a group: without it the last two carriers of that run stay in the loop until the next committed carrier arrives (see the loop below). A dropped or discarded carrier does not count.

The loop and its cycle budget
-----------------------------

Each lane reads one weight and one sample per cycle, so a carrier takes a slot of 16 cycles with two lanes (32/``LANES`` in general). Branch j of a lane (j = 0 .. 15) is read in cycle j of its carrier's slot, and its weight is written back L = 30 cycles later. The next-but-one rule requires 17 <= L <= 31 (with one lane, 33 <= L <= 63, and L = 46): the write of carrier n's branch j falls after carrier n+1 reads it and before carrier n+2 does.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step (cycles of the slot, two lanes)
   * - 0 .. 15
     - Branch j: weight from the active bank, sample from the buffer read register
   * - j+1 .. j+3
     - Complex multiply of branch j, products into a carry-save accumulator (branch 15 in at 18)
   * - 19
     - Accumulator resolved, branch power resolved
   * - 20
     - Lane sums registered at the cross-lane adder
   * - 21
     - Cross-lane sum, round half to even
   * - 22
     - Saturate to Q1.15, power exponent, shift h = s + E
   * - 23
     - Slicer decision: pilot value, or the nearest point of the layer's constellation
   * - 24
     - Error, shifted by h
   * - 25
     - Round and clamp, u registered at each lane
   * - j+26 .. j+28
     - Gradient multiply of branch j, u times the conjugate sample (sample read again from the buffer), weight read at j+28
   * - j+29
     - Add to the weight and saturate
   * - j+30
     - Write

The buffer macro has one read port. The combining reads of a carrier fall on four cycles of its slot and the gradient reads on four others, so they never meet.

The loop advances as a whole. At each slot boundary the sequencer looks at the oldest committed carrier that has not started:

1. When the output FIFO cannot take every carrier in flight plus this one, the loop holds.
2. When the carrier belongs to the run in flight, it starts.
3. When it starts a new run, it starts if the other bank has been loaded for that run, and otherwise the loop advances with an empty slot, so the ended run drains and frees its bank.
4. When there is no such carrier, the loop advances with an empty slot if the run in flight has ended (by its last carrier's index or by a flush) or if nothing is in flight, and holds otherwise.

While the loop holds, every register of the loop keeps its value (the lane clock gates are off and the slicer's stages see one registered enable), so the cycle counts above are counts of advancing cycles. Holding, not advancing, is what keeps a late carrier of the same run in the next-but-one order.

A run end costs no slot when the next run's bank is loaded, which is always the case in the stated arrival order because a run lasts 117 slots there.

The loop is decision-directed, so it converges only from weights that already put the combined carriers in their right decision regions. From a uniform INIT_WEIGHT start it can settle on a rotated constellation and stay there. A channel should therefore be started from weights estimated from its pilots and written weight by weight.

Group switching and the weight store
------------------------------------

Each lane has two banks of 16 weights (32 with one lane). Runs use the banks alternately: the i-th run since reset uses bank i mod 2 in every lane. The weight store keeps a queue of runs in commit order and loads the next run's bank when all of these hold:

* the bank's previous run has been written back to the macros,
* no run of the same channel and group is active or draining in the other bank, or its write-back has reached the macros,
* the store is not carrying out a host command.

A bank is written back as soon as its run has drained, that is after the write of the last branch of its last carrier. An ended run's bank never matches a later carrier, because the sequencer starts a carrier only on the bank that was loaded for that carrier's run.

The link from the store to each lane carries 128 bits a cycle, so a lane's 16 weights load in four cycles and are written back in four.

Weight map
~~~~~~~~~~

Weights of channel c and group g sit at cg = 48c + g. With two lanes, the weights of lane l, half h (branches 16l + 8h .. 16l + 8h + 7) lie in macro column 2l + h, row cg / 256, address cg mod 256. Branch 16l + 8h + i occupies bits 32i+31 : 32i of the 256-bit word. A group's four words lie in four different macros and are read or written in one cycle.

With one lane (8 channels, cg below 384), the lane's 32 weights are four words: word k (branches 8k .. 8k+7) sits in column k / 2 at linear address 2cg + (k mod 2), row (that address) / 256, address (that address) mod 256. Six macros hold them exactly, and a load takes two cycles.

Host access
~~~~~~~~~~~

A host read or write of one weight, and the initialization of a channel (every weight of its 48 groups set to INIT_WEIGHT), run only for a channel that is idle: disabled, with no run queued, active or draining. Otherwise the command completes with SLVERR and changes nothing. A host write is a read-modify-write of its 256-bit word, and the store carries out one macro operation at a time, so no load or write-back can fall between its read and its write. The idle status bit of each channel is the condition above.

Clamp flags
~~~~~~~~~~~

Release 1.1 adds SATURATED (0x018), which tells the demodulator's gain control which channels clip. Bit c is set when a carrier of channel c enters the output queue with either part of its output y = sat16(rne(S, 14)) clamped (step 3 above), that is, when rne(S, 14) of the real or the imaginary part lies outside -32768 .. 32767. A value that rounds to exactly 32767 or -32768 is not clamped. The clamps of the error, the scaled error and the weight update never set a bit, and a carrier that is dropped or discarded never reaches the queue. The slicer registers the clamp with the output value at its saturate stage, and the register file sets the bit in the cycle in which the carrier is pushed into the output queue, at least one cycle before the carrier is offered at the port.

The host clears a bit by writing 1 to it with a full strobe. A write with any other strobe completes with SLVERR and changes nothing, as for every register. When a clear and a set of the same bit fall in the same cycle, the set wins, so no clip is lost. A core reset clears SATURATED and an AXI reset alone keeps it. Release 1.1 is built as a functional ECO on release 1.0's signed-off layout (Physical plan, ECO stages).

Clocks, resets and modes
------------------------

``clk`` (732.422 ps) and ``axi_clk`` (1464.844 ps) come from one source, and ``axi_clk`` is ``clk`` divided by two outside the block with rising edges aligned. Paths between them are ordinary synchronous paths with a 732 ps relation. A signal from the core to the AXI domain stays valid for at least two core cycles. A request from the AXI domain lasts two core cycles, so the core takes commands as toggle edges.

Both resets are asynchronous at the pins and active low. Each passes through a two-flop synchronizer on its own clock and then a two-stage register pipeline to synchronous resets in every unit, because ASAP7 scan flops have no asynchronous reset. A reset must be held low for at least 8 cycles of its own clock. While the core reset is asserted, each lane's loop clock gate and the weight store's clock gate are forced on, so every gated register with a reset is cleared. The buffer macros' port clock gates stay shut in reset: they clock only the macros, which hold no reset state, and each port's gate enable is also that port's enable at the macro, so forcing it would write the buffer.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Outcome
   * - ``rst_n`` alone
     - Clears the input stage, the buffers, the loop, the output FIFO, the store's sequencer and queues, the configuration registers and the counters. Weights in the macros are kept. A run that was live in a lane loses its updates not yet written back, and a host command in progress stops where it is. ``fft_ready`` is low from the edge at which the reset takes effect, so no beat is taken in reset, and ``dm_valid`` is low after that edge. ``fft_ready`` rises within 8 ``clk`` cycles after ``rst_n`` rises. The AXI port accepts no address while the core is in reset, and a request already accepted is answered with SLVERR (read data zero).
   * - ``axi_rst_n`` alone
     - Clears only the AXI handshake state. The request toggle and its payload are kept, so the core never sees a false command. A command in progress in the core runs to its end, and its acknowledge is discarded. After the release ``s_axi_awready`` and ``s_axi_arready`` stay low until the core reports that no command is outstanding, and then rise within 8 ``axi_clk`` cycles. The core's configuration and traffic carry on.
   * - Both
     - Everything above, and the request toggle and payload are cleared while both are asserted.

Request and acknowledge cross as toggles. The AXI side flips its request toggle to issue a command, and the core sets its acknowledge toggle equal to the request toggle when the command is done, with the response beside it. A core in reset copies the request toggle into its own copy and into the acknowledge toggle every cycle, with the response SLVERR and read data zero, so no false edge appears at the entry or release of its reset.

Modes are ``func`` and ``shift`` (scan shift, every clock at 5 ns, ``scan_en`` high). Every clock gate has its test enable tied to ``scan_en``.

Physical plan
-------------

Sizes. The plan estimates 66,000 cells before scan and repair. At ASAP7's average of about 0.2 um2 a cell this is near 13,000 um2 of cells. The macros cover 12 x 33.25 x 84 + 4 x 8.36 x 33.6 = 34,640 um2. At 63% starting utilization the core needs (34,640 + 13,000) / 0.63, about 75,600 um2, so a 1.6:1 core near 348 x 217 um. The outline is fixed at RTL freeze from the synthesized area of the frozen design, which has 11,360.3 um2 of cells and 34,639.6 um2 of macros. At 63% and 1.6:1 that gives a core of 341.82 x 213.84 um (6,330 sites by 792 rows) inside a die of 346.14 x 218.16 um, with a margin of 2.16 um. The floorplan keeps this outline and prints the figure derived from the current netlist beside it.

Floorplan. The FFT capture, valid and ready registers sit against the west edge, since the port leaves 256 ps of the cycle. The lanes and the slicer form one group in the west part, so the cross-lane sum and the error broadcast stay short. Each lane's six weight macros form one row of three facing pairs (MY on the left, R0 on the right) with a pin channel of 18 um, which holds the store's word registers. A column's three macros take neighbouring places in the row (the lane's first column the three western places, its second column the three eastern), so two of them share a channel and the multiplexer that reads a column's word spans two channels instead of all three; placing each pair by row left the global route 14 tracks over its capacity where the six channels' words met in the band, and this arrangement leaves 1 (run 020). The plan's 14 um left the south row's middle channel over the router's capacity (runs 005 and 006), and 18 um is the widest the west part allows. Lane 0's row lies along the north edge and lane 1's along the south edge, 0.54 um (two rows) above it: the south row's read pins lie at the foot of its macros, where only M6 crosses a macro, and the strip under the row, with the die margin, carries wires along the row on M2 to M6; it took the global route's last track of overflow away (run 024), where 1.08 um moved the overflow into the band and cost setup. The band between the rows holds the store and the output path. The output formatter sits against the east edge. The AXI block and the registers sit in the south-west near their pins. Every macro stays at R0 or MY, because its pins and supply stripes are on M4, which is horizontal.

Pins. ``fft_*`` on the west edge, ``dm_*`` on the east edge, ``s_axi_*``, ``scan_*``, the clocks and resets on the south edge, west of the lane 1 macro row.

Power. M1 rails, M2 followpins, and straps on M5 to M9. The M8 and M9 straps are the block's supply pins, which the chip's grid meets all along their length. Signals route on M1 to M7. The static drop must stay within 3% of the supply on each rail at the workload's power, with 3.0 mW added to each weight macro and 1.5 mW to each buffer macro on top of their Liberty power. In the kit M7 to M9 have the same sheet resistance (about 0.4 ohm a square), so the upper straps do not spread current any better than M7 unless they are wide and close.

The block draws about 100 mW, or 143 mA at 0.7 V, which is 2 uA/um2 over the core on average and about three times that in the lane region. A strap of pitch p fed every L along its length carries j p per um and drops r j p L^2 / 8 at mid-span, where r is its resistance per um. With the first grid (M7 to M9 every 43.2 um, fed at sixteen points a net) the west part drooped 45 to 61 mV, most of it on M9 between sparse feed points and on M6 and M7 between straps 43 um apart. The grid is therefore:

.. list-table::
   :header-rows: 1

   * - Layer
     - Width um
     - Pitch um
     - Drop in the lane region, mV
   * - M5 (core, macros)
     - 0.12
     - 5.4, 2.7
     - about 2
   * - M6
     - 0.288
     - 10.8
     - about 1
   * - M7
     - 0.544
     - 10.8
     - under 1
   * - M8
     - 2.0
     - 10.8
     - under 1
   * - M9
     - 2.0
     - 10.8
     - about 4 (fed every 50 um)

The drops are taken at 6 uA/um2 and add up to about 8 mV, against 21 mV (3%), with vias and the rails on top. Over a buffer macro, which draws 4.4 mW on 281 um2, the macro grid's M5 straps at 2.7 um drop about 3 mV more. The M5 straps and the M7 straps take about 7% and 16% of those layers' tracks. M8 and M9 are at their widest (2 um). The connections from M6 to M7 and from M8 to M9 keep cut pitches of 0.078 and 0.114 um, within the kit's cut spacing.

Clock tree. The macros' clock pins are on the register tree, each weight macro on the nearest leaf that carries no other macro, with a stronger leaf driver: a weight macro's clock pin loads as much as 40 register clock pins, and two on one leaf stretched it over both macros and left a register clock pin at 62 ps at typical, over the kit's 60 ps (run 024). Registers on FFT and demapper port paths stay within 30 ps of the mean clock arrival.

Test. Full scan with 16 chains stitched by location, no chain mixing ``clk`` and ``axi_clk``. The 20,500 flops on ``clk`` form chains 0 to 14 of about 1,360 flops each, and the 96 flops of the AXI front end form chain 15 on ``axi_clk``, which is as long as that domain allows. Each chain starts at the flop nearest its ``scan_in`` pin and ends at the flop nearest its ``scan_out`` pin, so that neither port's budget is spent on wire (a chain that began in the weight store set the worst setup, run 024), and the ends of chain 15 are timed on ``axi_clk``. Each lane and the weight store have their own clock gate, and the buffer macros' port clocks are gated in their wrapper by each port's enable, since the macro's Liberty charges 1.345 pJ on every clock edge. In functional mode the weight store's clock runs only while the store's reset is asserted or a load, a write-back or a host weight command is pending or under way. A loaded bank whose run is still in the lanes does not keep it running, so the gate is closed through most of a run and stays closed once the traffic has drained.

ECO stages. After fill, two scripted stages change the routed database and nothing else. The hold ECO puts a delay buffer in front of each macro pin that sign-off found short of hold, and of fifteen register pins after the lanes' full adders: the three whose hold the layout tool reads negative under the functional constraints (run 024), and twelve more that it reads under 10 ps of hold where a buffer still leaves 17 ps of setup (run 026). The leakage recovery then moves combinational and tie cells from SLVT and LVT to RVT, or SLVT cells to LVT where RVT is too slow, wherever the setup slack through the cell stays at 30 ps or more on the flow's extraction, both with ``scan_en`` free and with it held at 0 as in the functional mode, and the slew on the cell's nets stays at 300 ps or less (20 ps inside the kit's 320 ps limit), and fills the gaps again. The flavors of a cell share its outline, pins and wiring and differ only in the implant layers, so the recovery changes no wire. The clock network, the registers and the port buffers keep their flavors, so the tree's skew and the registers' hold needs stay as built. The recovered layout is the one signed off and handed over, and sign-off holds it to the finished layout (cells, places, clock tree, pins and outline).

Functional ECO of release 1.1. SATURATED (Clamp flags, above) is built on release 1.0's recovered layout by a scripted stage (flow/eco_saturated.tcl), while release 1.0's RTL and scripts stay as they are. The RTL change is a patch (eco/saturated.patch) that make applies to a copy of the project together with the model, bench and design file changes, and the patched RTL is synthesized with release 1.0's settings only to give the netlist that the ECO is proved against. No tool computes the gate change, so the script writes it by hand: 122 gates and 18 scan flops, wired to the inverted outputs of the existing registers that the new logic reads, with a gate spliced in front of the D pins of ``decode_error`` and of bits 15:0 of the read data. The new flops take the register names that synthesis gives the patched RTL, their clock from the nearest leaf of the same clock, and their place in the scan chain behind the nearest flop of a ``clk`` chain. With fill taken out and every existing cell locked, the new cells are legalized next to the cells that they connect to and their nets are routed incrementally. A second round with every existing cell and net dont_touch repairs the new paths (17 buffers and resized new cells), and where a spliced gate still leaves a path under the 10 ps margin on the flow's extraction, the slowest cell of that path moves to a faster flavor of the same outline (5 cells). New cells then move to slower flavors where 30 ps of setup remain, as in the leakage recovery, and fill goes back. Make proves the result against the patched RTL (``make equivalence-eco``) and shifts every chain through it (``make eco-scan``), and sign-off judges it with its own configuration, which holds it to release 1.0's layout in ports, pins, pin order, outline, placement and clock tree, the new flops and the fill aside.

Stage checks. Every layout stage ends with a check of its reports (flow/check_stage.py) that stops the flow on a constraint that matches nothing, an unconstrained endpoint not listed with its reason in the flow's timing gaps, an illegal macro, an unconnected supply or an unrouted net. On a routed stage it also stops on negative slack at either corner, on a slew, capacitance or fanout violation, on global-route overflow (read from the router's log, since the router writes no congestion report without overflow) and on a router violation, unless signoff/pending lists the item with its figure. Before routing, slack and electrical figures rest on estimated wires and are printed, not judged.

Budgets
-------

At the slow corner (SS, 0.63 V, 100 C) a 732 ps cycle leaves about 530 ps of logic after 22 ps of uncertainty, about 100 ps of clock-to-output, 40 ps of setup and the 5% derates. An RVT gate level costs about 38 ps there, LVT 30 ps and SLVT 25 ps, so a one-cycle stage holds about 14 RVT levels. The FFT inputs have 732 - 476 = 256 ps from the pin to a capture register, so only a buffer may sit between them, and ``fft_ready`` leaves a register at the west edge. The demapper port leaves 402 ps and the AXI port 879 ps of ``axi_clk``. Synthesis uses RVT, LVT and SLVT. The product mix (SLVT at most 32% and RVT at least 35% of standard cells, taps, fill and decap excluded) is reached by a Vt-swap ECO on the signed-off database, so long stages are split in the RTL rather than left to SLVT.

The eight-channel derivative ``dcmb8``
--------------------------------------

``dcmb8`` is the combiner for a headend that serves up to eight channels. Its top module ``dcmb8`` has the ports of ``dcmb`` and instantiates it with ``LANES`` = 1, and it carries release 1.1's function (Clamp flags). Everything in this document holds for it except what this section states. It is built from release 1.1's patched copy of the project with a patch of its own (eco/dcmb8.patch), which make applies to a further copy, so release 1.0's RTL and release 1.1's patch stay as released.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``dcmb``
     - ``dcmb8``
   * - Lanes, branches a lane
     - 2, 16
     - 1, 32
   * - Slot, loop latency L (window)
     - 16 cycles, 30 (17 to 31)
     - 32 cycles, 46 (33 to 63)
   * - Channels served
     - 0 to 15
     - 0 to 7
   * - Input buffer
     - 32 carriers
     - 16 carriers
   * - Throughput in the stated order
     - 85.33 M carriers/s
     - 42.67 M carriers/s
   * - Need of the served channels
     - 79.25 M carriers/s
     - 8 x 5,617 / 1,134 us = 39.63 M carriers/s
   * - Buffer and weight macros
     - 4 ``fakeregfile_128x64``, 12 ``fakeram7_256x256``
     - 2 ``fakeregfile_128x64``, 6 ``fakeram7_256x256``
   * - Channel initialization
     - 48 ``clk`` cycles
     - 96 ``clk`` cycles
   * - Bank wait of a new run behind a write-back
     - about 25 cycles
     - 31 cycles
   * - Planned cells
     - 75,000
     - 48,000

Unserved channels
~~~~~~~~~~~~~~~~~

Channels 8 to 15 are not served, and no register, flop or macro word exists for them. Their CHAN_CFG reads 0 and ignores writes, so they can never be enabled. A carrier tagged with one of them is accepted at up to one beat a cycle, discarded and counted in DISCARDED, as a disabled channel's carriers are. A host weight command (read, write or initialization) whose WADDR names one of them completes with SLVERR and changes nothing, WDATA included. Bits 15:8 of SATURATED and of IDLE read 0, so IDLE reads 0x000000FF after a core reset.

Input buffer and ``fft_ready``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With one lane every beat of a carrier goes to the same pair of buffer macros, so a carrier takes eight of the 128 words of each and the buffer holds 16 carriers (16 x ``LANES`` in general, the slot count that the RTL follows). The input stage keeps ``fft_ready`` high while at most 14 carriers are complete in the buffer, counting a carrier from the third cycle after its eighth beat until the loop releases its slot. So ``fft_ready`` falls in the third cycle after the eighth beat of the 15th resident carrier, the beats already under way go into the 16th slot, and no beat is ever written into the slot of a resident carrier. With ``dm_ready`` held low from an empty block, the output path takes nine carriers (the eight FIFO entries and the port register). Seven of them have left the buffer and two stay in the held loop, so ``fft_ready`` stays low for good once 22 whole carriers and two beats of the 23rd have been taken, with 15 carriers and the partial one in the buffer. The loop releases a carrier's slot in cycle 69 of the carrier, counted in advancing cycles as in the loop table, which is the cycle after the last buffer read of its samples, and the input stage stops counting the carrier two cycles later, so ``fft_ready`` rises in cycle 71 where the buffer was full. A loop held for room in the output FIFO advances again in the third cycle after the demapper transfer that frees an entry, and with the two carriers of the held loop above, that cycle is cycle 62 of the older one. So when ``dm_ready`` is raised after the port has stopped as above, ``fft_ready`` rises in the 12th cycle after the first transfer at the demapper port.

Host and group timing
~~~~~~~~~~~~~~~~~~~~~

A group's four weight words share two macros in the one-lane map (Weight map, above), so every load, write-back and initialization step takes two macro cycles where ``dcmb`` takes one. A channel initialization writes the channel's 96 words, two for each of the 48 groups, one a cycle, so the store's job takes 98 cycles for every channel, also where a channel's addresses straddle two macro rows. The write to WCMD is answered about 110 ``clk`` cycles after its address is taken at the port, the crossing included. While the loop advances, a channel's IDLE bit rises about 71 cycles after its last carrier has been delivered, because its run drains and is written back first, so a read of IDLE must wait that long after the last output. A later run whose stream stops before its group's end holds the loop, and this write-back with it, until the next committed carrier or FLUSH. When a new run's bank still holds a run that has to drain and be written back, the bank is loaded 31 cycles after that run has drained, if the store has no other job under way (2 cycles to choose the write-back, 13 for it, 3 to choose the load, 12 for the load and one for the loaded flag). A host command or another load under way adds its remaining cycles. The drain is decided at a slot boundary and the load lands one cycle after the next one, so the waiting carrier starts at the second slot boundary after the drain. In carrier-interleaved order every carrier is a run of one, and runs start 32 and 128 cycles apart in turn, so two carriers leave every 160 cycles (17.07 M carriers/s).

Physical plan of ``dcmb8``
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sizes. The weight macros are 84 um tall, so ``dcmb``'s two rows (168 um) do not fit the height of a 1.6:1 core near 63%, which for 17,320 um2 of macros (6 x 33.25 x 84 + 2 x 8.36 x 33.6) and about 7,300 um2 of cells is about 250 x 156 um. The six weight macros therefore form one row of three facing pairs with ``dcmb``'s 18 um pin channels and 2.16 um between pairs, 3 x (2 x 33.25 + 18) + 2 x 2.16 = 257.82 um. The core is the smallest 1.6:1 rectangle, long side east-west, whose width holds that row and whose starting utilization is at most 63%. Its width is the row's rounded up to the 0.054 um site, 257.85 um (4,775 sites), and its height that width over 1.6 rounded up to the 0.27 um row, 161.19 um (597 rows), so the core is 41,562.8 um2. With the margin of 2.16 um the die is 262.17 x 165.51 um, 43,391.8 um2. The synthesized netlist of the ``dcmb8`` RTL has 45,892 cells with 7,260.5 um2 of cell area, so the starting utilization is 59.1%, and 59.4% with the taps placed. A 1.6:1 core at 63% would be 249.9 um wide and could not hold the row. The outline is fixed here, before the first placement, and the floorplan prints the figure derived from the current netlist beside it.

Floorplan. The row lies along the north edge, column 0's macros in the three western places and column 1's in the three eastern (MY west and R0 east in each pair), and the band of about 76 um south of it holds the logic. The lane and its two buffer macros sit in the west of the band beside the FFT pins, the slicer beside the lane, the weight store's control and load path under the row, and the output formatter against the east edge. ``fft_*`` are on the west edge and ``dm_*`` on the east edge, both below the row, and ``s_axi_*``, ``scan_*``, the clocks and resets on the south edge. The floorplan script finds the weight macros by query and chooses one row or two from the number of store rows that it finds.

Power, clock and test are as for ``dcmb`` on the new outline: the same grid, with 6 x 3.0 + 2 x 1.5 = 21 mW of macro estimates on top of the Liberty power, a clock gate on the lane and one on the weight store, and full scan on the same 16 scan ports with chains stitched by location, the AXI domain's flops on chain 15. The targets are ``dcmb``'s (clock, uncertainty, ports, modes, layers, IR drop, and the Vt mix after the recovery), with the throughput bar of 39.7 carriers/us on the testbench's workload and the die area above.

Unit interfaces
---------------

These signals join the units inside ``dcmb``. All are on ``clk`` except where said. ``N`` is 16 channels.

Configuration and status (``dcmb_regs`` to the core units)

* ``chan_cfg[N*32-1:0]``: each channel's CHAN_CFG word as the interface document gives it.
* ``flush``: one-cycle pulse when FLUSH is executed.
* ``init_weight[31:0]``: INIT_WEIGHT.
* Pulses into the counters: ``count_dropped``, ``count_discarded`` (input stage), ``count_delivered`` (output formatter).
* ``chan_busy[N-1:0]``: a run of the channel is queued, active or draining (weight store).

Input stage to lanes and sequencer

* Buffer writes: ``buf_we``, ``buf_lane``, ``buf_addr``, ``buf_data[127:0]``, one beat a cycle.
* Commit: ``commit_valid``, ``commit_slot[4:0]``, ``commit_chan``, ``commit_carrier``, ``commit_symbol``, ``commit_group[5:0]``, ``commit_run_start``, ``commit_run_last`` (last of its group by index), and ``flush_mark`` (the run open at the tail has ended by a flush).
* ``slot_free``: a carrier slot of the buffer was released by the loop.

Store and lanes, per lane

* Load: ``load_valid``, ``load_bank``, ``load_index[2:0]``, ``load_data[127:0]`` (lane l's slice of ``load_data[LANES*128-1:0]``).
* Write-back: ``wb_req``, ``wb_bank``, ``wb_index[2:0]``; the lane answers with its slice of ``wb_data[LANES*128-1:0]`` two cycles later.

A lane's bank is 512 bits (four link beats) with two lanes and 1,024 bits (eight) with one. Beat i carries weights 4i .. 4i+3 of the lane, weight 4i+q in bits 32q+31 : 32q.

Sequencer and store

* ``run_push``, ``run_chan``, ``run_group`` from the input stage at each run start, in commit order.
* ``bank_loaded[1:0]``: the bank holds the weights of the next run to start in it.
* ``bank_drained[1:0]``: one-cycle pulse when the bank's run has drained. ``bank_loaded`` of that bank falls one cycle after the pulse, so the sequencer ignores it for two cycles after pulsing.

Host commands (``dcmb_regs`` to ``dcmb_wstore``)

* ``host_valid`` pulse, ``host_op[1:0]`` (1 read, 2 write, 3 initialize), ``host_chan``, ``host_group[5:0]``, ``host_branch[4:0]``, ``host_wdata[31:0]``; answered by ``host_done`` pulse, ``host_error``, ``host_rdata[31:0]``.
