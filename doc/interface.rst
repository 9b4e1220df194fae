Interface of sentosa-map
========================

sentosa-map maps four STM-256 client streams into four OPU3 payloads for the line-side OTU3 framer. Each port interprets the AU-4 pointers of its 256 AU-4s, passes every VC-4 through an elastic store, generates new AU-4 pointers against an outgoing frame that is through-timed from the incoming one, regenerates the section overhead, and maps the result into OPU3 with AMP. This document gives what is seen at the ports and registers of both levels, `mapper_top` and the partition `mapper_port`, completely enough to verify from. Sizes, budgets and floorplan are in the plan.

Conventions
-----------

All data buses carry bytes in transmission order from the most significant byte: byte 0 of a word is bits 63 to 56, byte 7 is bits 7 to 0. Within a byte, bit 7 is sent first, and G.707 and G.709 bit 1 is bit 7 here. All ports except the asynchronous resets are sampled or driven on the rising edge of their clock. A "cycle" is one `core_clk` cycle unless the ring is named.

A channel is the AU-4's place in the STM-256 byte interleave, 0 to 255. Once the frame is found, word `w` of a row (counted from 0 at the first A1) carries channel `(8 w + k) mod 256` in byte `k`, so byte lane `k` carries channels `k`, `k + 8`, up to `k + 248`.

Top-level ports
---------------

.. list-table:: `mapper_top` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - `core_clk`
     - in
     - 1
     -
     - south
     - core clock, 1.0 GHz (100 MHz in shift)
   * - `ring_clk`
     - in
     - 1
     -
     - south
     - register ring clock, 200 MHz, asynchronous to `core_clk` (100 MHz in shift)
   * - `core_rst_n`
     - in
     - 1
     - async
     - south
     - core domain reset, active low
   * - `ring_rst_n`
     - in
     - 1
     - async
     - south
     - ring domain reset, active low
   * - `scan_en`, `test_mode`
     - in
     - 1, 1
     - static
     - south
     - scan shift enable and test mode, both 0 in functional mode
   * - `scan_in`, `scan_out`
     - in, out
     - `SCAN_CHAINS_TOP`
     - both
     - south
     - scan chains, tied off in the RTL and stitched after placement
   * - `client<p>_data`
     - in
     - 64
     - core
     - west
     - STM-256 words of port p (p = 0 to 3)
   * - `client<p>_valid`
     - in
     - 1
     - core
     - west
     - `client<p>_data` holds a word
   * - `client<p>_sof`
     - in
     - 1
     - core
     - west
     - the word holds the first A1 byte of a frame, as the PCS found it (a hint only)
   * - `line<p>_data`
     - out
     - 64
     - core
     - east
     - OPU3 word of port p
   * - `line<p>_valid`
     - out
     - 1
     - core
     - east
     - `line<p>_data` holds the word that answers a request
   * - `line<p>_sof`
     - out
     - 1
     - core
     - east
     - the word is the first of an OPU3 frame (it holds row 1 columns 15 to 22)
   * - `line_req`
     - in
     - 1
     - core
     - east
     - the framer requests one word from every port
   * - `line_req_sof`
     - in
     - 1
     - core
     - east
     - with `line_req`, the request is for the first word of an OPU3 frame
   * - `line_req_mfas`
     - in
     - 8
     - core
     - east
     - with `line_req_sof`, the MFAS value of that frame
   * - `ring_in_data`, `ring_in_sync`
     - in
     - 8, 1
     - ring
     - south
     - register ring input, `ring_in_sync` marks byte 0 of a ring frame
   * - `ring_out_data`, `ring_out_sync`
     - out
     - 8, 1
     - ring
     - south
     - register ring output

Partition ports
---------------

`mapper_port` is placed four times (`u_port0` to `u_port3`). Every data port is registered inside the partition next to its pin, and every output comes straight from a flop.

.. list-table:: `mapper_port` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - `core_clk`, `ring_clk`
     - in
     - 1, 1
     -
     - south
     - clocks
   * - `core_rst_n`, `ring_rst_n`
     - in
     - 1, 1
     - async
     - south
     - resets, synchronized inside the partition
   * - `scan_en`, `test_mode`
     - in
     - 1, 1
     - static
     - south
     - scan control
   * - `scan_in`, `scan_out`
     - in, out
     - `SCAN_CHAINS_PORT`
     - both
     - south
     - scan chains
   * - `client_data`, `client_valid`, `client_sof`
     - in
     - 64, 1, 1
     - core
     - west
     - client words, as at the top
   * - `line_data`, `line_valid`, `line_sof`
     - out
     - 64, 1, 1
     - core
     - east
     - OPU3 words
   * - `odu_req`, `odu_sof`, `odu_mfas`
     - in
     - 1, 1, 8
     - core
     - east
     - the framer's request, frame start and MFAS, staged by the top
   * - `ring_in_data`, `ring_in_sync`, `ring_out_data`, `ring_out_sync`
     - in, out
     - 8, 1
     - ring
     - south
     - this partition's ring segment
   * - `event_valid`, `event_channel`, `event_code`
     - out
     - 1, 8, 4
     - core
     - south
     - per-channel event records for the top's counters

The top gives every `client<p>_*` path the same number of flop stages and every `line<p>_*` path too, so the four ports are timed alike.

Client side
-----------

The client stream is an STM-256 frame of 9 rows of 69,120 bytes (8,640 words), 77,760 words in all, scrambled per G.707 with the frame-synchronous scrambler (1 + x^6 + x^7, reset to all ones at the first byte after the first row of section overhead). `client_valid` is asserted for about 62.2% of cycles. The PCS spreads valid words evenly. The number of valid words received up to any cycle `t` stays within a band of `b` words below an even schedule `r t + c`, where `r` is the long-term rate, at most 0.65, and `c` is a fixed phase. The tolerated band depends on the word buffer's depth `BUFFER_DEPTH`: 1 word at depth 8 (the default) and 4 words at depth 16. The word buffer holds `BUFFER_DEPTH` + 4 words (12 at the default and 20 at depth 16), where the requirements plan 8 words, because 8 words cannot hold the band of 1 word with the framer's one-request deviation at the lock. It must hold at every phase of the client and while `line_req` keeps within its own bound (see Line side), also when the read side locks to the written stream, because the client can then cross its whole band before the JC decisions have moved the fill. For example, a client that alternates every thousand cycles between an even schedule and one word behind it keeps within `b = 1`. Depths below 8 are not supported (see the plan's word buffer section). The port does not depend on `client_sof`.

The aligner searches for the 768 A1 (0xF6) and 768 A2 (0x28) bytes at all eight byte offsets of the word. It declares in-frame after two consecutive frames with the framing pattern at the expected place, and out-of-frame after four consecutive frames without it. The framing pattern checked is the last 8 A1 bytes followed by the first 8 A2 bytes. Out-of-frame is also declared when `client_valid` stays low for 64 consecutive cycles, which is far beyond the spread bound above, because otherwise a client that stops would freeze the read side (see Loss of frame).

Pointer interpretation
----------------------

Each AU-4 pointer is interpreted per G.707 Annex C with the states NORM, AIS and LOP and the events below. The pointer bytes of channel `c` are H1 and H2 in row 4 at columns `c` and `c + 768` counted from 0, and the three H3 bytes at columns `c + 1536`, `c + 1792` and `c + 2048`.

.. list-table:: Pointer interpreter rules
   :header-rows: 1

   * - Received H1 H2
     - Rule
   * - NDF normal (0110, or three of four bits matching), valid offset (0 to 782) equal to the current pointer
     - normal pointer, counts toward nothing
   * - NDF normal, offset different from the current pointer
     - a new pointer candidate, accepted after three consecutive equal candidates (no NDF)
   * - NDF enabled (1001, or three of four bits matching), valid offset
     - new pointer taken at once (NDF event), in NORM or AIS
   * - NDF normal, I bits inverted in three or more of five, D bits in two or fewer
     - increment: the three bytes after the last H3 carry no data in this frame
   * - NDF normal, D bits inverted in three or more of five, I bits in two or fewer
     - decrement: the three H3 bytes carry data in this frame
   * - H1 and H2 all ones
     - counted toward AIS: three consecutive give the AIS state
   * - anything else (invalid offset, invalid NDF), and any pointer whose SS bits are not 10
     - counted toward LOP: eight consecutive give the LOP state

An NDF-enabled pointer is taken in any frame in NORM or AIS. An increment or decrement is taken only when the last NDF, increment or decrement that the channel took is more than three frames back, whatever the frames between carried. For example, after an NDF in frame `n` an increment in frame `n + 3` is refused and one in frame `n + 4` is taken. An increment or decrement inverts the offset bits in the frame that carries it. In NORM, eight consecutive NDF-enabled pointers also give LOP, and the eighth still moves the pointer and counts as an NDF event. AIS and LOP leave to NORM on three consecutive equal normal pointers. In AIS, a valid NDF-enabled pointer also leaves AIS at once. Channels in AIS or LOP carry AU-AIS out.

The counters interact as follows, where G.707 leaves the choice open:

* A new pointer candidate does not count toward LOP, and it clears the count of invalid pointers.
* An increment or decrement that is refused counts as an invalid pointer.
* In LOP an NDF-enabled pointer counts toward nothing and breaks a run of equal pointers.
* An NDF that is taken in AIS counts toward the eight NDF-enabled pointers that give LOP.

The VC-4 bytes of a channel are those of the 261 payload columns, in order, with the H3 bytes added in a decrement frame and the three bytes after H3 removed in an increment frame. The J1 byte is the payload byte at offset `3 p` after the last H3, where `p` is the current pointer.

Outgoing STM-256
----------------

The outgoing STM-256 frame is the incoming frame delayed by a fixed number of valid words, so each channel's fill only moves with pointer adjustments. Every outgoing frame carries:

.. list-table:: Regenerated section overhead
   :header-rows: 1

   * - Bytes
     - Content
   * - A1, A2 (row 1, columns 0 to 1535)
     - 0xF6, 0x28
   * - J0 (row 1, column 1536)
     - 0x01
   * - Z0 (row 1, columns 1537 to 2303)
     - 0xCC
   * - B1 (row 2, column 0)
     - BIP-8 over every byte of the previous outgoing frame after scrambling
   * - B2 (row 5, columns 0 to 767)
     - BIP-24 per STM-1 position (B2 byte `j` covers column positions `j mod 768`) over every byte of the previous outgoing frame but rows 1 to 3 of the section overhead, before scrambling
   * - H1, H2, H3 (row 4)
     - the generated pointer of each channel, with the Y (0x93) and all-ones bytes of G.707
   * - every other section overhead byte
     - 0x00

The outgoing pointer of each channel starts with NDF (1001) at the offset where the channel's J1 byte leaves the store, and later frames carry NDF 0110. The generator compares each channel's fill at that channel's write-back of the state word (row 4, the H3 columns of the incoming frame) with fixed thresholds and decides at most one adjustment. A low fill gives an increment (the three bytes after the last H3 are stuff, 0x00), a high fill a decrement (the H3 bytes carry data). Adjustments of one channel are at least four outgoing frames apart, counted from the channel's last adjustment or NDF. When a J1 byte leaves the store at another offset than the generated pointer (after an incoming NDF, for example), the channel's next outgoing pointer carries the new offset with NDF enabled. Every J1 byte that leaves before that pointer goes out is compared too, so the pointer carries the offset of the last one. A J1 byte that is still in the store when the next J1 byte of its channel is written gives no NDF. An adjustment that the write-back has decided always goes out in full, with its three H3 or stuff bytes. A J1 byte that leaves the store between that write-back and the adjustment's last H3 or stuff byte is not compared, and the channel's next J1 byte, one frame later, is compared with the adjusted pointer instead. When a channel's store overflows or underflows at any byte, the channel's next write-back moves the read pointer by the multiple of three bytes that brings the fill nearest the nominal fill, so that the channel's J1 keeps a position that a pointer can express. This holds also when an adjustment has brought the fill back into range by that write-back. The next frame carries the resulting offset with NDF enabled, and an NDF event is reported.

A channel in AIS or LOP, or every channel while `force_au_ais` is set or the port is out of frame, sends AU-AIS: every byte of the channel's AU-4 is all ones, the whole AU-4 pointer (H1, the two Y bytes, H2, the two fixed all-ones bytes and the three H3 bytes) included. The section overhead stays valid. When `force_au_ais` is cleared, each channel goes on with NDF 0110 at its offset. Every byte after the first row of section overhead is scrambled as on the input.

Line side
---------

`line_req` comes in ODU3 timing, about 62.7% of cycles. Like `client_valid`, it is spread evenly: the number of requests up to any cycle stays within one request of an even schedule at the long-term request rate. A request with `line_req_sof` asks for the first word of an OPU3 frame, and `line_req_mfas` gives that frame's MFAS. The framer issues exactly 1,905 requests per OPU3 frame. Each request is answered by one word on every port exactly 8 cycles after the cycle in which `line_req` is sampled at the top (4 of those cycles are inside the partition, from `odu_req` to `line_data`). The answer to a request with `line_req_sof` has `line<p>_sof` set. After a core reset the port places client data only from the first OPU3 frame that starts after the configuration reload, so the words that answer earlier requests carry no client data. `line<p>_valid` is low in every cycle that answers no request.

An OPU3 frame is sent as 4 rows of 3,810 bytes (columns 15 to 3824), row after row, packed eight bytes to a word, so 1,905 words a frame. The mapping is asynchronous CBR40G per G.709:

.. list-table:: OPU3 frame
   :header-rows: 1

   * - Bytes
     - Content
   * - column 15, rows 1 to 3
     - reserved, 0x00
   * - column 15, row 4
     - PSI. PSI[0] (payload type, register `AMP_CTRL`, reset 0x02) in the frame whose MFAS is 0, 0x00 in every other frame
   * - column 16, rows 1 to 3
     - JC. Bits 7 and 8 (bits 1 and 0 here) carry JC, the others are 0. All three bytes are equal
   * - column 16, row 4
     - NJO: data when JC is 01, otherwise 0x00
   * - columns 1265 to 1280 and 2545 to 2560, every row
     - fixed stuff, 0x00
   * - column 17, row 4
     - PJO: data when JC is 00 or 01, 0x00 when JC is 11
   * - every other column 17 to 3824
     - STM-256 data in order

JC 00 carries 15,104 client bytes in the frame (1,888 words), JC 01 one more and JC 11 one less. JC 10 is never sent. The JC decision is taken from the mean fill of the port's word buffer over the previous OPU3 frame and keeps the fill centred. JC is 00 while the port is out of frame. The STM-256 byte stream is continuous across frames, with no byte lost or repeated while the port is in frame and `client_valid` and `line_req` keep within their bounds.

Loss of frame
-------------

While the aligner is out of frame the read side free-runs at 1,888 words per OPU3 frame on average, driven by the AMP's demand, and sends a valid outgoing frame in which every channel carries AU-AIS. The words of the incoming frame that are on their way when the frame is lost are sent first, and the free-running words follow them with no word added or left out, so the word buffer's fill stays where JC held it. The AMP holds the fill at the JC target meanwhile by moving the requests that make no word, by one word per frame at most. When the aligner goes in frame again, the read side locks again to the incoming frame, and every channel restarts with an NDF-enabled pointer. The read side locks at the first written word that falls on the free-running frame's next position, so the outgoing frame is kept, with B1 and B2 valid, whenever the incoming frame comes back where the free-running frame stands. If none of the first 32 written words falls there, it locks at the 32nd and the outgoing frame moves. The interpreter starts every channel in LOP after a core reset and again at each return to frame, so a channel carries AU-AIS until its third equal normal pointer, in the second frame after the confirming framing pattern, and that frame carries its NDF-enabled pointer. A run that ends earlier sees AU-AIS on every channel of the port. A loss of frame is reported as a defect on every channel (see Events).

Register ring
-------------

The ring runs on `ring_clk`. A ring frame is 8 bytes, with `ring_in_sync` high in the cycle that carries byte 0. Frames may follow each other at once or with idle bytes between them. Idle bytes have `sync` low and are forwarded unchanged.

.. list-table:: Ring frame
   :header-rows: 1

   * - Byte
     - Bits
     - Content
   * - 0
     - 7:4
     - hop count: the number of segments still to pass before the target
   * - 0
     - 3:2
     - operation: 00 none, 01 read, 10 write, 11 reserved
   * - 0
     - 1:0
     - 0
   * - 1, 2
     - 15:0
     - register address, byte 1 most significant
   * - 3 to 6
     - 31:0
     - data, byte 3 most significant. Written by the target on a read
   * - 7
     - 7:6
     - status: 00 as sent, 01 ok, 10 not ready, 11 error. Written by the target
   * - 7
     - 5:0
     - check: CRC-6 (x^6 + x + 1, initial value 0, bits in transmission order) over bytes 0 to 6 as sent by this segment

The controller in `mapper_top` is hop 0 and ports 0 to 3 are hops 1 to 4. The ring runs from `ring_in_*` through the controller and ports 0 to 3 to `ring_out_*`, and each segment delays every byte by exactly one `ring_clk` cycle, so a byte leaves `ring_out_data` 5 ring cycles after it enters `ring_in_data`.

Every segment forwards a frame with the hop count decremented by one, modulo 16, and acts on the frame that arrives with hop count 0. A segment that changes bytes 0 to 6 updates the check by adding the CRC-6 of the change (the CRC is linear), so the check stays wrong after an error on any earlier hop and stays right after a correct change. The acting segment decides the status from the received check, the operation and the address, and writes byte 7 last:

.. list-table:: Ring status
   :header-rows: 1

   * - Case
     - Status
     - Effect
   * - check bad
     - error
     - nothing written
   * - operation reserved, address not mapped, write to a read-only register, or read of a write-only register
     - error
     - nothing written
   * - read of a core-domain register while the core is in reset or reloading, or a two-step read whose result is not ready
     - not ready
     - data bytes are 0
   * - otherwise
     - ok
     - a write is committed, a read returns the data
   * - operation none
     - unchanged
     - frame forwarded, no action

A write is committed only after byte 7 has arrived, so a bad check never changes a register. A frame cut short by a new `ring_in_sync` is forwarded as received and causes no action.

Port registers (hops 1 to 4)
----------------------------

Configuration registers live in the ring domain and reach the core domain through the configuration crossing. Status registers marked core are copied from the core domain. Bits that the table does not name read as 0 and are ignored on write.

.. list-table:: `mapper_port` registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - `PORT_ID`
     - RO
     - 0x534D0001
     - identification
   * - 0x0001
     - `GEN_CTRL`
     - RW
     - 0x00000000
     - bit 8 `force_au_ais`. Bits 1:0 reserved for the adjustment spacing, read as 0 and ignored on write
   * - 0x0002
     - `AMP_CTRL`
     - RW
     - 0x00000002
     - bits 7:0 payload type sent in PSI[0]
   * - 0x0010
     - `PORT_STATUS`
     - RO, core
     - 
     - bit 0 in frame, bit 1 client timeout, bits 15:8 JC of the last OPU3 frame (bits 9:8), bits 31:16 number of channels in AIS or LOP after the last frame's write-back, and 256 while the port is out of frame
   * - 0x0020
     - `CHANNEL_SELECT`
     - WO
     - 
     - bits 7:0 channel. Starts a two-step read of that channel's status
   * - 0x0021
     - `CHANNEL_STATUS`
     - RO, core, two-step
     - 
     - bits 9:0 received pointer and bits 11:10 state (0 NORM, 1 AIS, 2 LOP), both from the channel's last H2; bits 25:16 generated pointer, set at the write-back and when the channel's J1 leaves the store at another offset, so it can lead the pointer sent by a frame, and free before the channel's first write-back, while it sends AU-AIS and while its store is recentred; bits 31:28 store fill in bytes at the last write-back

Top registers (hop 0)
---------------------

Bits that the table does not name read as 0 and are ignored on write.

.. list-table:: `mapper_top` registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - `TOP_ID`
     - RO
     - 0x534D0100
     - identification
   * - 0x0001
     - `TICK_PERIOD`
     - RW
     - 1,000,000,000
     - core cycles per counter second (at least 4,096). A write applies to the running second, which ends once it has lasted the new period, or as soon as the value reaches the core if it is already longer
   * - 0x0010
     - `SECOND_COUNT`
     - RO, core
     -
     - number of ticks since the core reset, modulo 2^32
   * - 0x0020
     - `COUNTER_SELECT`
     - WO
     -
     - bits 7:0 channel, bits 9:8 port, bit 12 bank (0 the last completed second, 1 the running second). Starts a two-step read
   * - 0x0021
     - `COUNTER_LOW`
     - RO, core, two-step
     -
     - bits 31:0 of the selected counter word
   * - 0x0022
     - `COUNTER_HIGH`
     - RO, core, two-step
     -
     - bits 63:32 of the selected counter word

Two-step reads
--------------

A write to a select register (`CHANNEL_SELECT`, `COUNTER_SELECT`) requests the value from the core domain and clears the result. A read of the result register returns not ready until the value has arrived, then ok with the value, and keeps returning it until the next select write. A select write while a request is pending replaces it, and only the last request's value is returned. A reset of either domain drops a pending request, and the result reads not ready until the next select write completes. A result arrives within 64 core cycles and 8 ring cycles of the select write's commit. A select written while the core is in reset or reloading is dropped.

Configuration crossing and resets
---------------------------------

Configuration registers cross to the core as one set through a four-phase request and acknowledge. A ring write is taken into the core at the next transfer, within 16 ring cycles and 16 core cycles of its commit. Writes that fall in one transfer take effect in the core together.

A reset of one domain resets only that domain. Both reset pins are asynchronous and pass a two-stage synchronizer in each level, and the flops take the synchronized reset synchronously. A domain is therefore in reset from the third rising edge of its clock after its pin falls until the second rising edge after its pin rises, and the clock must run meanwhile. For example, if `ring_rst_n` rises between ring edges 0 and 1, ring edge 2 is the last in reset, and the first cycle after the reset ends is the one sampled at ring edge 3. Outputs keep their values of before the reset for up to two cycles after the pin falls, and then take the values below.

.. list-table:: Behaviour while one domain is in reset
   :header-rows: 1

   * - Domain in reset
     - Behaviour
   * - core (`core_rst_n` low)
     - client input is ignored, `line<p>_valid` stays low, no event record is sent, counters do not change and after it both banks read zero until new records arrive, and a ring read of a core-domain register answers not ready. After the reset ends the core requests a full reload of the configuration and keeps the port idle (client words ignored, no line words) until the reload is done, within 32 ring cycles
   * - ring (`ring_rst_n` low)
     - ring bytes are not forwarded, `ring_out_sync` and `ring_out_data` stay low, and the core keeps running on the configuration it last received. After the reset ends the ring registers hold their reset values, and the core takes them at the next transfer, so a reset of the ring domain returns the configuration to its reset values

The core ignores the crossing while a synchronized copy of the ring reset, stretched past the ring's synchronizer delay, is asserted, and takes the ring's reload after it ends. In the first cycle after a reset ends, every port of that domain behaves as stated above: a ring frame whose byte 0 arrives then is handled normally, and a client word that arrives then is ignored until the reload is done. A ring frame whose byte 0 arrives while the ring domain is still in reset is lost, with no answer.

Events and performance counters
-------------------------------

Each port sends at most one event record per channel per frame, after the channel's write-back, and at most one record every two cycles. `event_code` bits are: bit 0 increment and bit 1 decrement (received), bit 2 NDF (received, or the recentring of the channel's store), bit 3 defect. A record is sent when any bit is set, and a channel in AIS or LOP, or any channel while the port is out of frame, sends a record with the defect bit in every frame.

The top keeps, for each port and channel, two counter words of 64 bits in two banks that alternate each second on a tick of `TICK_PERIOD` core cycles. Fields are counts within one second:

.. list-table:: Counter word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - increments
   * - 31:16
     - decrements
   * - 47:32
     - NDF events
   * - 48
     - defect second: a defect record was seen in this second
   * - 63:49
     - 0

A field saturates at its largest value. At each tick the running bank becomes the completed one, and the other bank becomes the running one and reads as zero for every channel from the tick on (each channel's word is cleared on its first update or read as zero). A record that the top accepts in the cycle of the tick or later counts in the new second. A read of the completed bank returns the last second's counts until the next tick. A read of the running bank returns the counts so far, and answers once the update of the same channel in progress, if any, is written back.

Scan
----

In shift mode (`scan_en` = 1, `test_mode` = 1) every flop is on a scan chain, each chain holds flops of one clock domain, and no chain is longer than 700 flops (690 in `mapper_port`). Flops are SDFHx1, which have only an inverting output, so each chain inverts at every stage. `test_mode` bypasses the reset synchronizers to the reset pins.
