.. ============================================================================
.. bench.rst : testbench, throughput, latency and mutant record
.. ============================================================================

======================================
Bench, throughput and steering latency
======================================

1. Bench runs
=============

The self-checking bench (``tb/sgw_tb.sv``) replays the twelve runs that
``tests/generate_cases.py`` writes from the reference model, the most that
the sign-off bench takes. Every run passes
on the RTL at both levels (``signoff run --only lock,design,bench``; the lane
is tested where it stands, as ``dut.u_lane0`` to ``u_lane3``). The reset runs
also pass in Icarus with unknowns (``make four-state``), and all runs pass
from random starts with seeds 1 to 3 and from all ones in Verilator.

Each check of the project's own was seen to fail once. A changed digit in a
copy of the workload's expected beats, records and error totals each gave
BENCH FAIL. The four-state check failed with the fabric credit counter's reset
removed (unknown ``fab_valid`` in both runs). The latency check fails on the
design as it stands.

2. Workload figures
===================

The workload sends 900 extents of 512, 1024, 2048 and 4096 bytes in shares of
40, 30, 20 and 10%, four open at a time on 64 streams, in bursts of one or two
port beats to a lane in random order, with fabric credits every cycle and the
fabric clock 0.37% slower than the core clock. The model's output-port bound
for its window is 49.26 user bytes per cycle.

The table lists the workload figures of each design state.

=====================================================  ============  =========
Design state                                           Bytes/cycle   Latency
=====================================================  ============  =========
First top RTL, 160 extents in bursts of 1 to 6 beats   37.93         7
Same RTL, 900 extents in bursts of 1 or 2 beats        44.44         8
Staging bypass into a lane freeing this cycle          44.78         8
Slot emptied at an edge takes the next beat there      45.88         9
Merge serves a lane whose input beat is held first     46.71         8
COLUMNS = 24 (trial, not kept)                         40.06         17
=====================================================  ============  =========

Both figures miss their targets (at least 48 and at most 6). A scratch
monitor counted, over the window, where the cycles go. The merge stays idle
when no lane has a pair ready, and that follows from stalls of the extent
port, because the port is in order and stalls on the first beat whose lane has
no staging slot. The table gives the port stall cycles by their cause at the
start of each stall.

======================================================================  ======
Cause                                                                   Cycles
======================================================================  ======
Lane busy inside: output shared between data and the P/Q drain          2,227
Lane accepting, at 32 bytes per cycle against 64 arriving               1,238
Lane output waiting on the merge                                        1,163
Lane padding a segment to the end of its stripe                         806
Merge sending that lane's summary                                       415
Lane checking a descriptor                                              40
======================================================================  ======

The fabric FIFO never held more than 15 entries and fabric credits never ran
out, so the fabric side is not the limit. Deeper staging raises throughput
but also latency, since more beats of the previous extent then wait ahead of a
descriptor in its lane: 3 slots gave 46.68 with a latency of 107 cycles,
4 slots 47.05 and 20, and 16 slots 48.17 and 39, at about 4,000 cells a slot.
The descriptors that reach 7 to 9 cycles wait behind 6 to 8 lane beats of the
previous extent in the same lane, or behind a beat for another lane whose
staging is full. Closing both needs a design change at the port, for example
letting a blocked beat wait aside while beats for other lanes pass, and is
open.

3. Port and merge study
=======================

The stall analysis above was taken further on variants of the top's RTL,
each built and run on the workload with the lane probe attached. The lane
and the workload were not changed. Every descriptor that waited more than 6
cycles was logged, and the waits fall into two kinds. In the first, the
descriptor's lane took a beat every cycle and the descriptor queued behind
its own lane's beats (the lane beat register, two staging slots and the
ingress skid register). In the second, its lane was empty and the port was
stalled on another lane's full staging. At the last design state there were
36 of the first kind and 7 of the second.

The merge now serves first a lane whose lane input beat is held back
(``lin_valid`` high and ``lin_ready`` low, registered in the steering and
again where it enters the merge). Such a lane is about to stall the port
for every lane, and its output is often waiting on the merge. This removed
the second kind and gave 46.71 user bytes per cycle and 8 cycles, with all
bench runs passing and 213 more cells in synthesis (44,789). The order of
beats inside a lane is unchanged, and the order between lanes is free.

The first kind binds the latency. The workload keeps four extents open, so
the only free lane for a new descriptor is the one whose extent has just
ended, and its descriptor must follow that extent's data into the lane at
32 bytes a cycle. Every variant that reached 48 did so by letting the port
run ahead of a lane, which is the same queue in front of the next
descriptor. The table lists the variants measured (none kept but the
merge priority).

======================================================================================  =============================  =================
Variant                                                                                 Bytes/cycle                    Latency
======================================================================================  =============================  =================
Staging slots per lane, 4 / 8 / 16 / 32                                                 47.10 / 47.57 / 48.15 / 49.03  11 / 58 / 39 / 36
Merge priority, other conditions (port blocked on the lane, both, any staged beat)      46.42 to 46.72                 8
Merge priority with 4 / 8 staging slots                                                 47.57 / 48.06                  11 / 14
Pool of 2 / 4 / 8 slots shared by all lanes, with priority                              47.59 / 47.94 / 48.04          11 / 16 / 11
Pool of 4 / 8 slots for held lanes only                                                 46.81 / 46.99                  38 / 17
One own slot and a pool for held lanes, 4 / 8                                           44.37 / 44.81                  12 / 13
Deep staging (16) only while held, with priority                                        47.45                          8
An extent's last 2 or 3 beats held at the port while its lane has a backlog (16 slots)  45.74 to 47.02                 41 to 68
Merge pair slots per lane, 4 / 8                                                        47.01 / 47.18                  8 / 38
======================================================================================  =============================  =================

The figures for four slots differ from those of section 2 (47.05 and 20),
which came from an earlier build of that variant; the cause was not traced.
Holding an extent's last beats at the port would in any case only move the
wait to before the next descriptor is presented. One slot a lane gave 43.32
and still did not reach 6, since the port then stalls behind other lanes
more often. With the in-order extent port, a workload of four open extents
and a lane input of 32 bytes a cycle, no variant met both figures, and both
stay open with their best figures of 46.71 and 8.

4. Mutants
==========

Mutants run at both levels in CI. In the latest draw the top caught 28 of 30
over all modules and 19 of 20 in control logic, and the lane 27 of 30 over all
modules and 20 of 20 in control logic. Two survivors of the previous draw are
now caught by the ``segments`` run, which was extended by two parts with seeds
of their own (0x5EED000D and 0x5EED000E). The bench already holds its twelve
runs, so the parts follow the segment cases in the same run, which now takes
about 4 s.

The first part writes eight-stripe segments on every lane with the timeout
off. One round fills each segment exactly to offset 262144. A second round
ends each segment inside stripe 7 at an odd word (1000, 32736, 32767 and 101
bytes into the stripe), so that the padding reaches offset 262144 after an odd
number of steps, and two of these segments are ended by a descriptor that does
not fit. The second part closes an extent by a descriptor on its own stream
with exactly 1024 bytes left in a one-stripe and a two-stripe segment, and
ends data beats 1024 bytes short of a segment's end. A 1024-byte extent then
fills each segment.

Each survivor of the previous draw was also applied by hand to one lane in a
scratch copy of the RTL and run through all twelve runs. The table gives the
result.

==========================================================  ====================================================
Mutant                                                      Result
==========================================================  ====================================================
``position`` bit 13 in the stripe control, lane 0           ``segments`` fails: lane 0 data, expected segment 4
                                                            stripe 0, seen segment 3 stripe 0 (op 37301)
``remaining == 0`` bit 10 in the stripe control, lane 1     ``segments`` fails: lane 1 segment 4 chunk 7 beat 48,
                                                            data byte 0 expected 59, seen 00 (op 39302)
``remaining == 0`` bit 10 in the stripe control, lane 0     ``segments`` fails, as for lane 1 (op 39353)
Other survivors in the table below                          Every run passes
==========================================================  ====================================================

The survivors of the latest draw and the reasons that no run fails are listed
below.

================================================  =====  =====================================================
Survivor                                          Level  Why no run fails
================================================  =====  =====================================================
Lane macro clock inverted (lane 0, bank 4)        Top    The macro reads at the falling edge, half a cycle
                                                         after the issue registers load. A macro is never read
                                                         in two cycles in a row, so its output still holds the
                                                         read when the update stage uses it. Only timing shows
                                                         the half-cycle paths.
``prefer_drain`` never cleared by a drain         Top    The drain then takes every turn while data has no
                                                         pair open. Only the order between a stripe's parity
                                                         and the next stripe's data changes, which the
                                                         Interface (section 9.1) leaves free.
``prefer_drain`` stuck at 1                       Lane   As above
``prefer_drain`` set on every data word           Lane   As above
Staging bypass off (staging 3)                    Top    Every beat for that lane goes through a staging slot,
                                                         one cycle later. Only timing changes, and the
                                                         throughput and latency figures fail no run.
``idle_count`` reset value 2^18 in the lane       Lane   Unless a beat arrives in the first two cycles after
input                                                    the lane's reset, the lane queues a timeout then,
                                                         ahead of any beat. The stripe control pops it with no
                                                         header in the segment, so nothing ends. The first
                                                         beat clears the count, and from then on the lane runs
                                                         as without the mutant. No lane port changes in any
                                                         cycle.
================================================  =====  =====================================================

A survivor of the fill compare (bit 18) was caught earlier by a part of the
segments case that ends segments by an exact fill with the timeout off and
waits for their beats. An earlier draw left the error counter clear in the
status unit, which this draw did not take, and its cause is still not
understood.

5. Three defects after the freeze
=================================

Three defects of the RTL of ``6ea771d`` were each reproduced by a new bench
case first, then mended at their cause. Each case failed on the old RTL and
passes on the new one (``signoff run signoff/sgw.toml --only
lock,design,bench``, 16 of 16 runs on commit ``747128b``).

=====================  ================================================  ==================================
Case                   Before the mend                                   Mend
=====================  ================================================  ==================================
``header_credit``      ``watchdog: op 1236 (code 01) still running       ``4ce871a``, lane bank
                       after 400000 cycles``, the block hung
``surplus_bytes``      ``fabric beat mismatch in lane 1 summary ...      ``155cd01``, steering
                       data byte 11 expected 03 seen 83`` (bit 95)
``fabric_reset_end``   ``aborted record for a segment whose beats all    ``d5f3201``, status unit and
                       left on one side of every fabric reset``          fabric side
=====================  ================================================  ==================================

``header_credit`` fills lane 0's 128 header entries, then truncates its
open extent while segment 1's parity still drains and segment 2's bytes end
inside the odd word of a pair. The drain waited for that odd word, the odd
word for the truncating descriptor, and the descriptor for a header credit
that only segment 1's summary returns. The lane bank now holds such an even
word back in its update stage and lets the drain go on. Over 16 random
draws of the case's step 3 the old RTL hung on 7, exactly those whose
segment 2 bytes ended at 32 to 63 modulo 64, and the new RTL passed all 16.

``surplus_bytes`` sends last beats that carry more bytes than remain, the
reported one (3 bytes stated, 38 sent) among full 64-byte last beats and
random traffic, with one short last beat that must still count as code 5.
The reference model had the same defect and was mended with the RTL.

``fabric_reset_end`` arms a fabric reset on the next last summary beat,
asserted 0, 1, 2 and 3 core cycles after it, in traffic of 1,000 to
2,000-byte extents, and opens with a segment whose last beat waits in the
FIFO for credits so that the abort path is reached too. The bench now
accepts an aborted record only for a segment that had a beat on each side
of a reset. The old RTL failed at each of the four delays.

6. Throughput over seeds
========================

``tests/throughput.py`` (``make throughput``) runs the workload of section 2
over seeds 1 to 16 on one Verilator build, with the window from the 90th to
the 810th descriptor, which the bench's own case now uses as well. On the
RTL of ``747128b`` it reads the figures below and fails against 48.

======  =====  ======  =====  ======  =====  ======  =====
Seed    B/cyc  Seed    B/cyc  Seed    B/cyc  Seed    B/cyc
======  =====  ======  =====  ======  =====  ======  =====
1       46.63  5       46.36  9       46.47  13      46.47
2       46.93  6       46.33  10      46.58  14      45.81
3       46.40  7       45.78  11      45.29  15      46.70
4       46.15  8       46.11  12      46.71  16      46.60
======  =====  ======  =====  ======  =====  ======  =====

The median is 46.44 and the range 45.29 to 46.93. The bench's case (seed
0x5EED0001) reads 46.38 with this window, where the earlier window (extent
40 to a parity-matched end) read 46.71 on the same traffic. The script was
seen to fail with a bar above the figures (``--limit 47``), on a case with
one data nibble changed (``seed 2: FAIL, run did not pass``) and on a
missing case folder.

7. Error events at a core reset
===============================

With the reset of the status unit's entry register of the error events
removed (``rtl/sgw_status.sv``, line 204, ``event_in <= '0;`` made empty),
every bench run passed on the RTL of ``14d5947``. The register then keeps
through a reset the event that it took at the last edge before it, and the
first edge after the reset counts that error, which a record later reports.
No run had a protocol error in flight when a core reset acted, so no run
could show it.

A second part of the ``core_reset`` run (seed 0x5EED000F) now holds
``sts_ready`` low, sends 16 beats that are each a protocol error and asserts
``rst_core_n`` right after the last one is accepted. Since the errors come
one per cycle, an event stands in the entry register at the last edge
before the reset whatever the pipeline depth. The Interface (section 10.1)
discards every error not yet sent in a record, so none of them may be
reported. The port is then released, and a beat presented in the first
cycle after ``rst_core_n`` rises gives the one error of the round that is
reported. The rounds use code 4 (data beats with no open extent), code 3
(zero-length descriptors) and code 7 (reserved kind). The reference model
drops at a core reset the errors counted since the status port was held.

The table gives the result of ``signoff run signoff/sgw.toml --only
design,bench`` on copies of the RTL with the register's reset removed,
whole or on one bit.

===============================================  ==========================================================
RTL                                              ``core_reset`` run
===============================================  ==========================================================
As it stands                                     BENCH PASS
Reset removed (the one-line fault)               ``error code 3: expected 1 in total, seen 2`` (op 755)
Reset removed from bit 2 only (code 3)           ``error code 3: expected 1 in total, seen 2`` (op 755)
Reset removed from bit 3 only (code 4)           ``error code 4: expected 4 in total, seen 5`` (op 755)
Reset removed from bit 6 only (code 7)           ``error code 7: expected 1 in total, seen 2`` (op 755)
===============================================  ==========================================================

The bench checks error totals at the end of the run and stops at the first
miss, so the whole fault shows code 3, whose round comes second but whose
total is checked first. On the RTL as it stands all 16 bench items pass, the
reset runs pass in Icarus with unknowns (``make four-state``), coverage is
100% of lines and 99.36% of branches at the top, and the mutant draw catches
28 of 30 (control 19 of 20), as before (``signoff run signoff/sgw.toml
--only lock,design,bench,coverage,mutants -j 8``). The model's hand case
(``tests/test_model.py``) fails on the model without the change. A CI run of
commit ``593a5a0`` on a clean clone passed (``ci: 8 passed, 0 failed``, lane
27 of 30 and 20 of 20 mutants caught). On that run's synthesized top netlist,
``signoff run signoff/sgw.toml --only gatesim`` passes all twelve runs,
``core_reset`` with the new part among them, from three random starts and
from all ones. Its final-netlist item could not run, since no routed top
database was at hand, so the new part has not been run on a final netlist.
