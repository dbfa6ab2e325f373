.. ============================================================================
.. top_route.rst : top clock trees and routing record
.. ============================================================================

=======================================
Top level clock trees and routing at SS
=======================================

1. Clock trees
==============

``flow/top_cts.tcl`` builds the trees of ``clk_core`` and ``clk_fabric`` on
the placed top (``build/sgw/4_place.odb``) with BUFx12f buffers and the clock
wire estimate of M5. The four lane clock pins and the 22 macro clock pins are
taken off the tree builder first. A root buffer at the ``clk_core`` pin then
drives the register tree and one BUFx24 beside each lane's clock pin. The
register tree is delayed at its root until the latest lane leads the mean
register arrival by the lane's own insertion, and each earlier lane is
delayed on its own branch. Each macro group (a header macro, the context
table's two clocks, or three FIFO slices on one clock) hangs on one buffer,
fed from the register-tree net that lands its clock about 50 ps ahead of the
registers that feed it.

The lane insertion comes from ``LANE_INSERTION`` in ``flow/top_back.mk``
(440 ps at SS, 280 ps at FF, the lane's own tree after its clock tree stage).
Views written from a lane with its tree carry that tree in their arcs, and the
script then only checks that the figure lies within the views' clock tree
path range. Today's views come from the placed lane and have an ideal clock,
so the script folds the figure into run-time copies of them
(``build/sgw/5_cts_lane_SS.lib`` and ``_FF.lib``): clock-to-output and hold
arcs grow by the insertion and setup arcs shrink by it. The route stage reads
the same copies through ``build/sgw/5_cts_views.tcl``.

The table gives the figures after the trees and their repair.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
``clk_core`` insertion, SS         776.3 ps (registers 679.5 to 874.1 ps)
``clk_core`` insertion, FF         506.2 ps (registers 446.0 to 589.4 ps)
``clk_fabric`` insertion, SS       274.3 ps (registers 267.7 to 280.2 ps)
``clk_fabric`` insertion, FF       149.5 ps (registers 142.2 to 160.2 ps)
Delay buffers                      3 at the register root, 5, 1, 0 and 0 on
                                   the branches of ``u_lane0`` to ``u_lane3``
Hold buffers                       10,888
=================================  ==========================================

The next table compares each lane's clock pin with the mean register arrival.
The lead should equal the lane's insertion (440 ps at SS, 280 ps at FF).

========  ===========  ===========  ===========  ===========
Lane      Pin, SS      Lead, SS     Pin, FF      Lead, FF
========  ===========  ===========  ===========  ===========
u_lane0   323.5 ps     452.7 ps     222.3 ps     283.8 ps
u_lane1   323.1 ps     453.2 ps     239.5 ps     266.7 ps
u_lane2   346.8 ps     429.5 ps     261.6 ps     244.6 ps
u_lane3   360.1 ps     416.2 ps     273.5 ps     232.7 ps
========  ===========  ===========  ===========  ===========

The lanes are balanced at SS within one delay stage (-24 to +13 ps). At FF
the register tree shrinks less than the lanes' branches, so the leads fall
short by up to 47 ps (``u_lane3``). A delay stage of BUFx12f adds 15 to
20 ps at SS, and the first stage after the root takes 60 ps with the wire from
the root buffer to the tree's old root.

The macro groups landed as follows (lead = mean feeding register arrival less
the macro clock arrival, at SS).

===============================================  ========  ===========
Macro group                                      Lead      Tap
===============================================  ========  ===========
Header macro 0 (lanes 0 and 1)                   42.8 ps   direct
Header macro 1 (lanes 2 and 3)                   53.5 ps   1 stage
Context table, ``wclk`` and ``rclk``             51.5 ps   direct
FIFO slices 0 to 2, ``wclk``                     70.2 ps   direct
FIFO slices 3 to 5, ``wclk``                     61.1 ps   direct
FIFO slices 6 to 8, ``wclk``                     52.8 ps   direct
FIFO slices 0 to 2, ``rclk``                     56.7 ps   1 stage
FIFO slices 3 to 5, ``rclk``                     74.7 ps   direct
FIFO slices 6 to 8, ``rclk``                     21.6 ps   1 stage
===============================================  ========  ===========

The last group was early at its tap by more than three quarters of a stage,
and the one stage added overshot, leaving it 28 ps late. A delay stage is
added only when a group is early by more than three quarters of a stage,
because one stage overshoots a short gap (an earlier run put the FIFO write
slices 11 to 24 ps ahead of their registers that way).

The ``clk_core`` register tree is long and wide. The tree builder treats the
59 clock gates as macro sinks, builds their subtrees apart and then inserts
80 delay buffers to balance them with the ungated registers, and the path
from the pin to the tree's root at the die centre takes five wire repeaters
(about 200 ps at SS). A run with ``-balance_levels`` gave the same tree
(626 to 792 ps before repair).

2. Timing after the trees
=========================

Setup was repaired at SS with ``scan_en`` and ``test_mode`` held at 0 (the
sign-off case), hold at FF with both free and a margin of 5 ps. The table
follows both repairs (setup WNS and TNS at SS, hold at FF).

=====================================  ======================  ===================
Step                                   Setup SS (ps)           Hold FF (ps)
=====================================  ======================  ===================
Placement, sign-off case, ideal        +20.4 / 0
After the trees, before repair         -422.4 / -83,025        -167.5 / -176,443
After setup repair                     -147.1 / -19,772
After hold repair, sign-off case       -169.8 / -25,172        -33.2 / -62.8
After hold repair, flow case           -169.8 / -32,186        -33.2 / -62.8
=====================================  ======================  ===================

Setup repair found 513 failing endpoints and left 375 (``RSZ-0062 Unable to
repair all setup violations``). Hold repair found 9,404 and did not clear
them all (``RSZ-0064``). The clock gates are the worst endpoints
before repair::

    u_ingress/u_skid_gate/u_icg/ENA                     1498.4  1916.7  -418.3
    u_steer/gen_staging[3].u_staging/gen_slot[0].u_slot_gate/u_icg/ENA
                                                        1367.9  1718.6  -350.7
    u_ingress/head_control[25]_reg/D                    1685.3  1958.8  -273.5

These paths start at a lane's ``lin_ready``. The clock reaches
``u_lane3/clk_core`` at 378 ps, its ``lin_ready`` arc (with the folded
insertion) takes 700 ps, and the steering decision then takes 840 ps to the
ingress gate, whose clock arrives 240 ps ahead of its registers. At placement
the same paths looked 885 ps shorter. The placed lane's views carry a
``max_clock_tree_path`` of 885 ps (the whole unbuffered clock net), and with
ideal clocks OpenSTA takes that off every clock-to-output arc: ``lout_valid``
left the lane at -611.8 ps in an ideal-clock report of
``build/sgw/4_place.odb`` and at +273.5 ps once the clocks are propagated.
The placement figure of +20.4 ps therefore left out every path from a lane
output.

After hold repair the worst path is an extent port input::

    ext_bytes[5] (in)                            8.9  1242.5 v
    hold13667/Y (HB4xp67_ASAP7_75t_R)          144.7  1387.2 v
    input10005/Y (BUFx2_ASAP7_75t_R)            72.5  1459.7 v
    u_ingress/hold13668/Y (HB4xp67_ASAP7_75t_R) 172.2 1631.9 v
    ...
    u_ingress/head_control[20]_reg/D                  1849.1   -169.8

The port's minimum input delay of 0 counts from the mean register arrival,
and registers behind the ingress skid gate are clocked up to 57 ps after it,
so hold repair put two delay cells on the shared input net. The same spread
(195 ps over the ``clk_core`` registers at SS) will also fail the sign-off
clock check that wants port registers near the mean.

The lane clock drivers break the 320 ps slew limit (344 to 364 ps at their
inputs and outputs). Their inputs hang on one long root net from the pin to
all four lanes, and their outputs drive the 420 fF that the placed lane's view
shows on its clock pin. A view with the lane's tree shows about 9 fF there.

3. Global routing
=================

``flow/top_route.tcl`` routes on M2 to M7 with a layer adjustment of 0.25,
after taking the tree's spacing rules off. Before routing it checks that each
of the 2,773 reserved M7 tracks still carries its blockage over the whole die
height, and after routing that no M7 shape overlaps a reserved track (only
the supply straps exist at this stage, and none does). A guide covers whole
gcells of 0.57 um, so it spans reserved tracks by nature. The router's M7
resources already leave the blocked tracks out, and the shape check is
repeated on every wire and via after detailed routing.

Global routing overflowed, so detailed routing was not started. The table
gives the router's final figures and the timing with its parasitics.

===========================  =========================================
Figure                       Value
===========================  =========================================
Overflow after 10 rounds     98,819 (M3 67,840, M5 21,791, M2 3,767,
                             M7 3,061, M4 1,796, M6 564)
Wire length, nets            1,239,115 um, 63,837 nets
M7 resources                 296,637 of 450,944 after adjustment
Setup WNS / TNS, SS          -570.7 / -207,938 ps (sign-off case)
Hold WNS / TNS, FF           -196.2 / -158,790 ps
Run time                     22 min
===========================  =========================================

The congestion report holds 14,759 gcells with 24,154 units of overflow. The
next table sorts them by region (the lanes span x = 25.9 to 464.8 um).

===========================================  ==========  =========
Region                                       Overflow    Share
===========================================  ==========  =========
West strip, vertical                         6,518       27%
Over the lanes, middle, vertical             4,815       20%
Over the lanes, west 25 um, horizontal       4,167       17%
Over the lanes, west 25 um, vertical         4,135       17%
East strip, vertical                         2,208       9%
Other                                        2,311       10%
===========================================  ==========  =========

The overflow is a floorplan limit. The west strip is 25.9 um wide and holds
ingress, steering, configuration and the four staging units (15,800 of the
top's cells), and its vertical buses run the height of the die: the ingress
head (``head_data``, 512 bits) to all four staging units, and each staging
unit's words to its lane. Its M3, M5 and free M7 tracks come to about 1,000
after the adjustment, and the router spills the rest over the lanes, where
61% of the overflow sits in gcells with no capacity at all. Nets of the
ingress head account for 3,776 units, staging nets for 3,875 and nets added
by buffering for most of the rest. Lower layer adjustments cannot recover
capacity that is nil, so no second routing run was made. The implementation
plan (section 7, Floorplan) gives the west strip about 45 um, but the
floorplan script splits the width in proportion to cell area and gives it
25.9 um. Widening it is a change to ``flow/top_floorplan.tcl``.

The timing at global routing follows the detours. Slews reach 1,098 ps on the
scan enables of the lane 3 staging unit, and 1,093 ps at the input of the
lane 3 clock driver, whose root net runs through the congested strip.

4. Not done
===========

Detailed routing, antenna check and the router's DRC count were not run,
because global routing overflowed. The stage ``STAGE=route`` of
``flow/top_route.tcl`` has therefore never been run. The kit's technology LEF
holds no antenna rule and no diode cell, so that stage only reports the
antenna repair as left out and runs ``check_antennas``.

Four items stand open from the trees:

- Setup at SS misses by 170 ps after repair (375 endpoints before hold
  repair). The paths from a lane's ``lin_ready`` through the steering
  decision to the staging and ingress clock-gate enables need a register
  stage in the RTL, or a lane output budget that leaves the top more than
  500 ps.
- Hold at FF misses by 33.2 ps (TNS -62.8 ps), and 10,888 hold buffers
  were needed. Of the 9,448 at the top level of the netlist, 7,111 drive
  scan-in pins.
- The lanes lead by 233 to 284 ps at FF against 280 ps (balanced at SS only).
- The ``clk_core`` registers spread over 195 ps at SS and lie up to 98 ps
  from the mean arrival that the port budgets count from.

The top is timed with run-time copies of views that were written from the
placed lane. A view written from the lane's tree database gave a
``max_clock_tree_path`` of 379 to 648 ps at SS and a ``lout_valid``
clock-to-output of 814 ps, against 666 ps in the copy, so paths from lane
outputs will be about 150 ps longer once such views are read. Placement
missed these paths because the placed view's ``max_clock_tree_path`` of
885 ps is taken off every clock-to-output arc when clocks are ideal, as they
are in ``flow/top_place.tcl``.

The tree and routing figures here are estimates from placement and global
routing parasitics. Sign-off timing, extraction and the flat timing across
both levels were not run.

5. Wider strips
===============

The floorplan now keeps the 1.6 to 1 outline and grows its north and south
margins until the strips beside the lanes have room. The lanes come from the
second lane placement (445.824 um wide) and are timed with views written from
the lane's tree database, so their clock-to-output arcs carry the lane's own
insertion of 458.0 ps at SS and 283.2 ps at FF.

=====================  ===================  ==========  ===========  =========  ==========  ============  ==========
Strips (west/east)     Outline (um)         Margins     Placement    Tree       Tree hold   Overflow      GR setup
=====================  ===================  ==========  ===========  =========  ==========  ============  ==========
25.9 / 67.5 um         532.288 x 332.680    5.000 um    see above    -169.8     -33.2       98,819        -570.7
46.656 / 60.080 um     552.560 x 345.350    11.328 um   -253.6       -247.1     -35.8       32,604        -468.6
46.656 / 80.352 um     572.832 x 358.020    17.664 um   -59.0        -242.3     -30.5       2,061         -285.0
=====================  ===================  ==========  ===========  =========  ==========  ============  ==========

Timing is setup WNS at SS in the sign-off case (scan held at 0) and hold WNS
at FF, in ps. With a 45 um west strip the overflow moved east, where the
lanes' output buses meet the merge ahead of the header macros, and an 80 um
east strip left 2,061: 512 on horizontal layers at the west edge around
y = 150 to 200 um (the extent pins), about 320 in the east strip, and about
90 in each of a row of cells at y = 200 um over the lanes. The die is then
205,085 um2, 16% above the first outline.

On this floorplan the tree gives ``clk_core`` an insertion of 648 ps at SS
(skew 121 ps) and 8,252 hold buffers. The worst setup path after the tree
runs from a lane's last scan flop to a top ``scan_out`` port (-242.3 ps): in
``func`` mode both levels give that path a 500 ps port budget, which leaves
nothing for the wire between the lane's edge and the top's port. The remedy
is in the lane's constraints and stitching: end each lane chain on a flop
beside its ``scan_out`` pin and give the lane's ``scan_out`` a tighter output
budget. In the flow case (test mode free) the reset bypass of
``rst_core_n`` into the steering unit's stream flags follows at -252.9 ps.

Detailed routing of the top was not run, since global routing still
overflows. For the first whole sign-off run, the top database after global
routing was filled and streamed, so every signal net is open in that layout
(section 6 of the run records in ``runs/signoff.rst``).

6. Second pass: grid vias, routable floorplan and the new lane
==============================================================

The first whole sign-off run found 9,217 DRC markers at the grid's M7 to M8
via stacks. The cut pitch was not their cause, since the V7 cuts already
stood 46 nm apart. pdngen fills each M7 to M8 crossing with cuts to within
4 nm of its edge, which is harmless inside a strap but breaks the deck where
a strap is trimmed at its last M8 crossing (V7.M7.EN.1), where the lane's
straps stop 32 nm short of the core grid's straps on the same track (M7.S.2),
and where the two arrays on either side of that gap come 40 to 43 nm apart
(V7.S.1-2-3). ``flow/top_pdn.tcl`` now bridges same-net M7 gaps under
0.1 um, drops the smaller of two V7 arrays closer than the V7 spacing, and
stretches a strap end to 11 nm past its last cut. The table counts the
database over the whole die, on the previous lane abstract.

================================  ==========  ==========
Item                              Before      After
================================  ==========  ==========
V7 stacks                         330,775     326,131
Stacks under 11 nm of M7          28,193      0
V7 stacks under 45 nm apart       4,644       0
M7 end gaps under 40 nm           5,805       0
================================  ==========  ==========

The kit's KLayout deck on eight 10 x 10 um windows of a grid-only GDS (lane
edge, die top and bottom, a channel, both strips, a lane and a lane's south
edge) found 155 V7.M7.EN.1, 102 M7.S.2 and 53 V7.S.1-2-3 markers before the
change and none after it. A whole-die run of the deck on the grid alone was
stopped after 40 minutes.

The 2,061 overflow of the last global routing had three causes, none of them
a lack of resources (16.7% of them were used): extent pins in front of the
context table, with only M6 left over the macro; seven nets between cells in
different lane channels, each crossing 128 gcells of zero capacity; and the
merge packed at a density of 0.75 in the east strip, where the lanes' output
and header event buses pass. The pins now keep 5 um clear of the context
table (``flow/top_floorplan.tcl``), placement density is 0.60
(``flow/top_place.tcl``), a step after the trees moves the cells of any net
between two channels or margins into the nearer strip
(``flow/top_cts.tcl``), and the vertical layers take a 0.15 adjustment with
30 congestion rounds (``flow/top_route.tcl``). With those fixes and 0.25 on
the vertical layers, 866 overflow was left after two rounds, all in the east
strip, mostly ``lev_hdr_data`` on its way to the header store.

The top was then rebuilt from synthesis on the new lane (447.552 um wide,
views from its tree database). The table gives the figures of ``make
top-groute``. Each corner is timed in a session of its own with global
routing parasitics; setup is the sign-off case (scan held at 0).

=================================  ==================================================
Figure                             Value
=================================  ==================================================
Cells at synthesis                 43,224 (15,967 flip-flops, 12 macros)
Die                                574.680 x 359.175 um (206,411 um2), margins 18.240 um
Placement, ideal clocks            WNS -4.0 ps, TNS -5.6 ps at SS
``clk_core`` insertion SS / FF     804.5 ps (skew 247.8 ps) / 560.9 ps (skew 227.9 ps)
``clk_fabric`` insertion SS / FF   305.1 ps (skew 37.3 ps) / 164.3 ps (skew 17.4 ps)
Lane leads at SS                   568.3 to 624.5 ps against the lane's 471.6 ps
Hold buffers                       13,089
Global routing                     0 overflow, 1,060,157 um, reserved M7 tracks free
Setup at SS                        -146.2 ps, TNS -13.5 ns, 550 endpoints
Hold at FF                         -197.2 ps, TNS -71.4 ns
=================================  ==================================================

The worst setup paths end at the status unit's error counters, and the worst
hold paths are scan shift paths into ``SI`` pins of the staging and header
registers. Both follow from the tree, whose ``clk_core`` registers spread by
about 240 ps, and whose lane branches lead by 97 to 153 ps more than the
lane's insertion. Detailed routing was not started, since the rule of met
timing before it is not kept by 146 ps. A trial detailed route on an earlier
database of this pass (the previous lane abstract) ran its first round for
58 minutes on 8 threads at about 20 GB and reached 25,503 violations at 90%
of the round, so a full route of the top is several hours of router time.
The next pass needs a top tree that balances its register leaves and lands
each lane's clock pin at the lane's insertion ahead of them.

7. Third pass: channels kept for nets, one tree a strip
========================================================

The previous tree's spread had one cause that the reports show directly.
With the stock tree over the whole die, three clock nets joined two bands
right after the tree (a branch of the gate tree and one of the register tree
from the middle channel to the next channel, and two of the repeaters that
``-repair_clock_nets`` put on the trunk), and placement had already left 14
data nets between bands, all of them repair buffers and the status unit's
long nets. The band step moved those cells into a strip, which is where
their wires must go, and the branches behind them came out 170 to 200 ps
late. A first balancing step of this pass, which retapped late branches
onto earlier nets, diverged on that placement: the gates moved onto the same
few taps, and the spread grew from 269.4 to 460.2 ps.

Three changes follow, all judged at the tree and at global routing of
``make top-groute``:

- Soft blockages over the channels and margins keep the global placer's
  cells in the strips, where the lanes' pins are, and let repair buffers in
  (``flow/top_place.tcl``). No net joins two bands after placement, and
  setup with ideal clocks is -20.1 ps at SS in the flow's report.
- Each clock's sinks are split between a west and an east root in the
  strips, and each root feeds a register tree and a tree of the clock gates.
  The builder gets those nets and every gate's output by ``-clk_nets``; it
  skips a listed net driven by its own buffer size (CTS-0105), so the roots
  are BUFx16f. The east root is fed along the middle channel by repeaters
  every 80 um (``flow/top_cts.tcl``).
- The builder balances no listed tree against another. The earlier of each
  strip's register and gate trees is delayed at its root, then the earlier
  strip, then each gate and leaf branch towards the latest branch, no
  further than 40 ps past the mean. Branches are only delayed.

==============================================  ======================  ======================
Figure (SS unless named)                        Second pass             Third pass
==============================================  ======================  ======================
Nets between bands after placement / tree       14 / 17                 0 / 0
``clk_core`` spread before / after balancing    no balancing step       466.2 / 88.3 ps
Strip delays (west behind east)                 (one tree)              325.4 ps, 19 stages
Gated against ungated registers                 (one tree)              +101.5 ps west, +105.0 ps east
``clk_core`` insertion, skew                    804.5 ps, 247.8 ps      791.0 ps, 92.8 ps
``clk_core`` at FF                              560.9 ps, 227.9 ps      535.7 ps, 105.1 ps
``clk_fabric`` insertion, skew                  305.1 ps, 37.3 ps       364.2 ps, 17.4 ps
Lane lead errors at SS                          +96.7 to +152.9 ps      -19.1 to +60.6 ps
Lane lead errors at FF                          n/r                     -31.7 to +63.4 ps
Hold buffers                                    13,089                  9,770
Setup at SS, hold at FF after the tree          -98.9 ps, -166.3 ps     -82.9 ps, -46.2 ps
Global routing                                  0 overflow, 1,060,157   0 overflow, 1,011,114
                                                um                      um
Setup at SS after global routing                -146.2 ps, 550 ends     -103.7 ps, 434 ends
Hold at FF after global routing                 -197.2 ps, TNS -71.4    -84.2 ps, TNS -6.4 ns
                                                ns
==============================================  ======================  ======================

The 434 failing endpoints after global routing, by the unit that holds the
endpoint: the status unit 133 (worst -103.7 ps), the header store 114
(-58.3 ps), the merge 103 (-70.1 ps), the steering 54 (-72.0 ps), the FIFO
17 (-51.0 ps), ingress 1 (-87.1 ps), ten lane-chain scan outputs (-49.0
ps) and one fabric data output (-12.1 ps). The worst path runs from
``u_steer/error_event`` in the west strip to ``u_status/error_count`` in the
east strip, about 500 um, through repeaters placed up to 150 um apart
(each wire stage 86 to 152 ps). The worst hold paths are scan shift paths
into the merge's ``SI`` pins. Detailed routing was again not started, as
setup misses the stage's gate by 73.7 ps; the long west-to-east nets need
repeaters closer together or a register stage, and the tree's insertion
(791 ps, of which 325 ps of strip delay) leaves the lane paths the OCV of
that length.

The third pass's picture after global routing is no longer kept;
``runs/pictures/sgw_route.png`` shows the fourth pass's routed top (section 8).

8. Fourth pass: repair on global routes, lane leads there, routing
==================================================================

The third pass's top stopped at global routing without any repair there.
This pass adds a repair session after global routing
(``STAGE=groute_repair`` in ``flow/top_route.tcl``, from
``6_1_groute.odb``): slew, setup with ``scan_en`` and ``test_mode`` held at
0 and the lane chains' scan outputs left out, and hold with both free, with
the router's incremental mode open, cells kept out of nets across the lanes
(``flow/top_bands.tcl``), and the changes routed incrementally.

A trial on the third pass's lane views (``make top-groute`` with
``LANE_VIEW_DB`` set to the lane's tree database) took setup from -103.7 to
-71.6 ps at SS: the long west-to-east nets into the status unit were
rebuffered, and what was left was the ingress skid register's clock gate
enable (``u_ingress/u_skid_gate/u_icg/ENA``, -71.6 ps). Its enable is the
pop, which comes from the lanes' ``lin_ready`` through the steering logic
late in the cycle, and a clock gate's clock arrives a tree's depth (225 ps
here) before the registers' edge. The RTL change ``fb934ef`` opens that gate
on the held pin register and selects at the registers' inputs, with the
same cycles of change (bench, coverage, four-state and mutants as before).

The run of record uses the routed lane's views (``runs/lane_route.rst``
section 6), with the lane insertion that their sessions measure (408.6 ps
at SS, 262.7 ps at FF). The tree step leads each lane's clock pin by that
much on placement estimates; on the global routes the leads were off by
-15.9, +73.1, +101.0 and +93.9 ps at SS, so the repair session first takes
one stage out of lane 0's delay chain and puts 4, 6 and 6 stages ahead of
the other lanes' pin buffers. ``insert_buffer`` stopped with a floating
point exception in the legalizer at that point (``dpl::Opendp::pointOffMacro``),
so those stages are made in the database beside the pin buffer and
legalized with the repair's cells.

==============================================  ======================  ======================
Figure (SS unless named)                        Third pass              Fourth pass
==============================================  ======================  ======================
Lane views                                      lane's tree database    routed lane
Cells at synthesis                              43,224                  44,493
``clk_core`` insertion, skew after the tree     791.0 ps, 92.8 ps       789.3 ps, 88.9 ps
``clk_core`` at FF                              535.7 ps, 105.1 ps      532.0 ps, 95.0 ps
``clk_fabric`` insertion, skew                  364.2 ps, 17.4 ps       365.1 ps, 12.4 ps
Lane lead errors after the tree                 -19.1 to +60.6 ps       +34.7 to +70.8 ps
Hold buffers at the tree stage                  9,770                   9,458
Setup / hold after the tree                     -82.9 / -46.2 ps        -100.8 / -9.2 ps
Global routing                                  0 overflow, 1,011,114   0 overflow, 1,033,260
                                                um                      um
Setup / hold before repair (global routes)      -103.7 / -84.2 ps       -234.2 / -137.3 ps
Cells added by the repair                       none                    3,395
Setup after repair, scan held (failing)         (no repair)             -69.3 ps (28)
Setup after repair, scan free                   (no repair)             -105.7 ps (58)
Hold at FF after repair                         (no repair)             -9.9 ps
Overflow after the incremental route            0                       0
==============================================  ======================  ======================

The worst setup paths after the repair run between the strips over the
lanes: the header store's credit returns in the east strip into the
steering's credit counters in the west (-69.3 ps, with one repeater stage of
267 ps on about 250 um), and the steering's error events into the status
unit's counters (-64.8 ps). The paths that fail only with scan free are
scan shift paths into the merge's ``SI`` pins, which sign-off times in the
shift mode at 100 MHz. The stage's gate (setup within -30 ps) is missed by
39.3 ps; detailed routing now follows a global route without overflow that
misses it by no more than 100 ps, with a warning, so that the top's
wire-dependent checks read real wires and its ECO stage can run.

The run was made as the stages of ``make top-groute`` define them, with one
break: global routing ran in the stage's first session, whose repair part
(then in the same session) stopped at the ``insert_buffer`` exception above;
the repair session then ran by hand, on the saved ``6_1_groute.odb``, with
the command that the Makefile gives, followed by the two timing sessions.

Detailed routing of the repaired global routes (``make top-route``, 12
threads) reported 58,139 violations after its first iteration, then 23,175,
20,410, 10,349, 9,417, 9,194 and 8,951: from the fifth iteration on the
count fell by 2 to 3% an iteration, at about four minutes each, which would
have taken the run past the stage's 64 iterations for a few thousand
markers. It was stopped after 1 h 27 min, before it wrote a database or a
report, and run again with ``DROUTE_END_ITER=4`` (the default now), so that
the layout and its markers can be read and judged. The router ran its
iterations 0 to 4 and stopped at 9,417 markers (1 h 7 min).

=======================================  ==========================================
Detailed route, ``DROUTE_END_ITER=4``    Figure
=======================================  ==========================================
Router markers                           9,417: end-of-line keep-out 5,415, metal
                                         spacing 1,026, rect only 830, shorts 824,
                                         cut spacing 547, end-of-line spacing 466,
                                         cut shorts 309
Where                                    9,264 between x = 554 and 566 um (the
                                         FIFO column and the band east of it), 122
                                         elsewhere in the east strip, 31 in the
                                         west strip
Antenna violations, reserved M7          0 nets, 0 nets
Setup SS, scan held (failing)            -109.8 ps (336 endpoints), TNS -10.1 ns
Hold FF / SS                             -61.1 ps (TNS -11.1 ns) / -97.7 ps
=======================================  ==========================================

Nearly every marker lies at the FIFO column: its nine register files stand
at the east edge turned ``MY``, with their pins facing east as the plan
places them, so that the fabric side is short. That puts the write side's
pins (core domain, 64 data bits and the address of each macro) on the same
face, and those nets wrap around a column 270 um tall into a band of about
12 um between the macros and the die edge, which also holds the fabric
logic. Global routing, with its 0.25 adjustment, saw no overflow there; the
detailed router cannot fit the pins' access. The band east of the column,
or the side of the write pins, has to change before the top can route clean.

The ECO stage of the top (``flow/top_eco.tcl``) was written in this pass and
has not run: with 9,417 markers its detailed routing would rework the whole
FIFO band. The layout that sign-off reads was filled and streamed from
``7_route.odb`` by ``flow/finish.tcl`` (``IN_DB=build/sgw/7_route.odb``) and
``flow/stream_gds.py``, as ``flow/finish.mk`` does from ``7_eco.odb``.

``runs/pictures/sgw_route.png`` shows M3 and M4 of the top's GDS after this
detailed route (``flow/gds_picture.py --layers 30/0,40/0``), with the four
lanes merged in, the strips west and east of them, and the FIFO column at
the east edge.

9. Fifth pass: a wider FIFO band, clock corrections measured first
==================================================================

The top was built again from synthesis (RTL ``d651e1b``, 44,559 cells) on
the lane of ``runs/lane_route.rst`` section 7, with these changes:

- The east strip is at least 92 um (80 before) and the FIFO column stands
  24 um from the east edge (12 before), which makes the die 586.352 x
  366.470 um (574.680 x 359.175 before) with margins of 21.888 um.
- The FIFO macros' clock buffers stand on the first VDD strap east of the
  column's keep-out (the second for the fabric clock), away from the ends
  of the rows where the fourth pass had its worst static drop.
- A tree sink more than 40 um from its leaf buffer moves to the nearest leaf
  of its own gate or strip (18 clk_core and one clk_fabric sink), for the
  four header store registers that hung 80 um from their leaf.
- The repair on global routes measures the strips and the lane leads on
  the global routes and corrects both with delay stages; the ECO stage does
  the same on the extracted routes (written, not yet run on a routed top).

The clock tree gave an insertion of 765.8 ps at SS with registers from
739.3 to 870.3 ps (131.0 ps; 88.9 ps in the fourth pass); the latest
branch is the FIFO's write-data gate (``u_fabric_fifo/u_pending_gate``, 576
registers, 45.7 ps after the mean), which the balancing does not pull in,
since it only ever delays. The step put in 9,754 hold buffers.

Two trials of the repair session went wrong before the one of record, and
both are kept here. In the first, the clock stages were made in the
database before the resizer's first command, and ``repair_design`` stopped
with ``[ERROR EST-0104] inconsistent parasitics state``; a trial with the
old views showed that the error is gone once a resizer command has run
first. In the second, ``repair_design`` ran first and the strips and leads
were measured after it: lane 3 read a lead error of +231.7 ps (against
-9.2 ps at the tree stage) and got 14 stages, since the nets that the
resizer had touched read no wire, and setup after repair came out at
-169.3 ps with hold at -83.4 ps. All corrections are now measured before
any edit, and the lanes' errors count the move of the mean that the strip
stages make.

===========================================  =================  =================
Global route and repair (flow's reports)     Fourth pass        Fifth pass
===========================================  =================  =================
Overflow                                     0                  0
Before repair: setup SS / hold FF            -234.2 / -137.3    -94.6 / -16.8 ps
                                             ps
Strips, west against east at SS              not measured       +20.0 ps, 1 stage
Lane lead errors at SS                       -15.9, +73.1,      +48.1, +103.0,
                                             +101.0, +93.9 ps   +50.9, +26.4 ps
After repair: setup SS, scan held            -69.3 ps           -145.5 ps
After repair: hold FF                        -9.9 ps            -2.5 ps
Cells added by the repair                    3,395              4,387
===========================================  =================  =================

Setup got worse in the repair, where it had got better in the fourth pass.
Its worst groups after repair, with scan held at SS on the global routes:
580 endpoints from lane 2 into the ingress (worst -100.5 ps), 57 from the
steering's error events into the status counters (-145.5 ps), 12 from
``ext_bytes`` into the ingress pin registers (-108.9 ps), 7 from the header
store into the steering (-51.8 ps) and 6 from lane 2 into the steering
(-43.2 ps). The worst path crosses the die from ``u_steer/error_event[0]``
to ``u_status/error_count[0][7]`` through repeaters whose nets run 100 to
200 um on M2 and M3 only (``u_status/wire23741``: 180.6 ps), in a channel
whose M4 and M6 tracks the lane buses take. The lane paths come from the
lane's ready output (about 780 ps from its clock pin at SS) through the
steering to the ingress skid registers, which the lead stages (three on lane
2) make later. The setup gate (-30 ps, or -100 ps with a warning) stops the
flow here, so detailed routing, the ECO stage, the final layout and the
top's sign-off did not run in this pass.

A detailed route of this global route was run as a trial outside the
flow's gate, in a scratch folder, to see whether the wider band frees the
FIFO column (``detailed_route -droute_end_iter 8`` on ``6_groute.odb``). It
did not: the markers fell as in the fourth pass (48,208, 19,624, 17,597,
10,268, 9,582, 9,304, 9,125, 8,970, 8,895), and 8,658 of the last 8,895
lie on the column's pin edge (x = 562.18 to 562.20 um), 5,376 of them
end-of-line keep-outs on M5, on the nets of the macros' read data (5,208)
and write data (3,846). The register files' pins sit on the M5 tracks when
a macro stands R0 with its origin on them; turned MY, its 8.36 um width puts
every pin 16 nm off the tracks, and each access via lands on a track that
overlaps its pin by 8 nm. The column and the context table (also MY) now
move east by that much, so that the mirrored pins' centres are on the M5
tracks (``flow/top_floorplan.tcl``, commit after this record); a floorplan
made with it puts the FIFO pins at x = 562.188 um, on a track. It has not
been routed yet. A second trial moved the ten mirrored register files of
the same global route by those 16 nm in the database and routed again on
the old guides; iteration 0 stopped with ``[ERROR DRT-0255] Maze Route
cannot find path`` for nets at the column's pin edge (``read_data[570]``
among them), so it says nothing either way, and the change is judged by the
next build from placement.

This top was built on the lane views written from the lane's first ECO
round (``runs/lane_route.rst`` section 7); the views of its hold round
differ in the arcs of the inputs that gained hold buffers, so make builds
the top again from its tree stage once they are written.

10. Sixth pass: entry registers, SLVT hold buffers, references with wires
=========================================================================

Three builds of the top ran in this pass, each from the stage that its
change touched.

Build A (RTL ``0ef0989``: the status unit registers the steering's error
events on entry; the fifth pass's lane views) placed the 13 entry
registers at the mean of their loads (``FLW-0303``) and took the error
events out of the worst paths: setup after the tree stage read -9.4 ps
(-197.6 ps on the same tree stage without the registers, earlier in this
pass). Its global route read before repair -143.0 / -107.6 ps (setup SS /
hold FF) and after repair -68.8 / -1.8 ps, 3,792 cells added. The worst
groups after repair, on the global routes at SS with scan held: the header
store's credit returns into the steering's credit counters (13 endpoints,
-68.8 ps; 430 ps of repeated wire from the east strip to the west strip,
then the counters' logic), ``ext_bytes`` into the ingress pin registers (9,
-51.5 ps; two RVT hold buffers of 115 ps each on the path), lanes 1 and 2
into the steering (5 and 3, -44.2 and -35.9 ps) and lane 1 into the ingress
skid registers (273, -35.0 ps).

A trial beside the flow routed the same tree with ``global_route
-resistance_aware``: 723 guides on M7 against 152, and after the same repair
setup -61.2 ps (TNS -2,205 ps) against -68.8 ps (TNS -3,114 ps), hold -8.1
against -1.8 ps, overflow 0. The flow takes the option.

Build B (RTL ``a94b65d``: the steering registers the credit returns on
entry; flow ``096428c``: constraints read after the parasitics, SLVT hold
buffers in the tree, global-route and ECO stages, resistance-aware layer
assignment; the lane views of ``runs/lane_route.rst`` section 8):

===========================================  =================================
Figure (flow's reports)                      Build B
===========================================  =================================
Tree: insertion SS, register spread          750.6 ps, 726.5 to 811.9 ps
Tree: hold buffers (SLVT)                    10,231
Tree: setup SS / hold FF, scan held          -10.8 / -12.6 ps
Global route: overflow, M7 guides            0, 644
Before repair: setup SS (scan free)          -414.8 ps
Strips at SS, west against east              -52.5 ps, 3 stages west
Lane lead errors at SS                       +54.7, +87.3, +61.3, +48.0 ps
                                             (3, 5, 4, 3 stages)
Repair: cells added                          8,418 (8,307 hold buffers)
After repair, both corners loaded: setup     -56.1 ps (TNS -1,054.7), -2.3 ps
SS scan held, hold FF
After repair, one corner a session: setup    -83.4 ps (130 endpoints), +3.4 ps
SS scan held, hold FF
===========================================  =================================

The one-corner sessions read setup 27 ps worse than the session with both
corners, since the port reference is the register nearest the mean at every
corner loaded, and sign-off times one corner a run. Their worst groups: 13
endpoints from ``ext_bytes`` into the ingress pin registers (-83.4 ps: 400
ps of input delay from a reference register that clocks 109 ps later at SS
than the capturing one under the derates, with no common path to credit,
then five gates and two SLVT hold buffers of 115 and 68 ps), 108 from lane
1 into the ingress skid registers (-30.6 ps) and 9 lane scan inputs (-20.1
ps at worst). The gate passed detailed routing with its warning (-56.1 ps,
within 100 ps).

Build B's detailed route stopped in its first iteration, at 20% with 4,611
markers::

    [ERROR DRT-0255] Maze Route cannot find path of net read_data\[512\] in worker of routeBox ( 558600 287280 ) ( 562590 291270 ).

with 22 such nets (``read_data``, write masks, read addresses and macro
outputs of the FIFO slices), every worker between x = 558.6 and 562.59 um,
the FIFO column's pin edge. The same error had stopped the fifth pass's
second trial, which moved the mirrored register files by the same 16 nm on
old guides. Moving the pins' centres onto the M5 tracks (``3c7fe40``) thus
makes the pins unreachable where the fifth pass's position left them
reachable with end-of-line markers; the move is undone, and the flow is back
at the column of the fifth pass's trial (8,895 markers after 8 iterations,
section 9). The pins are 24 nm squares on M4 at the macro's edge, the
macro's M4 obstruction stops 0.1 um short of that edge, and M1 to M3 are
closed over the whole macro; what the router needs there is still open.

Build C (the FIFO column back at the fifth pass's position, ``2f463b1``)
was built again from its floorplan, 12 threads:

===========================================  =================================
Figure (flow's reports)                      Build C
===========================================  =================================
Tree: hold buffers (SLVT), setup / hold      11,094; -8.7 / -54.9 ps
Global route: overflow, M7 guides            0, 794
Before repair: setup SS / hold FF            -70.7 / -62.4 ps
Strips at SS, west against east              -54.8 ps, 3 stages west
Lane lead errors at SS                       +96.3, +89.6, +106.7, +92.6 ps
                                             (6, 5, 6, 5 stages)
Repair: cells added                          3,676
After repair, both corners: setup SS, hold   -6.8 ps, -42.3 ps; gate passed
FF                                           without warning
After repair, one corner a session           -42.0 ps (13 endpoints) at SS,
                                             -42.3 ps hold at FF
Detailed route, 8 iterations: markers        50,509, 21,139, 19,844, 10,236,
                                             ..., 8,849, 8,718
Detailed route: setup SS / hold FF (flow)    -92.9 ps (69 endpoints) /
                                             -41.9 ps (TNS -9,137.9 ps)
SLVT share after global routing              23.55% (15,499 of 65,807 cells)
===========================================  =================================

The 8,718 markers left are end-of-line keep-outs (5,250), shorts (907),
metal spacing (840), cut spacing (558) and others, on the FIFO column's pin
edge at x = 562.17 to 562.21 um as in the fifth pass's trial. The worst
setup paths after detailed routing are the error events and their stream
on their way to the status unit's entry registers (``u_status/event_in[6]``
-92.0 ps, ``u_steer/error_stream[3]`` -92.9 ps), so the entry registers
moved the miss but the wire across the die still takes most of the cycle.

The ECO stage (``flow/top_eco.tcl``) ran here for the first time on a
routed top, and did not finish:

- Trials on the fourth pass's routed top (scratch folder, 3 threads, one
  router iteration) stopped with ``[ERROR GRT-0703] No segment was found
  in the routing that connects to the pin position.`` while the clock
  corrections made or removed stages with the incremental route running,
  the first time also when the wires of the nets concerned were destroyed
  beforehand. The stage now measures and reports the corrections and leaves
  them out.
- On build C's detailed route the stage then ran: 112 threshold swaps, 2
  buffers sized up, 538 hold buffers (1,777 new cells in all), 25,680 nets
  to route again with the 14,248 cells beside the new and moved ones. Its
  router reported 405,841 markers at 20% of its first iteration and 956,962
  at 40%, and was stopped. Routing again every net within 1.5 um of a new
  cell is affordable in the lane, not among the top's hold buffers.

The top's final layout of this pass is therefore made from the detailed
route itself (``make top-final TOP_FINAL_INPUT=7_route``): fill, taps
and decaps, 65,823 instances, and the GDS with the lanes' layouts merged
in. Its timing is that of the detailed route above, hold unrepaired on the
routed wires.
