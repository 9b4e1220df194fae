Plan of sentosa-map
===================

sentosa-map is the client-side mapper of a 160G OTN framer on ASAP7 at 1.0 GHz. It has two levels. `mapper_port` maps one STM-256 into one OPU3 and is hardened once and placed four times. `mapper_top` holds the four partitions, the shared ODU3 frame timing, the bus staging, the performance counters and the register-ring controller. This plan gives the units, the floorplan and clocking of both levels, and the sizes and margins derived from them. What is seen at the ports and registers is given in the interface specification, and the standards are ITU-T G.707 and ITU-T G.709.

Units and their interfaces
--------------------------

A port moves eight bytes per cycle. After the aligner, byte lane `k` carries channels `k`, `k + 8`, up to `k + 248`, one per valid word, so a lane owns 32 channels and the channel index within the lane is the row's word count modulo 32. The units of `mapper_port` and the signals between them are listed here. Every signal is on `core_clk` unless it is named as a ring signal. A per-lane signal is a packed array, lane 0 in the lowest bits.

.. list-table:: Units of `mapper_port`
   :header-rows: 1

   * - Unit
     - Module
     - Contains
   * - Input aligner
     - `port_aligner`
     - input registers, A1/A2 search, in-frame state, rotation, descrambler, row and word counters, client timeout
   * - Pointer interpreter
     - `pointer_interpreter`, eight `interp_lane`
     - state banks (`sram_sp_32x46`), 32-stage hold register per lane, G.707 interpretation, store write enables and J1 marks, per-channel received pointer and state in flops
   * - Elastic store
     - `elastic_store`, eight `elastic_lane`
     - store banks (`sram_1r1w_64x64`), per-channel write and read pointers, J1 tag and slip mark in flops, the one-cycle read address
   * - Pointer generator
     - `pointer_generator`, eight `generator_lane`
     - read-side frame counter, adjustment decision at write-back, per-channel generated pointer and spacing count, overhead insertion, B1, B2 (`sram_1r1w_128x64` and the 96-word hold register), scrambler
   * - AMP mapper
     - `amp_mapper`
     - word buffer of `BUFFER_DEPTH` words, JC decision and coding, NJO and PJO, fixed stuff, OPU3 overhead, output rotator, free-run demand, output registers
   * - Ring segment
     - `ring_segment`
     - ring byte path, check, registers, configuration crossing (four-phase), status crossing, two-step channel read
   * - Event reporter
     - `event_report`
     - per-channel event flags, drain at one record per two cycles, output registers

Aligned word stream
~~~~~~~~~~~~~~~~~~~

`port_aligner` gives the aligned and descrambled stream to the interpreter.

.. list-table:: `port_aligner` outputs
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - `align_valid`
     - 1
     - a word of an in-frame STM-256 frame (never asserted out of frame or while the port is idle)
   * - `align_data`
     - 64
     - the word, rotated so that byte 0 of the frame is byte 0 of a word, and descrambled
   * - `align_row`
     - 4
     - row 0 to 8
   * - `align_word`
     - 14
     - word in the row, 0 to 8,639
   * - `align_frame_start`
     - 1
     - row 0, word 0
   * - `in_frame`
     - 1
     - aligner in frame (level)
   * - `client_timeout`
     - 1
     - `client_valid` low for 64 cycles (level, until the next valid word)

Store write stream
~~~~~~~~~~~~~~~~~~

`pointer_interpreter` passes the stream on to `elastic_store`, delayed by its own fixed latency, with the decisions of each lane added.

.. list-table:: `pointer_interpreter` to `elastic_store`
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - `write_valid`
     - 1
     - a word of the stream
   * - `write_data`
     - 64
     - the word
   * - `write_row`, `write_word`, `write_frame_start`
     - 4, 14, 1
     - its place in the frame
   * - `write_enable`
     - 8
     - per lane, the byte is a VC-4 byte of the lane's channel and is stored
   * - `write_j1`
     - 8
     - per lane, the byte is the channel's J1
   * - `write_resync`
     - 1
     - the aligner went in frame: every channel's store restarts (pulse, before the first word)

Write-back and generator decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the first H3 word of each channel (row 3, words 192 to 223) each lane writes the channel's state word back. Two cycles before that write the interpreter presents the channel on the write-back bus, and `pointer_generator` takes its adjustment decision for that channel there and returns the spare bits of the state word, which hold the channel's adjustment spacing count. The count is a 4-bit shift sequence that ends in 0. The write-back loads it after an adjustment, a recentring or a J1 move, steps it once per write-back otherwise, and allows the next adjustment once it has reached 0. The base design loads it for a spacing of 4 frames, and the ECO selects the load from `GEN_CTRL`.

.. list-table:: Write-back bus, per lane
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - `writeback_valid`
     - 1
     - interpreter to generator
     - a channel's state word will be written back in two cycles (common to all lanes)
   * - `writeback_index`
     - 5
     - interpreter to generator
     - the channel within the lane (common)
   * - `writeback_state`
     - 8 x 2
     - interpreter to generator
     - the channel's new state: 0 NORM, 1 AIS, 2 LOP
   * - `writeback_pointer`
     - 8 x 10
     - interpreter to generator
     - the channel's new received pointer
   * - `writeback_event`
     - 8 x 4
     - interpreter to event reporter
     - events of this frame: bit 0 increment, bit 1 decrement, bit 2 NDF, bit 3 defect
   * - `writeback_spare`
     - 8 x 4
     - interpreter to generator
     - spare bits of the state word as read at H1
   * - `writeback_spare_next`
     - 8 x 4
     - generator to interpreter
     - spare bits to write, valid two cycles after `writeback_valid`

Outgoing stream and line side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: `pointer_generator` and `amp_mapper`
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - `stm_valid`
     - 1
     - generator to AMP
     - a word of the outgoing STM-256, scrambled
   * - `stm_data`
     - 64
     - generator to AMP
     - the word
   * - `free_run_demand`
     - 1
     - AMP to generator
     - out of frame, the read side makes one word (1,888 per OPU3 frame, spread evenly)

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

`ring_segment` gives the core-domain copies of the configuration and takes status back.

.. list-table:: `ring_segment` core-side signals
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - `config_loaded`
     - 1
     - out
     - the configuration has been loaded since the last core reset. The port is idle while it is low
   * - `force_au_ais`
     - 1
     - out
     - `GEN_CTRL` bit 8
   * - `spacing_select`
     - 2
     - out
     - `GEN_CTRL` bits 1:0, kept core capture flops, constant 0 in the base design
   * - `payload_type`
     - 8
     - out
     - `AMP_CTRL` bits 7:0
   * - `port_status`
     - 32
     - in
     - `PORT_STATUS` fields
   * - `channel_query_valid`, `channel_query_index`
     - 1, 8
     - out
     - a two-step channel read (pulse)
   * - `channel_reply_valid`, `channel_reply_data`
     - 1, 32
     - in
     - its answer, `CHANNEL_STATUS` fields

Per-channel arrays in flops answer the channel query: the interpreter holds the received pointer and state, the generator the generated pointer and the fill at the last write-back.

Elastic store delay and thresholds
----------------------------------

A channel owns one byte slot every 32 words, so a row gives it 270 slots: 9 of section overhead (slots 0 to 8, words `32 m + c / 8`) and 261 of payload. The read-side counter runs a fixed 384 words (12 slots) behind the write side. In payload, a channel's fill is therefore 12 bytes just after its write and 11 just before it.

The fill must hold four things at once, and their sum is the 16 bytes of the store:

.. list-table:: Elastic store budget (bytes)
   :header-rows: 1

   * - Part
     - Bytes
     - Reason
   * - Overhead dip
     - 9
     - No byte is written in slots 0 to 8 of a row (288 words), while the read side still reads 9 payload bytes of the previous row
   * - Upstream increment not followed
     - 3
     - It removes 3 written bytes in a frame whose decision has already been taken
   * - Upstream decrement not followed, or the generator ahead of the upstream
     - 3
     - It adds 3 written bytes before the next decision
   * - Write to read separation
     - 1
     - The byte written in a slot is read 12 slots later, never in the same cycle

With the 12-slot delay the fill stays in 3 to 12 bytes in a frame without adjustments, in 0 to 9 after an upstream increment and in 6 to 15 after an upstream decrement, so neither an overflow nor an underflow occurs as long as the generator follows every upstream adjustment within one frame.

The generator samples the fill at the channel's write-back (row 4, slot 6), before the H3 bytes of that frame are written. By then 6 slots have passed with reads and no writes, so the nominal fill there is 6 bytes, and this is the value `CHANNEL_STATUS` reports.

.. list-table:: Generator thresholds (fill at write-back)
   :header-rows: 1

   * - Fill
     - Decision
   * - below 3 or above 9
     - recentre with NDF (see the interface specification)
   * - 3 or 4
     - increment (the outgoing frame reads 3 bytes fewer)
   * - 5 to 7
     - none
   * - 8 or 9
     - decrement (the outgoing frame reads 3 bytes more)

The outgoing H1 to H3 of a channel pass the read side 6 slots after the write-back, so a decision goes out in the same outgoing frame, and its 3-byte step is complete before the next write-back. An upstream adjustment in frame `n` is seen at the write-back of frame `n + 1` and followed there. G.707 takes an upstream adjustment only when the last adjustment or NDF is more than three frames back, and the generator keeps four frames between its own adjustments and NDFs, so at the base spacing the generator can follow every upstream adjustment one frame late. At a spacing of `s` frames it follows an upstream adjustment in each direction only if upstream adjustments of one sign come at least `s` frames apart. At spacings of 6, 8 and 16 frames the tolerated upstream rate is one adjustment in 6, 8 and 16 frames, and faster sequences end in the recentring that the interface specification defines.

Each J1 that leaves the store is checked against the generated pointer, except from a write-back that decided an adjustment up to that adjustment's last H3 or stuff byte, so the adjustment goes out in full and the channel's next J1 meets the adjusted pointer. The store lane marks a channel as slipped when a read in the last 12 columns of a row finds its write and read pointers equal, because there the fill never rises, so every underflow and overflow shows as equal pointers while the full store that an upstream decrement legally leaves does not. The next write-back recentres a marked channel even when an adjustment has brought the fill back into range.

Out of frame, the read side free-runs and writes stop, so the store contents are not used (every channel carries AU-AIS). At the return to frame every channel's store restarts at a fill of 12 bytes behind the first written byte, which sets the NDF pointer.

Word buffer
-----------

The generator writes one outgoing STM-256 word into the word buffer for every incoming valid word, and the AMP mapper reads data words for the line requests. In an OPU3 row of 3,810 bytes, 136 bytes of a frame carry no client data: 2 fixed stuff blocks of 16 bytes per row and the overhead bytes of columns 15 to 17. JC holds the fill's mean over a frame at a target, and the fill strays from that mean by the sum of these terms:

.. list-table:: Word buffer fill budget
   :header-rows: 1

   * - Part
     - Words
     - Reason
   * - Fixed stuff
     - 2
     - 16 bytes per block are requested without data, while writes continue
   * - Overhead and JC
     - 1
     - Column 15 and 16 bytes (2 per row) and the NJO or PJO byte
   * - Output rotator
     - 1
     - The data is not word aligned on the line, so a partial word is held
   * - Whole-word writes
     - 1
     - A word is written at once, so the fill moves in steps of 8 bytes even with an exactly even client
   * - `client_valid` band
     - 2 `b`
     - A band of `b` words, counted twice because JC may have centred the fill with the client at either edge of it, and JC moves the fill by one byte per frame at most
   * - `line_req` band
     - 2
     - The framer keeps within one request of its even schedule, which moves the fill by a word either way in the same manner
   * - Lock
     - 2
     - At the lock the read side's words change from the AMP's request timing to the client's. The two have the same rate but unrelated phases, so the mean fill moves by up to a word either way before JC can act

With an even client and an even framer the first four rows give a swing of 38 bytes. The buffer therefore needs `9 + 2 b` words, 11 for the band of 1 word at depth 8 and 17 for the band of 4 words at depth 16. `BUFFER_DEPTH` stays the depth that the interface specification states the band against, and the buffer has `BUFFER_DEPTH + 4` words: 12 at depth 8 (768 flops) and 20 at depth 16. The fill target is 2 bytes below the middle of the buffer (46 bytes at depth 8), which centres the swing of an even client.

We checked the budget in a simulation of `amp_mapper` alone with a behavioural read side. The client sat at either edge of its band at the lock and moved to the other edge after it, the framer wandered within its one request or crossed it once after the lock, and the lock fell at 20 instants across an OPU3 frame, with the framer 0 and 40 ppm faster and slower than the client. The margins below are the worst found, as room in bytes above the fill at any write and below the fill that a request needs:

.. list-table:: Word buffer margins, worst case found
   :header-rows: 1

   * - `BUFFER_DEPTH`
     - Words
     - Client band (words)
     - Framer band (requests)
     - Above (bytes)
     - Below (bytes)
   * - 8
     - 8 (`BUFFER_DEPTH` alone)
     - 1
     - 0
     - -7
     - -6
   * - 8
     - 10
     - 1
     - 1
     - -4
     - 2
   * - 8
     - 11
     - 1
     - 1
     - 0
     - 6
   * - 8
     - 12
     - 1
     - 1
     - 4
     - 10
   * - 16
     - 20
     - 4
     - 1
     - 12
     - 18

A negative margin is a refused write or a request without its data. `BUFFER_DEPTH` words alone fail at the lock even with an even framer, and 2 more words for the framer still overflow. 11 words, the budget's figure, leave nothing above the fill in one case, so the buffer has 12. Depth 16 gets the same 4 words, 3 more than its band needs. The bench's jitter runs cover the client band with an even framer (`+test=jitter` at depth 8, `+test=jitter +deviation=5` at depth 16). Depths below 8 are not supported, because by the budget depth 6 leaves no room for a client band and depth 4 does not hold an even client. That miss is listed in the README and in the design review table (R7).

A request takes its bytes from the word at the read slot and from the next one, and the buffer is read in the following cycle. The request may count a word that is written only in that cycle, and the read then takes it from the write port. Whether it does is decided from the word count in the request cycle, not from the slots at the read. A full buffer writes the slot being read in that same cycle, and the read must then give the slot's old word, which it does because the write lands only at the end of the cycle.

The JC decision compares the mean fill over the previous OPU3 frame with the target. A mean more than half a byte above it gives JC 01 (NJO carries data), more than half a byte below it JC 11 (PJO carries no data), and otherwise JC 00. The mean is used because the fill at a single word jumps by 8 bytes, which made a decision from one sample swing back and forth. Each frame moves the mean by one byte at most, and 20 ppm on each side gives about 0.3 bytes per frame of drift. While the read side free-runs, JC stays 00, and the AMP steers the fill's frame mean to the same target by moving the phase of the 17 requests in each frame that make no word: a step of 238 requests moves the mean by one byte.

The write stream trails the aligner's in-frame state by the interpreter's four stages. At the loss of frame the read side stays locked until the words already on their way have been made, and takes the AMP's demand from the next cycle, so the fill stays where JC held it. At the return to frame the read side waits for a written word that lands where its free-running counter goes next, and locks there. The two counters make their words at different times, so even a frame that comes back at its old place can stand a word off for a few cycles, and a lock at the first written word would move the outgoing frame by 8 bytes. After 32 written words without such a word the read side locks anyway, and the outgoing frame moves. The wait can leave one byte more in some channels' stores, and the first write-back after the return to frame recentres every channel's store anyway.

B2 accumulators and hold register
---------------------------------

B2 byte `j` covers column positions `j mod 768`, and a word holds 8 consecutive columns, so word `w` of a row updates accumulator word `w mod 96`. A row is 90 times 96 words, so each of the 96 words of the `sram_1r1w_128x64` is read, XORed and written back once every 96 valid words, far from any read-after-write hazard. Rows 1 to 3 of the section overhead (words 0 to 287 of those rows) are not accumulated.

The B2 of frame `n` is inserted in row 5 of frame `n + 1` (words 0 to 95), after rows 1 to 4 of frame `n + 1` have already been accumulated. The accumulators cannot keep both frames, so the finished values are copied into a hold register of 96 words of 64 bits (6,144 flops) during the first 96 cycles of frame `n + 1`'s first row of section overhead, which has 288 read-side words without accumulation. The same reads write every accumulator word back to zero. The hold register shifts out one word per valid word in row 5, words 0 to 95.

Interpreter in-flight state
---------------------------

The state word has 46 bits in the bank, of which 26 are carried through the hold register: 22 counter bits and the 4 spare bits. The other 20 bits are written as zero.

.. list-table:: Channel state word
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - candidate pointer
   * - 11:10
     - consecutive equal candidates
   * - 14:12
     - consecutive invalid pointers (toward LOP)
   * - 17:15
     - consecutive NDF-enabled pointers
   * - 19:18
     - consecutive all-ones pointers (toward AIS)
   * - 21:20
     - frames still to wait before an increment or decrement is taken (3 after each NDF, increment or decrement taken)
   * - 41:22
     - unused, written as 0
   * - 45:42
     - adjustment spacing count (spare bits of the interpreter)

In the hold register the spare bits sit next to the counters (entry bits 25:22), and the entry adds 6 bits that carry the H1 summary from H1 to H2 and the events after H2, so it is 32 bits wide. With 32 stages per lane that gives 1,024 flops per lane and 8,192 per port, less than the 11,800 of the first estimate, which assumed the full 46-bit word. The received pointer and state are held per channel in flops (12 bits, 3,072 per port) because the generator and the channel query need them outside the pointer windows.

Size and outlines
-----------------

The first synthesis (run synth-1 in runs/) gave 32,755 flops and 164,606 cells per port, with 20,955 um2 of cell area. The flop count is close to the plan's estimate: the in-flight state 8,192, the B2 hold register 6,144, the per-channel received pointers and states, generated pointers, store pointers, J1 tags, spacing counts and event flags about 10,000, and the pipelines the rest. The cell count is not, because the kit has no flop with an enable and its flops have only a QN output, so every per-channel array flop carries a hold multiplexer and an inverter. The planned size of the partition is therefore corrected to about 165,000 cells. This is above the requirements' estimate of 26,000 instances and the specification's planned 52,000 cells, and the size check's miss is listed with its figure. `BUFFER_DEPTH` moves at most 768 flops, which cannot bring the count near the estimate, so it is set at the low end of its range (see Word buffer).

The outline follows from the synthesized cell area `A_cells`, with every flop counted as the SDFHx1 that it becomes at the scan swap, and the macro area `A_macro` (2,698 um2)::

    area = (A_cells + A_macro) / 0.52, width = sqrt(area / 1.6), height = 1.6 width

Both are rounded up to the row height (0.270 um) and the site width (0.054 um). With synth-1's 24,554 um2 of cells counted that way, the core is 181.0 x 289.7 um and the die, with its pin margin, 185.3 x 294.0 um.

The top follows from the measured partition width `W` and height `1.6 W`. The four partitions stand in one row with 10 um channels and 8 um margins, so the top is `4 W + 46` um wide, and the strip height `S` that gives 1.6 to 1 is::

    S = (4 W + 46) / 1.6 - 1.6 W = 0.9 W + 29 um

At the measured `W` of 185.3 um the top is about 787 x 490 um with a 196 um strip. The strip holds the eight 256x64 banks (5,618 um2), the top's own logic and the keep-out.

Channel widths
--------------

Each lane owns a band of the partition's height divided by 8 (30 um at 240 um). The lane's interpreter logic sits west of its state bank in that band: the hold register alone is 1,024 flops (373 um2) and, with the interpreter logic and the per-channel arrays, about 800 um2. At a local density of 70% that needs a strip about 38 um wide west of the state column. The gaps of at least 6 um between stacked macros carry the other lanes' east-west wiring and no cells wider than a buffer. The generator lane logic sits directly west of its elastic bank in the same way.

Clocking
--------

`core_clk` and `ring_clk` enter each level at the south edge. In a partition the core tree drives every flop and macro, with each macro's clock pin taken early from its own tap, because a macro input needs 50 ps of hold in the typical-only model and a port has about 1,700 of them. The ring tree drives the ring segment and its half of the crossings only. In the top, the core tree balances the top's flops against the partitions' insertion delay from their timing views, so that the staged bus registers on both sides of a partition pin see the same mean arrival. Both clocks run at 100 MHz in shift mode, and the same trees are used.

Port budgets
------------

.. list-table:: Timing budgets
   :header-rows: 1

   * - Interface
     - Budget
   * - top client inputs
     - input delay 550 ps, first top stage at the west edge
   * - top line outputs
     - output delay 400 ps, last top stage at the east edge
   * - `line_req`, `line_req_sof`, `line_req_mfas`
     - input delay 400 ps
   * - top ring in and out
     - 2.25 ns on `ring_clk`
   * - partition core data ports
     - 500 ps outside and 500 ps inside, minimum delay 0
   * - partition ring ports
     - half a ring period (2.5 ns) outside and inside
   * - scan in and out
     - 5 ns, half the shift period

Budgets count from the mean clock arrival at the registers. Every partition data port is registered next to its pin, so the inside half holds one wire and one flop setup.

Line answer latency
-------------------

A line word answers `line_req` exactly 8 cycles after the cycle in which the top samples it. The top uses two stages on the way in (its east input register and a staging register next to the partition's east edge) and two on the way out (a staging register in the strip and the east output register). The partition uses 4: the `odu_req` input register, the word buffer read, the overhead and rotator select, and the output register.

IR drop
-------

The 2% static drop per rail is shared out as 0.5% inside a partition and 1.5% from the bumps to the partition's M5 straps. At the nominal 0.7 V these are 3.5 mV and 10.5 mV. The partition's run is fed only at the top's via-stack sites, so the drop along its M5 straps is counted in its own share. SRAM power for IR is 2.5 mW per 64x64, 1.2 mW per 32x46, 3 mW per 128x64 and 1.5 mW per 256x64, which gives 32.6 mW of SRAM per port and 12 mW at the top.

Scan chains
-----------

Chains hold one clock domain each and at most 690 flops in `mapper_port` and 700 at the top. The first placement of the port stitched 32,913 core flops and 195 ring flops (the scan swap of run place-1 in runs/). With an allowance of 10% for growth up to RTL freeze the core flops need 36,200 / 690 = 52.5, so 53 core chains, and the ring flops 1 chain. We add 2 core chains of margin, so that no chain comes near 690 after placement-based stitching and the ECO's two ring flops join the ring chain. `SCAN_CHAINS_PORT` is 56, and chain 0 is the ring chain.

At the top every partition chain runs to a top port, 4 times 56 = 224. The top's own logic has 5,754 flops at synthesis, which with the same allowance fit in 9 core chains and 1 ring chain of at most 700. `SCAN_CHAINS_TOP` is 234, and the top's own ring chain is chain 224.

ECO provisions
--------------

The ECO makes the minimum spacing between generated adjustments selectable per port (4, 6, 8 or 16 frames) through `GEN_CTRL` bits 1:0. The base design prepares for it as follows:

* `GEN_CTRL` bits 1:0 cross through the configuration crossing into kept core capture flops (`spacing_select`), constant 0 in the base design.
* The spacing count already lives in the state word's spare bits (45:42), carried through the hold register, with its step and load logic in a kept unit per lane (`spacing_count`) next to the interpreter's write-back logic. Its load value is one 4-bit constant for the port, so the ECO changes only that constant into a selection by the field.
* The ring chain has room for the 2 new ring-clock field flops.

The first version of the ECO kept the base's 2-bit spacing flops per channel and moved the count into the spare bits itself. Its patch added 154 cells (8 lanes of 18 cells of count logic, and 10 for the field), above the limit of 150, so the move went into the base design before RTL freeze. The base lost 264 core flops with it. The ECO's patch (eco/spacing.patch) now adds at most 21 cells on the frozen base: 10 for the field register with its 2 ring-clock flops, 4 for the load selection and at most 7 in the `GEN_CTRL` read-back, and no core flop (`make eco-count`). Its bench patch shows the spacings of 4, 6, 8 and 16 frames with no early adjustment (`make eco-bench`).

Because the outgoing frame is through-timed, a count stepped at each write-back counts outgoing frames exactly. The ECO adds at most 150 instances and moves at most 2% of the placed cells, and its patch is synthesized before RTL freeze to check the count.

RTL freeze
----------

The RTL is frozen at commit 40f067e. Later changes to rtl/ need a reason from a report, a review finding or a failing test, and are listed here. At freeze the partition synthesizes to 170,976 cells with 33,144 flops and 21,688 um2 of cell area (run place-3 in runs/). Its core is 179.496 x 287.280 um and its die 183.816 x 291.600 um, at 52.0% utilization of cells and macros over the core, and the placed design meets setup at SS with ideal clocks (+17.7 ps).

Synthesis later names every flop after the register bit that it drives, so that sign-off's crossing entries can name registers. The RTL did not change, but the netlist moved slightly: 171,724 cells with 33,144 flops and 21,744 um2 of cell area, a core of 179.712 x 287.550 um and a die of 184.032 x 291.870 um at 52.0% utilization (run route-4 in runs/).

The outline of run route-4 is the frozen one. The floorplan script now states it as fixed numbers and no longer derives it from a synthesis, and the floorplan check judges the 52% target on the frozen netlist in that outline, at the floorplan.

Changes to rtl/ after freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The event reporter's flags are set-only: each flag takes the OR of the events that arrive for its row, and the row that the sweep loads restarts from them. Each lane holds its flags as one vector of the 32 rows per event bit, next to its own kept copy of the write-back index. The ports behave exactly as before. A first version that looped over rows and lanes made the bench's RTL runs about four times slower in Verilator (the 7-frame workload from 22.5 s to 84.1 s); the vector form runs it in 29.2 s.
     - Sign-off's slack check on the routed partition (run signoff-2): setup missed by 99.6 ps at SS on 232 endpoints, all in the flag update, which read a 32-bit row through a 32-to-1 select before setting its bits, and whose one index decode drove all 1,024 flags across every lane's band (14 cells from u_events/writeback_index[4] to u_events/flags[62]).
   * - The ODU3 timing unit's request registers, one copy per partition, are kept apart in synthesis.
     - At the top's global route (on route-4's partition views) the worst setup paths ran from the request registers into `u_port0` over 708 um: Yosys had merged the four copies into one register that drove all four partitions from the east edge (10 flops in the netlist for 40 in the RTL).
   * - The ODU3 timing unit's pin registers (`request`, `request_sof`, `request_mfas`) are one set per partition, so that each set can stand on its own partition's path from the request pins (the top's placement puts it a quarter of the way from the pins). The request still takes two top cycles to the partition and the line answer latency stays at 8 cycles.
     - At the top's global route on route-6's partition views (run route-top-6), port 0's request copies missed setup by 64.6 ps: one pin register at the east edge drove all four copies, and port 0's path took 976 ps over about 600 um in one cycle, with a hold buffer at its start for port 3's short branch.
   * - The word buffer has `BUFFER_DEPTH` + 4 words, and its read takes a word from the write port only when the word count of the request cycle shows that word not yet written (see Word buffer).
     - Bench runs with the framer one request behind its even schedule (`+framer=stuff` and `+framer=walk`): a full buffer wrote the slot that was being read, the read took the word eight words later, and at depth 8 the buffer overflowed at a fixed stuff block after the lock with a client at the edge of its band.
   * - At a loss of frame the read side stays locked until the words in flight are made and then follows the AMP's demand, which is always sent. At the return to frame it locks at the first of 32 written words that lands on its free-running place.
     - The workload run with the framing pattern broken in four frames: the read side made words beside the demand, the word buffer overflowed about 150 requests later, and the relock at the unchanged position moved the outgoing frame by 8 bytes.
   * - The ring side of each configuration crossing resets its copy of the core's acknowledge to 1, so that after a ring reset it starts the reload only once the core has dropped an acknowledge left from before.
     - The ring run with a ring reset 6 to 18 ns after byte 7 of a write to `TICK_PERIOD` or `AMP_CTRL`: the ring took the stale acknowledge for the reload's, and the core kept the written value for good.
   * - `PORT_STATUS` counts all 256 channels in AIS or LOP while the port is out of frame, after a core reset included.
     - The ring, resets and workload runs read 0, or the count from before a loss of frame, while every channel was in LOP.
   * - The pointer interpreter takes an NDF-enabled pointer in any frame in NORM or AIS, and an increment or decrement once the last NDF, increment or decrement taken is more than three frames back (G.707 Annex C). State bits 21:20 hold the frames still to wait.
     - The workload run's channels 128 to 191, with an NDF one to three frames after an adjustment, two NDFs two frames apart, and an increment after an invalid pointer: each was refused.
   * - After a J1 move to offset 781 or 782 the spacing count is loaded one step on when the NDF's frame has already gone out.
     - The workload run's channels 192 to 255: after an outgoing NDF to 781 or 782 the next adjustment went out one frame late.
   * - The J1 check skips a channel from a write-back that decided an adjustment up to that adjustment's last H3 or stuff byte, and a J1 move no longer clears the decision.
     - A case at the base spacing with an NDF to 782 one frame after an upstream decrement: the J1 left in the first H3 byte of the frame whose write-back had decided the decrement, the decision was cleared after that byte, and the J1 stayed two bytes into a pointer unit. In a second case the J1 of an NDF to offset 0 cancelled an increment, which then waited four frames until the next upstream increment underflowed the store.
   * - Each store lane marks a channel whose read in the last 12 columns of a row finds the write and read pointers equal, and the channel's next write-back recentres it with NDF and the recentring event, also with the fill in range. This adds 272 flops per port, 32 marks and two more flops per lane.
     - The ECO's spacing of 6 frames with upstream increments in frames 4 and 9: the second upstream increment underflowed the store just before the generator's increment, the fill was 3 again at the next write-back, and no recentring followed.
   * - The J1 check also compares a channel whose NDF is still waiting for its pointer, so a second J1 move before that pointer sets the generated pointer and the offset that the NDF carries.
     - The workload run's channels 64 to 95 of the increment kind, with an upstream increment in frame 4 (the fill stays at 3), an NDF to offset 781 in frame 6 and an NDF to offset 0 in frame 7: the second J1 left the store at offset 782 before outgoing frame 7's pointer, which carried the NDF to 780, where the first J1 had left, and frame 8 needed a second NDF.
