Congaree-TRG interface
======================

``congaree_trg`` takes five hit streams on ``clk``, sends one track word per fitted candidate on ``clk``, and is configured through a four-phase register port on ``reg_clk``. This manual gives what is seen at those ports and in the registers. The function behind them is given in the Congaree-TRG specification.

Ports
-----

Budgets count from the mean clock arrival at the registers. Every input is driven by a ``sky130_fd_sc_hd__buf_4``, clocks included, and every output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - south
     - 12.578 ns period
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south
     -
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     - 50 ns period
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - south
     -
   * - ``hit0_valid`` to ``hit4_valid``
     - in
     - 1 each
     - ``clk``
     - west, SL0 north to SL4 south
     - 5.0 ns in
   * - ``hit0_data`` to ``hit4_data``
     - in
     - 64 each
     - ``clk``
     - west, beside its valid
     - 5.0 ns in
   * - ``track_valid``
     - out
     - 1
     - ``clk``
     - east
     - 6.3 ns out
   * - ``track_word``
     - out
     - 64
     - ``clk``
     - east
     - 6.3 ns out
   * - ``reg_req``, ``reg_write``
     - in
     - 1 each
     - ``reg_clk``
     - south
     - 20 ns in
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - south
     - 20 ns in
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - south
     - 20 ns in
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - south
     - 20 ns out
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - south
     - 20 ns out
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static in ``func``
     - south
     - shift mode only
   * - ``scan_in``
     - in
     - 8
     - shift clocks
     - south
     - shift mode only
   * - ``scan_out``
     - out
     - 8
     - shift clocks
     - south
     - shift mode only

``test_mode`` and ``scan_en`` must be 0 in functional operation. ``scan_out`` is 0 in the RTL and is driven by the chains once they are stitched. Bits 127 to 96 of the bitmap of each stream (bits 63 to 32 of beat 1) are not read.

Hit streams
-----------

Each stream carries one beat per ``clk`` cycle while its valid is high. Valid has no backpressure. The bit map, the framing rule and the frame tick are given in the specification (Frames). In short, the front end sends frames of four beats back to back on all five streams in the same cycles. After ``rst_n`` it must hold every valid low for at least four ``clk`` cycles after the core has left reset, which happens at the second rising ``clk`` edge after ``rst_n`` is released. A gap of one to three cycles discards only the frames whose beats it removes. A gap of four or more cycles realigns the stream at its next valid beat. A frame must start a multiple of four cycles after the previous frame start, unless valid has been low for at least four cycles before it. A frame that starts elsewhere misframes the stream until such a gap, and only the first misframed frame is counted in MISALIGNED.

Track word
----------

``track_valid`` is high for one cycle per track, with ``track_word`` as given in the specification (Track word). Bit 43 is the saturation flag, which is 1 when the z vertex or the polar angle of that word was saturated. ``track_word`` is 0 whenever ``track_valid`` is low. Track words leave in the order of their completing frames, at least 40 cycles apart, each exactly 49 cycles after beat 3 of its completing frame was on the pins.

Register port
-------------

The bus is a four-phase handshake on ``reg_clk``. All inputs are sampled on the rising edge of ``reg_clk``, and all outputs change on it.

1. The master raises ``reg_req`` with ``reg_addr``, ``reg_write`` and, for a write, ``reg_wdata``, and holds them stable until it sees ``reg_ack`` high.
2. The slave raises ``reg_ack`` when the access is done, with ``reg_rdata`` valid for a read.
3. The master drops ``reg_req``.
4. The slave drops ``reg_ack``. The master may raise ``reg_req`` for the next access in the cycle after it sees ``reg_ack`` low.

``reg_rdata`` is loaded at the edge at which ``reg_ack`` rises and holds until the next acknowledge. It is the word read for a read and 0 for a write. ``reg_rst_n`` clears ``reg_ack`` and ``reg_rdata``. An access takes ten to eleven ``reg_clk`` cycles from the edge that first samples ``reg_req`` high to the edge at which ``reg_ack`` falls, so a master that raises each request in the cycle after it sees ``reg_ack`` low completes an access every twelve to thirteen cycles. Most of the access time is spent in the two synchronizers. Addresses are word addresses.

Register map
------------

The reset values are those after ``rst_n``. ``reg_rst_n`` leaves every register below unchanged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - CONTROL
     - read/write
     - 0
     - bit 0 enable, other bits read 0
   * - 0x0001
     - STATUS
     - read, write 1 to clear bit 1
     - 0x1
     - bit 0 idle (read-only), bit 1 access error (sticky), other bits read 0
   * - 0x0002 to 0x0006
     - ALT_SELECT0 to ALT_SELECT4
     - read/write
     - 0
     - bit s selects the alternate table for segment s of SL k (bits 15 to 0), other bits read 0
   * - 0x0008
     - FRAMES
     - read/write
     - 0
     - accepted frames
   * - 0x0009
     - MISALIGNED
     - read/write
     - 0
     - discarded frames
   * - 0x000A
     - TRACKS
     - read/write
     - 0
     - track words sent
   * - 0x000B
     - DROPPED_LOOKUPS
     - read/write
     - 0
     - lookups not made
   * - 0x000C
     - UNSEEDED
     - read/write
     - 0
     - pending seeds lost unfitted, not those cleared by a disable
   * - 0x000D
     - DROPPED_CANDIDATES
     - read/write
     - 0
     - accepted ticks at which a complete candidate met the busy fitter
   * - 0x1000 + 0x100·k + w
     - LR_TABLE k
     - read/write
     - not reset
     - word w (0 to 255) of the table macro of SL k
   * - 0x2000 + w
     - WEIGHT0
     - read/write
     - not reset
     - word w (0 to 511) of weight macro 0
   * - 0x2200 + w
     - WEIGHT1
     - read/write
     - not reset
     - word w (0 to 511) of weight macro 1

Counters are 16 bits wide (bits 31 to 16 read 0), saturate at 65535, and take bits 15 to 0 of any value written. Every other address is unmapped.

Accesses that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - table or weight access while STATUS.idle is 0
     - acknowledged without effect, a read returns 0, and STATUS bit 1 is set
   * - access to an unmapped address
     - acknowledged without effect, a read returns 0, and STATUS bit 1 is set
   * - CONTROL, STATUS, ALT_SELECT or counter access at any time
     - carried out
   * - CONTROL, STATUS, ALT_SELECT or counter write while lookups or fetches use port 0 of the macros
     - no table or weight word changes
   * - ALT_SELECT written while enabled
     - a lookup latched at a later edge than the write uses the new bit, and a lookup latched at the edge of the write uses the old one
   * - counter written in the cycle in which it counts
     - the written value wins, and that count is lost
   * - CONTROL.enable set in mid-traffic
     - the first accepted frame is the one whose tick fires next
   * - CONTROL.enable cleared in mid-traffic
     - no further frame is accepted, and a started candidate completes and sends its word, after which STATUS.idle rises
   * - request pending when ``rst_n`` is asserted
     - not served until the core leaves reset, then served once
   * - access in progress when ``rst_n`` is asserted
     - completes and is acknowledged, but a write to a core register may be lost to the reset, and a read returns either the value before the reset or the value in reset
   * - ``reg_rst_n`` asserted during an access
     - the access is carried out whole or not at all, and no acknowledge is left standing
   * - request in the first cycle after either reset
     - delayed until the core acknowledge is seen low, then served once
   * - frame whose beats are not aligned across streams
     - discarded on all five streams and counted in MISALIGNED
   * - more than four new segments in one super layer
     - the fifth and later keep code 0 and are counted in DROPPED_LOOKUPS
   * - several pending seeds
     - one is considered per accepted tick, first priority before second and the lower index first, and a complete candidate of a seed that is not considered is not started
   * - complete candidate while the fitter is busy
     - counted in DROPPED_CANDIDATES, and the seed stays pending
   * - ``scan_en`` high
     - every SRAM chip select is held high, so no table or weight word changes
