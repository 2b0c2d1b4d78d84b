GUZHENG-DCMB interface
======================

The block has an FFT input port on the west edge, a demapper output port on the east edge, and an AXI4-Lite register port, the test port, the clocks and the resets on the south edge. Each data port is a valid/ready pair: a transfer happens on a rising edge of its clock at which both valid and ready are high. A source holds valid and its data steady until the transfer, and ready may rise or fall in any cycle.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     -
     - Core clock, 1365.33 MHz
   * - ``rst_n``
     - in
     - async
     - Core reset, active low, at least 8 ``clk`` cycles. The core's reset takes effect at the fifth ``clk`` edge after ``rst_n`` falls. From that edge on no beat and no AXI request is taken, and after it ``dm_valid`` is low. A beat taken before that edge is lost.
   * - ``axi_clk``
     - in
     -
     - Register clock, ``clk`` divided by two, rising edges aligned
   * - ``axi_rst_n``
     - in
     - async
     - Register port reset, active low, at least 8 ``axi_clk`` cycles
   * - ``fft_valid``
     - in
     - ``clk``
     - A beat is offered
   * - ``fft_ready``
     - out
     - ``clk``
     - The block takes a beat; low during core reset
   * - ``fft_data[127:0]``
     - in
     - ``clk``
     - Four Q1.15 complex samples, segment s in bits 32s+31 : 32s, real part high
   * - ``fft_chan[3:0]``
     - in
     - ``clk``
     - Channel
   * - ``fft_carrier[12:0]``
     - in
     - ``clk``
     - Carrier index, 0 to 5,616
   * - ``fft_symbol[7:0]``
     - in
     - ``clk``
     - Symbol number within the frame
   * - ``dm_valid``
     - out
     - ``clk``
     - A combined carrier is offered; low during core reset
   * - ``dm_ready``
     - in
     - ``clk``
     - The demapper takes it
   * - ``dm_data[31:0]``
     - out
     - ``clk``
     - Combined carrier y, Q1.15, real in 31:16, imaginary in 15:0
   * - ``dm_exp[7:0]``
     - out
     - ``clk``
     - Branch-power exponent E, two's complement, -128 for zero power
   * - ``dm_chan[3:0]``, ``dm_carrier[12:0]``, ``dm_symbol[7:0]``
     - out
     - ``clk``
     - The carrier's tags as received
   * - ``dm_class[1:0]``
     - out
     - ``clk``
     - 0 data, 1 pilot, 2 TMCC, 3 AC
   * - ``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``, ``s_axi_awvalid``, ``s_axi_awready``
     - in/out
     - ``axi_clk``
     - Write address channel (PROT is ignored)
   * - ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``
     - in/out
     - ``axi_clk``
     - Write data channel
   * - ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``
     - out/in
     - ``axi_clk``
     - Write response, OKAY (0) or SLVERR (2)
   * - ``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``, ``s_axi_arvalid``, ``s_axi_arready``
     - in/out
     - ``axi_clk``
     - Read address channel (PROT is ignored)
   * - ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``, ``s_axi_rready``
     - out/in
     - ``axi_clk``
     - Read data channel, OKAY (0) or SLVERR (2)
   * - ``scan_en``
     - in
     -
     - Scan shift enable, also the clock gates' test enable; 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in/out
     -
     - Scan chain ends; ``scan_out`` is tied low in the RTL and driven by the chains after stitching

FFT port
--------

A carrier is eight beats, antennas 0 to 7 in order, all with the same tags. The port expects each channel-symbol whole and in increasing carrier index, which is the order the FFT cluster emits, and then sustains one carrier every 16 cycles. Any other order is processed correctly, more slowly: a carrier that starts a new run waits for its bank to be loaded, which costs up to about 25 cycles when the previous run has to drain and be written back first, so carrier-interleaved traffic leaves at two carriers every 80 cycles. Beats may come in consecutive cycles or with gaps, and carriers of different channels may follow each other at any carrier boundary. The input rules (incomplete and discarded carriers) are stated in the specification.

Demapper port
-------------

Every committed carrier that is not discarded is offered once, in commit order. A carrier of a run whose stream stops before the end of its group may stay in the loop until the next committed carrier arrives (a dropped or discarded carrier does not count) or FLUSH is written. ``dm_ready`` may be held low for any time; the FFT port then stalls once the buffers fill. With ``dm_ready`` held low from an empty block, ``fft_ready`` stays low for good once 38 whole carriers and two beats of the next have been taken (``dcmb8``: 22), and rises in the 12th cycle after the first demapper transfer.

Registers
---------

Addresses are byte addresses of 32-bit registers. Reads of a write-only field return 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x44434D42
   * - 0x004
     - CTRL
     - WO
     - Bit 0 FLUSH: writing 1 ends the open run (specification, runs and groups). Other bits ignored.
   * - 0x008
     - IDLE
     - RO
     - Bit c: channel c is idle (disabled, with no run queued, active or draining). A channel's bit rises about 35 ``clk`` cycles after its last carrier has been delivered (``dcmb8``: 71), while the loop advances, because its run drains and is written back first. A later run whose stream stops before its group's end holds the loop, and this write-back with it, until the next committed carrier or FLUSH.
   * - 0x00C
     - DROPPED
     - RO
     - Incomplete carriers dropped, 16 bits, saturating at 0xFFFF
   * - 0x010
     - DISCARDED
     - RO
     - Carriers discarded for a disabled channel or an index above 5,616, 16 bits, saturating
   * - 0x014
     - DELIVERED
     - RO
     - Carriers transferred at the demapper port, 32 bits, wrapping
   * - 0x018
     - SATURATED
     - RW1C
     - From release 1.1. Bit c (0 to 15) is set when a carrier of channel c enters the output queue with the real or imaginary part of its combined value clamped by the output saturation. Writing 1 to bit c clears it, and writing 0 leaves it. Bits 31:16 read 0.
   * - 0x020
     - INIT_WEIGHT
     - RW
     - Q2.14 complex value that channel initialization writes (real 31:16, imaginary 15:0)
   * - 0x024
     - WADDR
     - RW
     - Branch in 4:0, group in 10:5, channel in 15:12; other bits read 0
   * - 0x028
     - WDATA
     - RW
     - Weight to write, or the weight that the last successful read returned
   * - 0x02C
     - WCMD
     - WO
     - Bits 1:0: 1 read weight WADDR into WDATA, 2 write WDATA to weight WADDR, 3 initialize channel WADDR[15:12]; 0 does nothing
   * - 0x100 + 4c
     - CHAN_CFG[c]
     - RW
     - Channel c (0 to 15): ENABLE in bit 0, STEP s in 7:4, SEG_A in 11:8, SEG_B in 15:12, MOD_A in 17:16, MOD_B in 19:18, MOD_C in 21:20; other bits read 0

Every register resets to 0 on a core reset, except CHAN_CFG, which resets to 0x00000020 (disabled, STEP 2), and IDLE, which shows status and so reads 0x0000FFFF after a core reset. STEP is stored clamped to 2 .. 10 and SEG_A and SEG_B to 0 .. 13. A modulation code selects QPSK (0), 16QAM (1), 64QAM (2), or combining without weight updates from data carriers (3).

Access rules:

* A write takes effect only with ``s_axi_wstrb`` = 0xF. A write with any other strobe completes with SLVERR and changes nothing.
* A read or write of an address not in the table (including any address whose bits 1:0 are not zero), and a write to a read-only register, completes with SLVERR and changes nothing. Such a read returns 0. A read of CTRL or WCMD returns 0 with OKAY.
* WCMD with code 0 completes with OKAY and does nothing, whatever the channel's state. The group check (above 47) applies to all three commands, initialization included.
* A write to WCMD is answered only when its command has finished. A weight read or write takes a few cycles, and an initialization 48 cycles of ``clk`` plus the crossing. The command completes with SLVERR and changes nothing (WDATA included) when the channel is not idle or the group is above 47.
* Channel initialization writes INIT_WEIGHT into every weight of the channel's 48 groups.

SATURATED tells the demodulator's gain control which channels clip. The clamp that sets it is the output saturation y = sat16(rne(S, 14)) of the combining (specification, Combining and the weight update, step 3), whose result is the ``dm_data`` that the demapper receives. A carrier is clamped when rne(S, 14) of its real or its imaginary part lies outside -32768 .. 32767. The clamps of the error, the scaled error and the weight update never set it. Every carrier that reaches the demapper port counts, whatever its class, and a dropped or discarded carrier never does. A carrier enters the output queue at least one ``clk`` cycle before it is offered at the port, so a read whose request starts after a carrier's transfer sees its bit. Like the counters, SATURATED is kept through an AXI reset alone. Release 1.0 answers 0x018 as an address not in the table.

The weights in the macros are not defined at power-up and are kept through a core reset, so a channel must be initialized, or written weight by weight, before it is enabled. The loop is decision-directed, so it converges only from weights that already put the combined carriers in their right decision regions. From a uniform INIT_WEIGHT start it can settle on a rotated constellation and stay there. Start a channel from weights estimated from its pilots, written weight by weight.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AW and W both valid, with AR, at the edge where the port chooses its next command (the first ``axi_clk`` edge at which it is free)
     - The port serves one command at a time. The write is taken first and the read after it, so the read sees the write. A request that becomes valid after the choice waits for the next one.
   * - AW valid without W, or W without AW
     - Nothing is taken until both are valid; both are then taken in the same cycle.
   * - A new request while a response waits for BREADY or RREADY
     - Not taken until the response has been transferred.
   * - Host weight read, write or initialization against an enabled channel, or one with a run queued, active or draining
     - SLVERR, nothing changes.
   * - The same against an idle channel
     - Carried out. The next run of that channel loads the new weights.
   * - A bank load or write-back and a host command on one macro
     - The store carries out one macro operation at a time, and a host write's read and write are never split by a load or write-back. The order between a host command and a load is free, because both cannot concern the same channel.
   * - A load for a channel and group whose earlier run has not been written back
     - The load waits for that write-back.
   * - CHAN_CFG written while the channel is enabled
     - Takes effect from the next carrier to reach the input stage's commit or the slicer, which can fall inside a symbol. A register write takes effect before its response, so a carrier whose eighth beat is transferred after the response counts after the write. One in between may fall on either side. Configure a channel while it is disabled.
   * - FLUSH while no run is open
     - No effect.
   * - A write that clears bit c of SATURATED takes effect in the same ``clk`` cycle as a clamped carrier of channel c enters the output queue (release 1.1)
     - The bit stays set, so no clip is lost.
   * - A request not yet answered when the core's reset takes effect (Ports, ``rst_n``)
     - Answered with SLVERR, read data 0. The command may have been partly carried out (an initialization stops where it is). A request that the core finished before that is answered normally.
   * - AW, W or AR while the core is in reset
     - Not taken: ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` stay low.
   * - ``axi_rst_n`` while a command is in the core
     - The command runs to its end and its response is discarded. No second command is issued. After the release the port takes a new request only once the old one is done.
   * - A request in the first ``axi_clk`` cycle after either reset ends
     - Held until the ready signal rises (within 8 ``axi_clk`` cycles after both resets are released and no command is outstanding), then carried out normally.
   * - A beat in the first ``clk`` cycle after ``rst_n`` rises
     - Held until ``fft_ready`` rises (within 8 cycles), then taken normally.

The eight-channel derivative ``dcmb8``
--------------------------------------

``dcmb8`` has exactly the ports, clocks, resets, modes and register map of ``dcmb`` with release 1.1's SATURATED, so the chip sees the same interface. It serves channels 0 to 7 on one lane. Only these points differ:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - ``dcmb8``
   * - FFT port
     - Sustains one carrier every 32 cycles in the stated order, 42.67 M carriers/s. A carrier that starts a new run waits 31 cycles for its bank when the previous run has to drain and be written back first, and then starts at the next slot boundary, so carrier-interleaved traffic leaves at two carriers every 160 cycles. The buffers hold 16 carriers. With ``dm_ready`` held low from an empty block, ``fft_ready`` stays low for good once 22 whole carriers and two beats of the next have been taken (specification, the eight-channel derivative).
   * - Carriers of channels 8 to 15
     - Accepted at up to one beat a cycle, discarded and counted in DISCARDED, as a disabled channel's carriers are
   * - CHAN_CFG[c], 0x100 + 4c
     - Channels 0 to 7 as for ``dcmb``. For c = 8 to 15 the register reads 0 and a write is answered OKAY and ignored, so these channels can never be enabled.
   * - IDLE (0x008), SATURATED (0x018)
     - Bits 7:0 as for ``dcmb``. Bits 15:8 read 0, so IDLE reads 0x000000FF after a core reset. A channel's IDLE bit rises about 71 ``clk`` cycles after its last carrier has been delivered, while the loop advances (Registers, IDLE).
   * - WCMD (0x02C)
     - A command whose WADDR names a channel from 8 to 15 completes with SLVERR and changes nothing, WDATA included. An initialization writes 96 words, and its WCMD write is answered about 110 ``clk`` cycles after its address is taken. WCMD with code 0 completes with OKAY, as for every channel.
