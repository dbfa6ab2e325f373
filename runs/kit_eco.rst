.. ============================================================================
.. kit_eco.rst : lane ECO for the late kit release
.. ============================================================================

=================================
Lane ECO for the late kit release
=================================

1. Stage
========

The late kit release bans every xp33 cell, the 333 AOI, OAI, AO and OA gates
and the xp5 two-input XOR and XNOR in all three threshold voltages, and
raises wire capacitance by 10% on M1 to M3 and by 6% on M4 to M7. The lane
takes it as an ECO on its frozen routed database, ``build/sgw_lane/7_vt.odb``
(the input of its finish stage), which its own flow keeps building
unchanged.

``flow/kit_update.py`` writes the release's run-time files into
``build/kit_update``. In the OpenRCX rules every coupling and fringe term of
the M1 to M3 tables is scaled by 1.10 and of the M4 to M7 tables by 1.06. A
table belongs to the layer of the wire being extracted, so a capacitance
between two layers takes that layer's factor. The estimation file scales
``set_layer_rc`` by layer and the averaged ``set_wire_rc`` values by 1.10.
The banned list holds the 108 cells of the installed kit (of 606 in the
three threshold voltages) that the release names.

``flow/lane_kit_rc.tcl`` extracts the frozen lane with the new rules in a
session of its own. ``flow/lane_kit_eco.tcl`` then reads that extraction for
SS and FF, replaces banned cells (``flow/kit_swap.tcl``: a cell of the same
function and footprint, else the nearest larger drive, else a small
decomposition into allowed gates), repairs setup at SS by threshold-voltage
swaps and size-ups, sizes up buffers that break the slew or capacitance
limit, and repairs hold at FF with SLVT hold buffers. Only new and resized
cells are legalized. The nets of changed cells and of their neighbours
within 1.5 um are routed again, and the result is written to
``build/sgw_lane_kit/7_kit.odb``. The lane's own finish stage and GDS stream
then run into ``build/sgw_lane_kit``.

2. Runs
=======

The runs below were made in this order on the lane of the seventh build,
whose finish stage read ``build/sgw_lane/7_hold.odb``.

=====  ==============================  ================================================
Run    Command                         Result
=====  ==============================  ================================================
K1     ``make kit-update``             108 banned cells, rules and estimation scaled
K2     ``make lane-kit-eco``           stopped by hand in detailed routing (section 3)
K3     ``make lane-kit-eco``           repaired, then stopped after 29.6 minutes of
                                       detailed routing (section 5)
K4     ``make eco-counts-bad``         frozen lane against itself PASS, with
                                       ``tests/cases/kit_banned_bad.txt`` FAIL
K5     ``make lane-kit-eco``, then     stopped two minutes into detailed routing
       ``lane-kit-final``,             (section 5), so nothing after it ran
       ``eco-counts`` and ``signoff
       run signoff/sgw_lane_eco.toml
       run signoff/sgw_lane_eco.toml
       -j 3``
=====  ==============================  ================================================

Run K4 printed these lines. The bad list bans ``NAND2x1_ASAP7_75t_R``, which
the frozen lane uses.

::

    eco_counts sgw_lane: PASS 0 banned cells, 0.00% changed (0 of 42,163 cells: ...)
    eco_counts sgw_lane: FAIL 4,775 banned cells, 0.00% changed (0 of 42,163 cells: ...)
    eco_counts sgw_lane: 4,775 banned cells (first u_bank/_08200_, u_bank/_08224_, u_bank/_08249_)

3. Extraction in the ECO session
================================

Run K2 extracted the routed lane inside the ECO's own session, ahead of the
repair. Its detailed router then reported these lines in the first
iteration, and the marker warning 158 times on one net:

::

    Completing 20% with 0 violations.
    Completing 30% with 771517 violations.
    Warning: marker bloat 4x width but could not find two grids to add marker cost
      marker -- src: net2261

The lane's own ECO never routes in a session that has extracted, since it
reads an extraction written by the stage before. The extraction was moved to
``flow/lane_kit_rc.tcl``, and the ECO reads its SPEF. Run K3 started from the
same slack as K2 (-34.251 ps at SS before repair), and its router reported
1,029 violations at the same point of the first iteration.

Run K2 also sized no SLVT buffer, because the driver's flavour was matched
to one letter. Run K3 has the fix and sized up two buffers against one.

4. Results
==========

The frozen lane holds no banned cell (run K4 with the release's list), since
the kit's existing dont-use list already bars every xp cell but the hold
buffers, and synthesis maps no 333 gate. The ECO is therefore a timing
repair for the new wire capacitance. The table gives the figures of the
frozen lane's own hold round (``build/sgw_lane/7_hold_timing.txt``, flow
extraction with the kit's rules) and those printed by run K3 before it was
stopped, which rest on the new extraction and, after repair, on
estimates for the changed nets before routing.

=============================  ===================  ====================  =====================
Figure                         Frozen (7_hold)      K3, new RC            K3, after repair,
                                                                          before routing
=============================  ===================  ====================  =====================
Banned instances               0 (K4)               0                     0
Cells changed (flow count)     n/a                  n/a                   103 of 42,163 (0.24%)
Setup WNS SS (ps)              +1.4                 -34.3 (270            +5.2
                                                    endpoints to repair)
Hold WNS FF (ps)               +8.1                 3 endpoints to        +8.4
                                                    repair
Slew and capacitance pins      17 slew misses       25 pins               not measured
Router violations              0                    n/a                   not measured
DRC markers                    not run here         n/a                   not measured
Sign-off verdict               not run here         n/a                   not measured
=============================  ===================  ====================  =====================

The setup repair printed ``Resized 106 instances: 21 up, 0 up match, 0
down, 85 VT``. Two buffers were sized up for slew (BUFx2 to BUFx4f and
BUFx12f to BUFx24), and three SLVT hold buffers were added. Legalization
placed 26 cells and moved none by more than 1.1 um, and 614 nets were set to
be routed again. Of the 25 pins over the slew or capacitance limit, 23 are
driven by a flip-flop (``u_pack/rotated[173]_reg``) or a BUFx24
(``u_pack/place6316``), which the stage does not resize further.

5. Open items
=============

- Runs K3 and K5 were stopped (SIGTERM), K3 at 29.6 minutes of detailed
  routing with the router at 18.7 GB and K5 two minutes into it, since the
  top's detailed route and the frozen lane's slew round were routing on the
  same machine and the three routers together would have needed more than
  its 47 GB. No ECO database was written, so
  the lane's finish and GDS stream, ``make eco-counts`` and the sign-off run
  of ``signoff/sgw_lane_eco.toml`` did not run, and the after figures of
  section 4 are not measured.
- On three threads the router reached 70% of its first iteration in 29.6
  minutes (K3).
- The cloned header clock gate's net (``clonenet_1_u_stripe/header_clock``)
  is not found when an extraction is read back (STA-1650, 46 lines in K3),
  in this stage as in the lane's own ECO rounds (82 and 92 lines), so the
  flow times it without its wires. Sign-off extracts for itself.
- The decompositions of ``flow/kit_swap.tcl`` were exercised only on a
  scratch copy of the placed lane with planted banned cells, since the frozen
  lane holds none.
- The 17 slew misses of the frozen lane are left as they were by this
  stage. After these runs the lane's own flow gained a slew round and a
  threshold-swap stage (``7_fix``, ``7_vt``), which its finish stage now
  reads, so the ECO starts from ``build/sgw_lane/7_vt.odb`` and its runs
  have to be made again from there.


6. Lane run from the threshold-swap stage
=========================================

Run K6 (``make lane-kit-eco lane-kit-final eco-counts KIT_THREADS=3``) took
the stage from the lane's present finish input, ``build/sgw_lane/7_vt.odb``,
and ran to its GDS. Its sign-off run is K7 (``signoff run
signoff/sgw_lane_eco.toml -j 4 --out build/signoff/sgw_lane_eco``).

The router stopped once with ``[ERROR DRT-1231] Pin
u_input/slot\[2\].stored\[259\]_reg/SI does not have access point``. The
stage then destroyed that pin's nets and routed again, as it is written to,
and the second route went from 2,896 markers after its first iteration to
170, 115, 67 and then 65, where it stayed through the remaining iterations
(29 shorts, 15 metal spacing, 12 rechecks and others, spread over the
lane). The router took 1 h 13 min on three threads at a peak of 20.2 GB.

================================  ===================  =====================
Figure                            K6 (eighth pass)     K8
================================  ===================  =====================
Setup WNS SS (ps)                 +1.6                 +0.3
Hold WNS FF (ps)                  +7.2                 +7.2
Slew misses (flow)                5                    0
Router markers                    65                   64
Cells changed (``eco_counts``)    0.22% (92)           0.22% (93 of 42,166:
                                                       3 added, 90 resized,
                                                       3 moved)
================================  ===================  =====================

Its sign-off run K9 (``signoff run signoff/sgw_lane_eco.toml --record -j
10``) passed every check that judges the layout: slack (setup +0.3 ps at SS,
hold +7.2 ps at FF), electrical with no pin over a limit, clocks, routing,
DRC, LVS, IR, frozen and the changed-cell goal (0.228%). It recorded its
figures in ``runs/signoff.csv`` and ended ``SIGNOFF FAIL ... failed:
electrical, record`` only because the pending rows of those two checks no
longer matched a failure (``nothing fails under the pending row
sgw_lane_eco:electrical: remove the row``). Both rows were removed, and the
configuration was run again as K10 without ``--record``
(``runs/excerpts/sgw_lane_eco_signoff.txt``), which ended as below::

    SIGNOFF PASS sgw_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

9. Open items
=============

- Lane: signed off (K10, section 8). The top's kit ECO still reads the
  views of K6.
- Top: the setup miss that the frozen top already has, and the misses
  that the release adds (507 endpoints), need new buffers or the hold
  buffers' removal, which this metal-free stage does not make. Its whole
  sign-off run is still to be made.

10. Thirteenth pass: the lane of build G
========================================

Run K11 took the release on the lane of build G (``make lane-kit-eco
lane-kit-final eco-counts KIT_THREADS=4``, from ``build/sgw_lane/7_vt.odb``,
about one hour beside the top's flow). The router's ECO pass needed no
retry and ended with no violation.

================================  ===================  =====================
Figure                            K8 (seventh pass)    K11 (build G)
================================  ===================  =====================
Setup WNS SS, new RC (ps)         -20.1                -23.3
Setup WNS SS after the ECO (ps)   +0.3                 +0.2
Hold WNS FF (ps)                  +7.2                 +9.2
Slew misses (flow)                0                    6
Router markers                    64                   0
Cells changed (``eco_counts``)    0.22% (93 of         0.24% (97 of 41,175:
                                  42,166)              97 resized, 8 moved)
================================  ===================  =====================

``eco_counts`` passes: ``0 banned cells, 0.24% changed ... limit 5%; 8
macros, 799 pins and the outline unchanged``. The ECO sign-off run
(``signoff run signoff/sgw_lane_eco.toml -j 8``,
``runs/excerpts/sgw_lane_eco_signoff.txt``) ends ``SIGNOFF FAIL`` with 27
checks passed: setup +0.2 ps at SS and hold +9.2 ps at FF, frozen, DRC,
LVS, IR (0.425%) and the changed-cell goal (0.255%) pass. Electrical fails
on the frozen lane's two XOR inputs, now 361.4 ps at SS with the release's
capacitance, and four more pins over 320 ps at SS. Clocks fails on the
same leaf as the frozen lane, 65.6 ps at TT on 4 pins. Record fails
because ``runs/signoff.csv`` still held the figures of the seventh pass's
ECO lane (``changed_cells_pct: 0.25501, recorded as 0.22767``). Run K12,
the same configuration with ``--record``
(``runs/excerpts/sgw_lane_eco_signoff.txt``), wrote build G's figures and
ends ``SIGNOFF FAIL sgw_lane_eco (not signed off): 27 passed; failed:
clocks, electrical``. The
stage's slew repair sized 8 buffers but not the driver of
``u_bank/net7759``, whose miss the frozen lane already has.

11. Fourteenth pass: the lane of build H
========================================

Run K13 took the release on the lane of build H (``make lane-kit-eco
lane-kit-final eco-counts KIT_THREADS=4``), with the shared slew steps:
off-ladder buffers sized (``u_bank/place7755``, BUFx5 to BUFx8, which K11
had left) and a clock leaf split for sinks over 55 ps with TT loaded.

================================  =====================  =====================
Figure                            K11 (build G)          K13 (build H)
================================  =====================  =====================
Setup WNS SS, new RC (ps)         -23.3                  -23.2
Setup WNS SS after the ECO (ps)   +0.2                   -1.2
Hold WNS FF (ps)                  +9.2                   +9.2
Slew misses (flow)                6                      2
Clock leaves split                (no such step)         1
Router markers                    0                      0
Cells changed (``eco_counts``)    0.24% (97 of 41,175)   0.23% (96 of 41,176:
                                                         1 added, 95 resized)
================================  =====================  =====================

``eco_counts`` passed, but the ECO sign-off run
(``signoff run signoff/sgw_lane_eco.toml``) failed on three counts and
was stopped after 17 checks had passed:

- frozen: ``fail clock_tree: 2 changes: clone_1_u_stripe_u_header_gate_u_icg
  (was ... on wire9285.Y ..., is ... on slew_split_4.Y ...), slew_split_4
  (added)``. The clock step had split a leaf with one sink, the clone of the
  header clock gate, at 56.4 ps over the corners, while sign-off's TT figure
  there was under 60 ps (clocks passed, with its pending row left empty).
- slack: ``setup/func/SS: -0.001185 ns ... u_bank/quarter[3].u_take_first/q_reg/QN
  to u_output/slot[0].stored[295]_reg/D; 2 of 10968 endpoints miss``.
- electrical: ``u_bank/_18533_/B 0.3287 ns``, ``u_bank/_19381_/B 0.3246 ns``
  at SS, two pins that were under the limit before the ECO's route.

The kit ECO now leaves the clock tree alone, sizes drivers within 10 ps
of the slew limit (310 ps) since its route moves wires, and makes its
setup swaps to a 10 ps margin. Run K14 repeats the stage with these
changes.

Run K14 (``KIT_THREADS=6``, flow of ``bfe836c``) gave setup +3.0 ps at SS
after the ECO (-23.2 ps with the new extraction before it), hold +9.2 ps
at FF, no slew miss in the flow's count, no clock leaf split, 18 buffers
sized, and a clean router pass; ``eco_counts sgw_lane: PASS 0 banned
cells, 0.34% changed (138 of 41,176 cells: 0 added, 0 removed, 138
resized, 11 moved) ... 8 macros, 799 pins and the outline unchanged``.

K14's first sign-off run (``signoff run signoff/sgw_lane_eco.toml -j 12``)
ended ``SIGNOFF FAIL sgw_lane_eco (not signed off): 27 passed; failed:
clocks, electrical``, each with ``nothing fails under the pending row
...: remove the row``. With the two rows taken out of ``signoff/pending``
the second run (``-j 10 --record``, ``runs/excerpts/sgw_lane_eco_signoff.txt``)
ends ``SIGNOFF PASS sgw_lane_eco: 29 passed``.

==================================  =====================
Figure (sign-off, K14)              Value
==================================  =====================
Setup, worst corner                 +3.0 ps SS
Hold, worst corner                  +9.2 ps FF
Clock pin slew at TT                41.0 ps
Port registers from the mean        37.5 ps
Worst data slew                     318.7 ps SS (limit 320)
IR drop                             0.425%
Power at TT                         37.05 mW
Changed cells (goal)                0.362% (at most 5%)
Frozen ports, logic, tree, pins     0 changes each
==================================  =====================

The worst data slew stands 1.3 ps under the limit on the same bank
input as in the frozen lane (``u_bank/_18494_/B``).
