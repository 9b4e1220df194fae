Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete cases through it. Every finding below was fixed in the plan or the interface, and the last column names the test or run that covers it. The covering column says what was run and what was not.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - R1
     - With the outgoing frame timed from the ODU3, the incoming and outgoing section overhead slide past each other and a channel's fill swings 9 bytes every row. A generated increment followed within three frames by an upstream decrement needs 9 + 3 + 3 + 3 bytes, more than the 16 of the store, and the VC-4 slips.
     - high
     - The outgoing frame is through-timed from the incoming one, so the fill moves only with adjustments and the fixed 9-byte overhead dip. Delay and thresholds are derived from 9 + 3 + 3 + 1 bytes.
     - Bench run workload: opposite adjustments at the four-frame limit on channels of ports 0 and 1, checked byte by byte on the line. No fill assertion inside the RTL yet, so an overflow is seen only through the payload it corrupts. Model unit test of the same sequence.
   * - R2
     - The ring status sat in byte 0, which a one-cycle segment forwards before the address and the check have arrived. An early two-step read returned ok with stale data, a bad check was reported as done, and not ready could not be sent during a core reset.
     - high
     - The status moves to byte 7 with a 6-bit check over bytes 0 to 6. The acting segment writes byte 7 last and commits a write only on a good check.
     - Bench runs ring and resets: an early two-step read, a select replaced while pending, an unmapped address, a bad check in each byte to each hop, and a core status read during core reset.
   * - R3
     - The ECO's spacing count is stepped at the incoming write-back, but adjustments are decided on the outgoing frame. With a frequency offset the windows pass each other, and setting 4 gives spacings of 3 or 5 frames.
     - high
     - Through-timing (R1) fixes the order of write-back and outgoing decision in every frame, so a count stepped at each write-back counts outgoing frames exactly.
     - Run eco-count-1 (`make eco-bench`): the patched copy's spacing run gives spacings of exactly 4, 6, 8 and 16 frames on 384 channels over the four ports with no early adjustment, and the frozen base fails the spacing-16 case. Not run: requests placed at the edge of the write-back window.
   * - R4
     - B1 was inserted after the scrambler, so it left unscrambled and the far end counted a B1 error in every frame.
     - high
     - All overhead, B1 and B2 included, is inserted before the scrambler. B2 is accumulated before scrambling and B1 after it.
     - The bench checks B1 and B2 on the line output in every frame of every run against its own G.707 computation. The reference model computes both the same way.
   * - R5
     - With a toggle handshake, a core reset alone after an even number of writes leaves the toggle and its copy equal, and the core runs on reset values. A ring reset alone clears the toggle and the core takes the ring's reset values as a new transfer.
     - high
     - The configuration crosses as one set through a four-phase request and acknowledge. After its reset the core requests a full reload and stays idle until it completes, and it ignores the crossing while a stretched copy of the ring reset is asserted.
     - Bench run resets: each reset alone in mid-traffic after an odd and an even number of writes, with an access in the first cycle after the reset ends and a frame lost while the ring is still in reset.
   * - R6
     - Reserved bits that read as zero leave no capture flops in the core, and ECO flops may only join the ring clock's leaves. About 18 cells per lane of count logic also puts the ECO near its 150-instance limit.
     - high
     - The base carries two reserved `GEN_CTRL` bits through the crossing into kept core capture flops, and holds the spacing count in the state word's spare bits with a fixed load. The ECO adds the two ring-clock field flops on an existing ring chain and the load selection.
     - Synthesis of the ECO patch before RTL freeze (`make eco-count`): the first patch added 154 cells, so the spacing count moved into the base's spare bits. On the frozen base the patch adds at most 21 cells and 2 ring-clock flops.
   * - R7
     - The word buffer's fill swings about 2 words at each fixed stuff block, plus OPU3 overhead, JC and one word for the output rotator, so at `BUFFER_DEPTH` 4 the first one-word deviation of `client_valid` overflows or underflows it.
     - high
     - The plan derives the fill budget and states the `client_valid` deviation each depth tolerates. The JC decision keeps the fill centred.
     - Still open for depths 4 and 6, which do not work with a word-granular buffer (a fill model, and an earlier RTL with an even client). Bench runs jitter at depth 8 with a 2-word band and, as a second bench build, at depth 16 with a 4-word band both pass, and the next wider band fails at each (plan, word buffer section). No fill assertion inside the RTL yet.
   * - R8
     - 30,000 SDFHx1 flops need 10,935 um2, while a 100 x 160 um outline at 52% leaves 5,622 um2 for all cells. One lane's in-flight register needs 2.6 times its channel, and 1,704 macro inputs with 50 ps of hold each would take about 8,500 hold buffers.
     - high
     - The outline is derived from the first synthesis at 52% (about 150 x 240 um expected) and channel widths from the lane logic's area. Each macro's clock is taken early from its own tap.
     - Runs synth-1 and place-1: the outline from the synthesized area is 184.7 x 293.0 um at 52.0%. Run route-1 (trial netlist): with the banks on their own early taps, hold repair added 8,356 buffers after the trees and 1,134 at global route. Run route-2 (frozen netlist): 10,171 hold buffers after the trees.
   * - R9
     - A top strip fixed at 110 um gives an aspect ratio of 1.77:1 to 1.84:1 for partitions 128 to 148 um wide, not 1.6:1.
     - medium
     - The strip height follows the measured partition width (S = 0.9 W + 29 um).
     - Run place-top-1: 785.2 x 491.7 um, 1.597 to 1, with the strip from the measured width. The floorplan check holds the aspect ratio.
   * - R10
     - An elastic bank draws 3.57 mA through one or two 0.12 um M5 straps. With via stacks every 20 um the strap drop is 12 to 25 mV (1.8% to 3.5%) against the 0.5% share, yet a partition run fed along its whole pins passes.
     - high
     - The partition's IR run is fed only at the top's via-stack sites. Straps over the macro columns are widened, and stacks are at most about 7.5 um apart along them.
     - Run ir-port-1: 0.31% on VDD and 0.39% on VSS with sources only at the stack sites, an estimate at assumed logic activity.
   * - R11
     - Over a partition the SRAMs draw about 2 W/mm2 and logic brings it near 4 W/mm2. The kit's measured 1.3% at 1.6 W/mm2 with 50 um bumps scales past the top's 1.5% share.
     - medium
     - The M8 and M9 mesh and the bump pitch are sized for the measured density, with wider M9 and denser M8 over the macro columns.
     - Run ir-top-1: 7.00% on VDD and 5.78% on VSS at a 50 um bump pitch against the 1.5% share. Run ir-top-2, with the partition's supply pins in mesh-pitch pieces, a denser M8 and M9 mesh and 16 um pads on a 50 um checkerboard: 1.24% on VDD and 1.08% on VSS, an estimate at an assumed toggle rate with the extraction rules' M8 and M9 resistance. Sign-off's ir check on the routed top is not run yet.
   * - S1
     - The PSI multiframe was counted inside the mapper, so PSI[0] could land in a frame whose MFAS is not 0 and the far end would read the wrong payload type.
     - high
     - The top takes `line_req_mfas` with `line_req_sof` and passes it to every port as `odu_mfas`. PSI[0] is sent in the frame whose MFAS is 0.
     - Bench runs workload, ring and resets check PSI[0] against the framer's MFAS, which jumps from 2 back to 255, also after each reset alone. Model unit tests place PSI[0] from the given MFAS after a restart of the mapper's own count.
   * - S2
     - A client that stops sending words left the aligner in frame, so the read side, which advances only with incoming words, froze and the line carried no valid frame.
     - high
     - Out-of-frame is declared after 64 cycles without `client_valid`. The read side then free-runs at 1,888 words per OPU3 frame with AU-AIS on every channel.
     - Bench run workload: port 2's client stops, and the bench checks the status bits, AU-AIS on every channel, free-run frames of 1,888 words, the defect seconds and the return to frame. Model unit test of the free run.
   * - S3
     - Under the ECO's longer spacings the generator follows fewer upstream adjustments, and a channel's store can overflow or underflow with no defined outcome.
     - high
     - Overflow and underflow are detected per channel. The read pointer is recentred at the nominal fill, the next frame carries the new offset with NDF enabled, and an NDF event is reported.
     - Bench run slip of the ECO revision (`make eco-bench`, `+test=slip +spacing=3`). On 32 channels of each port the second of three upstream increments four frames apart underflows the store, and decrements overflow it on 32 others. The next frame carries the NDF at the offset of the nominal fill, the fill then reads the steady channels' 6 bytes, the third adjustment follows exactly 16 frames after that NDF, and the top counts one NDF per channel. The frozen base at four frames follows every adjustment and fails the run. Model unit tests of recentring in both directions.
   * - S4
     - A check computed once at the controller is wrong after each segment decrements the hop count, and a check rewritten by each segment hides an error made on an earlier hop.
     - medium
     - Every segment updates the CRC-6 by the CRC of its own change, which the CRC's linearity allows, so an error on any hop stays detectable.
     - Bench run ring: an error in each of the 8 bytes of a frame sent to each of hops 0 to 4 is refused and leaves the register unchanged, and correct writes to every port commit. The bench injects at ring_in only, which stands for an error on an earlier hop because the check is linear. Model unit test flips every bit at each hop.
   * - S5
     - Defect seconds and the clearing of a counter bank were not defined, and clearing 256 words per port at each tick collides with updates.
     - medium
     - Counter words hold per-second fields. A channel in defect sends a defect record every frame. A bank is cleared lazily through per-channel cleared flags, each word cleared on its first update or read after the tick.
     - Bench run ring and workload: TICK_PERIOD is shortened over the ring, each completed bank is read and its defect seconds and counts are checked against the events sent. Events exactly on a tick occur only by chance.
