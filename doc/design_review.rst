Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and saw only the requirements and the plan. Each finding below comes with the concrete case that fails, and the plan was changed as stated. A second reading of the plan and the requirements gave the cases S1 to S4, which were settled in the specification before the units were written. No requirement was eased.

The last column names the bench run (``+test=NAME``), assertion or layout run that covers each row. The status of each run is in the README; there is no tb/pending, since every bench run passes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The first carrier after reset holds the loop and closes the lane gate, but the weight load, the loaded flag and the buffer's beat count sit behind that gate, so the loop never restarts. The same happens at a group switch whose load lands after the drain.
     - Serious
     - Only the loop datapath is behind a lane gate. The buffer write side, credits, link receiver, bank load path and bank tags run on the free clock, and every gate enable is computed there.
     - ``reset_core`` (first carrier after each reset, source bursting), ``group_switch`` (load after drain, load behind a write-back)
   * - R2
     - Toggle handshake across a reset of one side: (a) core reset after an accepted AR leaves RVALID low for ever, (b) an AXI reset clears the request toggle and the core reruns the last command, (c) an old acknowledge answers the first read after an AXI reset, (d) core reset release reruns the last command.
     - Serious
     - A core in reset copies the request toggle every cycle and answers SLVERR with data zero. After an AXI reset the port takes no address until the core reports nothing outstanding, and earlier acknowledges are discarded. (b) is settled by S3.
     - ``reset_core`` (a, d), ``reset_axi`` (b, c), each with an access in the first cycle after the release
   * - R3
     - A core reset after beat 3 of a carrier: the stream resumes with beats 4 to 7, the beat counter restarts at 0, and every later carrier mixes halves of two carriers.
     - Serious
     - A carrier is committed at its eighth beat. Earlier tag change drops the partial carrier, counts it, and starts a new one.
     - ``reset_core`` (DROPPED reads 1, later carriers match the model)
   * - R4
     - Host initialization of a channel whose groups are live in both banks is undone by the write-backs, and a host read of a live group returns a stale copy.
     - Serious
     - Host access and initialization run only on an idle channel and otherwise answer SLVERR and change nothing. A host write is an atomic read-modify-write of its word.
     - ``host_access``
   * - R5
     - A load is lost when its first beat arrives with both banks busy, and a hold on "weights not loaded" freezes the run whose drain would free a bank.
     - Serious
     - Loads come from a queue of runs in commit order. The loop holds only within one run and otherwise advances with empty slots, so an ended run always drains.
     - ``group_switch`` (three groups in 32 carriers with a stall)
   * - R6
     - Pilots at 4/3 and 64QAM outer points do not fit Q1.15, so the error never settles and outputs clip.
     - Serious
     - Reference scale of 0.5 for unit average power, pilots at 2/3, constants in Q1.15, a 17-bit error.
     - ``workload`` (all constellations and pilots), the model's self-check (no saturated output on noise-free data)
   * - R7
     - Carrier-interleaved input makes every carrier a run of one, about 28 M carriers/s.
     - Serious
     - The port requires each channel-symbol whole and in increasing carrier order, other orders are correct at a lower rate, and a run end costs no slot when the next bank is loaded.
     - ``workload`` (FIGURE carriers_per_us at least 79.3), ``interleaved``
   * - R8
     - Rotated weight macros turn their M4 pins and supply stripes across the routing direction.
     - Serious
     - Every macro at R0 or MY, in facing pairs with a pin channel, lane 0 north and lane 1 south.
     - Floorplan check in CI (orientation), placement picture
   * - R9
     - The error stage (subtract, two-way shift, round, clamp) is about 20 gate levels and the 37-bit sum with rounding about 17, against about 14 in a cycle.
     - Serious
     - Both are split in the loop table. The shift amount is computed a cycle early and the weight for the add is read at cycle 28. L = 30.
     - Placed timing at the slow corner, the lane's assertion on L
   * - R10
     - The group rule ends group 47 at carrier 5,615, and k / 117 gives group 48 for carrier 5,616.
     - Minor
     - g = min(k / 117, 47), and the last carrier of group 47 is 5,616.
     - ``edges`` (carriers 5,615 and 5,616 of channel 15)
   * - R11
     - One lane cannot run the two-lane loop, buffer or weight map.
     - Minor
     - The one-lane slot, L window, banks and six-macro map are specified.
     - Synthesis with LANES = 1 for the cell count; ``make unit``: the loop bench (the whole block against the model, L = 46 measured) and the weight store bench with LANES = 1
   * - R12
     - The exponent is undefined at zero power, and the scale spans 2^-16 to 2^28.
     - Minor
     - E = -128 at zero power, and such a carrier leaves its weights unchanged. The shift range and the clamp of u are specified.
     - ``edges`` (all-zero carrier, one LSB in one branch)
   * - R13
     - The buffer macros draw several times their power estimate, since their Liberty charges every clock edge.
     - Minor
     - The wrapper gates each port clock with its own enable, and the grid is sized for Liberty power plus the estimates.
     - Power and IR sign-off run
   * - S1
     - The loop is held with weight updates part-way through the gradient stages and ``rst_n`` falls. The lane gate is closed, so the synchronous resets never act, and the stale updates are written into the next run's bank. The store's gate stays shut after power-up and its sequencer keeps a random state.
     - Serious
     - Each lane's loop gate enable and the store's gate enable are forced on while the core reset is asserted, and a reset must last at least 8 cycles of its clock. The buffer port gates clock only the macros, which hold no reset state, and stay shut.
     - The bench's clock gate check in reset (every case in ``make bench``), which fails on a copy of the RTL with the lane enables or the store enable left shut in reset (``make bench-selftest``); ``reset_core`` (core reset while a run is held, then exact results with fresh weights). Neither copy changes an output of the eight cases (tb/README.rst, What the outputs do not show)
   * - S2
     - Channel 3, symbol 7 stops after carrier 60 and symbol 8 starts at carrier 0 of the same group. The second run loads the weights from before symbol 7, and both banks carry the same tag.
     - Serious
     - A load waits while a run of the same channel and group is active or draining, until its write-back has reached the macros. Banks alternate by run, so an ended run's bank never matches a later carrier.
     - ``group_switch``, which fails on a copy of the RTL whose load does not wait (``make bench-selftest``)
   * - S3
     - An AXI-only reset during a command returns the request toggle to the acknowledge's value, which the core sees as a new command with a cleared payload.
     - Serious
     - The request toggle and its payload are kept through an AXI-only reset and cleared only while both domains are in reset. A core in reset still copies the request toggle.
     - ``reset_axi`` (command posted, AXI reset before the response, configuration and weights read back), which fails on a copy of the RTL whose AXI reset returns the request toggle to the acknowledge's value (``make bench-selftest``)
   * - S4
     - Three beats of a channel 0 carrier and three of a channel 1 carrier each claim a bank, their runs never start, and channel 2 hangs. A new run's first carrier can start before its last beat is written.
     - Serious
     - Only a committed (complete) carrier requests a load, ends a run or starts in the loop.
     - ``group_switch`` (incomplete carriers before whole ones), which fails on a copy of the RTL whose carriers request their load at the first beat (``make bench-selftest``)

The derivative ``dcmb8`` (specification, the eight-channel derivative) had a review of its own, by a reviewer who had no part in its plan, which gave the cases D1 to D4. They were settled in the derivative's plan before its patch was written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The plan gave the one-lane buffer 32 carriers. With one lane a carrier is eight beats of one buffer, so its 128 words hold 16, and with credit counted to 32 the 17th resident carrier would overwrite a carrier not yet combined.
     - Serious
     - The derivative's buffer holds 16 carriers (16 x ``LANES``, as the RTL sizes its slots), and ``fft_ready`` falls once 15 are complete, with the 16th slot taking the carrier under way.
     - dcmb8's ``backpressure`` (``dm_ready`` low from an empty block, ``full 22``, then every carrier against the model) and the bench's buffer check in every case (never more than 16 resident, 15 complete at every fall of ``fft_ready``), which fail on a copy whose ``fft_ready`` stays high down to one free slot (dcmb8's ``make bench-selftest``, copy ``credit``)
   * - D2
     - SATURATED exists only in release 1.1's patch, so a ``dcmb8`` top over the main RTL answers 0x018 with SLVERR, and editing the main RTL would change release 1.0 or break release 1.1's patch.
     - Serious
     - ``dcmb8`` is built from release 1.1's patched copy with a patch of its own (eco/dcmb8.patch) in a further copy. The main RTL and release 1.1's patch are not edited, and make compares releases 1.0 and 1.1 with their recorded checksums.
     - dcmb8's ``saturated`` (a clamped channel 3 carrier reads SATURATED = 0x00000008); the release run's byte comparison of releases 1.0 and 1.1 (``make release-compare``, and its self-test with one changed file)
   * - D3
     - The released floorplan script draws two macro rows. With ``dcmb8``'s core it gives a band of -7.35 um, an inverted east pin range and output region, and both buffer macros inside weight slot 0.
     - Minor
     - The script chooses one row or two from the weight rows that its query finds, with per-level settings, the pin ranges and regions below the row, and the buffer macros in the band. ``dcmb``'s DEF stays byte-identical.
     - dcmb8's floorplan check and placement picture in CI (``make dcmb8-check``, ``make dcmb8-picture``); the release run's byte comparison for ``dcmb``
   * - D4
     - The interface's timing figures were ``dcmb``'s. A group's four words share two macros in the one-lane map, so initialization and a new run's bank wait take longer.
     - Minor
     - Both figures are derived again for the one-lane map: 96 words and an answer about 110 cycles after the WCMD address, and a bank loaded 31 cycles after the previous run drains.
     - dcmb8's ``host_access`` (``took 104 116`` after initializations of channels 0, 5 and 7) and ``interleaved`` (``paced 76 84`` over carrier-interleaved runs), and dcmb8's unit bench (``dcmb8_unit_tb``), which fails on copies with one cycle more of initialization or load
