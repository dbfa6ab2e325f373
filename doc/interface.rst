.. ============================================================================
.. interface.rst : ports, formats, registers and collision outcomes
.. ============================================================================

========================
Twinflower-SGW Interface
========================

1. Design
=========

Twinflower-SGW (module ``sgw``) receives compressed extents on the extent port
and writes them into a log of RAID-6 stripes. Each extent goes to one of four
lanes (``sgw_lane``), which write segments of 1 to 8 stripes. The block sends
data, P and Q beats and a summary of every segment on the fabric port, and
reports closed segments and protocol errors on the status port. The extent
and status ports are in the ``clk_core`` domain and the fabric port is in the
``clk_fabric`` domain.

Every extent, fabric and status port is registered next to its pin. Each
input is captured in a flip-flop and each output is driven by one. On the
valid/ready ports a transfer takes place in a cycle in which valid and ready
are both high, and the sender holds valid and its data stable until then.

2. Top Ports
============

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

================  ===  =====  ========  =====================================================
Port              Dir  Width  Clock     Meaning
================  ===  =====  ========  =====================================================
``clk_core``      in   1                1.0 GHz core clock
``clk_fabric``    in   1                1.0 GHz fabric clock, asynchronous to ``clk_core``
``rst_core_n``    in   1      async     Core reset, active low, at least 4 cycles of each clock
``rst_fabric_n``  in   1      async     Fabric reset, active low, at least 4 cycles of each clock
``scan_en``       in   1      both      Scan shift enable and test enable of every clock gate
``test_mode``     in   1      static    High in scan test, reset synchronizers pass their input
``scan_in``       in   36     chain     Scan chain inputs (below)
``scan_out``      out  36     chain     Scan chain outputs, stitched after placement
================  ===  =====  ========  =====================================================

Scan chains 0 to 23 are the lane chains, lane k using chains 6k to 6k+5.
Chains 24 to 33 hold the top core logic and chains 34 and 35 the fabric side,
and each chain is clocked by its own domain's clock.
In the RTL ``scan_out`` is tied to zero. Both clocks run at 100 MHz in shift.

2.2 Extent port
---------------

The extent port carries descriptor, data and configuration beats.

===============  ===  =====  ====================================================================
Port             Dir  Width  Meaning
===============  ===  =====  ====================================================================
``ext_valid``    in   1      Beat valid
``ext_ready``    out  1      Beat accepted when ``ext_valid`` and ``ext_ready`` are high
``ext_data``     in   512    Beat payload, byte i is ``ext_data[8i+7:8i]``
``ext_stream``   in   6      Stream number, 0 to 63
``ext_kind``     in   2      Beat kind (section 3.1)
``ext_bytes``    in   7      Valid bytes of a data beat, 1 to 64, 0 is taken as 64
``ext_last``     in   1      Last beat of the extent (data beats)
===============  ===  =====  ====================================================================

All extent port signals are on ``clk_core``. ``ext_bytes`` and ``ext_last``
are ignored on beats other than data beats. The source must not drive 65 to
127 on ``ext_bytes`` of a data beat, and the outcome of such a beat is not
specified.

2.3 Fabric port
---------------

The fabric port sends 64-byte beats under credit flow control.

===============  ===  =====  ====================================================================
Port             Dir  Width  Meaning
===============  ===  =====  ====================================================================
``fab_valid``    out  1      A beat is sent in this cycle, at most one per cycle
``fab_data``     out  512    Beat payload
``fab_tag``      out  64     Beat tag (section 7.2)
``fab_credit``   in   1      One credit returned in every cycle in which it is high
``fab_online``   out  1      High while the credit counter runs
===============  ===  =====  ====================================================================

All fabric port signals are on ``clk_fabric``. The fabric port has no ready
signal. A beat is sent only while the block holds a credit, and every beat
sent uses one credit. The credit counter is 8 bits wide and saturates at 255,
and a credit beyond 255 is lost. The fabric must never have more than 64
credits outstanding. A credit returned while ``fab_online`` is low is
ignored. At every rise of ``fab_online`` the block holds no credit, and the
fabric starts again from zero credits granted.

2.4 Status port
---------------

The status port sends one 64-bit record per transfer.

===============  ===  =====  ====================================================================
Port             Dir  Width  Meaning
===============  ===  =====  ====================================================================
``sts_valid``    out  1      Record valid
``sts_ready``    in   1      Record accepted when ``sts_valid`` and ``sts_ready`` are high
``sts_data``     out  64     Status record (section 8)
===============  ===  =====  ====================================================================

All status port signals are on ``clk_core``.

3. Extent Port Beats
====================

3.1 Beat kinds
--------------

The beat kind is given by ``ext_kind`` as follows.

==============  ===================  ==================================================
``ext_kind``    Beat                 Handling
==============  ===================  ==================================================
0               Data                 Bytes of the open extent of ``ext_stream``
1               Descriptor           Opens an extent on ``ext_stream``
2               Configuration        Writes a register
3               Reserved             Dropped, error code 7
==============  ===================  ==================================================

3.2 Descriptor beat
-------------------

A descriptor carries the header fields below. Bits of ``ext_data`` not listed
are ignored.

================  ===================  ==================================================
``ext_data``      Field                Meaning
================  ===================  ==================================================
[31:0]            checksum             Carried into the header, not computed
[63:32]           lba                  Logical block address in 4 KiB blocks
[79:64]           stored_bytes         Stated compressed length, 1 to 32768
[87:80]           original_blocks      Uncompressed length in 4 KiB blocks
================  ===================  ==================================================

3.3 Data beat
-------------

A data beat carries ``ext_bytes`` valid bytes at ``ext_data[8*bytes-1:0]``.
The upper bytes are ignored. ``ext_last`` marks the extent's last beat. A data
beat belongs to the open extent of its stream.

3.4 Configuration beat and registers
------------------------------------

A configuration beat carries the register address in ``ext_data[7:0]`` and the
value in ``ext_data[63:32]``. Configuration beats are applied in port order,
so a write takes effect for every beat accepted after it. A configuration
beat waits until every earlier beat has entered its lane, so a descriptor
accepted before a write starts its segment with the old value. Unknown addresses
are ignored with no error. The registers cannot be read, and they are listed
below.

=======  ===================  =====  =======  ==============================================
Address  Name                 Width  Reset    Meaning
=======  ===================  =====  =======  ==============================================
0x00     ``timeout_cycles``   20     4096     Idle cycles before an idle lane ends its
                                              segment, from value[19:0], 0 disables the
                                              timeout
0x01     ``segment_stripes``  4      1        Stripes per segment, 1 to 8, from
                                              value[3:0]. A value of 0 is used as 1 and 9
                                              to 15 as 8.
0x02     ``stream_sequence``  14     0        Next sequence number of stream ``ext_stream``,
                                              from value[13:0]
=======  ===================  =====  =======  ==============================================

A lane samples ``segment_stripes`` when it starts a segment, which is when the
descriptor of the segment's first extent reaches it. A change therefore
applies to the next segment that each lane starts.

4. Extents
==========

4.1 Normal operation
--------------------

Beats of up to four open extents may interleave freely, on any streams. The
steering applies the rules in port order.

A descriptor of 1 to 32768 bytes on a stream with no open extent, while
fewer than four extents are open, opens an extent. It takes the next lane with no open extent in
round-robin order. The pointer starts at lane 0 after reset and moves to the
lane after the chosen one. If the chosen lane has no free header entry
(section 6.2), the descriptor waits and the port stalls, and the choice does
not change.

Data beats of the stream go to that lane. The extent closes at ``ext_last`` or
when its stated length is reached, whichever comes first. In normal operation
both happen on the same beat. A last beat that carries more bytes than remain
closes the extent at its stated length with no error, and the surplus bytes
are dropped.

4.2 Sequence numbers
--------------------

Every stream has a 14-bit sequence number, held in the context table with a
valid bit per stream. A core reset clears the valid bits, and an invalid
entry is read as sequence 0. Every descriptor that opens an extent, including
one that truncates, takes the stream's current sequence into its header and
advances it by one, modulo 2^14. Dropped descriptors (codes 1, 3 and 6) do not
advance it. A write to ``stream_sequence`` sets the entry and its valid bit.

Two writes of one LBA on one stream can go to different lanes, and the lane
with the older version may end its segment later. Segment order therefore does
not give the order of writes, and a log replay must use the sequence number.
Descriptors on one stream in adjacent cycles see each other's update, and the
outcome is as if each were processed alone.

4.3 Protocol errors
-------------------

Protocol errors never stall the extent port. Each is counted per code and
reported in error records (section 8.2). The codes and their outcomes are
listed below.

====  ======================  ================================================================
Code  Case                    Outcome
====  ======================  ================================================================
1     Descriptor on a stream  Dropped. Its data beats then fall under code 4.
      with no open extent
      while four are open
2     Descriptor on a stream  The open extent is closed with the truncated flag and the
      with an open extent     bytes received, and no mismatch is reported for it. The new
                              extent opens in the lane just freed, and the round-robin
                              pointer does not move.
3     stored_bytes = 0        Opens nothing.
4     Data beat on a stream   Dropped.
      with no open extent
5     Length mismatch         The extent closes with the mismatch flag. Later beats of the
                              stream fall under code 4.
6     stored_bytes above      Opens nothing.
      32768
7     ``ext_kind`` = 3        Dropped.
====  ======================  ================================================================

A descriptor is checked against its own stream first. If the stream has an
open extent, code 2 applies and that extent is closed, and the descriptor is
then checked for codes 3 and 6. A descriptor of zero or oversize length
therefore still closes the stream's open extent. The four-open rule (code 1)
applies only to a stream with no open extent, after codes 3 and 6.

A length mismatch occurs in two cases. If the stated length is reached on a
beat without ``ext_last``, the extent closes there and the rest of the beat is
dropped. If ``ext_last`` comes before the stated length, the extent closes
with the bytes received. An extent thus never stays open waiting for bytes
that the source has finished sending.

5. Log Layout
=============

5.1 Packing
-----------

Each lane writes its own log of segments. Lane segment numbers start at 0
after a core reset and count up by one per segment, wrapping at 2^24. The
data area of a segment holds up to ``segment_stripes`` stripes of 32,768
bytes. A stripe holds 8 data chunks of 4,096 bytes, and a chunk holds 128
words of 32 bytes.

Extent bytes are packed back to back in the data area, in extent order. The
offset of an extent is the byte position of its first byte in the data area
(stripe x 32768 + chunk x 4096 + word x 32 + byte). An extent with no byte
takes the offset that its first byte would have had, which can be the end of
the data area, and adds no stripe. An extent never crosses a
segment boundary. When a descriptor reaches a lane and its stated length does
not fit in the rest of the segment (``segment_stripes`` x 32768 minus the
offset), the lane ends the segment first, and the extent starts at offset 0
of the next one.

5.2 Segment end
---------------

A segment ends in four cases:

- after the extent that is its 64th header
- after an extent that exactly fills its last stripe
- when a descriptor does not fit (section 5.1)
- on the timeout

A lane times out when its segment holds at least one header, it has no open
extent, and it has been offered no lane beat for ``timeout_cycles`` + 1
consecutive cycles. A beat waiting at the lane input restarts the count even
while the lane holds it off. A descriptor further back in the steering does
not, and then starts the next segment.

At the end of a segment the data area is padded with zero bytes to the end of
the stripe that holds its last byte. A segment that holds no byte (only empty
truncated extents) is padded with one full stripe. The segment's stripe count
is the number of stripes with data or padding.

5.3 Parity
----------

P and Q are computed per byte position over the 8 data chunks of a stripe,
with GF(2^8) products under the polynomial 0x11D. Data chunk c has the
coefficient 2^c, and padding bytes are zero.

- P = D0 ^ D1 ^ ... ^ D7
- Q = D0 ^ 2·D1 ^ 4·D2 ^ ... ^ 128·D7

Here Dc is the byte of data chunk c, ^ is XOR and k·D is the GF(2^8) product.

6. Headers and Summaries
========================

6.1 Header layout
-----------------

A header, or summary entry, is 128 bits wide with the fields below.

==========  ===================  ====================================================
Bits        Field                Meaning
==========  ===================  ====================================================
[31:0]      checksum             From the descriptor
[63:32]     lba                  From the descriptor
[79:64]     stored_bytes         Bytes written into the segment, at most the stated
[87:80]     original_blocks      From the descriptor
[93:88]     stream               Stream of the extent
[94]        truncated            Closed by a descriptor on the same stream (code 2)
[95]        mismatch             Length mismatch (code 5)
[109:96]    sequence             Stream sequence number (section 4.2)
[127:110]   offset               Offset of the first byte in the data area
==========  ===================  ====================================================

6.2 Header region
-----------------

Every lane has 128 header entries, used as a ring. A header is filed when its
extent closes and freed when its segment's summary is sent. Because a segment
ends after 64 headers, the region holds the segment being filled and the
previous one waiting for its summary. The steering keeps a header credit
count per lane, 128 after reset, takes one for every descriptor that opens an
extent in that lane and gets one back for every freed entry. A descriptor
whose lane has no credit waits (section 4.1), also one that truncates an open
extent (code 2) before it closes that extent. The older segment's parity and
summary leave while it waits, so the wait always ends.

6.3 Summary
-----------

After the last beat of a segment, the lane's summary follows. It holds the
segment's headers in extent order, four per 64-byte beat, with entry j of a
beat in bytes 16j to 16j+15 (``fab_data[128j+127:128j]``). The last beat is
padded with zeros. A segment with n headers has ceil(n/4) summary beats, 16 at
most.

7. Fabric Beats
===============

7.1 Beat content
----------------

Every stripe of a segment is sent as 8 data chunks, a P chunk and a Q chunk,
each of 64 beats. A beat carries 64 bytes of one chunk, beat k holding bytes
64k to 64k+63. In lane terms these are words 2k (bytes 0 to 31) and 2k+1
(bytes 32 to 63). A segment of s stripes with n headers is therefore sent as
640s + ceil(n/4) beats.

7.2 Beat tag
------------

Every beat carries the tag below on ``fab_tag``.

==========  ===================  ====================================================
Bits        Field                Meaning
==========  ===================  ====================================================
[63:62]     kind                 0 data, 1 P, 2 Q, 3 summary
[61:60]     lane                 Lane that wrote the segment
[59:36]     segment              Lane segment number
[35:33]     stripe               Stripe in the segment, 0 for summary beats
[32:29]     chunk                0 to 7 data, 8 P, 9 Q, 0 for summary beats
[28:23]     beat                 Beat in the chunk (0 to 63) or in the summary (0 to 15)
[22]        segment last         Set on the last summary beat only
[21:14]     extents              Headers in the segment on summary beats, else 0
[13:0]      zero
==========  ===================  ====================================================

8. Status Records
=================

8.1 Segment records
-------------------

A segment record is sent once the segment's last beat, its last summary beat,
has left the fabric port (its ``fab_valid`` cycle). While ``sts_ready`` is
low, at least three segment records can wait. A lane then holds its
segment's last summary beat until a record can be stored, which stops its
output and in time the extent port. No record is lost. The format is given
below.

==========  ===================  ====================================================
Bits        Field                Meaning
==========  ===================  ====================================================
[63:62]     type                 0 segment closed, 1 segment aborted
[61:60]     lane                 Lane that wrote the segment
[59:36]     segment              Lane segment number
[35:28]     extents              Headers in the segment, 1 to 64
[27:24]     stripes              Data stripes in the segment, 1 to 8
[23:0]      user bytes           Sum of stored_bytes of the segment's headers
==========  ===================  ====================================================

A segment is reported as aborted when a fabric reset dropped beats of it
(section 10.2). An aborted segment gets exactly one record.

8.2 Error records
-----------------

The status unit keeps a counter per error code, saturating at 65535. It sends
an error record whenever a counter is not zero and no segment record is
waiting. When a record is loaded into the port register it takes the
counter's value and the counter clears, so errors counted later go into the
next record of that code. The format is given below.

==========  ===================  ====================================================
Bits        Field                Meaning
==========  ===================  ====================================================
[63:62]     type                 2
[61:58]     code                 Error code, 1 to 7
[57:52]     stream               Stream of the latest error of that code
[51:16]     zero
[15:0]      count                Errors of that code since its previous record
==========  ===================  ====================================================

9. Ordering and Collisions
==========================

9.1 Ordering
------------

The block guarantees the orders below and no others. Beats and records of
different lanes may come in any order relative to each other.

==============================================  ==========================================
Items                                           Order
==============================================  ==========================================
Data beats of one lane                          Log order (segment, stripe, chunk, beat)
P and Q beats of one lane                       Stripe order, each stripe's P chunk then
                                                its Q chunk, beats in order
Summary beats of one lane                       Segment order, beats in order
A stripe's P and Q beats                        After every data beat of that stripe
A segment's summary beats                       After every data, P and Q beat of that
                                                segment
A stripe's parity and the next stripe's data    Free (also the first stripe of the lane's
                                                next segment)
Segment record                                  After its last summary beat left the port
Segment records of one lane                     Segment order
Error records                                   After every waiting segment record,
                                                order between codes free
==============================================  ==========================================

9.2 Shared resources
--------------------

Where two requests can meet on one address or resource, the outcome is fixed
as below. Where the order is free, the outcome is the same for either order.

==  ====================================  ==============================================================
No  Requests that meet                    Outcome
==  ====================================  ==============================================================
1   A descriptor reads the context entry  The later descriptor sees the earlier update (bypass), so the
    of a stream whose update from the     outcome is as if the descriptors were processed one at a time.
    previous descriptor is pending
2   ``stream_sequence`` and a descriptor  Port order decides. A descriptor after the write takes the
    on one stream                         written value, and a write after a descriptor replaces the
                                          advanced value.
3   A header write and a summary read in  Order free, outcome fixed. The write goes to the ring's tail
    one header macro in the same cycle    and the read to an entry of a closed segment, never the same
                                          entry. Every header is filed and every summary is complete.
4   Headers of both lanes of one header   Order free, outcome fixed. Each header is filed at its own
    macro in the same cycle               lane's tail.
5   A descriptor and a full header        The descriptor waits and the port stalls. The lane choice
    region                                does not change.
6   A parity macro read and a pending     Cannot occur, because a write lands before the macro's next
    write to the same address             read and each word of a chunk is issued once. An assertion
                                          in the bank checks this.
7   A stripe buffer's drain and its       The refill waits until the drain has finished, and the lane
    refill                                input stalls meanwhile.
8   A beat and full staging slots of its  The beat waits, and later beats for any lane wait behind it.
    lane                                  ``ext_ready`` falls once the ingress is full.
9   Lanes and summaries at the merge      One beat per core cycle. A lane whose lane input beat is held
                                          back goes first, otherwise round-robin. The order between
                                          lanes is free.
10  A merge write and a full FIFO         The merge waits. No beat is lost or overwritten.
11  A fabric send and an empty FIFO       ``fab_valid`` stays low. A written beat becomes visible to the
                                          fabric side after the pointer synchronization.
12  A returned credit and a sent beat in  Both apply, and the count is unchanged.
    the same cycle
13  A credit and a counter at 255         The credit is lost.
14  A segment record and an error record  The segment record goes first.
    both waiting
15  The timeout and a descriptor still    Order free: the extent joins the segment if its descriptor
    in the steering                       reached the lane input before the count ended, and otherwise
                                          starts the next one (section 5.2).
16  A configuration beat and beats in     Port order. ``segment_stripes`` applies from the next segment
    flight                                that each lane starts.
==  ====================================  ==============================================================

10. Resets
==========

10.1 Core reset alone
---------------------

A core reset returns all core logic to its reset state: ingress, steering, the
context valid bits, the configuration registers, the lanes, the header store,
the merge and the status unit. Extents in flight, filed headers and unsent
segments are lost, and no status record is sent for them. The error counters
clear, so every error not yet sent in a record is lost, including the errors
of beats still in the steering and a record still held on ``sts_`` when the
reset acts. After the reset, an error record counts only errors of beats
accepted after it. The crossing FIFO is reset from both sides and its contents
are discarded. The fabric side keeps its credit count and ``fab_online``, and,
after a beat that it had already read from the FIFO, sends nothing while the
FIFO is in reset.

10.2 Fabric reset alone
-----------------------

A fabric reset clears the credit counter, the output register and the FIFO
read side, and ``fab_online`` falls. The FIFO is reset from both sides and its
contents are lost. The core side keeps all its state. It holds the FIFO write
side idle, which stalls the merge, until the FIFO is out of reset on both
sides. The extent port keeps accepting beats until the backpressure reaches
it.

Every segment that has at least one beat written into the FIFO and whose last
beat has not left the fabric port before the reset is reported as aborted
(type 1). This includes a segment still being merged, whose remaining beats
are still sent after the reset. A segment whose last beat left before the
reset is reported as closed (type 0), even if its record is sent later. A
beat that is on ``fab_valid`` in the cycle in which the reset is asserted has
left the port. The records of segments whose last beat the reset dropped are
sent once the FIFO is out of reset on the core side, after ``rst_fabric_n``
has risen. A segment with no beat in the FIFO is not affected.

10.3 Ports during and after reset
---------------------------------

No port accepts a transfer while the logic behind it is in reset. From the
first clock edge after a reset is asserted at the latest, the ports behave as
listed below.

===================  ======================================  ======================================
Port                 During a core reset                     During a fabric reset
===================  ======================================  ======================================
``ext_ready``        0                                       Normal
``sts_valid``        0                                       Normal
``fab_valid``        0; a beat already read from the FIFO    0
                     may still leave at the first fabric
                     edge
``fab_online``       Held                                    0
``fab_credit``       Counted while ``fab_online`` is 1       Ignored
===================  ======================================  ======================================

Each reset releases through a two-stage synchronizer, so the logic leaves
reset a few cycles after the reset input rises. The first accesses after a
reset have the outcomes below.

==  ======================================  ====================================================
No  Access                                  Outcome
==  ======================================  ====================================================
1   A beat presented in the first cycle     Held by the source until ``ext_ready`` rises, then
    after ``rst_core_n`` rises              handled as by a fresh block, with sequence 0 on
                                            every stream, registers at reset values, lane
                                            segment numbers from 0, round-robin from lane 0
                                            and 128 header credits per lane
2   ``sts_ready`` in the first cycle after  No record is pending until a segment has left the
    ``rst_core_n`` rises                    fabric port or an error is counted
3   A credit in the first cycle in which    Counted
    ``fab_online`` is 1 after a fabric
    reset
4   A credit while ``fab_online`` is 0      Ignored
==  ======================================  ====================================================

11. Lane Interface
==================

11.1 Lane ports
---------------

The lane ``sgw_lane`` has the parameter ``COLUMNS`` (default 32, 24 to 32
accepted), which the top does not override. Besides ``clk_core``,
``scan_en``, ``test_mode``, ``scan_in[5:0]`` and ``scan_out[5:0]`` (tied to
zero in the RTL), it has the ports below. ``rst_core_n`` of the lane is the
top's synchronized core reset. It is synchronous and active low, and the lane
registers it once more before fan-out.

=======================  ===  ===========  =========================================================
Port                     Dir  Width        Meaning
=======================  ===  ===========  =========================================================
``rst_core_n``           in   1            Synchronous reset, active low
``lin_valid``            in   1            Lane beat valid
``lin_ready``            out  1            Registered, skid-buffered
``lin_kind``             in   2            0 data, 1 descriptor, 2 close (ends the open extent)
``lin_data``             in   8*COLUMNS    Data bytes low-justified, or the descriptor's header
``lin_bytes``            in   6            Data beat byte count, 1 to ``COLUMNS``, 0 on a close
``lin_last``             in   1            Last beat of the extent (data beats)
``lin_flags``            in   2            Bit 0 truncated, bit 1 mismatch (last beat or close)
``cfg_timeout_cycles``   in   20           ``timeout_cycles``, quasi-static
``cfg_segment_stripes``  in   4            ``segment_stripes``, already limited to 1 to 8
``lout_valid``           out  1            Word valid
``lout_ready``           in   1            Word accepted
``lout_data``            out  256          32-byte word
``lout_tag``             out  40           Word tag (section 11.3)
``lev_hdr_valid``        out  1            An extent closed (one-cycle event, no ready)
``lev_hdr_data``         out  128          Header with actual stored_bytes, flags and offset
``lev_seg_valid``        out  1            A segment ended (one-cycle event)
``lev_seg_number``       out  24           Lane segment number
``lev_seg_extents``      out  8            Headers in the segment, 1 to 64
``lev_seg_stripes``      out  4            Data stripes in the segment, 1 to 8
``lev_seg_bytes``        out  24           User bytes in the segment
=======================  ===  ===========  =========================================================

11.2 Lane beats
---------------

A descriptor is one lane beat. Its ``lin_data[127:0]`` holds the header layout
of section 6.1 with the stated length in stored_bytes, the stream's sequence,
and zero offset and flags. The steering splits a data port beat of n bytes
into ceil(n/``COLUMNS``) lane beats, and lane beat j carries bytes
j x ``COLUMNS`` up to the lesser of (j+1) x ``COLUMNS`` and n. Only the final
lane beat of an extent has ``lin_last``, and it carries the mismatch flag
when the extent ends in a length mismatch. A truncated extent is ended by a
close beat with ``lin_bytes`` = 0 and the truncated flag.

11.3 Lane word tag
------------------

Every word on ``lout_`` carries the tag below.

==========  ===================  ====================================================
Bits        Field                Meaning
==========  ===================  ====================================================
[6:0]       word                 Word in the chunk, 0 to 127
[10:7]      chunk                0 to 7 data, 8 P, 9 Q
[13:11]     stripe               Stripe in the segment, 0 to 7
[37:14]     segment              Lane segment number
[38]        segment last         Last Q word of the segment's last stripe
[39]        zero
==========  ===================  ====================================================

11.4 Lane output order
----------------------

Data words leave in log order. The P words and then the Q words of a stripe
follow that stripe's data words, and stripes' parity leaves in stripe order.
The order between a stripe's parity and the next stripe's data is free. Words
leave in aligned pairs, so an even word is always followed directly by its odd
partner (same stripe and chunk, word + 1) on the next ``lout_`` transfer.

Header events come in extent order. A segment's ``lev_seg`` event follows all
its ``lev_hdr`` events and comes before its last word (tag bit 38) appears on
``lout_``.
