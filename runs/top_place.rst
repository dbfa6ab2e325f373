.. ============================================================================
.. top_place.rst : top level placement record
.. ============================================================================

=========================
Top level placement at SS
=========================

1. Floorplan
============

The top (``sgw``) was placed by ``make top-place`` with the four lanes as
hardened blocks, read through the abstract and the Liberty views that
``flow/lane_views.tcl`` writes from the placed lane, one corner a session.
The floorplan follows the specification's section 6 and is held to it by
``flow/check_floorplan.py``, which passes all 65 items. The same script fails
on a copy with a lane moved by 0.1 um (channels, grid and 797 lane pins off
track) and on a copy with ``ext_valid`` on the east edge.

The table gives the main figures of the floorplan.

=====================  ===================================================
Item                   Value
=====================  ===================================================
Die                    532.288 x 332.680 um, 177,082 um2, ratio 1.60000
Lanes                  R0 at x = 25.920 um; y = 254.400, 171.264, 88.128,
                       4.992 um (``u_lane0`` to ``u_lane3``)
Channels, pitch        9.852 um, 83.136 um (433 x 0.192 um)
West strip             25.9 um, context table MY at (11.664, 152.256)
East strip             67.5 um, header macros R0, FIFO column MY at the
                       east edge (pins east)
Reserved M7 tracks     2,773 blocked over the whole die
Power grid             M5/M6 straps at 5.4 um, M7 on the free tracks,
                       M8/M9 straps of 1.6 um at 5.4 um, 180 VDD and 210
                       VSS feed points on M9
Scan                   10 core chains of 1,534 to 1,535 flip-flops, 2
                       fabric chains of 311
=====================  ===================================================

Two power-grid traps were met on the way. pdngen places a strap by its centre
rather than its edge, and it drops straps within about 40 nm of a routing
blockage without a message, which first left every VSS strap on M7 out and
the lanes' VSS unconnected. The reserved tracks are therefore blocked by 16 nm
lines on each track's centre, which still keeps every signal wire and via off
them.

The grid's own drop estimate, with 83 mW per lane, 70 mW of top logic and the
macros' Liberty power (5.4 mW per register file, 2.7 mW per 256x128 macro),
is 1.28% on VDD and 1.29% on VSS, against the top's share of 1.5%. It is
OpenROAD's analysis with default activity, an estimate and not the sign-off
figure.

2. Timing
=========

The first placement missed setup by 375 ps. The worst endpoints were the
ports ``ext_ready`` (-375 ps) and ``sts_valid`` (-258 ps), each driven through
a gate with the synchronized reset after its register, and the steering's
header credit counters (-278 ps). The port outputs now come straight from
their registers, which already clear at the first edge of a reset.

The flow's report leaves ``scan_en`` and ``test_mode`` free, so that shift
paths get hold repair, and its worst path then runs from ``rst_core_n``
through the reset synchronizer's test bypass. Sign-off holds both ports at 0,
and in that case the worst paths are in the steering.

===========================================  =========  ===========
Case                                         WNS (ps)   TNS (ps)
===========================================  =========  ===========
First placement, flow case                   -374.9     -31,943.6
Ports from registers, flow case              -352.8     -22,381.7
Ports from registers, scan held at 0         -107.3     -18,949
===========================================  =========  ===========

In the sign-off case the worst path then ran from ``u_ingress/head_control[8]``
through the steering decision to ``lin_bytes[0]`` of the lane 3 staging unit
(-107.3 ps), followed by ``lin_data`` bits of the lane 0 staging unit
(about -103 ps); 329 endpoints failed. Two things made these paths long. Each
staging unit chose its first beat by decoding the beat kind, which steering
builds from the descriptor's 16-bit length checks, so the selects of 256 data
muxes waited for those compares. And every staging commit waited for the
global ``go``, which ORs the blocking of all four lanes before it fans back
out. The flow also ran no setup repair at the top.

The fixes were a data-beat flag that drives the first-beat select, a commit
per lane from its own blocking, a head register that picks between two
prepared next values once the pop is known, and ``repair_timing -setup`` on
legal positions after detailed placement. A repair before legalization lost
its gain to the moves that followed (+23 ps inside the repair, -66 ps after
detailed placement). The RTL changes alone cut TNS about five times and leave
repair a few dozen endpoints instead of 329.

=============================================  =========  ===========
Run, sign-off case (scan held at 0)            WNS (ps)   TNS (ps)
=============================================  =========  ===========
Ports from registers                           -107.3     -18,949
Same RTL at a later commit, original flow      -95.1      -3,850
New RTL, original flow                         -144.5     -2,790
New RTL, repair before legalization            -66.4      -540
New RTL, repair on legal positions             +20.4      0
=============================================  =========  ===========

The worst path now runs from ``u_ingress/head_control[20]`` to ``lin_flags[0]``
of the lane 1 staging unit (+20.4 ps), then ``extent_open[1]`` (+25.7 ps)
and ``extent_remaining[0]`` (+29 ps). clk_fabric meets setup with +32.6 ps,
and hold is met at SS (+18.3 ps, ideal clocks). One slew miss remains
(325 ps against 320 ps on a staging net).

In the flow's own case, with ``test_mode`` free, the raw reset reaches every
synchronous reset through the synchronizers' test bypass under the 1 ns reset
bound, at -95.8 ps. Scan shift runs with both resets released, so the
``shift`` mode now holds them high and times no reset edge through the
bypass, and ``func`` holds ``test_mode`` low.

3. Size
=======

The top holds 43,479 cells at synthesis (15,924 flip-flops) and 47,941 after
placement, with 9,500 taps. Half of the synthesized cells are in the staging
units (15,800) and the merge (12,300). The plan expected 17,000.

4. Not checked here
===================

Clock tree, routing, extraction and the sign-off timing of the top are not
done. The picture of this placement is no longer kept; the third pass's picture after global routing was replaced by ``runs/pictures/sgw_route.png``, the fourth pass's routed top.
