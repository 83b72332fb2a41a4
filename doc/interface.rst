Interface of fdmd
=================

The block has two clocks, two resets, a sample input, a tile stream output, an AXI4-Lite control port with its interrupt, and the scan port. Every output is driven straight from a flip-flop. Every input reaches a flip-flop beside its edge, through at most the handshake logic of its own interface.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 10 48

   * - Port
     - Dir
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     -
     - north
     - Core clock, 125 MHz (8.0 ns)
   * - ``ctl_clk``
     - in
     -
     - north
     - Control clock, 62.5 MHz (16.0 ns), core clock divided by two in the SoC clock controller. Its rising edges coincide with every second rising edge of ``core_clk``.
   * - ``core_rst_n``
     - in
     - async
     - north
     - Core domain reset, active low. Asserts asynchronously, released through a two-stage synchronizer.
   * - ``ctl_rst_n``
     - in
     - async
     - north
     - Control domain reset, active low, handled as ``core_rst_n``. Each reset must be held low for at least two ``ctl_clk`` cycles.
   * - ``smp_valid``
     - in
     - ``core_clk``
     - west
     - A new set of four samples is on ``smp_data``. High in one cycle of every four while the ADC runs.
   * - ``smp_data[47:0]``
     - in
     - ``core_clk``
     - west
     - Stream s in bits 12s+11 to 12s, two's complement.
   * - ``tile_tdata[63:0]``
     - out
     - ``core_clk``
     - east
     - Tile word (header or pixel word).
   * - ``tile_tvalid``
     - out
     - ``core_clk``
     - east
     - AXI4-Stream valid.
   * - ``tile_tready``
     - in
     - ``core_clk``
     - east
     - AXI4-Stream ready from the host-link DMA.
   * - ``tile_tlast``
     - out
     - ``core_clk``
     - east
     - Last word of a tile.
   * - ``tile_tuser[31:0]``
     - out
     - ``core_clk``
     - east
     - Event number of the tile, the same on every word of it.
   * - ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[11:0]``, ``axil_awprot[2:0]``
     - in/out
     - ``ctl_clk``
     - north
     - Write address channel. ``axil_awprot`` is accepted and ignored.
   * - ``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``
     - in/out
     - ``ctl_clk``
     - north
     - Write data channel.
   * - ``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``
     - out/in
     - ``ctl_clk``
     - north
     - Write response channel.
   * - ``axil_arvalid``, ``axil_arready``, ``axil_araddr[11:0]``, ``axil_arprot[2:0]``
     - in/out
     - ``ctl_clk``
     - north
     - Read address channel. ``axil_arprot`` is accepted and ignored.
   * - ``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]``, ``axil_rresp[1:0]``
     - out/in
     - ``ctl_clk``
     - north
     - Read data channel.
   * - ``ctl_irq``
     - out
     - ``ctl_clk``
     - north
     - Interrupt, active high, level.
   * - ``scan_en``
     - in
     - both
     - west
     - Scan shift enable. Low in functional mode.
   * - ``test_mode``
     - in
     -
     - west
     - Held high for the whole of scan test. Bypasses both reset synchronizers and holds the SRAMs idle. Low in functional mode.
   * - ``scan_in[7:0]``
     - in
     - both
     - west
     - Scan chain inputs. Chains 0 to 6 are clocked by ``core_clk``, chain 7 by ``ctl_clk``.
   * - ``scan_out[7:0]``
     - out
     - both
     - west
     - Scan chain outputs. Low in the RTL, driven by the last flop of each chain after scan insertion.

Sample input
------------

``smp_valid`` is high in one cycle of every four while the ADC runs, and there is no backpressure. A sample set is taken only while acquisition runs (see the specification, Acquisition). Samples that arrive while the core domain is in reset, while acquisition is disabled, or during the flush after a run are dropped. The stream counts as stopped after 8 cycles without ``smp_valid``.

Tile stream
-----------

The tile stream is AXI4-Stream with ``tile_tdata``, ``tile_tvalid``, ``tile_tready``, ``tile_tlast`` and ``tile_tuser``. A word is transferred in a cycle in which ``tile_tvalid`` and ``tile_tready`` are both high. Once ``tile_tvalid`` is high it stays high, with the word unchanged, until the word is transferred, except when ``core_rst_n`` asserts, which drops ``tile_tvalid`` at once and abandons the tile. Each tile is a header word and its pixel words (specification, Readout), with ``tile_tlast`` on the last word and the event number on ``tile_tuser`` for every word of the tile. ``tile_tready`` may be held low for any time. While both tiles are closed or in readout, event lines are dropped and counted in ``DROP_COUNT``.

AXI4-Lite port
--------------

The control port is an AXI4-Lite slave on ``ctl_clk`` with a 12-bit byte address and 32-bit data. Address bits 1:0 are ignored.

- Write address and write data are accepted independently and in either order. A write is performed once both are held, and its response follows. A new write address or write data is not accepted until the response of the previous write has been transferred.
- A read is accepted when no read is in progress, and its data follows. A read returns the register as it stands before the ``ctl_clk`` edge at which ``axil_rvalid`` rises. A new read is not accepted until the previous read data has been transferred.
- A read and a write may be in progress together. When they reach the same register in the same cycle, the read returns the value from before the write.
- A write of a register at 0x000 to 0x030 takes effect at the ``ctl_clk`` edge at which ``axil_bvalid`` rises for it. A write of a table high word changes the entry in the core before its response (Table access).
- A write whose ``axil_wstrb`` is not 4'b1111 changes nothing and gets SLVERR.
- A write to a read-only register changes nothing and gets OKAY.
- An address that names no register gets SLVERR, and a read of it returns 0.
- While ``ctl_rst_n`` is asserted, ``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid`` and ``axil_rvalid`` are low. The port accepts its first transfer no earlier than the second ``ctl_clk`` edge after ``ctl_rst_n`` rises.

Responses are OKAY (2'b00) or SLVERR (2'b10).

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x46444D44
     - Block identifier ("FDMD")
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``ACQ_EN``: acquisition enable. Bits 31:1 read 0.
   * - 0x008
     - ``STATUS``
     - RO
     - see fields
     - Bit 0 ``RUNNING`` (a run or its flush is in progress), bit 1 ``CORE_RESET`` (the core domain is in reset), bit 2 ``TILE_A_BUSY``, bit 3 ``TILE_B_BUSY`` (the tile is closed or in readout). Bits 0, 2 and 3 read 0 while the core domain is in reset.
   * - 0x00C
     - ``LINE_CFG``
     - RW
     - 0x00003002
     - Bits 5:0 ``FIRST_CARRIER`` F (reset 2), bits 13:8 ``PIXEL_COUNT`` N (reset 48), bits 17:16 ``BINNING`` (0 to 3 for 1, 2, 4, 8 lines, reset 0), bits 21:20 ``STREAM_SEL`` (reset 0). A write with F < 2, N = 0, N > 48 or F + N > 64 changes nothing and gets SLVERR. Bits outside the fields read 0 and are ignored on write.
   * - 0x010
     - ``OPEN_THR_LO``
     - RW
     - 0xFFFFFFFF
     - Bits 31:0 of the open threshold. A write goes to a staging register, which resets to 0xFFFFFFFF with ``ctl_rst_n``. A read returns the committed value.
   * - 0x014
     - ``OPEN_THR_HI``
     - RW
     - 0xF
     - Bits 35:32 of the open threshold in bits 3:0. Bits outside the field read 0 and are ignored on write. A write commits these bits and the staged low word together.
   * - 0x018
     - ``CLOSE_THR_LO``
     - RW
     - 0
     - Bits 31:0 of the close threshold, staged as ``OPEN_THR_LO``. The staging register resets to 0 with ``ctl_rst_n``.
   * - 0x01C
     - ``CLOSE_THR_HI``
     - RW
     - 0
     - Bits 35:32 of the close threshold, committed as ``OPEN_THR_HI``. Bits outside the field read 0 and are ignored on write.
   * - 0x020
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - Bit 0 ``EVENT``: an event opened. Bit 1 ``TILE``: a tile closed. Bit 2 ``DROP``: an event line was dropped. Bit 3 ``RUN_END``: a run and its flush ended (``STATUS.RUNNING`` fell, see the specification, Acquisition). Bits 31:4 read 0. Writing 1 clears a bit. A bit that is set and cleared in the same cycle stays set.
   * - 0x024
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Bits 3:0 enable the bits of ``IRQ_STATUS``. Bits 31:4 read 0. ``ctl_irq`` is high while any enabled bit is set. It is a flop and changes at the same ``ctl_clk`` edge as the bit or the enable that changes it.
   * - 0x028
     - ``EVENT_COUNT``
     - RO
     - 0
     - Events opened, wrapping at 2^32.
   * - 0x02C
     - ``TILE_COUNT``
     - RO
     - 0
     - Tiles closed.
   * - 0x030
     - ``DROP_COUNT``
     - RO
     - 0
     - Event lines dropped.
   * - 0x800 + 8e
     - ``TBL[e]`` low
     - RW
     - undefined
     - Bits 31:0 of table entry e (e = 0 to 255). A write goes to the table staging register, which resets to 0 with ``ctl_rst_n``. A read returns bits 31:0 of the entry.
   * - 0x804 + 8e
     - ``TBL[e]`` high
     - RW
     - undefined
     - Bits 63:32 of table entry e. A write stores {this word, staged low word} into entry e as one 64-bit write. A read returns bits 63:32 of the entry.

``RUN_END``, bit 3 of ``IRQ_STATUS`` and ``IRQ_ENABLE``, came with release 1.4 and is part of ``rtl/`` from release 2.0. In release 1.3 both bits read 0 and a write to them has no effect.

The counters and ``IRQ_STATUS`` count core events that happen while both domains are out of reset. A core reset records nothing. The counters are cleared only by ``ctl_rst_n``.

A run end crosses from the core as a toggle, like the other core events, and sets ``RUN_END`` at the ``ctl_clk`` edge given in the specification, Acquisition. Every run end is recorded, however short the low time of ``RUNNING`` before the next start, and once a ``STATUS`` read has returned ``RUNNING`` at 0 after a run, ``RUN_END`` reads 1 until firmware clears it. Both hold only while both domains are out of reset and ``core_rst_n_sync`` stays high through the core edge after ``RUNNING`` falls. A core reset that asserts before that edge drops the run end, and the outcome of a run end within one core cycle of a core reset assertion is free. A fall of ``RUNNING`` that a core reset causes sets nothing. What each reset alone does to a run end is in the specification, Clocks and resets.

Table access
------------

The table (TBL) is in the core domain. A write of a high word or a read of either word is a table access. It is passed to the core, waits for a cycle in which the carrier stage does not read the table (at most 256 core cycles, see the specification, Carrier stage), and its response follows. At most one table access is in flight. When a write and a read are both waiting for the table, the write goes first.

An entry is written as a whole, so a carrier never sees half an entry. A line that is in the carrier stage when an entry changes uses the old entry for the pixels already read and the new one afterwards. To change the table without such a line, firmware changes it while no event is open or while acquisition is off.

While the core domain is in reset, a table access completes at once with SLVERR, and an access that is waiting when the core reset asserts completes at once with SLVERR. A read that completes this way returns 0. A write of a low word is a control-domain write and is not affected.

Requests that can meet
----------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Table access by firmware and a table read by the carrier stage in the same cycle
     - The carrier stage goes first. The firmware access waits for a free cycle (at most 256 core cycles).
   * - AXI4-Lite write and read of one register in the same cycle
     - The read returns the value from before the write.
   * - AXI4-Lite table write and table read both waiting
     - The write goes first.
   * - ``IRQ_STATUS`` bit set by the core and cleared by firmware in the same cycle
     - The bit stays set.
   * - Write of 1 to ``IRQ_STATUS`` bit 3 that takes effect (``axil_bvalid`` rises) at the ``ctl_clk`` edge at which ``RUN_END`` sets
     - The bit stays set.
   * - Write to ``IRQ_ENABLE`` that takes effect at the ``ctl_clk`` edge at which ``RUN_END`` sets
     - The new enable and the new bit act together. ``ctl_irq`` rises at that edge if the write sets bit 3 of ``IRQ_ENABLE``. If it clears bit 3, ``ctl_irq`` follows the other enabled bits.
   * - Register write of ``LINE_CFG`` during acquisition
     - Taken at the start of the first frame with no event open. A tile never mixes configurations. Whether an event is open is taken at the frame's first value, before the decision on the line before. So the line after an event's opening line can take a new configuration, and the tile then closes with the opening line alone and the event continues in the other tile, with CONTINUED set in its header.
   * - Threshold write during acquisition
     - Taken at the start of the next line once its high word is written.
   * - Tile closed while the readout sends the other tile
     - It waits and is sent next, oldest first.
   * - A line starts while both tiles are closed or in readout
     - The line is not stored. If it is an event line it is counted in ``DROP_COUNT``.
   * - ``CTRL.ACQ_EN`` cleared during a line
     - The run ends at the first frame end at which the core sees ``CTRL.ACQ_EN`` at 0, by the edge rule in the specification, Acquisition, and every line up to it is processed. The flush follows, and ``RUN_END`` is set when it ends, once for the run. If a write sets ``CTRL.ACQ_EN`` again in time for sample 63 of that frame by the same rule, the run goes on and no run end is recorded.
   * - ``CTRL.ACQ_EN`` set again after the run has ended and before its flush ends
     - The flush is not shortened. ``RUNNING`` falls at its end and ``RUN_END`` is set. A new run starts at the first sample after the flush whose ``cycle_count`` is 0 to 3. A sample registered at the edge at which ``RUNNING`` falls can start the next run, and ``RUNNING`` is then low for one cycle. ``RUN_END`` is set even then.
   * - ``smp_valid`` stops during a line
     - The partial line is discarded, the open event ends with the tile marked aborted.
   * - ``smp_valid`` stops while ``CTRL.ACQ_EN`` stays 1
     - The run ends by stop and flushes, and ``RUN_END`` is set when the flush ends. When samples resume, a new run starts at the first sample after the flush whose ``cycle_count`` is 0 to 3, and its end sets ``RUN_END`` again. Two run ends before firmware clears the bit read as one.
   * - ``core_rst_n`` alone
     - See the specification, Clocks and resets.
   * - ``ctl_rst_n`` alone
     - See the specification, Clocks and resets.
   * - ``ctl_rst_n`` alone during a run
     - ``IRQ_STATUS`` and ``IRQ_ENABLE`` are cleared and ``ctl_irq`` falls. ``CTRL.ACQ_EN`` is cleared, so the run ends at the first frame end at which the core sees ``CTRL.ACQ_EN`` at 0 (specification, Acquisition), unless firmware has set it again in time, and flushes. ``IRQ_STATUS`` leaves reset when ``ctl_rst_n_sync`` rises, at the second ``ctl_clk`` edge after ``ctl_rst_n`` rises. If the edge at which the run end sets ``RUN_END`` comes after that edge, the bit is set, and ``ctl_irq`` stays low unless firmware has set ``IRQ_ENABLE`` bit 3 again. If it comes while ``ctl_rst_n_sync`` is low, nothing is recorded, then or after the release. The exact edges are in the specification, Clocks and resets.
   * - ``core_rst_n`` during a run or its flush
     - ``RUNNING`` falls at once and reads 0 while the core domain is in reset. A ``STATUS`` read just after the assertion can return ``RUNNING`` at 0 with ``CORE_RESET`` at 0 (specification, Clocks and resets). ``RUN_END`` is not set, and a run end that has not yet set ``RUN_END`` when the core reset reaches the control domain (``core_clr_n`` falls) is dropped too. The control registers, ``IRQ_STATUS`` and the counters keep their values.
