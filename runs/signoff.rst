.. ============================================================================
.. signoff.rst : whole sign-off runs of both levels
.. ============================================================================

=====================================
Whole sign-off runs
=====================================

1. Runs
=======

Each level was run whole, in both modes (``func`` and ``shift``) at SS, TT
and FF, by the installed ``signoff`` command. The lane ran twice: first on its
layout after global routing, whose signal nets carry no wires, and then on the
layout after two rounds of detailed routing. The top ran on its layout after
global routing on the floorplan with the 80 um east strip, with the lane
merged from the first of those lane layouts. Both layouts were filled and
streamed by ``flow/finish.tcl`` and ``flow/stream_gds.py``.

==================  ==============================================================  ===================
Run                 Command                                                         Layout
==================  ==============================================================  ===================
Lane, first         ``signoff run signoff/sgw_lane.toml --record -j 5``             after global route
Lane, routed        ``signoff run signoff/sgw_lane.toml -D final=build/lane_routed  two router rounds,
                    --record -j 5``                                                 2,492 violations
Top                 ``signoff run signoff/sgw.toml --record -j 5``                  after global route
==================  ==============================================================  ===================

The routed lane run ended ``SIGNOFF FAIL``: 17 checks passed, power, IR and
parasitics failed only on pending rows under which nothing failed (the rows
were then narrowed to the top), and structure, routing, DRC, LVS, slack,
clocks and electrical stayed open. The first lane run ended ``SIGNOFF FAIL``. Apart from the checks that need
wires (parasitics, timing, power, IR, routing, LVS), its failures were rows of
the pending list under which nothing failed any more (antenna, gatesim,
equiv, rtl, record), and the structure check below. Those rows were dropped
and the structure findings answered before the routed run.

2. Results by check
===================

The table gives each check of the routed lane run and of the top run, with
the figure that decides it.

============  ==========================================  ==========================================
Check         Lane, routed                                Top
============  ==========================================  ==========================================
lock          pass                                        pass
design        pass (14 items)                             pass (14 items)
bench         pass (12 items), 45.88 bytes/cycle           pass (12 items)
coverage      pass: lines 100%, branches 98.8%            pass
mutants       pass: 90% and 100%                          pass (survivors in ``runs/bench.rst``)
gatesim       pass (18 items)                             pass, except the stale pending row
size          pass                                        pass
equiv         pass (6 items)                              pass, except the stale pending row
rtl           pass (10 of 15,683 points by simulation)    open: 4,717 of 15,977 registers and 19
                                                          macro inputs differ from the RTL
structure     open: scan outputs with a dead second       open: same, ``scan_out[24]`` to ``[35]``
              driver
crossings     pass                                        fail: no entries (added since)
placement     pass                                        pass
macros        pass                                        pass (15 items)
grid          pass                                        pass
routing       open: no open net, 2,328 rule markers       open: 60,899 of 60,993 signal nets open
antenna       not applicable (no rules in the kit)        not applicable
power         pass: 37.47 mW (22.74 mW macros)            open: no routed net to extract
ir            pass: 0.254% VDD, 0.236% VSS (limit 0.5)    open: no routed net to extract
drc           open: 189 markers in five rules, around     see section 4
              the fence's east edge
lvs           open: 173 shorts at router violations       open: 60,899 nets open
corners       pass                                        error: no routed net to extract
parasitics    pass                                        open: no routed net to extract
slack         open: setup -236.9 ps SS (1,478 of 10,836   error: no routed net to extract
              endpoints), hold -37.3 ps FF (322)
clocks        open: port registers up to 102.5 ps from    error: no routed net to extract
              the mean (limit 50), clock slew 172 ps TT
              (limit 60)
electrical    open: 173 data pins over the 320 ps slew    error: no routed net to extract
              limit, worst 556 ps at the output slots
sdc           pass                                        error: no routed net to extract
constrained   pass                                        error: no routed net to extract
exceptions    pass                                        error: no routed net to extract
levels        not applicable                              fail: the lane has no passing whole run
record        figures written to ``runs/signoff.csv``     figures written to ``runs/signoff.csv``
============  ==========================================  ==========================================

3. Findings
===========

The lane's setup miss at sign-off (-236.9 ps at SS) is the path that global
routing showed (``runs/lane_route.rst``): the bank's ``update_tag`` word bit
selects the even or odd word in all four macro-pair gaps and the drain chain
crosses the lane to the output slots in one cycle. The flow's own report
after detailed routing read +26.9 ps on the same database. That session
loads SS and FF together, and its extraction runs once for both, so its
figure is not trusted; sign-off times each corner in a session of its own.
Hold misses are on scan-in pins at FF (-37.3 ps). The port registers spread
up to 102.5 ps from the mean clock arrival, so the lane's tree needs its port
registers balanced before the top can rely on the views.

The top's rtl check found 4,717 registers whose next states differ from the
RTL, among them the staging units' stored sequence numbers, and the lanes'
``rst_core_n`` inputs. The same netlist is proved equal to the synthesized
one (equiv), and the bench passes on it from random starts and from all ones
(gatesim), so the difference lies between the RTL as the check reads it and
the synthesized netlist. It is not yet explained and stays open.

Both levels' scan outputs were found with a second, dead driver: synthesis
had put a buffer after the RTL's tie-low, and stitching removed only a tie
that drove the port directly. ``flow/scan.tcl`` now removes the whole chain,
which takes effect on the next placement. The lane's six constant outputs and
its unread ``test_mode`` are listed as allowed, with their reasons, in
``signoff/sgw_lane.toml``.

4. Top run
==========

The top was run on its layout after global routing, so every check that
reads wires found none: routing and LVS report 60,899 of 60,993 signal nets
open, and the timing, power and IR checks stop at extraction. The function
and logic checks ran on its final netlist: bench, coverage, mutants, gatesim,
equiv, size, placement, grid and macros pass, structure finds the scan
outputs' dead drivers, and rtl stays open as above. The crossing check found
no ``[[crossing]]`` entries, since none had been written while CI ran only
the function checks; the Gray pointers, the segment-end count and both
resets are now listed in ``signoff/sgw.toml`` with their reasons, and the
next run will show whether that is complete.

The top run ended ``SIGNOFF FAIL`` after 91 minutes: 9 checks passed, and the
failures were the stale pending rows (gatesim, equiv, antenna, record), the
structure and crossing findings above, and the four timing checks that could
not extract a layout without wires, which now have rows of their own. Its DRC
ran on 418 of 2,088 windows and found the power grid's via stacks between M7
and M8 at fault: 5,827 markers of V7 enclosure, 2,432 of M7 spacing and 958 of
V7 spacing. The grid's M7 to M8 connections need a wider cut pitch, as the
deck's own hint says, which is a change to ``flow/top_pdn.tcl``.

5. Second pass
==============

Both levels were built again from synthesis with the flow of commit
``5c89e4f`` (``runs/lane_route.rst`` section 4, ``runs/top_route.rst``
section 6) and run whole, in both modes at SS, TT and FF. The lane ran on
its detail-routed layout (0 router violations), the top on its layout after
global routing (0 overflow), filled and streamed with the routed lane merged
in. The lane's figures were then recorded with ``--record`` on the checks
that give them.

==================  ==============================================================  ===================
Run                 Command                                                         Layout
==================  ==============================================================  ===================
Lane                ``signoff run signoff/sgw_lane.toml -j 6``                      detailed route
Lane, record        ``signoff run signoff/sgw_lane.toml --record --only             the same
                    bench,size,routing,slack,power,constrained,exceptions -j 4``
Top                 ``signoff run signoff/sgw.toml -j 7``                           after global route
==================  ==============================================================  ===================

The lane run ended ``SIGNOFF FAIL`` with 19 checks passed. Structure,
routing, DRC and LVS failed only on pending rows under which nothing failed
any more, and those rows are gone. Record failed on the figures of the
previous layout and passed once recorded. IR failed, and slack, clocks and
electrical stayed open. The table gives each check's result at both levels.

============  ==========================================  ==========================================
Check         Lane (routed)                               Top (after global routing)
============  ==========================================  ==========================================
design        pass                                        pass
bench         pass (45.88 bytes per cycle)                pass
coverage      pass (100% lines, 98.7% branches)           pass
mutants       pass (90% all, 100% control)                pass
gatesim       pass (18 items)                             pass (18 items)
size          pass                                        pass
equiv         pass                                        pass
rtl           pass (10 of 15,875 points rest on random    open: 236 of 16,007 registers unmatched,
              cycles)                                     16 header-macro inputs
structure     pass                                        pass
crossings     pass                                        pass (5 items)
placement     pass                                        pass
macros        pass                                        pass (15 items)
grid          pass                                        pass
routing       pass: 0 router violations, no open net      open: 65,994 of 66,076 signal nets open
power         pass: 37.51 mW (22.73 mW macros)            open: no routed net to extract
ir            fail: 0.587% VDD, 0.545% VSS (limit 0.5)    open: no routed net to extract
drc           pass: no marker in the 72 of 360 windows    pass: no marker in the 418 of 2,088
              that the deck ran                           windows that the deck ran
lvs           pass (metal traced to the cells' pins)      open: 65,994 nets open
corners       pass                                        open: no routed net to extract
parasitics    pass                                        open: no routed net to extract
slack         open: setup -97.4 ps SS (510 of 10,964      open: no routed net to extract
              endpoints), hold -40.1 ps FF (33)
clocks        open: port registers up to 83.5 ps from     open: no routed net to extract
              the mean (limit 50); clock slew 35.2 ps
electrical    open: 33 pins over the 320 ps slew limit,   open: no routed net to extract
              worst 392 ps
sdc           pass                                        open: no routed net to extract
constrained   pass                                        open: no routed net to extract
exceptions    pass                                        open: no routed net to extract
levels        not applicable                              open: the lane's run says FAIL
record        fail, then recorded                         fail, then recorded
============  ==========================================  ==========================================

The lane's worst setup path runs from the packer's ``held_valid`` through
the bank's grant and the packer's ``op_ready`` into the stripe control's
``op_load`` and back into the packer's load enables, crossing the lane
twice. Its hold misses are the paths from ``scan_in`` to the first flop of
each chain. The IR drop lies at clock buffers in the middle and east of the
lane (4.11 mV at ``clkbuf_1_1_0_clk_core_regs``). The previous layout read
0.254% at about the same power (37.47 mW); what moved the drop was not
analysed.

The top run ended ``SIGNOFF FAIL`` with 12 checks passed. Structure and
DRC failed only on pending rows under which nothing failed any more, and
record on the previous top's figures, which were then recorded. The grid's
via stacks, which gave 9,217 markers in the first run, give none in the
418 windows of this one. The checks that need wires stayed open, as did
rtl, levels and goals.

The top's rtl check now reads 236 unmatched registers, where it read 4,717
before synthesis kept every register as written and stopped recoding state
machines. All of them lie behind 34 registers of the status unit and the
header banks (``slot_state``, ``ends_released``, ``head``, ``credit_return``)
whose names the check finds on both sides but does not pair. Its crossings
check passes with the entries that were missing in the first run, and its
structure check with the scan outputs' dead drivers removed.

6. Third pass
=============

Both levels were built again from synthesis with the flow of commit
``ab3f118`` (``runs/lane_route.rst`` section 5, ``runs/top_route.rst``
section 7) and run whole, in both modes at SS, TT and FF. The lane ran on
its layout after detailed routing and the ECO stage (0 router violations),
the top on its layout after global routing (0 overflow), filled and
streamed with the routed lane merged in. The lane was run a second time,
whole, with ``--record``, after its pending rows were brought up to date.

==================  ==============================================================  ===================
Run                 Command                                                         Layout
==================  ==============================================================  ===================
Lane                ``signoff run signoff/sgw_lane.toml -j 4``                      detailed route, ECO
Lane, record        ``signoff run signoff/sgw_lane.toml -j 4 --record``             the same
                    (``--out build/signoff/sgw_lane_rec``)
Top                 ``signoff run signoff/sgw.toml -j 4``                           after global route
==================  ==============================================================  ===================

The first lane run ended ``SIGNOFF FAIL`` with 23 checks passed: IR passed
its limit and failed only on its pending row, under which nothing failed
any more, and record failed on the figures of the previous layout (setup
-97.4 ps and hold -40.1 ps recorded). With the row gone, the recording run
ended ``SIGNOFF OPEN sgw_lane (not signed off): 24 passed; open: slack,
clocks, electrical``: every check that fails is on the pending list.

The top run ended ``SIGNOFF FAIL sgw (not signed off): 13 passed; failed:
drc, record``. Record failed on the previous top's cell area, which was then
recorded with ``--record --only size,bench,placement`` (``--out
build/signoff/sgw_rec``). DRC failed on 16,990 M4.W.3 markers, all at the M4
plates (0.216 x 0.096 um) of the V4 arrays where the lane's new 0.216 um M5
straps meet its parity macros' M4 supply bars, in the windows over the
lanes; the lane's own run reported none in its 72 windows. That row is now
pending; the straps must change before the next build. Levels read the
lane's recording run, which says OPEN.

============  ==========================================  ==========================================
Check         Lane (routed, ECO)                          Top (after global routing)
============  ==========================================  ==========================================
design        pass                                        pass
bench         pass (45.88 bytes per cycle)                pass
coverage      pass (100% lines, 98.7% branches)           pass (99.5% lines, 98.9% branches)
mutants       pass (90% all, 100% control)                pass (90% all, 85% control)
gatesim       pass (18 items)                             pass (18 items)
size          pass                                        pass
equiv         pass                                        pass
rtl           pass (10 of 4,433 registers rest on         open: 243 of 16,014 registers differ,
              random cycles)                              16 header-macro inputs
structure     pass                                        pass
crossings     pass                                        pass (5 items)
placement     pass                                        pass
macros        pass                                        pass (15 items)
grid          pass                                        pass
routing       pass: 0 router violations, 573,328 um       open: 62,569 of 62,651 signal nets open
power         pass: 37.62 mW (22.73 mW macros)            open: no routed net to extract
ir            pass: 0.428% VDD, 0.444% VSS (limit 0.5)    open: no routed net to extract
drc           pass: no marker in the 72 of 360 windows    fail: 16,990 M4.W.3 markers in 418 of
              that the deck ran                           2,088 windows (lane strap vias)
lvs           pass                                        open: 62,569 nets open
corners       pass                                        open: no routed net to extract
parasitics    pass                                        open: no routed net to extract
slack         open: setup +4.1 ps SS (met), hold -9.1     open: no routed net to extract
              ps FF (86 of 10,964 endpoints)
clocks        open: port registers up to 117.8 ps from    open: no routed net to extract
              the mean (limit 50); clock slew 40.1 ps
electrical    open: 4 pins over the 320 ps slew limit,    open: no routed net to extract
              worst 336.8 ps
sdc           pass                                        open: no routed net to extract
constrained   pass                                        open: no routed net to extract
exceptions    pass                                        open: no routed net to extract
levels        not applicable                              open: the lane's run says OPEN
record        fail, then recorded (whole run)             fail, then recorded (three checks)
============  ==========================================  ==========================================

The lane's hold misses run from the ``lin_data`` inputs into the input
slots' registers (-9.1 ps at FF), which the flow's extraction after the ECO
read as met (+2.1 ps). Its worst port register, ``u_stripe/extent_offset[3]``
at 598.5 ps against a mean of 481.3 ps at SS, is behind the copy of the
header gate that repair made, whose branch the tree step's balancing moved
140.7 ps late. Its IR drop lies at clock buffers in the middle and east of
the lane (3.11 mV at ``clkbuf_leaf_2_clk_core``).

7. Fourth pass
==============

The lane was built again from its power grid with the flow of commit
``0ba3a40`` (``runs/lane_route.rst`` section 6) and run whole, in both
modes at SS, TT and FF, on its layout after detailed routing and the ECO
stage; then a second time, whole, with ``--record`` after its pending rows
were brought up to date.

==================  ==============================================================  ===================
Run                 Command                                                         Layout
==================  ==============================================================  ===================
Lane                ``signoff run signoff/sgw_lane.toml -j 4``                      detailed route, ECO
Lane, record        ``signoff run signoff/sgw_lane.toml -j 4 --record``             the same
                    (``--out build/signoff/sgw_lane_rec``)
==================  ==============================================================  ===================

The first run ended ``SIGNOFF FAIL sgw_lane (not signed off): 24 passed;
failed: clocks, electrical, record; open: slack``: clocks and electrical
passed every limit and failed only on their pending rows, under which
nothing failed any more, and record failed on the power figure (36.805 mW
against 37.622 recorded, outside its 2% band). With those rows gone, the
recording run ended ``SIGNOFF OPEN sgw_lane (not signed off): 26 passed;
open: slack``.

============  ===============================================================
Check         Lane (routed, ECO), fourth pass
============  ===============================================================
design        pass
bench         pass (45.88 bytes per cycle)
coverage      pass (100% lines, 98.7% branches)
mutants       pass (90% all, 100% control)
gatesim       pass (18 items)
equiv, rtl    pass (rtl: 4,423 of 4,433 registers proved, the rest on random
              cycles; 2,120 of 2,120 macro inputs)
routing       pass: 0 router violations, 0 opens, 574,858 um
power         pass: 36.80 mW at TT on the workload (22.73 mW macros, 3.69 mW
              clock)
ir            pass: 0.372% VDD, 0.353% VSS (limit 0.5), worst at
              ``clkbuf_leaf_2_clk_core``
drc           pass: no marker in the 72 of 360 windows that the deck ran
lvs           pass
clocks        pass: port registers at most 30.7 ps from the mean (FF, limit
              50), clock pin slew 41.9 ps (limit 60), insertion 431.7 ps SS
electrical    pass: worst data slew 306.3 ps at SS (limit 320)
slack         open: setup -4.2 ps at SS on ``u_input/idle_count[12]`` (from
              ``lin_valid``), hold -11.1 ps at FF on ``u_input/idle_reached``
              (from ``cfg_timeout_cycles``), one endpoint each
record        fail on power, then recorded (whole run)
============  ===============================================================

The two slack misses sit on one leaf of the register tree, which the tree
step's balancing retapped through a buffer (``clkbuf_branch9071``) that takes
73 ps at FF on the routed wires: its registers clock 63 ps after the
reference register of the port budgets, which costs hold on the
``cfg_timeout_cycles`` inputs, while the ``lin_valid`` path to the idle
counter still misses setup by 4.2 ps.

The top was run whole, in both modes at SS, TT and FF, on its layout after
detailed routing (stopped after iterations 0 to 4 with 9,417 router markers,
``runs/top_route.rst`` section 8), filled and streamed from ``7_route.odb``
with the routed lane merged in; its ECO stage was not run.

==================  ==============================================================  ===================
Run                 Command                                                         Layout
==================  ==============================================================  ===================
Top                 ``signoff run signoff/sgw.toml -j 12``                          detailed route,
                                                                                    9,417 markers
Top, record         ``signoff run signoff/sgw.toml --record -j 12 --only ...``      the same
                    (size, bench, placement, power, corners, parasitics, sdc,
                    constrained, exceptions; ``--out build/signoff/sgw_rec``)
==================  ==============================================================  ===================

The whole run ended ``SIGNOFF FAIL sgw (not signed off): 13 passed; failed:
power, corners, parasitics, sdc, constrained, exceptions, record; open: rtl,
routing, ir, drc, lvs, slack, clocks, electrical, levels, goals``. Six of
the failures were pending rows under which nothing failed any more, since
the layout now has wires; those rows were removed. Record failed on the
previous top's figures (cell area 10,793 against 10,352 um2, 44,493 cells
against 43,224, and the first wire length), and the checks it names were
run again with ``--record``, with the six removed rows' checks: that run
ended ``SIGNOFF PARTIAL sgw (not signed off): 9 passed`` and wrote 10
figures to ``runs/signoff.csv``.

============  ==============================================================
Check         Top (detailed route stopped with 9,417 markers), fourth pass
============  ==============================================================
design        pass
bench         pass (13 items, 45.88 bytes per cycle)
coverage      pass (99.5% lines, 98.9% branches)
mutants       pass (90% all, 85% control)
gatesim       pass (18 items)
equiv         pass
rtl           open: 236 of 16,007 registers' next states differ (the header
              banks' queue heads first), 16 header-macro address inputs
structure,    pass
crossings,
placement,
macros, grid
parasitics,   pass (the rows that said there were no wires were removed)
corners,
sdc,
constrained,
exceptions
power         pass: 234.94 mW at TT on the workload, each lane counted at
              its own run's 36.8 mW
ir            open: 2.446% VDD, 2.226% VSS (limit 1.5), worst at the FIFO
              column's macro clock buffers (``clkbuf_macro_6``)
routing       open: the router's markers, 4 of 36 items pass, nearly all at
              the FIFO column (x = 562.6 um)
drc           open: 10 rules, 10,659 markers in 418 of 2,088 windows. M4.W.3
              9,382, all over the lanes at their V4 arrays on the parity
              macros' bars; the other 1,277 (M5.S.2 522, M4.S.1 292, V4.S
              192, M4.AUX.3 180, V5.S 70, M4.S.2 10, V6.S 7, M6.S.1 2, M7.S.2
              2), 1,265 of them at the FIFO column
lvs           open: 320 shorts, the unfinished route's; no open net
slack         open: setup -55.9 ps at SS on 327 of 34,141 endpoints (worst
              ``u_core_reset/stage2`` to ``u_merge/gen_lane[0]``'s segment
              slot), 7 scan outputs to -50.4 ps; hold -55.6 ps at SS (12
              endpoints) and -39.1 ps at FF (252), worst from ``ext_bytes``
              into the ingress pin registers
clocks        open: port registers up to 66.5 ps from the mean at SS (limit
              50, 562 of 658 over); clock pin slew 85.2 ps at TT on 4 pins
              of the header store's queue registers (limit 60)
electrical    open: 2 pins over 320 ps, the inputs of the first delay stages
              of lanes 2 and 3's clock branches (422.9 ps at SS)
levels        open: the lane's run says OPEN
goals         open: 45.88 bytes per cycle against 48; steering latency has
              no figure (the ``tool:`` row)
record        fail, then recorded (the checks listed above)
============  ==============================================================

The M4.W.3 markers are the regression that this pass meant to cure and did
not: pdngen sizes the M4 rectangle of the plain V4 arrays that the lane now
uses to the 0.216 x 0.096 um crossing, as it did for the kit's wide-strap
rule (``runs/lane_route.rst`` section 6), and at the top the lane's macros
have no bars in the layout to merge with. The lane's grid has to place vias
whose M4 rectangles are legal on their own before its next build.

Flat timing on the two runs' netlists and parasitics (``make flat-timing``,
``build/flat_timing/run``) failed 4 of 6 sessions: func setup -55.9 ps at
SS (-32.1 ps on paths across the lane boundary, +2.1 ps inside the lanes),
func hold -27.2, -16.0 and -15.4 ps at SS, TT and FF (-14.1 ps across the
boundary at FF, +3.9 ps inside the lanes), shift hold -0.9 ps at FF; shift
setup passes. The own IR check reads the top at 5.396% (default activity,
limit 1.5%), scan shift passes 36 of 36 chains (longest 1,534) and the SLVT
share is 1.47%.

8. Fifth pass
=============

The lane was built again from its power grid with the flow of commit
``e56c436`` (``runs/lane_route.rst`` section 7) and run whole, in both
modes at SS, TT and FF, on its layout after the two ECO rounds; then again,
whole, with ``--record``.

==================  ==============================================================  ===================
Run                 Command                                                         Layout
==================  ==============================================================  ===================
Lane                ``signoff run signoff/sgw_lane.toml -j 4``                      detailed route, ECO
                                                                                    and hold round
Lane, record        ``signoff run signoff/sgw_lane.toml -j 4 --record``             the same
                    (``--out build/signoff/sgw_lane_rec``)
==================  ==============================================================  ===================

The first run ended ``SIGNOFF OPEN sgw_lane (not signed off): 27 passed;
open: slack``, the recording run ``SIGNOFF OPEN sgw_lane (not signed off):
26 passed; open: slack``, with 13 figures written to ``runs/signoff.csv``.

============  ===============================================================
Check         Lane (routed, ECO and hold round), fifth pass
============  ===============================================================
bench,        pass (45.88 bytes per cycle; 100% lines, 98.7% branches; 90% of
coverage,     mutants, 100% of control mutants)
mutants
gatesim,      pass (rtl: 4,423 of 4,433 registers proved, the rest on random
equiv, rtl    cycles; 2,120 of 2,120 macro inputs)
routing       pass: 0 router violations, 0 opens, 575,049 um
power         pass: 36.65 mW at TT on the workload (22.73 mW macros, 3.57 mW
              clock)
ir            pass: 0.313% VDD, 0.367% VSS (limit 0.5), worst at
              ``clkbuf_1_1_0_clk_core``
drc           pass: 258 rules run, no marker outside the stock classes
lvs           pass
clocks        pass: port registers at most 44.3 ps from the mean (FF, limit
              50), clock pin slew 40.1 ps (limit 60), insertion 471.0 ps SS
electrical    pass: worst data slew 312.6 ps at SS (limit 320)
slack         open: setup -10.7 ps at SS on 5 of 10,964 endpoints (worst
              ``lin_data[150]`` to ``u_input/slot[3].stored[163]``); hold
              passes at every corner (+7.1 ps at FF)
============  ===============================================================

Hold, which missed by 11.1 ps at FF in the fourth pass, now passes; setup
misses by more (10.7 ps against 4.2). The worst endpoint's register clocks
61 ps before the reference register of the port budgets at SS, while at FF
the lane's west input registers clock late (``u_input/timeout_enabled`` 63
ps after the reference, on the first ECO round's extraction). The hold
buffers that FF needs on the ``lin_data`` inputs (``hold13703`` takes 195
ps at SS) then cost setup at SS.

The top was not run in this pass: its repair on global routes ended at
-145.5 ps of setup at SS (``runs/top_route.rst`` section 9), and the flow
stops before detailed routing. Its latest sign-off run is that of section
7, on the fourth pass's layout, which the present RTL and flow no longer
build.

9. Sixth pass: the lane signed off
==================================

The lane's two ECO rounds were run again from the detailed route of the
fifth pass (section 8), with the flow of commit ``096428c`` (``runs/lane_route.rst``
section 8: the port references read with the wires, SLVT hold buffers),
then its final layout, GDS and views. The run was whole, in both modes at
SS, TT and FF.

A first whole run failed DRC and LVS with "45099 wires, vias or pins of the
database are missing from the GDS" and "879 cells differ between the GDS
and the database": ``make lane-views`` had rebuilt the final database but
not the GDS, which ``make lane-final`` streams. Its slack check read setup
+0.1 ps and hold +8.0 ps and failed only on the pending row that no longer
matched ("nothing fails under the pending row sgw_lane:slack: remove the
row"). After ``make lane-final`` and with the row removed, the run of record
(``signoff run signoff/sgw_lane.toml -j 4 --out build/signoff/sgw_lane``)
ended::

    SIGNOFF PASS sgw_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The check lines are in ``runs/excerpts/sgw_lane_signoff.txt``.

============  ===============================================================
Check         Lane (routed, ECO and hold round), sixth pass
============  ===============================================================
slack         pass: setup +0.1 ps at SS (+47.9 TT, +65.4 FF), hold +8.0 ps
              at FF (+14.6 SS, +13.0 TT), func mode; shift mode setup
              +7.0 ns, hold the same as func
clocks        pass: port registers at most 43.0 ps from the mean (FF, limit
              50; 38.4 SS), clock pin slew 40.0 ps (limit 60), insertion
              470.5 ps SS, 355.7 TT, 292.6 FF
electrical    pass: worst data slew 312.6 ps at SS (limit 320)
routing       pass: 0 router violations, 0 opens of 44,195 nets, 574,755 um
drc, lvs      pass: 258 rules run, no marker outside the stock classes; LVS
              clean
ir            pass: 0.313% VDD, 0.367% VSS (limit 0.5)
power         pass: 36.65 mW at TT on the workload (22.73 mW macros)
rtl, equiv,   pass (rtl: 4,423 of 4,433 registers proved, the rest on random
gatesim       cycles; 2,120 of 2,120 macro inputs)
bench,        pass (45.88 bytes per cycle; 100% lines, 98.7% branches; 90% of
coverage,     mutants, 100% of control mutants)
mutants
record        pass: the main figures within 2% of ``runs/signoff.csv``
============  ===============================================================

The setup margin is thin: 0.1 ps at SS from ``u_input/read_pointer[0]`` to
``u_pack/held_release``, then 3.4 and 6.9 ps on the next paths; the fifth
pass's worst input path (``lin_data[150]``) no longer leads. The flow's ECO
stage read the same +0.1 ps.

10. Sixth pass: the top routed without its ECO stage
====================================================

The top's build C (``runs/top_route.rst`` section 10), finished from its
detailed route because its ECO stage did not finish, was run whole in both
modes at SS, TT and FF (``signoff run signoff/sgw.toml -j 12 --out
build/signoff/sgw``), after the lane's run of record of section 9. It
ended::

    SIGNOFF FAIL sgw (not signed off): 19 passed; failed: ir, levels, record; open: rtl, routing, drc, lvs, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, faults

The check lines are in ``runs/excerpts/sgw_signoff.txt``. IR and levels
failed only on their pending rows, which no longer matched: IR now passes
(1.261% VDD at ``clkbuf_lane1``, 0.710% VSS, limit 1.5%, against 2.446% in
the fourth pass, with the FIFO macros' clock buffers on the grid's straps),
and levels passes with the lane signed off. Both rows are removed. Record
failed on figures that the new layout moved; its recording run has not run.

============  ===============================================================
Check         Top, sixth pass, build C without its ECO stage
============  ===============================================================
slack         open: setup -92.9 ps at SS (66 endpoints, the error events'
              wire into the status unit's entry registers); hold -41.9 ps
              FF, -29.9 SS, -37.5 TT (732 endpoints at FF), unrepaired
clocks        open: port registers 87.3 ps from the mean at SS (590 of
              657 over, limit 50), 56.2 ps at TT; clock pin slew 34.6 ps
electrical    open: 6 pins over 320 ps, the lanes' first clock delay stages
              (638.9 ps at SS)
ir            pass: 1.261% VDD, 0.710% VSS
routing       open: 8,723 router violations, 783 shorts, FIFO column pin
              edge and ingress; 883,548 um
drc, lvs      open: 1,365 markers outside the stock classes; 347 shorts
rtl           open: 192 of 16,040 registers differ, ``u_status.error_count``
              among them, not yet understood
power         pass: 234.96 mW at TT on the workload
bench,        pass
coverage,
mutants,
gatesim,
equiv
goals         open: 45.88 bytes per cycle (48); steering latency not
              measurable by the bench (tool row)
============  ===============================================================

Flat timing and the top's own checks (scan shift, SLVT share, IR share) were
not run on this layout in this pass.

11. Seventh pass: the lane signed off again on its rebuilt layout
=================================================================

The lane was built again from the checkout (``runs/lane_route.rst``
section 9), and its layout differs from the sixth pass's from global
routing on. A first run on its hold round's layout failed electrical (17
pins over the 320 ps slew limit at FF, worst ``u_pack/_09285_/B`` 330.8 ps)
and slack (setup -4.3 ps at SS on the enable of the cloned clock gate
``clone_1_u_stripe/u_header_gate/u_icg``) and was stopped after its timing
checks. With the slew round and the threshold swaps that now follow the hold
round (commit ``40288cd``), the whole run of record (``signoff run
signoff/sgw_lane.toml -j 8 --out build/signoff/sgw_lane``) ended::

    SIGNOFF PASS sgw_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The check lines are in ``runs/excerpts/sgw_lane_signoff.txt``.

============  ===============================================================
Check         Lane (hold round, slew round, threshold swaps), seventh pass
============  ===============================================================
slack         pass: setup +7.6 ps at SS (``lin_data[92]`` into the input
              slots; +116.2 TT, +164.9 FF), hold +7.3 ps at FF (+17.4 SS,
              +13.2 TT), func mode; shift mode setup +7.0 ns
clocks        pass: port registers at most 35.2 ps from the mean (SS,
              limit 50); clock pin slew 39.0 ps (limit 60)
electrical    pass: worst data slew 319.0 ps at SS (limit 320)
ir            pass: 0.311% VDD, 0.371% VSS (limit 0.5%)
routing       pass: 0 violations, 0 opens of 44,269 nets, 576,400 um
drc, lvs      pass: 258 rules, no marker outside the stock classes; clean
power         pass: 36.68 mW at TT on the workload
bench,        pass
coverage,
mutants,
gatesim,
equiv, rtl
============  ===============================================================

The top was not built on these views in this pass (``runs/top_route.rst``
section 12), and the lane's own checks (scan shift, SLVT share, IR share)
and flat timing were not run on this layout.

12. Eighth pass: the top routed to the end (build D)
====================================================

Build D (``runs/top_route.rst`` sections 12 and 13: FIFO slices on the M4
grid, packed slot states, detailed route of eight iterations, threshold
ECO, final from the ECO database) was run whole in both modes at SS, TT
and FF with the lane of section 11 (``signoff run signoff/sgw.toml --record
-j 10 --out build/signoff/sgw``), beside the lane's kit ECO runs. It took
2 h 22 min and ended::

    SIGNOFF FAIL sgw (not signed off): 21 passed; failed: rtl, record; open: routing, drc, lvs, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, faults

rtl and record failed only on their pending rows, which no longer matched:
rtl passes on every item, and the run recorded its figures in
``runs/signoff.csv``. Both rows are removed. Levels passes. The check lines
are in ``runs/excerpts/sgw_signoff.txt``.

============  ===============================================================
Check         Top, eighth pass, build D with its threshold ECO
============  ===============================================================
slack         open: setup -53.5 ps at SS (80 endpoints, ``u_lane2/
              lev_hdr_valid`` through three SLVT hold buffers to a header
              store queue clock gate's enable); hold -4.5 ps FF, -4.2 SS,
              -0.5 TT on scan inputs of ``u_merge`` registers
clocks        open: port registers 61.7 ps from the mean at SS (65 of 657
              over, limit 50); TT passes
electrical    open: 2 pins over 320 ps, the first delay stages of lanes 2
              and 3 (485.1 ps at SS)
ir            pass: 1.26% VDD, 0.80% VSS (limit 1.5%)
routing       open: 154 violations (cut spacing, end-of-line, shorts),
              the router's markers; 869,765 um
lvs           open: 16 shorts, at the header store's bank 0 beside the FIFO
              column and in the ingress
drc           open: 15 markers outside the stock classes (M4.S.2 8, M4.S.1
              2, M5.S.2 2, M6.S.2 2, V5 1), all in the ingress at x = 5 to
              7 um, y = 227 um; the deck ran on 437 of the die's 2,183
              windows, as the command draws them
rtl           pass on every item (192 registers differed in the sixth
              pass)
power         pass: 235.04 mW at TT on the workload
bench,        pass
coverage,
mutants,
gatesim,
equiv
============  ===============================================================

Against the sixth pass the FIFO column's pin edge no longer appears in
routing, LVS or DRC. The misses left come from two small congested spots,
from the hold buffers that global routing put on one lane output, and from
the lane clock leads, which the extracted wires read 53 to 62 ps late with
no stage to remove on a routed top.

The project's own checks on build D's final database: scan shift PASS (36
chains, 33,646 flip-flops, longest 1,536, ``tests/scan_shift.py``), SLVT
share PASS (27.96%, 19,502 of 69,743 cells, ``flow/slvt_share.py``). On the
lane's final database: scan shift PASS (6 chains, 4,419 flip-flops, longest
737), SLVT share PASS (0.98%), IR share FAIL (0.815% VSS against 0.5% at the
timer's default activity, 92.8 mW, where sign-off's workload gives 36.7 mW;
``flow/ir_share.py`` does not take the workload's activity). The top's IR
share was not run in this pass. Flat timing (``make flat-timing``, both
levels' sign-off netlists and extractions in one timer) failed 3 of 6
sessions: func setup -57.1 ps at SS, func hold -4.2 / -0.5 / -6.1 ps at SS /
TT / FF (-6.1 ps at FF on a path across the lane boundary), with every path
inside the lanes met (hold +17.4 / +13.2 / +8.0 ps) and shift mode met.


13. Ninth pass: IR share at the workload's activity
===================================================

The IR share check took the timer's default activity until this pass, which
put the lane at 92.8 mW against the 36.7 mW of sign-off's workload power. It
now reads a VCD of the workload: ``flow/workload_vcd.py`` (``make
workload-vcd``) simulates the lane's final netlist in the testbench's
workload run, with the cell models that the scan shift check makes from the
kit's Liberty, and dumps lane 0 over 4,000 core cycles (3,046 to 7,046,
after 2,000 cycles of the throughput window; 1,542 input and 1,919 output
beats). The check fails when the VCD annotates fewer than 90% of the pins or
of the flip-flop outputs; at the top's scope it annotates none, and
``make ir-share-bad`` shows that failure. The lane's netlist drops the
escaped ``\/`` of 263 clock buffer names, so the script takes those names
from the database.

The table gives the check's figures on the final databases of the seventh
(lane) and eighth (top, build D) passes
(``build/own_checks/*/ir_share.json``).

==================  ===============  =========  =========  ==================
Level, macro power  Power (macros)   VDD drop   VSS drop   Activity
==================  ===============  =========  =========  ==================
Lane, Liberty       36.3 (22.6) mW   0.371%     0.396%     workload VCD
Lane, statement     33.7 (20.0) mW   0.371%     0.396%     workload VCD
Top, Liberty        276.4 (60.8) mW  2.629%     2.282%     default, lanes at
                                                           their VCD figure
Top, statement      222.2 (17.0) mW  2.613%     2.145%     default, lanes at
                                                           their VCD figure
==================  ===============  =========  =========  ==================

The lane passes its 0.5% share (137,670 of 137,674 pins annotated, all 4,419
flip-flop outputs; the four left are two cells whose names Verilator does
not trace). The top fails its 1.5% share at the default activity of its own
cells. Sign-off's own IR check of build D read 1.26% on its workload power
(section 12). The top's own workload VCD (its netlist with the lanes' RTL)
was not made in this pass.

14. Tenth pass: the top's IR share at the workload's activity
==============================================================

``flow/workload_vcd.py`` now takes ``--instance`` (the lane whose beats
frame the window) and ``--trace`` (the scope dumped), and runs a hardened
block of the netlist as its RTL. For the top it simulates the top's netlist
with the four lanes as RTL in the same workload run and window as the lane
(core cycles 3,046 to 7,046; 1,542 input and 1,919 output beats of lane 0),
and dumps ``sgw_tb/dut`` (333,427 variables, 273 MB; build 704 s,
simulation 5 s; ``build/own_checks/activity_top/sgw_workload.json``). The
netlist was written from the repair stage's edited database
(``7_repair_edit.odb``), which has the same cells as build D's final
database less seven hold buffers. ``make ir-share`` now reads it for the
top (``make workload-vcd`` makes both VCDs).

The check on build D's final database with that VCD
(``build/own_checks/sgw_vcd_D/ir_share.json``) annotates 234,039 of 234,071
pins and all 15,978 flip-flop outputs (the 32 left include the seven
buffers that the VCD's netlist no longer has):

==================  ===============  =========  =========  ==================
Level, macro power  Power (macros)   VDD drop   VSS drop   Activity
==================  ===============  =========  =========  ==================
Top, Liberty        231.0 (60.8) mW  2.362%     1.819%     workload VCD, lanes
                                                           at their VCD figure
Top, statement      176.9 (17.0) mW  2.355%     1.603%     workload VCD, lanes
                                                           at their VCD figure
==================  ===============  =========  =========  ==================

At the workload's activity the top's power falls from 276.4 to 231.0 mW and
its worst drop from 2.629% to 2.362%, still over its 1.5% share. The worst
VDD point is a delay stage of lane 0's clock feed, ``clkbuf_lane0_delay_013430``
at (44.0, 342.1) um, near the lane's own current; the share is bound by the
top's grid and its 245 VDD feed points, not by the activity. A stronger grid
is a change from the top's power grid stage on and has not been made.
