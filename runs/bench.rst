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

3. Mutants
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
