.. ============================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ============================================================================

============================
Twinflower-SGW Design Review
============================

1. Findings
===========

The tables record faults found by reading the plan of Twinflower-SGW before
any design work. Nothing was run to find them. Each fault is shown by a
concrete failing case worked step by step through the plan. Findings R1 to
R15 come from the first reading, which covered ordinary operation, limits,
errors and mode changes, and the budgets. Findings S1 to S4 come from a second
reading of the revised plan. Every fix is carried by the Twinflower-SGW
Specification and the Twinflower-SGW Interface. A serious fault loses or
corrupts data in ordinary traffic, hangs the block or misses a limit. A minor
fault has a narrow case, harms only a stream that breaks the protocol, or
costs margin.

2. First Reading
================

The findings of the first reading are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A stripe reuses buffer A, takes 3 words of chunk 0 and times out. Padding bypasses the banks, so P and Q words 3 to 127 still hold the parity of the stripe two before (unknown after reset), and the drain sends them.
     - Serious
     - Each buffer counts its chunk-0 words, and the drain sends zero words from that count on.
     - Bench runs ``timeouts`` and ``segments``, P and Q compared with the model
   * - R2
     - Streams 3 and 7 are bound to lane 3 and their beats interleave. The second descriptor finds the lane busy and is dropped, so ordinary traffic loses data. Sending extents whole instead limits the port to 32 bytes per cycle (21.3 at ``COLUMNS`` = 24).
     - Serious
     - A descriptor takes any lane with no open extent in round-robin order, held in a per-lane open-extent register. Four extents may be open on any streams.
     - Bench run ``workload``, 64 streams four at a time, no error counted
   * - R3
     - Two descriptors on stream 3, the first without data. The second is dropped and its beats are packed under the first header. A zero-length descriptor never sees ``ext_last`` and holds its lane, and a rebind sends an extent's tail to another lane.
     - Serious
     - Data beats are routed by the open-extent registers. Every protocol error has a defined outcome, is counted and reported, and never stalls the port.
     - Bench run ``protocol_errors``, each error followed by a good extent
   * - R4
     - An 8 KiB extent pauses after 3 KiB for longer than the timeout. The lane ends segment k, and the rest lands in segment k+1, where no summary describes it. A timeout that meets a descriptor in the steering splits the same way.
     - Serious
     - The descriptor reaches the lane as a lane beat, a lane times out only with no open extent, and headers are filed from the lane's event with their segment and offset.
     - Bench run ``timeouts``, with a pause inside an extent and a timeout racing a descriptor
   * - R5
     - The credit counter stays in reset for two or three cycles after ``rst_fabric_n`` rises. A credit returned then is lost, and with three credits or fewer the port deadlocks.
     - Serious
     - The registered output ``fab_online`` tells the fabric when credits count, and the fabric starts from zero at each rise.
     - Bench run ``fabric_reset``, credit in the first cycle of ``fab_online``
   * - R6
     - A segment record is accepted when the lane ends the segment, before its P, Q and summary have left the FIFO. A fabric reset then drops them, and the record cannot be withdrawn.
     - Serious
     - A record is sent after the segment's last beat has left the fabric port. A segment that lost beats is reported as aborted.
     - Bench runs ``fabric_reset`` and ``core_reset``
   * - R7
     - With one staging beat per lane, two consecutive beats to one lane block the port for two or three cycles. Bursts of 128 bytes then give 42.7 bytes per cycle at ``COLUMNS`` = 32 and 32 at 24.
     - Serious
     - Two staging port beats per lane drive ``ext_ready``, three if the run at 24 measures under 48. This costs about 4,000 flip-flops at the top.
     - Bench runs ``workload`` and ``backpressure``
   * - R8
     - At 260-byte extents the descriptor beats hold the extent port to 43.3 user bytes per cycle, and at 250 bytes a stripe needs 131 headers against 128 entries. Only the output port was checked.
     - Serious
     - The throughput limit applies from 512-byte extents, and the extent port, output port and header store are derived together for a stated mix.
     - Twinflower-SGW Specification, section 5, and bench run ``workload``
   * - R9
     - Every macro input has a 50 ps hold check (55 ps derated), which a flip-flop at FF misses by 15 to 35 ps. This costs about 4,000 hold buffers per lane, a sixth of its estimate, some inside the parity loop.
     - Serious
     - Macro clocks run about 50 ps ahead of the registers feeding them. Remaining delay goes on the shared buses, never between ``rd_out`` and ``wd_in``, and the cell estimates include hold buffers.
     - Lane run after clock tree synthesis (hold buffer count, loop path), sign-off ``slack`` at FF
   * - R10
     - A descriptor in the first cycle after power-on reset reads a context entry never written, so its sequence is unknown.
     - Minor
     - A valid bit per stream in flip-flops, cleared by the core reset.
     - Four-state reset simulation, bench run ``core_reset``
   * - R11
     - A clock-gated group whose enable is low during reset gets no edge and keeps its power-up state.
     - Minor
     - The clock gate wrapper ORs the reset into the enable.
     - Four-state reset simulation
   * - R12
     - Four interleaved extents accepted in cycles 0 to 3 give the first a latency of 7 although each beat took 3, and a descriptor stuck behind a blocked beat is not counted from its arrival.
     - Minor
     - Latency runs from the first cycle the descriptor is presented to its lane beat, over extents whose lane was ready.
     - Bench figure ``steering_latency_cycles`` in ``workload``
   * - R13
     - The forwarding mux in the parity loop never selects, because a write lands before the macro's next read and each word of a chunk is issued once.
     - Minor
     - The mux is left out, the specification states why, and an assertion in the bank checks the case.
     - Bench run ``hazards``, assertion active in every run
   * - R14
     - Channels of 10 um give a lane pitch of 82.9 um, off the 0.192 um grid of M4 and M6, so lanes 1 to 3 sit up to 60 nm off the top's tracks. 531 by 332 um is 1.5994 to 1.
     - Minor
     - Channels of 9.852 um give a pitch of 82.752 um on the grid and an outline of 1.6 to 1.
     - ``flow/check_floorplan.py`` (channels, pitch, aspect ratio)
   * - R15
     - Sign-off takes macro power from Liberty at 2.7 mW per clock pin, so a register file draws 5.4 mW against 1.2 mW assumed, and the FIFO column 48 mW.
     - Minor
     - The grid is sized for the Liberty figure, and the drop is reported at both. No macro power is added to the locked limits.
     - Sign-off ``ir`` at the top, IR-share check

3. Second Reading
=================

The findings of the second reading are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Extents of 128 bytes, which are legal, sent to one lane fill its 128 header entries after half a stripe. Entries are freed only by the summary after the segment ends, so a header is lost or the lane hangs.
     - Serious
     - A segment ends after its 64th header, so the region holds that segment and the previous one. The steering holds a descriptor while its lane has no free entry.
     - Bench run ``header_region``
   * - S2
     - Two writes of one LBA on one stream go to different lanes, and the lane with the older version closes its segment later. Segment order then misleads a log replay.
     - Serious
     - A 14-bit sequence number per stream in the context table is carried in the header. Register 0x02 sets it.
     - Bench run ``hazards``
   * - S3
     - An extent whose last beat comes before its stated length stays open by its byte count and blocks its lane and the timeout for good.
     - Serious
     - The extent closes at ``ext_last`` or at the stated length, whichever comes first, with code 5 and the header's mismatch flag. Later beats fall under code 4.
     - Bench run ``protocol_errors``
   * - S4
     - A descriptor on a stream with an open extent while four are open meets two rules with different outcomes, and its beats could be packed into the old extent.
     - Minor
     - The same-stream rule is checked first (truncate, open in the freed lane). The four-open rule applies only to streams with no open extent.
     - Bench run ``protocol_errors``
