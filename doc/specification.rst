Congaree-TRG specification
==========================

Congaree-TRG is one slice of a Level-1 trigger ASIC. It takes the hit streams of one azimuthal sector in five super layers (SL0 innermost to SL4 outermost) and finds track segments with one state machine per segment. The drift side of each new segment is resolved from a table, a track candidate is built around a seed segment in SL0, and the candidate is fitted by a small INT8 network. The result is a 64-bit track word. The trigger ASIC carries four slices, and four chips cover the sixteen sectors of the detector.

The block is implemented flat as one level, ``congaree_trg``, on sky130hd with seven SRAM macros of the PDK, at 79.5 MHz. The segment state machine, neighbour suppression and alternate tables follow the paper "Realization of a state machine based detection for Track Segments in the Trigger System of the Belle II Experiment" (sections 2.1 to 2.3). The ports and registers, and the outcome wherever requests meet, are given in the Congaree-TRG interface manual. This document gives the function bit-exactly. The reference model in ``model/`` follows it, and where the two differ this document is right.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Contents
   * - ``clk``
     - 12.578 ns (79.5 MHz)
     - everything except the bus side of the register port, all seven SRAMs
   * - ``reg_clk``
     - 50 ns (20 MHz), asynchronous to ``clk``. ``reg_clk`` may run at any period of 50 ns or more and may stop between accesses.
     - bus side of the register port

Both clocks must run while their resets are asserted. Each domain has an active-low reset. ``rst_n`` resets the core through a ``reset_sync``, which asserts asynchronously and releases after two ``clk`` edges. ``reg_rst_n`` resets the bus side through its own ``reset_sync`` on ``reg_clk``. The core side of the register handshake belongs to ``reg_rst_n``, which reaches it through a two-flop synchronizer on ``clk`` and clears it synchronously, so an access is either carried out whole or not at all. ``reg_rst_n`` must be held low for at least two ``reg_clk`` periods. With ``test_mode`` high every synchronizer in a reset path is bypassed, and the tester drives the resets directly.

A reset of one domain alone has the following effect.

- While ``rst_n`` is asserted, the hit streams are ignored, every control register of the core clears (beat counters, segment machines, records, pending seeds, the candidate and fitter sequencing, the track outputs, the counters and the configuration registers), and CONTROL returns to 0. Wide data registers of the fitter and the lookups that are always written before they are read have no reset. No register access is started, so a request waits without acknowledge and is served after the core leaves reset. An access that had started completes, and an acknowledge already raised stays up until the request falls. SRAM contents are kept, except that a word written in the cycle in which the reset arrives may be lost.
- While ``reg_rst_n`` is asserted, ``reg_ack`` is low and requests are ignored. The core side of the handshake clears within three ``clk`` cycles, between accesses, so no acknowledge is left standing. The address, direction and write-data registers have no reset, and they are loaded only when the bus side starts an access.
- After either reset the bus side starts a new access only once it sees the core acknowledge low, so a request present in the first cycle after a reset is delayed, never lost or duplicated.

There are two timing modes. In ``func`` the clocks run as above. In ``shift`` both clocks run at 40 ns (25 MHz), ``scan_en`` and ``test_mode`` are 1, and only the shift paths and the SRAM interface are timed. Capture is timed in ``func``.

The only clock-domain crossing is the register port. The request level is synchronized into ``clk`` by two flip-flops, and the acknowledge level is synchronized back into ``reg_clk`` by two flip-flops. The address, direction, write data and read data are held stable by the four-phase protocol while they are sampled.

Frames
------

A frame is four beats of 64 bits on each of the five streams (``hitN_valid`` and ``hitN_data`` for SL N), one beat per ``clk`` cycle, 50.3 ns in all. In steady traffic valid never falls. The streams must be beat-aligned by the front end.

Beats 0 and 1 form the 128-bit hit bitmap, beat 0 in bits 63 to 0 and beat 1 in bits 127 to 64. Wires are numbered along azimuth within the sector, and wire w of a layer lies at the azimuth of segment w. Layers L1 and L3 are staggered by half a cell, so their wire w lies between wires w-1 and w of the other layers. The bitmap carries the wires of the sector and enough boundary wires of the neighbouring sectors for segments 0 and 15 to form their own patterns and to see the first-priority hit of the outside neighbours (segments -1 and 16).

.. list-table:: Hit bitmap
   :header-rows: 1

   * - Layer of the super layer
     - Wires
     - Bitmap bits
     - Bit of wire w
   * - L0
     - -2 to 17
     - 19 to 0
     - w + 2
   * - L1
     - -1 to 17
     - 38 to 20
     - 21 + w
   * - L2
     - -1 to 16
     - 56 to 39
     - 40 + w
   * - L3
     - -1 to 17
     - 75 to 57
     - 58 + w
   * - L4
     - -2 to 17
     - 95 to 76
     - 78 + w
   * - reserved
     -
     - 127 to 96
     -

Bits 127 to 96 are reserved and are not read. Beats 2 and 3 carry sixteen 8-bit drift times, one per segment. Segment s is in bits 8s+7 to 8s of the 128 bits formed like the bitmap (beat 2 low, beat 3 high). The drift time is that of the first-priority wire of the segment, or of the earlier of its second-priority wires when the first-priority wire has no hit. It is unsigned.

Framing
~~~~~~~

Each stream has its own beat counter, which runs whenever the core is out of reset, enabled or not. The counter keeps counting through a gap in valid of one to three cycles, so a missing beat discards only its own frame.

- A valid beat that follows at least four cycles of valid low is beat 0 of a new frame, whatever the counter held. This aligns the stream.
- Otherwise the beat number of an aligned stream advances by one every cycle, valid or not, and wraps from 3 to 0.
- After ``rst_n`` a stream is not aligned, and it is ignored until its valid has been low for four cycles. The front end must therefore start its links only after the slice has left reset and valid has been low for four cycles.
- A frame is complete on a stream when the stream is aligned, its beat number is 3, and valid was high in all four beats of the frame.
- The frame tick fires in a cycle in which all five streams complete a frame. A cycle in which at least one aligned stream is at beat 3 of a frame with at least one valid beat, and the tick does not fire, discards the frame on all five streams and counts one misaligned frame. Idle time therefore counts nothing.

Enabling takes effect at the next frame tick. A tick that fires while CONTROL.enable is 1 is accepted, and only accepted frames are processed. The frame number is a 20-bit count of accepted frames since ``rst_n``, and the first accepted frame is number 1. It wraps.

Each beat is written into its own beat register. On an accepted tick the bitmap of each stream (bits 95 to 0) is copied into a hold register, and the lookups take their patterns from it, because the beat-0 register starts filling with the next frame one cycle later.

Segment finder
--------------

Each of the 16 segments of a super layer covers eleven wires in an hourglass of five layers. Segment s covers wires s-1, s and s+1 of L0 and L4, wires s and s+1 of L1 and L3, and wire s of L2. Wire s of L2 is the first-priority wire, and wires s and s+1 of L3 are the second-priority wires. The pattern of segment s is the 11-bit word below.

.. code-block:: text

   pattern[2:0]  = L0 wires s+1, s, s-1   (bit 0 is wire s-1)
   pattern[4:3]  = L1 wires s+1, s        (bit 3 is wire s)
   pattern[5]    = L2 wire s
   pattern[7:6]  = L3 wires s+1, s        (bit 6 is wire s)
   pattern[10:8] = L4 wires s+1, s, s-1   (bit 8 is wire s-1)

A layer has a hit when any of its wires in the pattern is hit. The outside neighbours (s = -1 and s = 16) are defined in the same way from the boundary wires.

- A first-priority hit is a hit on the first-priority wire with hits in at least four of the five layers.
- A second-priority hit is a hit on either second-priority wire, no hit on the first-priority wire, and hits in at least four layers.

State machine
~~~~~~~~~~~~~

Each of the 80 segments has a state machine (``segment_fsm``) with the states wait, first and second, and a 4-bit frame counter. The machine changes only on an accepted tick, when it sees the pattern of that frame.

.. list-table::
   :header-rows: 1

   * - State
     - Condition at an accepted tick
     - Next state
     - Emits
   * - wait
     - first-priority hit
     - first, counter 9
     - yes
   * - wait
     - second-priority hit, not suppressed
     - second, counter 9
     - yes
   * - second, counter > 0
     - first-priority hit
     - first, counter 9
     - yes
   * - first or second, counter > 0
     - otherwise
     - same state, counter - 1
     - no
   * - first or second, counter = 0
     - as in wait
     - as in wait, else wait
     - as in wait

A segment is active while its state is not wait. It is therefore active in the frame in which it emits and in the nine accepted frames after it, and it can emit again in the eleventh. A segment is expiring when it is active with counter 0, which means that it becomes inactive at the next accepted tick unless it emits again. A segment that emits is new in that frame.

A second-priority hit is suppressed when a neighbour (segment s-1 or s+1, across the sector edge too) has a first-priority hit in the same frame or had one in any of the three accepted frames before. For this, each segment and each of the outside neighbours -1 and 16 keeps a 3-bit history of its first-priority hits. Suppression leaves the state unchanged, so a suppressed segment in wait stays in wait.

Records
~~~~~~~

Each segment has a record with the fields below.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Written
   * - priority
     - 1
     - on emission, 1 for a first-priority emission
   * - drift
     - 8
     - on emission, the drift time of the segment in that frame
   * - code
     - 2
     - cleared to 0 in the cycle after emission, then written by the lookup
   * - active, expiring
     - 1 each
     - follow the state machine

Left-right lookup
-----------------

In each super layer the four lowest-numbered new segments each read the drift-side table. The address is {ALT_SELECT bit of the segment, pattern[10:4]}, and the 2-bit code is bits 2p+1 to 2p of the word read, where p is pattern[3:0]. Words 0 to 127 hold the primary table and words 128 to 255 the alternate table. The pattern comes from the bitmap hold register. A fifth or later new segment keeps code 0 and is counted as a dropped lookup.

.. list-table:: Codes
   :header-rows: 1

   * - Code
     - Meaning
     - Signed drift
   * - 0
     - unknown
     - 0
   * - 1
     - left
     - -(drift >> 1)
   * - 2
     - right
     - +(drift >> 1)
   * - 3
     - unknown
     - 0

The addresses of the first and second new segments are latched by ports 0 and 1 of the table of the super layer at E2, and those of the third and fourth at E3. Read data is valid after the falling edge. The code is selected in that half cycle and written into the record at the end of t3 and t4.

Candidate builder
-----------------

An SL0 segment that emits becomes a pending seed. It stays pending while it is active and until it is fitted. Drift spreads the segments of one track over about ten frames, so a pending seed is considered again at later accepted ticks until it is started. A pending seed that becomes inactive without being fitted is counted as an unseeded segment, unless a disable clears it.

At every accepted tick one seed is considered. It is the pending (or new) first-priority SL0 segment with the lowest index or, if there is none, the pending second-priority SL0 segment with the lowest index. The other pending seeds wait for later ticks. In each of SL1 to SL4 the active segment nearest the seed in index contributes, and ties go to the lower index. A layer with no active segment does not contribute.

The candidate is complete when all four outer layers contribute, or when three contribute and the seed or one of the contributing segments is expiring. A complete candidate is started when the fitter is free. A complete candidate that meets a busy fitter is counted as a dropped candidate, and its seed stays pending. The seed of a started candidate is no longer pending.

Expert 0 is used when all four outer layers contribute, and expert k when only SLk is missing.

The 15 inputs are three per layer. Input 3l+f belongs to layer l and field f, and every input is signed 8-bit.

.. list-table::
   :header-rows: 1

   * - Field
     - SL0 (the seed)
     - SL1 to SL4, contributing
   * - f = 0, azimuth
     - 8 · seed index (0 to 120)
     - 8 · (segment index - seed index) (-120 to 120)
   * - f = 1, signed drift
     - by the code table above
     - by the code table above
   * - f = 2, flags
     - 64 · priority + 16 · code
     - 64 · priority + 16 · code

A layer that does not contribute gives three zeros.

Fitter
------

The fitter is a perceptron with 15 inputs x, 32 hidden neurons and two outputs, z vertex (output 0) and polar angle (output 1), in INT8 with wide accumulators. All arithmetic is two's complement, and >> is an arithmetic shift (rounding towards minus infinity).

.. code-block:: text

   a[n] = b[n] + sum over i of x[i] * W1[n][i]               n = 0..31, 24-bit
   s    = a[n] >> 7
   h[n] = 127             if s >= 191
        = 32 + (s >> 1)   if 64 <= s <= 190
        = s               if -64 <= s <= 63
        = -32 + (s >> 1)  if -190 <= s <= -65
        = -127            if s <= -191
   y[o] = b[32 + o] + sum over n of h[n] * W2[o][n]           o = 0, 1, 24-bit
   out[o] = y[o] >> 2, saturated to -32768..32767
   flag   = 1 if y[0] >> 2 or y[1] >> 2 lies outside -32768..32767, else 0

Weights are signed 8-bit and biases signed 16-bit. No sum can overflow its 24 bits. The saturation flag is sent in the track word, because an output at -32768 or 32767 can be either saturated or exact.

Sixteen MAC lanes each multiply an 8-bit input by an 8-bit weight per cycle and accumulate in 24 bits. Hidden neurons 0 to 15 take 15 cycles (lane L computes neuron L), and neurons 16 to 31 take another 15 (lane L computes neuron 16+L). One input is broadcast to all lanes each cycle. The bias preloads the accumulator. The output layer takes four cycles of 16 products, which are summed in an adder tree. ``LANES`` is a parameter of the fitter. It is fixed at 16, because fewer lanes cannot meet the latency and the track interval with this memory layout.

Weight memory
~~~~~~~~~~~~~

The weights and biases of the five experts lie in the two weight macros. Lanes 0 to 3 read port 0 of macro 0, lanes 4 to 7 port 1 of macro 0, lanes 8 to 11 port 0 of macro 1 and lanes 12 to 15 port 1 of macro 1. A candidate takes 39 fetch cycles, k = 0 to 38, and in each of them all four ports read one word. Port p of macro m reads address 80·e + 2·k + p for expert e.

.. list-table::
   :header-rows: 1

   * - Fetch k
     - Word content (port p of macro m, byte b in bits 8b+7 to 8b)
   * - 0 to 4
     - Biases 2w (bits 15 to 0) and 2w+1 (bits 31 to 16), where w = 4k + 2m + p. Biases 0 to 31 are b[0..31], and biases 32 and 33 are b[32] and b[33]. Words with w > 16 are unused.
   * - 5 to 34
     - W1[16g + L][i] for lane L = 8m + 4p + b, with j = k - 5, g = j div 15 and i = j mod 15
   * - 35 to 38
     - W2[o][16h + L] for lane L, with (o, h) = (0, 0), (1, 0), (0, 1) and (1, 1) for k = 35, 36, 37 and 38

Each expert uses 78 words of each macro, at 80·e to 80·e + 77.

Track word
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15 to 0
     - out[0], z vertex
   * - 31 to 16
     - out[1], polar angle
   * - 35 to 32
     - seed index
   * - 39 to 36
     - contributing-layer mask, bit k-1 for SLk
   * - 42 to 40
     - expert
   * - 43
     - saturation flag
   * - 63 to 44
     - frame number of the completing frame

``track_word`` is 0 in every cycle in which ``track_valid`` is low.

Pipeline and latency
--------------------

Cycle t0 is the cycle in which beat 3 of the completing frame is on the pins, and Ek is the rising edge at the end of cycle tk. The completing frame is the accepted frame at whose tick the candidate is started. Every figure below is exact.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - t0
     - ``frame_input``
     - beat 3 registered at E0, frame tick computed from the pins and registered
   * - t1
     - ``segment_finder``
     - accepted tick, with state machines, records (priority, drift), pending seeds and bitmap hold registers updated at E1 and the frame number incremented
   * - t2
     - ``lr_lookup``
     - first two lookups addressed (the SRAM latches at E2), third and fourth addresses registered, codes of new segments cleared
   * - t2
     - ``candidate_builder``
     - seed chosen, registered at E2
   * - t3
     - ``lr_lookup``
     - first two codes written at E3, third and fourth lookups read
   * - t3
     - ``candidate_builder``
     - nearest active segment per layer, registered at E3
   * - t4
     - ``lr_lookup``
     - third and fourth codes written at E4
   * - t4
     - ``candidate_builder``
     - completeness, expert and start decision against the busy flag of the fitter, registered at E4
   * - t5
     - ``candidate_builder``
     - the five chosen records read, registered at E5
   * - t5 to t43
     - ``fitter``
     - fetch k in cycle t(5+k), with the address at the macros, latched at E(5+k) and the word captured at E(6+k)
   * - t6
     - ``candidate_builder``
     - 15 inputs formed, registered at E6
   * - t12 to t27
     - ``fitter``
     - hidden neurons 0 to 15, with the product of fetch k registered at E(7+k) and accumulated at E(8+k), k = 5..19
   * - t27 to t42
     - ``fitter``
     - hidden neurons 16 to 31, k = 20..34, with h[0..15] stored at E28 and h[16..31] at E43
   * - t42 to t47
     - ``fitter``
     - output products at E42 to E45, first adder-tree stage at E43 to E46, second stage and accumulation into y[0] at E44 and E46 and into y[1] at E45 and E47
   * - t48
     - ``fitter``
     - scaling and saturation, track word registered at E48
   * - t49
     - ``fitter``
     - ``track_valid`` high with the track word

The latency from the cycle in which beat 3 of the completing frame is on the pins to the cycle in which ``track_valid`` is high is 49 cycles, fixed, against the limit of 50 in the specification's targets.

The fitter is busy from t5 to t43, while it holds the weight ports, and it is free for a decision in t44. Under sustained load a complete candidate is therefore started at every tenth accepted tick, one track per 40 cycles. The output stage takes its own copy of seed index, layer mask, expert and frame number before the next candidate can start. The output biases are used at E44 and E45, before the first bias word of the next candidate arrives at E46.

Disable and idle
----------------

Clearing CONTROL.enable stops frame intake at the next tick. The segment machines with their suppression histories, the records and the pending seeds are cleared, and then held clear, once no accepted frame is between t1 and t5. This is at most five cycles after the last accepted tick. A candidate already started is fitted from the records that chose it, and its track word is sent. STATUS.idle is 1 when CONTROL.enable is 0, no accepted frame is between t1 and t5, and the fitter holds no candidate (from t5 to t49). Table and weight accesses are carried out only while STATUS.idle is 1.

Counters
--------

The six counters are 16 bits wide and saturate at 65535. Each can be written to any value, which is how software clears them.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - frames
     - accepted frames
   * - misaligned frames
     - frames discarded at beat 3, as defined in Framing
   * - tracks
     - track words sent
   * - dropped lookups
     - new segments beyond the fourth of a super layer in one frame (several per frame)
   * - unseeded segments
     - pending seeds that became inactive unfitted, but pending seeds cleared by a disable are not counted
   * - dropped candidates
     - every accepted tick at which a complete candidate meets the busy fitter

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_lr_table0`` to ``u_lr_table4``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - primary and alternate tables of one super layer, with lookups on both ports and register accesses on port 0
   * - ``u_weight_ram0``, ``u_weight_ram1``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - weights and biases, with fetches on both ports and register accesses on port 0

Each macro sits behind a wrapper (``lr_table_ram``, ``weight_ram``). Read data appears after the falling edge and is undefined from 1 ns after the next rising edge, so it is registered at that edge, with half a cycle for the field select and the wire. Static timing does not see that window, so each SRAM clock pin must arrive no more than 0.5 ns before the flip-flops that capture its read data, at the slow and fast corners. An idle port has its chip select high. ``scan_en`` holds every chip select high so that shifting cannot write a table. The macros have typical-corner views only, so their timing and power figures are estimates.

Clock gating and scan
---------------------

Clock gates are the PDK's ``sky130_fd_sc_hd__sdlclkp`` behind the ``clock_gate`` wrapper, with the test enable on ``scan_en``. They gate each beat register, the bitmap hold registers, the state machines and records of each super layer, the record code fields, the lanes, bias registers and hidden store of the fitter, the output stage, and the configuration registers. Synchronizers are the ``sync_2ff`` and ``reset_sync`` wrappers. Every flip-flop is replaced by a scan flip-flop after floorplanning and stitched by location after global placement into eight chains. The ``reg_clk`` flip-flops form chain 7 and the ``clk`` flip-flops chains 0 to 6, so no chain mixes clocks, and no chain ends on the first stage of a synchronizer.

Unit boundaries
---------------

There is one module per file in ``rtl/``.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``congaree_trg``
     - top level, with the reset synchronizers, the five stream, lookup and table instances, and the sharing of port 0 of each macro between the register file and the lookups or fetches
   * - ``frame_input``
     - one stream (five instances), with its beat counter and alignment, four beat registers and the bitmap hold register
   * - ``slice_control``
     - frame tick, accepted-frame pipeline from t1 to t5, misaligned-frame flag, frame number, clear and idle
   * - ``segment_finder``
     - layer hits and first- and second-priority hits of each hourglass, suppression histories including the outside neighbours, the 80 state machines and the records (priority, drift)
   * - ``segment_fsm``
     - one segment state machine with its 4-bit frame counter
   * - ``lr_lookup``
     - one super layer (five instances), with the choice of the four lowest new segments, table addresses, field select, record code fields and the dropped-lookup count
   * - ``lr_table_ram``
     - wrapper of one ``sky130_sram_1kbyte_1rw1r_32x256_8``, with chip selects held high by ``scan_en``
   * - ``candidate_builder``
     - pending seeds, seed choice, nearest segment per outer layer, completeness, expert, start decision, record read and the 15 inputs, with the unseeded and dropped-candidate counts
   * - ``priority_encoder``
     - lowest set bit of 16 requests, used for the seed choice and the nearest-segment search
   * - ``fitter``
     - fetch sequencer, weight capture, stage control, the 16 lanes and the output stage, with the busy and active flags
   * - ``mac_lane``
     - one lane, with the operand and product registers, the 24-bit accumulator with bias preload, the activation and the hidden values of its two neurons
   * - ``output_stage``
     - output biases, the two-stage adder tree, y[0] and y[1], scaling and saturation, the copy of the candidate fields and the track word register
   * - ``weight_ram``
     - wrapper of one ``sky130_sram_2kbyte_1rw1r_32x512_8``, with chip selects held high by ``scan_en``
   * - ``register_port``
     - bus side on ``reg_clk``, with the request register, acknowledge synchronizer, ``reg_ack``, ``reg_rdata`` and the address, direction and write-data hold registers
   * - ``register_file``
     - core side on ``clk``, with the request and bus-reset synchronizers, address decode, access sequence, CONTROL, STATUS, ALT_SELECT, the six counters and register access to port 0 of the macros
   * - ``clock_gate``
     - wrapper of ``sky130_fd_sc_hd__sdlclkp_4``
   * - ``sync_2ff``
     - two-flop synchronizer
   * - ``reset_sync``
     - reset synchronizer, asserted asynchronously and bypassed by ``test_mode``

Floorplan and clocking
----------------------

The floorplan is made by the scripts in ``flow/``, which find every macro and port by name. Figures that name a stage come from the base build (the flow variant ``base`` of this repository) and from the report of that stage. The die is a rectangle exactly 1.3 times as wide as it is high, and the core lies 10 um inside it on every side. Its size follows from the synthesized netlist, so that the standard cells and the seven macros together fill 46% of the core. The figures are derived in Main sizes and margins.

The macros form two rows with a band of logic between them. The bottom edge of a macro in R0 carries its port 0, so the north row keeps that orientation and the south row is mirrored (MX). Port 0 of every macro therefore faces the middle band, which carries the configuration bus, and port 1 faces the channel at the core edge.

.. list-table:: Regions from north to south
   :header-rows: 1

   * - Region
     - Height
     - Contents
   * - north channel
     - 105.2 um
     - logic at port 1 of LR tables 0 to 3
   * - north row, R0
     - 397.5 um
     - ``u_lr_table0`` to ``u_lr_table3`` from the west core edge, 60 um apart, with 220.4 um left at the east
   * - middle band
     - 754.8 um
     - frame input at the west pins (SL0 to the north), segment finders, lookups and records, candidate builder and fitter, with the track word at the east pins
   * - south row, MX
     - 416.5 um
     - ``u_lr_table4`` at the west core edge, the south gap (413.5 um), then ``u_weight_ram0`` and ``u_weight_ram1``, 60 um apart, ending at the east core edge
   * - south channel
     - 103.9 um under the table, 105.6 um under the weight macros
     - logic at port 1 of LR table 4 and of both weight macros

Each row is first set 100 um from its core edge. It is then moved toward the middle band, by less than 6.9 um, until the top edges of its macros lie 0.8 um above a multiple of 6.9 um. The standard cells are placed by timing-driven global placement without fences. The placed design of the base build keeps most of the logic in the middle band, with the frame inputs against the west pins and small groups in the channels and the south gap.

Every macro has a 10 um placement halo, and the rows are cut and tapped around it. Soft placement blockages fill the 60 um gaps between neighbouring macros (three in the north row and one between the weight macros), because their mouths otherwise overflow in global routing. Buffers can still be legalized into them. The south gap is not blocked, since the register port and the clock, reset and scan logic sit there.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
   * - west
     - met3
     - ``hit0`` to ``hit4`` from the north, each stream centred in its own fifth of the band between the macro halos, valid first and then data bits 0 to 63 going south, 2.04 um apart
   * - east
     - met3
     - ``track_valid`` and then ``track_word`` bits 0 to 63 going south, 2.04 um apart, centred on the middle band
   * - south
     - met2
     - in the south gap, evenly spaced from the west: ``scan_in[0]`` to ``[7]``, ``test_mode``, ``scan_en``, ``reg_req``, ``reg_write``, ``reg_addr[0]`` to ``[15]``, ``reg_wdata[0]`` to ``[31]``, ``reg_clk``, ``reg_rst_n``, ``clk``, ``rst_n``, ``reg_ack``, ``reg_rdata[0]`` to ``[31]``, ``scan_out[0]`` to ``[7]``
   * - north
     -
     - none

The power grid carries VDD and VSS. The standard-cell rows have 0.48 um met1 rails. Above them lie vertical met4 straps (1.6 um wide, 27.14 um pitch) and horizontal met5 straps (1.6 um wide, 27.2 um pitch), in which VDD and VSS alternate every half pitch. Via stacks join the met4 straps to the rails and the met5 straps to met4. Both layers run to the die edge, where they form the supply pins of the block. The met4 straps stop short of the macros. The met5 straps cross the macros and are joined to the met4 sides of the supply ring of each macro. Signals are routed on met1 to met4, and met5 is closed to signals.

Both clocks enter at the middle of the south gap, ``clk`` at x = 733.5 um. The tree of ``clk`` is placed from the sinks of the placed design and has exactly seven cells on every path from the pin to a flip-flop or SRAM clock pin.

.. list-table:: Tree of ``clk``
   :header-rows: 1

   * - Level
     - Cells
     - Placement
   * - root
     - one ``clkbuf_16``
     - beside the pin, driving the top node in one stage
   * - distribution, three levels
     - one buffer for each of the four branches below, ``clkbuf_4`` to ``clkbuf_16`` by the branch's load, all on the parent's net
     - at the centre of the children's bounding box
   * - tap
     - ``clkbuf_4`` to ``clkbuf_16`` by load, each driving up to eight group drivers
     - at the centroid of its drivers
   * - group driver
     - a clock gate (``sdlclkp_4``) for gated flip-flops, a matching ``clkbuf_4`` for free ones
     - at the centroid of its group
   * - leaf
     - ``clkbuf_4`` to ``clkbuf_16`` by the estimated load of its pins and wire, at most 24 flip-flops within 120 um
     - at the centroid of its flip-flops

The drivers are split among the taps by count, so every tap serves about the same number of drivers, and the same number of splits is made everywhere. A group holds at most 96 flip-flops within a half-perimeter of 300 um, taken from one of eight tap regions (four columns across the sinks by two rows across the band). A clock gate whose flip-flops fall into more than one group is cloned for each further group, and every clone has its ``GATE`` and ``SCE`` pins on the same nets as the original, so ``scan_en`` still opens every clone in shift mode. A free group is driven by a clock buffer where a gated one has its gate, so that both paths pass the same number of cells. No delay cell and no non-default routing rule is used in the tree.

Each SRAM clock pin is a sink of the leaf level with a ``clkbuf_2`` of its own beside the pin, fed from the free group of its region. Its arrival is held to the capture flip-flops of its read data as given in SRAM clock arrival, and a lead that is too large on the global routes is trimmed by clock buffer stages ahead of the pin's buffer. The 88 flip-flops of ``reg_clk`` in the south gap get their own small tree from the tool's tree builder. After the clock tree is built the constraints are read again, so that the port budgets count from the built tree.

At the floorplan stage of the base build 5,917 flip-flops are replaced by scan flip-flops. After global placement the chains are stitched by location. The flip-flops of each clock are split into columns by x, and each chain runs up one column and down the next, so that both of its ends lie toward the scan pins in the south gap. The two stages of a synchronizer are kept together, and falling-edge flip-flops lead their chain. In the placement stage of the base build chains 0 to 6 hold 832 or 833 ``clk`` flip-flops each and chain 7 holds the 88 ``reg_clk`` flip-flops.

Main sizes and margins
----------------------

Outline
~~~~~~~

Synthesis of the base build at commit 20974dd gave 51,774 standard cells with 375,959.3 um² (52,202 cells and 376,086 um² at commit 695c56c, which gives the same outline) and the seven macros with 1,522,639.7 um² (five of 479.78 × 397.5 um and two of 683.1 × 416.54 um). Their sum of 1,898,599.0 um² at 46% asks for a core of 4,127,389.2 um². With a die height H, the core is (1.3·H - 20) × (H - 20) um, which gives H = 1,799.52 um. The height is rounded up to 0.1 um, so that both sides stay on the 5 nm grid.

The requirements estimate the block at about 37,000 cells. Its planned size, as measured at 16 lanes, is about 52,000 cells (52,202 after synthesis and 52,195 in sign-off's size check, both of run ``base``), under the specification's ceiling of 74,000.

.. list-table:: Outline of the base build (floorplan stage)
   :header-rows: 1

   * - Item
     - Size
   * - die
     - 2,339.48 × 1,799.60 um
   * - core
     - 2,319.48 × 1,779.60 um, 4,127,746.6 um²
   * - utilization at the floorplan
     - 46.0% (standard cells and macros over the core)
   * - north row
     - 4 × 479.78 + 3 × 60 = 2,099.12 um, leaving 220.36 um
   * - south row
     - 479.78 + 2 × 683.1 + 60 = 1,905.98 um, leaving 413.5 um for the south gap
   * - middle band
     - 1,286.9 - 532.1 = 754.8 um between the rows, 734.8 um inside the halos

Scan replacement, taps and placement buffers raise the utilization to 48% at the placement stage of the base build.

Pin count
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Count
     - Space
   * - west
     - 5 × (1 + 64) = 325
     - each stream spans 64 × 2.04 = 130.56 um of its 146.96 um slot
   * - east
     - 1 + 64 = 65
     - 130.56 um of the 734.8 um band
   * - south
     - 8 + 2 + 2 + 16 + 32 + 4 + 1 + 32 + 8 = 105
     - 393.5 um between the halos of the gap, a pitch of 3.71 um
   * - north
     - 0
     -

These 495 pins are the signal pins. The supply pins VDD and VSS are the straps of the power grid.

Cycle budget
~~~~~~~~~~~~

Five cycles (t0 to t4) pass before the first fetch, the 39 fetches take t5 to t43, and the last fetched word is captured, multiplied, summed in two tree stages and accumulated in t44 to t47. Scaling takes t48, and ``track_valid`` is high in t49. The latency is therefore 5 + 39 + 4 + 1 = 49 cycles, one cycle inside the limit of 50.

The fetch count sets the track interval. Biases take 5 fetches (17 bias words over four ports), the hidden layer 30 (15 inputs for each group of 16 neurons) and the output layer 4, which gives 39. The fitter is busy for those 39 cycles and decides again in the 40th. Accepted ticks come every 4 cycles, so the next start falls on the tenth tick, 40 cycles after the last.

Half-cycle SRAM read
~~~~~~~~~~~~~~~~~~~~

The macros launch read data on the falling edge, at 6.289 ns, and it is captured at the next rising edge, at 12.578 ns. The setup uncertainty of 0.38 ns leaves 5.909 ns. The typical clock-to-output of the macros is 0.339 to 0.484 ns for the tables and 0.383 to 0.529 ns for the weight macros over their load range, and the constraints derate it by 1.10, to at most 0.532 and 0.582 ns. The code fields have no reset, so they are captured by ``sky130_fd_sc_hd__sdfxtp_1``, whose setup at the slow corner is about 0.4 ns (a scan flip-flop with reset needs 0.72 ns, and one with enable close to 1 ns, which is why the enable flip-flops are banned). About 5 ns therefore remains for the wire and the field select of the lookups, and the weight capture has only the wire.

After placement (commit 695c56c, ideal clocks) the worst setup path of the block is still a read of an LR table into a record code field, with 0.289 ns to spare at the slow corner. This figure rests on the typical-only SRAM view and is an estimate.

SRAM clock arrival
~~~~~~~~~~~~~~~~~~

In the kit's model the read data of a macro becomes undefined 1 ns after the rising edge at its clock pin. If that pin is reached Δ before the clock pins of the capturing flip-flops, the data stays valid for 1 ns - Δ after the capturing edge. With Δ at most 0.5 ns, at least 0.5 ns remains for the hold time of the flip-flop, the hold uncertainty of 50 ps and the variation between the two clock branches. A macro clock later than its capture flip-flops instead shortens the half cycle, which static timing does see.

Clock tree
~~~~~~~~~~

The figures below come from the netlist of the placed design, the kit's Liberty views and the fitted clock wire of 0.679 ohm/um and 0.173 fF/um (flow/clock_budget.py). The tree of ``clk`` serves 5,830 flip-flops, 835 of them free and 4,995 behind the 57 clock gates, and the 14 SRAM clock pins. A flip-flop's clock pin takes 2.18 fF at tt and its leaf wire about 9.7 um (1.7 fF), from the mean nearest-neighbour spacing of 8.8 um.

The leaf size follows from the 150 ps limit on the clock-pin transition at tt. With that load per sink a ``clkbuf_4`` meets the limit up to 12 flip-flops, a ``clkbuf_8`` up to 21 and a ``clkbuf_16`` up to 34. A leaf therefore holds at most 24 flip-flops within 120 um. Its cell is chosen by the estimated load, 2.2 fF a flip-flop pin and 6.9 fF an SRAM clock pin plus 0.173 fF/um over the half-perimeter of the leaf (10 um a sink where that is longer): ``clkbuf_4`` up to 32 fF, ``clkbuf_8`` up to 57 fF and ``clkbuf_16`` above. A count alone left leaves of two to eight flip-flops spread over their wire on ``clkbuf_2`` and ``clkbuf_4``, which missed the slew limit on 97 pins in run r13a. Taps and distribution buffers take the same cells by the same limits, a distribution buffer by its branch's load: 5 fF for each buffer input below it and the wire to the farthest of them.

The insertion delay is a sum of seven stages. At ss with the 5% late derate a ``clkbuf_16`` driving 450 um of clock wire takes about 0.40 ns, a node driving branches of 300 um about 0.44 ns, a ``sdlclkp_4`` driving eight leaves over 150 um 0.56 ns and a ``clkbuf_16`` leaf with 34 flip-flops 0.49 ns. The root drives about 1,130 um to the top node (about 0.53 ns), and the three distribution levels and the taps take 0.35 to 0.6 ns each when every branch has a buffer of its own. A single ``clkbuf_16`` driving all four branches of about 500 um has a 0.71 ns slew at its output at ss and takes 0.8 to 0.9 ns a stage (run r14a's tree stage), so every level gets one buffer a branch. A single buffer at the lowest level, whose taps lie close together, saves 0.4 mW but leaves weight RAM 1 port 0 0.526 ns ahead of its capture flip-flops at ss, over the 0.5 ns limit, where one buffer a branch gives 0.445 ns (runs r15a and r15b). Run r15b's routed tree reached the flip-flops 3.036 ns after the pin at ss on average, with 0.803 ns of skew and 11.00 mW of clock network power at tt (sign-off's extraction; the power is an estimate, since it includes the SRAM clock pins). The sum comes to about 3.5 ns for a free flip-flop and 3.8 ns for a gated one, within the target of 3.8 ns for the mean insertion at ss. Because every path passes the same cells, the skew comes only from the load and wire of each stage. The spread of those over the stages (about ±0.15 ns for each of the tap, driver and leaf stages) leaves the skew over all flip-flops above the 0.5 ns target, which is kept open.

The clock power at tt is estimated from the switched capacitance and the workload's gating. One pF switched in every cycle at 1.8 V and 79.5 MHz costs 0.26 mW. The free flip-flops, the SRAM clock pins and their leaves switch in every cycle (about 3.3 pF), as do the trunk, the distribution levels, the taps and the gate inputs. The gated flip-flops switch only when their gate is open, which over the workload is 32% of their cycles, weighted by flip-flop count (the segment finders' gates are open 92% of the time, the fitter's bias gates 0.2%), so their 19 pF counts as about 6.2 pF. With the cells' own internal power the estimate for the clock network comes to about 5.6 mW, against 14.53 mW for the tree of release 1.2, whose stock tree held 924 ``clkbuf_16`` and 646 clock inverters. The figure is a lower bound, since the estimate counts wire as Steiner trees. The power of the flip-flops' own clock pins (about 8.9 mW) is counted with the sequential cells. The clock-network target is 11.0 mW and the total 83.0 mW (sign-off's power check).

Weight-memory occupancy
~~~~~~~~~~~~~~~~~~~~~~~

Each fetch reads one word on each port, so every macro gives 2 × 39 = 78 words per expert. The experts are placed 80 words apart, so the five experts take words 0 to 399 of the 512 in each weight macro, and words 400 to 511 are free. The bias fetches of an expert read 20 words in the two macros, of which 17 carry the 34 biases and 3 are unused.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers. The block has what remains of the period after the external budget and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Period
     - External budget
     - Left in the block
   * - ``hit*`` in
     - 12.578 ns
     - 5.0 ns
     - 7.198 ns from pin to beat register
   * - ``track_valid``, ``track_word`` out
     - 12.578 ns
     - 6.3 ns
     - 5.898 ns from track register to pin
   * - register port in and out
     - 50 ns
     - 20 ns
     - 29.62 ns
   * - ``scan_in`` and ``scan_out`` in ``shift``
     - 40 ns
     - 20 ns
     - 19.62 ns

The clock-domain crossings and the reset and test inputs are bounded to one ``clk`` period (12.578 ns) without a hold check. At the placement stage of the base build the worst register-port path has 27.91 ns of slack.

Verification
------------

The reference model follows this document bit for bit, including the cycle of every track word and the busy window of the fitter. Its generator writes the cases of the testbench in the format of the Congaree-TRG test cases manual, which is kept with the cases.
