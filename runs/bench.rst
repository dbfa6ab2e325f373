.. ============================================================================
.. bench.rst : testbench, throughput, latency and mutant record
.. ============================================================================

======================================
Bench, throughput and steering latency
======================================

1. Bench runs
=============

The self-checking bench (``tb/sgw_tb.sv``) replays the nine cases that
``tests/generate_cases.py`` writes from the reference model. Every run passes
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

Mutants run at both levels in CI. The top caught 27 of 30 over all modules
and 17 of 20 in control logic; the lane 28 of 30 over all modules. The
survivors and what would catch them are below.

=====================================================  ===============================================
Survivor                                               Why no run fails
=====================================================  ===============================================
Lane macro clock inverted                              Zero-delay simulation reads the same data half
                                                       a cycle early; only timing shows it
``prefer_drain`` in the lane bank (two mutants)        Changes only the order between a stripe's parity
                                                       and the next stripe's data, which is free
Staging bypass and ``advance`` in the steering         Change only timing; the throughput figure falls,
                                                       but no run fails on a figure
``remaining == 0`` bit 10 in the stripe control        No case ends a data beat exactly where bit 10
                                                       decides the fill compare
``position`` bit 13 in the stripe control              Reached only by a full eight-stripe segment,
                                                       which no case builds
Error counter clear in the status unit                 Not yet understood; a reset value of 1 on the
                                                       counter is caught by three runs
=====================================================  ===============================================

A survivor of the fill compare (bit 18) was caught by a new part of the
segments case, which ends segments by an exact fill with the timeout off and
waits for their beats.
