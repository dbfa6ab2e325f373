.. ============================================================================
.. specification.rst : segment writer specification, floorplan and clocking
.. ============================================================================

============================
Twinflower-SGW Specification
============================

1. Design
=========

1.1 Function
------------

Twinflower-SGW is the segment writer of an all-flash array controller. It takes
compressed extents from the compression engines and writes them into a log of
RAID-6 stripes, each of eight 4 KiB data chunks followed by a P chunk and a Q
chunk. Data, parity and a summary of every segment go to the flash back-end
fabric, and every closed segment is reported on a status port. The block is
built in ASAP7 for 1.0 GHz.

Extents arrive on a 512-bit valid/ready port (``ext_``), with configuration
beats carried in the same stream. Beats of up to four open extents may
interleave, on any streams. A steering unit sends each extent to one of four
identical lanes. A lane packs the extent bytes into 32-byte words, fills the
data chunks of its stripes, and computes P (XOR) and Q (GF(2^8) with the
polynomial 0x11D, chunk i weighted by 2^i) by read-modify-write in eight
64x256 macros. The top files a 128-bit header for every extent, sends the
segment's summary after the segment's last word, merges the lane words into
64-byte beats and passes them through an asynchronous FIFO to the credit-based
fabric port (``fab_``). The status port (``sts_``) reports closed segments and
protocol errors. Every port, format and rule seen from outside is given in the
Twinflower-SGW Interface.

1.2 Levels
----------

The block has two levels, a top and one hardened lane partition used four
times. The table gives the standard cells per instance, without fill, decap
and taps, at synthesis and in the final layout of the first full pass, which
adds the clock trees, repair and hold buffers. The plan expected 17,000 at
the top and 24,000 in each lane, 113,000 in all, and the measured figures
replace the plan's.

============  ============  ============================  ==================  ===============  ===============================
Level         Module        Instances                     Cells, synthesis    Cells, layout    Macros
============  ============  ============================  ==================  ===============  ===============================
Top           ``sgw``       1                             43,479              58,646           1 context, 2 header, 9 FIFO
Lane          ``sgw_lane``  ``u_lane0`` to ``u_lane3``    34,043              42,059           8 parity banks each
Total                                                     179,651             226,882          44
============  ============  ============================  ==================  ===============  ===============================

The lane is larger than planned mainly in its parity banks (10,112 cells) and
GF(2^8) multipliers (6,996). At the top, the two staging beats per lane and
the merge's pair and summary buffers hold most of the 15,924 flip-flops.
``COLUMNS`` stays at 32. At 24 the lane shrinks by about 5%, still far above
the planned size, while the workload's median throughput over seeds 1 to 16
falls from 46.44 to 40.34 user bytes per cycle (section 5.3; the figure at
24 comes from a run of ``tests/throughput.py`` on a copy of the RTL before
commit ``4ce871a`` with ``COLUMNS`` set to 24, whose figure at 32 was the
same).

1.3 Top units
-------------

The top contains the units below, listed in data-flow order.

======================  ======================  ===========================================================
Unit                    Module                  Function
======================  ======================  ===========================================================
Ingress                 ``sgw_ingress``         Port registers, skid buffer, beat decode
Steering                ``sgw_steer``           Extent rules, lane choice, context table, staging, lane beats
Configuration           ``sgw_config``          Registers written by configuration beats in port order
Header store            ``sgw_header_store``    128 headers per lane in two 256x128 macros
Merge                   ``sgw_merge``           Word pairs into 64-byte beats, summary insertion
Crossing FIFO           ``sgw_fabric_fifo``     64 entries of 576 bits, Gray pointers
Fabric side             ``sgw_fabric_tx``       Credit counter and fabric port, ``clk_fabric``
Status                  ``sgw_status``          Segment and error records
======================  ======================  ===========================================================

1.4 Lane units
--------------

Each lane contains the units below.

======================  ======================  ===========================================================
Unit                    Module                  Function
======================  ======================  ===========================================================
Input buffer            ``sgw_lane_input``      Four lane beats, split of beats that cross a chunk
Packer                  ``sgw_lane_pack``       Byte rotation into 32-byte words
Q multiplier            ``sgw_gf_mul``          32 GF(2^8) byte multipliers, one coefficient per chunk
Parity banks            ``sgw_lane_bank``       Read-modify-write of P and Q in eight 64x256 macros
Stripe control          ``sgw_lane_stripe``     Chunk and stripe counters, timeout, padding, segment end
Output                  ``sgw_lane_output``     Data words, then P and Q words, with tags
======================  ======================  ===========================================================

The lane parameter ``COLUMNS`` is the width of the lane input in bytes. It is
32 by default, and 24 to 32 are accepted. It sets the lane input bus
(8 x ``COLUMNS`` bits), the input buffer and the packer's rotator. A 64-byte
port beat takes two lane beats at 32 and three from 24 to 31. The parity
banks, multipliers and output are 32 bytes wide at every setting. It is a default
that no instance overrides, chosen after the trial synthesis to bring the
lane nearest 24,000 placed cells. If the lane is still off at the end of the range, the
planned size is corrected and the logic is neither padded nor cut.

2. Clocks, Resets and Modes
===========================

2.1 Clocks
----------

The block has two clocks, asynchronous to each other. No clock is divided.

==============  ======  =========  ==================================================================
Clock           Period  Domain     Drives
==============  ======  =========  ==================================================================
``clk_core``    1.0 ns  Core       Ingress, steering, configuration, lanes, header store, merge,
                                   FIFO write side, status
``clk_fabric``  1.0 ns  Fabric     FIFO read side, fabric port
==============  ======  =========  ==================================================================

Clock gating uses integrated clock gates behind ``sgw_clock_gate``. The
wrapper ORs a synchronous reset level into the enable, so that gated
registers receive clock edges during reset and take their reset values.
``scan_en`` drives the test enable of every gate.

2.2 Resets
----------

``rst_core_n`` and ``rst_fabric_n`` are asynchronous active-low inputs. Each
must be held low for at least 4 ``clk_core`` cycles and 4 ``clk_fabric``
cycles, because both domains see both resets. Each reset passes a synchronizer
(``sgw_reset_sync``) in its own domain, which asserts at once and releases
after two stages. Every flip-flop behind it uses a synchronous reset, so that
every flip-flop can be a scan flop (ASAP7 scan flops have no asynchronous
reset). The lane receives the synchronized core reset and registers it once
more before fan-out. A core reset clears the valid bit of every stream
context, because the context macro itself has no reset.

Each domain also synchronizes the other domain's raw reset. The FIFO logic of
a domain is held in reset while either reset is asserted, and the asynchronous
assertion stops the far side at once. No port accepts a transfer while the
logic behind it is in reset.

2.3 Reset of one domain alone
-----------------------------

A core reset alone returns all core logic to its reset state and discards
the extents, headers and segments it held, with no status record for them.
Its error counts not yet sent in a record are discarded as well. The
crossing FIFO is reset from both sides. The fabric side keeps its credit
count and ``fab_online``, and, after a beat that it had already read from the
FIFO, sends nothing while the FIFO is in reset.

A fabric reset alone resets the fabric side and the FIFO from both sides, and
``fab_online`` falls. The core side keeps its state and stalls the merge until
the FIFO is out of reset on both sides. Every segment that had a beat in the
FIFO and had not sent its last beat is reported as aborted, including one
still being merged.

The fabric side counts the segment ends that it has sent, and the status
unit reads the Gray-coded count through a two-stage synchronizer. Only a core
reset clears the count, so an end sent just before a fabric reset still
crosses. The status unit decides between closed and aborted for the records
still waiting in the first cycle after the FIFO write side leaves reset. By
then every end sent before the reset has crossed, because a reset lasts at
least 4 cycles of each clock.

Credits on ``fab_credit`` carry no handshake, so a credit returned while the
counter is still in reset would be lost. The block therefore drives
``fab_online`` from a register that rises when the counter runs, and the
fabric returns credits only while it is high, starting from zero at every
rise. The outcomes seen at the ports are given in the Twinflower-SGW
Interface, section 10.

2.4 Modes and scan
------------------

The block is timed in two modes.

=========  ===================  ==============  ================================
Mode       ``clk_core``         ``clk_fabric``  Condition
=========  ===================  ==============  ================================
``func``   1.0 GHz              1.0 GHz         ``scan_en`` = 0, ``test_mode`` = 0
``shift``  100 MHz              100 MHz         ``scan_en`` = 1
=========  ===================  ==============  ================================

Scan is full scan with 36 chains. A chain holds at most about 1,500
flip-flops, stays in one clock domain and never ends on the first stage of a
synchronizer. The lane chains are stitched inside the lane and reach top
ports. In the RTL ``scan_out`` is tied to zero, and the flow stitches the
chains after placement. With ``test_mode`` = 1 the reset synchronizers pass
their raw input through, so the reset is controlled from its port. Both reset
inputs must be held high (released) while chains shift, and the ``shift``
mode is timed that way. The chains are allocated as follows.

==========================  ======  ======================================
Chains                      Domain  Flip-flops
==========================  ======  ======================================
0 to 23                     Core    Lane k on chains 6k to 6k+5
24 to 33                    Core    Top core logic
34 to 35                    Fabric  Fabric side, FIFO read side
==========================  ======  ======================================

3. Memories
===========

The block uses 44 macros, all of them the platform's fake SRAMs. Each sits
behind a wrapper of its own.

======================  =====  ======================  ===============  =====================================
Macro                   Count  Wrapper                 Level            Use
======================  =====  ======================  ===============  =====================================
``fakeregfile_64x64``   1      ``sgw_regfile_64x64``   Top (steering)   Stream context, one entry per stream
``fakeregfile_64x64``   9      ``sgw_regfile_64x64``   Top              Crossing FIFO, 576 bits by 64
``fakeram_256x128``     2      ``sgw_ram_256x128``     Top              Header store, two lanes per macro
``fakeram7_64x256``     32     ``sgw_ram_64x256``      Lane, 8 each     P and Q, two stripe buffers,
                                                                        even and odd words
======================  =====  ======================  ===============  =====================================

These macros have only a typical timing view, so timing on them carries the
10% derate for typical-only views. Figures that rest on them are estimates.
Where two requests can meet on one macro address, the outcome or the freedom
of order is given in the Twinflower-SGW Interface, section 9.

4. Data Path
============

4.1 Ingress and steering
------------------------

The ingress registers every extent port signal next to its pin and drives
``ext_ready`` from a register behind a skid buffer.

A descriptor takes the next lane that has no open extent, in round-robin
order, and its stream and remaining byte count are latched in that lane's
open-extent register. Data beats are routed by matching their stream against
the four open-extent registers, so the context table is read and written only
once per descriptor. The descriptor travels to the lane as the extent's first
lane beat. The lane returns the finished header on ``lev_hdr`` with the
segment and offset where the extent starts, so a header always names the
segment that holds its extent. Each lane has two staging port beats in the
steering, and ``ext_ready`` is driven from the free slots, so that a burst to
one lane does not block the port. Data port beats are split into lane beats of
``COLUMNS`` bytes.

The context table holds a 14-bit sequence number per stream, which every
opening descriptor takes and advances. Two descriptors on one stream can
follow each other in adjacent cycles, so the steering pipeline bypasses the
pending update to the later read. The extent rules, the precedence of protocol
errors and the sequence rule are given in the Twinflower-SGW Interface,
section 4.

4.2 Packing, stripes and segments
---------------------------------

A lane packs extent bytes back to back into its log in 32-byte words, 128 words
per chunk and eight data chunks per stripe. A 32-byte word never spans two
chunks. A segment holds 1 to 8 stripes, set by the ``segment_stripes``
register and sampled by a lane when it starts a segment. Segment numbers count
per lane from 0 after reset.

An extent never crosses a segment boundary. If a descriptor's stated length
does not fit in the rest of the segment, the lane ends the segment first and
the extent starts a new one at offset 0. A segment ends in these cases:

- after the extent that is its 64th header (the header region rule)
- after an extent that exactly fills its last stripe
- when the next extent does not fit (the fit rule)
- on the timeout

A lane times out when its segment holds at least one header, it has no open
extent, and it has been offered no lane beat for ``timeout_cycles`` + 1
consecutive cycles, so a beat waiting at the lane input holds the timeout off
and joins the segment. The timeout therefore never splits an extent.

Ending a segment pads the data area with zero words to the end of the stripe
that holds the last byte, or pads one full stripe if the segment holds no
byte. P and Q of that stripe are then drained, the segment event
(``lev_seg``) is sent, and the stripe count is the number of stripes with data
or padding. Zero words leave P and Q unchanged from chunk 1 on, so that
padding goes out without a bank access. A stripe that closes inside chunk 0
would leave stale P and Q words beyond the last chunk-0 word written. Each
stripe buffer therefore counts its chunk-0 words, and its drain sends zero
words from that count on.

4.3 Parity read-modify-write loop
---------------------------------

Each lane has two stripe buffers, A and B, used by alternate stripes. A
buffer has four macros (P even, P odd, Q even and Q odd). Even words go to the
even macros and odd words to the odd macros at address word/2. Chunk 0 of a
stripe initializes P to the word and Q to the word times one, and chunks 1 to
7 accumulate P ^= word and Q ^= gf_mul(word, 2^chunk) byte by byte. The Q
product of the incoming word is formed before the loop.

With one word per cycle, each macro alternates a read and a write. The read is
registered in the macro. In the next cycle its data passes the XOR with the
word or its product and the initialize mux, and is written back to the same
macro at the following edge. This path from ``rd_out`` to ``wd_in`` is the
lane's critical loop (section 7.3).

The loop has no forwarding mux. A word's write-back lands at the edge after
its read, which is before that macro's next read. The packer issues each word
of a chunk once, so the same address is read again only in the next chunk, 64
reads later. A read can therefore never meet a pending write to its own
address, and a forwarding mux would never select. An assertion in the bank
checks that the case never occurs in any testbench run.

While one buffer fills, the other drains its P and Q chunks to the output. A
buffer is refilled only after its drain has finished. If the packer reaches a
buffer whose drain is still running, the lane input stalls.

Data and drain words take turns pair by pair. An even data word whose odd
word is not issued in the next cycle is held back from the output queue in
the update stage while the drain goes on, so a drain never waits for lane
input. That input can wait on a header credit, which only the drained
segment's summary returns. The odd word is issued after an idle issue cycle,
in which the held word enters the queue, so both words reach the queue back
to back and the lane output still leaves in aligned pairs.

The drained word is read in the pair's gap: each pair selects its even or odd
macro, and the four pair words join one bus in floorplan order from west to
east. Outside a drain the same bus carries the updated data word to the
output queue, so a single word bus runs the length of the lane. The selects
of this bus are registered in copies, one for each 64-bit quarter of each
stage (36 flip-flops), because a single select register drove 1,024
multiplexers and set the lane's worst setup path.

4.4 Header store and header region
----------------------------------

The header store holds 128 header entries per lane as a ring. Macro 0 holds
lanes 0 and 1 and macro 1 holds lanes 2 and 3. Headers are filed at the tail
from ``lev_hdr`` and read and freed at the head when the segment's summary is
sent. The steering keeps a header credit count per lane (128 after reset),
takes one for every descriptor sent to that lane and gets one back for every
freed entry. A descriptor whose lane has no credit waits, and the port stalls.

Because a segment ends after its 64th header, the region of 128 entries holds
the segment being filled and the previous one waiting for its summary. Without
that rule, 128-byte extents would fill the region after half a stripe, and
the lane would either lose a header or wait for a summary that can only
follow the segment's end.

4.5 Merge, crossing and fabric side
-----------------------------------

The merge pairs each lane's even and odd words into 64-byte beats and chooses
round-robin between the lanes' complete pairs and summary beats, writing up to
one beat per core cycle into the FIFO. A lane that is holding back its lane
input beat, as registered by the steering, goes ahead of the others, because
such a lane soon stalls the extent port for every lane. When the last word of
a lane's segment has passed, the merge sends that lane's summary (the
segment's headers in extent order, four per beat) and then resumes that
lane's words.

The crossing FIFO has 64 entries of 576 bits (512 data and 64 tag) in nine
64x64 register files. Its write clock is ``clk_core`` and its read clock
``clk_fabric``, and its Gray pointers cross through ``sgw_sync``. The fabric
side sends a beat when the FIFO is not empty and the credit count is not zero,
at most one beat per fabric cycle. The credit counter is 8 bits wide and
saturates at 255.

4.6 Status
----------

A segment record is sent once the segment's last beat, which is its last
summary beat, has left the fabric port. Records of one lane come in segment
order. Protocol errors are counted per code and reported in error records
whenever no segment record is waiting. No protocol error stalls the extent
port.

5. Throughput and Latency
=========================

5.1 Port bounds
---------------

The specification's throughput is at least 48 user bytes per core cycle,
sustained with four lanes loaded, extents of 512 bytes and more, and fabric
credits always returned. Three resources bound it.

The output port moves 64 bytes per fabric cycle. Every 8 data bytes cost 10 on
it because of P and Q, and every extent adds a 16-byte summary entry. For an
extent of E bytes the output bound is therefore 64E / (1.25E + 16) user bytes
per cycle. The merge writes one beat per core cycle and has the same bound.

The extent port moves 64 bytes per core cycle and spends one descriptor beat
per extent, which gives E / (ceil(E/64) + 1).

Each lane must carry a quarter of the total, 12 user bytes per cycle. Its
input takes one lane beat per cycle, and each extent spends one lane beat on
its descriptor. At ``COLUMNS`` = 32 a port beat takes two lane beats and at 24
it takes three.

The table below gives the bounds in user bytes per cycle before padding, with
the lane columns for ``COLUMNS`` = 32 and 24.

==================  ===========  ===========  ============  ============
Extent bytes        Output port  Extent port  Lane at 32    Lane at 24
==================  ===========  ===========  ============  ============
512                 49.95        56.9         30.1          20.5
1024                50.57        60.2         31.0          20.9
2048                50.88        62.1         31.5          21.1
4096                51.04        63.0         31.8          21.2
Mix (mean 1,920)    50.86        61.9         31.5          21.1
==================  ===========  ===========  ============  ============

The output port is the bound at every size. The lane inputs carry at least
1.7 times the 12 bytes per cycle that each lane needs.

5.2 Padding
-----------

Padding costs output bandwidth because padded words go out as data words. Two
rules cause it. The fit rule ends a segment early when the next extent does
not fit, and the rest of the stripe is padded. The header region rule ends a
segment after 64 headers, and the rest of that stripe is padded. A summary
also rounds up to whole beats of four entries.

The workload uses extents of 512, 1024, 2048 and 4096 bytes in equal shares of
the extent count, so the mean extent is 1,920 bytes. Every size divides the
32 KiB stripe. At one stripe per segment, the expected padding follows from a
renewal calculation over the stripe's fill level. The table below gives its
results per segment.

=====================================  ==========
Quantity per segment                   Value
=====================================  ==========
User bytes                             31,574
Extents                                16.4
Padding share of the data area         3.6%
Summary beats                          4.49
Output bytes (40,960 + 4.49 x 64)      41,247
Output cycles                          644.5
User bytes per cycle                   48.99
=====================================  ==========

5.3 Expected workload figure
----------------------------

The expected figure depends on the segment length, because at four or more
stripes the header region rule ends most segments part way into a stripe. For
extents of 512, 1024, 2048 and 4096 bytes in equal shares, the plan's
estimates are below, from the calculation above at one stripe and from
packing one million extents drawn at random at the other lengths.

===================  ================  ==================
``segment_stripes``  Padding share     User bytes/cycle
===================  ================  ==================
1 (reset value)      3.6%              49.0
2                    1.8%              49.9
3                    1.2%              50.2
4                    7.2%              47.2
8                    10.9%             45.4
===================  ================  ==================

The workload run uses the reset value of one stripe per segment and 900
extents of 512, 1024, 2048 and 4096 bytes in shares of 40, 30, 20 and 10%,
four open at a time on 64 streams. Beats go to the lanes in bursts of one or
two port beats (up to 128 bytes) in random order, and a fabric credit is
returned for every beat. Throughput is the number of user bytes accepted at
the extent port between the 90th and the 810th descriptor, divided by the
core cycles of that window. For the window of the bench's own workload case
the reference model gives an output-port bound of 49.38 user bytes per
cycle, 2.9% above the specification's limit. An all-512-byte stream fills
one stripe with exactly 64 headers at any segment length and gives 49.95.

The table below gives the figure that the RTL sustains on this workload
(``make throughput``, RTL of commit ``747128b``). A measured figure rests on
the fake SRAM models and is an estimate.

==============================  ==========================================
Quantity                        Value
==============================  ==========================================
Window                          90th to 810th descriptor
Seeds                           1 to 16
Median                          46.44 user bytes per cycle
Range                           45.29 to 46.93 user bytes per cycle
Bench case (seed 0x5EED0001)    46.38 user bytes per cycle
Limit                           at least 48 user bytes per cycle
==============================  ==========================================

The median is 3.3% short of the limit, so the figure is a listed miss.

5.4 Header store and merge rates
--------------------------------

At 512-byte extents a lane closes an extent about every 43 cycles, so each
header macro takes about two writes and two reads per 43 cycles for its two
lanes. A summary beat needs four macro reads. Under full load a lane receives
one merge slot in four, so the summary readout keeps pace with the merge.

5.5 Steering latency
--------------------

The specification's steering latency is at most 6 cycles. It is counted from
the first cycle in which a descriptor is presented on ``ext_valid`` to the
cycle of its lane beat on ``lin_valid`` of the chosen lane, over extents whose
lane input was ready throughout. The pipeline spends three cycles as below.

=====  ==================================================================
Cycle  Where the descriptor is
=====  ==================================================================
0      On the port pins, ``ext_valid`` high
1      Ingress register. Extent rules, lane choice and header credit are
       decided, and the context table read is issued.
2      Staging slot of the chosen lane. The context data, with the
       bypass, gives the sequence number for the lane beat.
3      Lane beat register, ``lin_valid`` high
=====  ==================================================================

A truncating descriptor first sends the close beat of the old extent, so its
own lane beat follows one cycle later. Cycles in which the descriptor waits,
for ``ext_ready``, for a header credit, behind a configuration beat or behind
a beat for another lane, count toward the figure, and the remaining cycles
are kept for such waits. The testbench prints the largest value it observed
as ``steering_latency_cycles`` when its lane probe is attached. The workload
measures 8 cycles, so the limit is not met: a descriptor can wait behind up to
eight lane beats of the previous extent in the lane it is given, which is the
only free lane while four extents are open.

6. Floorplan
============

6.1 Outline
-----------

The floorplan follows the data flow from west to east. Extent pins are on the
west edge and fabric and status pins on the east edge. The four lanes are
stacked north to south in the middle, ``u_lane0`` at the north, all in R0. A
west strip holds ingress, steering, configuration, the context table and a
staging group beside each lane. An east strip holds the lane output registers,
merge and header store, and along the east edge the FIFO column of nine
register files with their pins facing east. The fabric domain lies east of that
column and the core domain west of it, so the crossing is short. Status pins
are north of the FIFO column.

The table gives the plan's estimates beside the figures of the full-size
floorplan. The lane came out wider because it holds more cells than planned,
and 0.384 um taller because its core starts one row above the die edge, where
the boundary rails keep their vias. The channels stay at 9.852 um, and the
lane pitch of 83.136 um (433 steps of 0.192 um) keeps every lane pin on the
top's tracks.

With margins of 5 um, the outline ratio and the lane stack fixed the die at
532.288 um by 332.680 um, and the wider lane left a west strip of 25.9 um.
Global routing then overflowed by 98,819 there, because the strip's vertical
buses have only M7 over the lanes. The outline therefore keeps 1.6 to 1 and
grows its north and south margins, in steps of 0.192 um, until the strips get
at least 45 um in the west and 92 um in the east. The east strip ends in a
band of 24 um east of the FIFO column, which holds the fabric side and the
write registers in front of the column's pins. All 205 signal pins of each
register file sit on that edge, and with a 12 um band the detailed route
left 9,253 markers on it.

=================================  ===================================  ==============  ==============
Quantity                           Derivation                           Plan            Floorplan
=================================  ===================================  ==============  ==============
Lane height                        270 rows of 0.27 um, inset           72.9 um         73.284 um
Lane width                         area at 53% utilization              about 418 um    447.552 um
Channel between lanes              on the 0.192 um grid                 9.852 um        9.852 um
Lane pitch                         lane height + channel                82.752 um       83.136 um
Lane stack                         4 lanes + 3 channels                 321.156 um      322.692 um
Margins, north and south           strips of at least 45 and 92 um      about 5 um      21.888 um
Die height                         stack + margins                      331.156 um      366.470 um
Die width                          1.6 x die height                     529.850 um      586.352 um
West strip                         ingress, steering, context           about 45 um     46.656 um
East strip                         merge, header store, FIFO column     about 67 um     92.144 um
Band east of the FIFO column       fabric side, FIFO write registers    not planned     24 um
=================================  ===================================  ==============  ==============

The die is 586.352 um by 366.470 um, 214,880 um2.

The grid of 0.192 um is the common multiple of the M4 (0.048 um) and M6
(0.064 um) track pitches. With a lane pitch of 431 grid steps, every lane's
pins sit on the top's tracks. Channels of 10 um would give a pitch of 82.9 um,
off that grid, and an outline of 1.5994 to 1.

6.2 Lane
--------

A lane has 30,472 um2 (418 um by 72.9 um). At 53% starting utilization over
standard cells, taps and macros, 16,150 um2 is occupied. The eight parity
macros (33.25 um by 46.8 um each) take 12,449 um2, which leaves about
3,700 um2 for 24,000 cells and their taps, or about 0.15 um2 per cell.

The macros stand in one row along the south edge as four facing pairs (left
macro MY, right macro R0), 266 um of the 418 um width. Each gap holds the
read-modify-write logic of its pair, so the critical loop stays at the pins.
North of the macros a band of 26.1 um (about 96 rows) holds the word bus. The input
buffer, packer and multipliers are at the west end and the output at the east
end.

Lane inputs enter on the west edge and outputs and events leave on the east
edge. The east edge carries 488 signal pins (``lout_`` and ``lev_``). At a
pitch of two M4 tracks they take 46.8 um of the 72.9 um edge.

6.3 Routing layers
------------------

Lanes route signals on M1 to M6 and keep M7 free. The top routes on M1 to M7,
with every third M7 track, counted from the die origin, kept free over the
whole die for chip nets (power vias included) by blockages in the floorplan
script. Top nets between the strips run east to west in the channels and
margins, because M7 is vertical. M8 and M9 carry power only.

7. Timing Budgets
=================

7.1 Conditions
--------------

Setup and hold are checked at SS (0.63 V, 100 C) with 5% on-chip variation,
and hold also at FF. The conditions are listed below.

=================================  ==============
Item                               Value
=================================  ==============
Setup uncertainty                  30 ps
Hold uncertainty                   8 ps
On-chip variation derate           5%
Derate on typical-only views       10%
Clock slew at register pins        60 ps at most
=================================  ==============

7.2 Port budgets
----------------

Every top port is registered next to its pin. Port budgets count from the mean
clock arrival at the port registers, and the budgets are as follows.

====================================  ========  ========  =====================================
Interface                             Outside   Inside    Note
====================================  ========  ========  =====================================
``ext_``                              400 ps    600 ps    Adjacent compression engines
``fab_``                              500 ps    500 ps
``sts_``                              450 ps    550 ps
Other top ports in ``func``           500 ps    500 ps
Scan ports in ``shift``               2.5 ns    7.5 ns
Lane ``lin_``, ``lout_``, ``lev_``    500 ps    500 ps    Flip-flop to flip-flop at both levels
====================================  ========  ========  =====================================

7.3 Parity loop
---------------

The loop runs from a parity macro's clock through ``rd_out``, the XOR and the
initialize mux to the same macro's ``wd_in``. Its budget is derived below.

=========================================  ========
Item                                       Time
=========================================  ========
Clock period                               1000 ps
Macro clock to output (218 ps, derated)    240 ps
Macro setup (50 ps, derated)               55 ps
Setup uncertainty                          30 ps
Remainder                                  675 ps
Logic and wire after 5% derate (675/1.05)  about 640 ps
=========================================  ========

7.4 Macro hold and macro clocks
-------------------------------

Every macro input has a 50 ps hold check, 55 ps after the derate. A flip-flop
at FF misses it by 15 to 35 ps, which would cost about 4,000 hold buffers per
lane. Each macro's clock is therefore taken about 50 ps ahead of the registers
that feed it. The loop is unchanged, because it starts and ends on the same
clock pin. Paths from a macro output into flip-flops gain the 50 ps that the
paths into the macro lose. Any delay still needed goes on the word and product
buses before they fan out, never between ``rd_out`` and ``wd_in``. The cell
estimates include the remaining hold buffers.

7.5 Lane clock
--------------

The lane's clock insertion delay is planned at 200 ps. The top delivers each
lane's clock pin that much earlier than its own leaf registers, so the lane
port budgets hold from the mean arrival on both sides. The frozen design keeps
setup slack on wire-dominated paths, the top buses and the lane coefficient
fan-out above all, to absorb the kit update (section 9). A path whose delay is
at most half wire load loses at most 5% to the 10% capacitance increase, about
30 ps of a 640 ps path.

8. Power Grid and IR Drop
=========================

Each level has M1 and M2 rails and M5 and M6 straps, and a lane's supply pins
are its M6 straps. The top adds M8 and M9 straps over the whole die and joins
them to the lane and top M6 straps by via stacks. The top is fed at points on
its M9 straps under the chip's bumps, 50 um apart for each rail.

The static drop of the two levels adds, so the specification's limit of 2% per
rail is shared out as below.

=========  ==========
Level      Drop limit
=========  ==========
Top        1.5%
Lane       0.5%
Total      2.0%
=========  ==========

No SRAM power is characterized. The specification assumes 2.5 mW per
single-port macro and 1.2 mW per register file. Sign-off takes the kit's
Liberty, which gives 2.69 pJ per clock pin per cycle (2.7 mW at 1 GHz), and a
two-port register file has two clock pins. The two estimates compare as
follows.

=========================  =====  ===============  ===============
Macro                      Count  Assumed          Liberty
=========================  =====  ===============  ===============
``fakeram7_64x256``        32     2.5 mW (80 mW)   2.7 mW (86 mW)
``fakeram_256x128``        2      2.5 mW (5 mW)    2.7 mW (5.4 mW)
``fakeregfile_64x64``      10     1.2 mW (12 mW)   5.4 mW (54 mW)
Total                      44     97 mW            145 mW
=========================  =====  ===============  ===============

The FIFO column alone draws about 48 mW by Liberty against 11 mW assumed. The
grid, the FIFO column's above all, is sized for the Liberty figure, and the
IR-share check reports the drop at both.

9. Kit Update and ECO
=====================

After the design is frozen, a late kit release is taken by ECO. In all three
threshold voltages (R, L and SL) it bans the cells below.

=========================================  ==========================================
Banned family                              Examples
=========================================  ==========================================
Every cell of xp33 drive                   ``INVxp33``, ``NAND2xp33``, ``AOI21xp33``
Three-by-three-by-three gates              ``AOI333xp33``, ``OAI333xp33``, ``AO333x1``,
                                           ``AO333x2``, ``OA333x1``, ``OA333x2``
xp5 two-input XOR and XNOR                 ``XOR2xp5``, ``XNOR2xp5``
=========================================  ==========================================

The release also raises wire capacitance in both estimation and extraction, as
follows.

==========  ========
Layers      Increase
==========  ========
M1 to M3    10%
M4 to M7    6%
==========  ========

The ECO is a scripted stage on each level's routed database. It replaces
banned cells with allowed ones, repairs timing with the new parasitics and
routes incrementally. The frozen design's RTL and scripts stay as they are.
The ECO must meet every other limit of the specification, and the limits below
in addition.

=============================================  ====================================
ECO limit                                      Value
=============================================  ====================================
Banned instances at either level               None
Standard-cell instances changed per level      5% at most, besides banned-cell swaps
Macros, pins, lanes and outline                Not moved
=============================================  ====================================

10. Sign-off
============

Sign-off is run per level with the configurations below. The ECO
configurations include the same locked limits and add a ``[frozen]`` table,
the new parasitics and the ECO targets.

=============  =============================  ================================  ===================
Level          Configuration                  Locked limits                     Design
=============  =============================  ================================  ===================
Top            ``signoff/sgw.toml``           ``signoff/sgw.limits.toml``       ``designs/sgw.json``
Lane           ``signoff/sgw_lane.toml``      ``signoff/sgw_lane.limits.toml``  ``designs/sgw_lane.json``
Top ECO        ``signoff/sgw_eco.toml``       ``signoff/sgw.limits.toml``       ``designs/sgw.json``
Lane ECO       ``signoff/sgw_lane_eco.toml``  ``signoff/sgw_lane.limits.toml``  ``designs/sgw_lane.json``
=============  =============================  ================================  ===================

Every configuration covers the modes ``func`` and ``shift`` and the corners
``SS``, ``TT`` and ``FF``. The project's own checks measure what the sign-off
command does not, as listed below.

===================================  ===================================================
Check                                Measures
===================================  ===================================================
``flow/check_floorplan.py``          Lane utilization, channel widths, lane pitch, aspect
                                     ratio, pin sides, macro orientation, reserved M7
                                     tracks, routing layers
SLVT share                           SLVT cells at most 32% at each level
Scan shift simulation                Shift through every chain
Four-state reset simulation          No control output unknown after reset (Icarus)
Flat timing                          Timing across both levels
IR-share check                       Drop per level against its share, at both macro powers
ECO counts                           Banned instances, changed instances, moved objects
===================================  ===================================================

The RTL is frozen at commit ``f14a660``. A later change needs a reason from a
report, a review finding or a failing test, and its commit message names it.
The first three were made for the lane's setup paths in sign-off and
placement reports: the drain bus's select registers in copies with one word
bus along the lane (``1c70280``), copies of the initialize gate's control
beside each macro (``c3f2f28``), and the packer's load enable formed beside
its registers from the stripe control's request and its own ready
(``7e95b5d``), so that the ready signal crosses the lane once a cycle and
not there and back. The third keeps the packer's function as it was. A
fourth, for a top setup path after global routing, opens the ingress skid
register's clock gate on the held pin register and lets the pop select at
the registers' inputs (``fb934ef``), since the pop comes from the lanes'
ready late in the cycle and a clock gate takes its enable a tree's depth
before the registers' edge; the registers change on the same cycles. A
fifth, for the top's sign-off rtl check, which could not match the header
banks' queue registers and macro address to the RTL, declares the banks'
head and tail pointers as packed arrays and forms the macro address from
whole pointer words (``d651e1b``); the function is unchanged. A sixth, for
the top's setup paths on global routes in three passes (the steering's error
events into the status counters across the die, -145.5 ps at SS in the fifth
pass), registers the error events and their stream in the status unit on
entry, so that the wire across the lanes has a cycle of its own; a count
rises one cycle after its event, which the interface leaves free (error
records carry counts since the previous record, with no cycle given). A
seventh, for the next path of the same kind on the sixth pass's global
routes (the header store's credit returns into the steering's credit
counters, -68.8 ps at SS), registers the credit returns in the steering on
entry; a credit comes back one cycle later, which can only hold a
descriptor back a cycle when its lane has no credit left. An eighth, for
the top's sign-off rtl check, which found no partner for 14 registers
because synthesis kept the status unit's slot states as a memory whose read
addresses were cloned registers without names, declares the slot states as
a packed array (``5e0ace0``); the function is unchanged. A ninth, for the
failing throughput and latency figures, has the merge serve first a lane
whose input beat is held back (``6ea771d``); the order between lanes stays
free. A tenth, for the bench case ``header_credit``, in which a truncating
descriptor on a lane with all 128 header entries in use hung the block while
the lane's previous stripe was still draining, lets the drain pass a data
pair that waits for its odd word (``4ce871a``, section 4.3). An eleventh,
for the bench case ``surplus_bytes``, sets the steering's mismatch flag on a
last beat only when the beat carries fewer bytes than remain (``155cd01``).
A twelfth, for the bench case ``fabric_reset_end``, lets only a core reset
clear the fabric side's count of sent segment ends, and has the status unit
mark waiting records aborted only once the FIFO write side leaves reset
(``d5f3201``, section 2.3).
