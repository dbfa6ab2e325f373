.. ============================================================================
.. lane_route.rst : lane congestion trials, routing and its figures
.. ============================================================================

==================================
Lane congestion and routing
==================================

1. Congestion at global routing
===============================

The first global routing of the lane (``runs/lane_cts.rst``) overflowed by
9,937, mostly on M3 and M5 at the mouth of the first Q pair's gap
(x = 240 to 300 um, y = 30 to 50 um). Each idea below was judged by global
routing the placed lane without its clock tree (five congestion iterations,
M2 to M6, 0.25 adjustment), which takes about five minutes against forty for
the full stage. Trials with the same letter share a database.

==========  ===============================================  ========  ====================
Trial       Change from the trial before                     Overflow  Where
==========  ===============================================  ========  ====================
a           drain word chosen in each pair's gap (RTL)       3,460     first Q gap mouth
b           a, density 0.45 and routability mode             2,071     first Q gap mouth
c           a, left macros turned R180                       5,483     both Q gaps
d           b, multiplier fenced into the north band         2,283     first Q gap mouth
e           d, Q gaps 12 um wider than P gaps                5,730     over macro 2, band
f           d, pair and chain words kept in synthesis        465       M4 east of the fence
==========  ===============================================  ========  ====================

In trial d, with the multiplier out of the gap, the nets in the overflowing
cells were still mostly the macros' read words, and 80% of them were those of
macros 0, 1, 4 and 5, whose gaps lie 100 to 250 um to the west. Synthesis had
folded each pair's even/odd select into the drain chain, so that every
macro's word ran to the chain stage beside the first Q pair. Keeping the pair
and chain words (``keep`` on ``pair_word`` and ``drain_chain``) restores one
bus along the lane and removed the vertical overflow (M3 from 712 to 5, M5
from 811 to 7). It costs 1,794 cells at synthesis, which the 53% rule turns
into 3.5 um of lane width. Turning the left macros R180 and widening the Q
gaps at the cost of the P gaps both made things worse, and neither was kept.

2. Clock tree, global routing and repair
========================================

The lane then went through its tree and global routing with the fixes of
trial f, the clock-gate enables taken from registers (the idle compare, the
input slots, the packer's rotated word and the output register), and the
pins on M4 only. The table gives the figures of ``make lane-cts`` and
``make lane-groute`` on that lane.

=================================  ==================================================
Figure                             Value
=================================  ==================================================
Die                                445.824 x 73.284 um (52.8% starting utilization)
Cells at synthesis                 34,043 (4,355 flip-flops)
Insertion delay, SS                458.0 ps (registers 413.8 to 554.3 ps, skew 140.5 ps)
Insertion delay, FF                283.2 ps (skew 118.7 ps)
Macro leads over feeding registers 50.7, 44.0, 52.3 and 48.7 ps
Loop setup SS / hold FF            +435.2 ps / +167.5 ps
Hold buffers at the tree stage     3,256
Setup / hold after the tree        -60.4 ps SS / -14.7 ps FF
Overflow, first global routing     401
Overflow after repair              750
Setup after repair on routes, SS   -214.9 ps (TNS -125,839 ps)
Hold after repair on routes, FF    -20.1 ps
=================================  ==================================================

The worst setup paths run from the bank's ``update_tag`` word bit, which
selects the even or odd word in all four pair gaps (a fanout of 1,024 through
a buffer tree), along the drain chain to the output queue at the east end.
That path takes about 1,060 ps of logic and wire, and the output slots' gated
clock arrives 122 ps before the launching register's. Setup repair on the
global routes stalled at -318 ps and recovered to -214.9 ps after hold repair
and legalization. The fix needs the RTL: a copy of the select register in
each gap, or a pipeline stage on the drain word, and a tree whose gated
branches land within the port window. Leaf buffers of the register tree also
see input slews of up to 384 ps against the 320 ps limit, from the long
first-level branches.

3. Detailed routing
===================

Detailed routing started from that global routing with its 750 overflow,
against the rule of starting only without overflow, so that this first pass
could reach a layout with wires and a whole sign-off run. The first
uncapped run was stopped in its second round for time, and the stage was
run again capped at two rounds (``DROUTE_END_ITER=1``).

=============================  ==========================================
Figure                         Value
=============================  ==========================================
Violations after round 1       13,277 (22 minutes on 8 to 10 threads)
Violations after round 2       2,492 (router's count; sign-off counts 2,328)
Wire length                    702,117 um, 531,621 vias
Setup / hold, sign-off         -236.9 ps SS / -37.3 ps FF
Setup, flow's own report       +26.9 ps (SS and FF in one session)
=============================  ==========================================

The remaining markers gather around the east edge of the multiplier fence
(x = 250 to 260 um), where the product bus leaves the fence for the first Q
gap, and at macro pins. The flow's own figure after routing is not trusted:
its session loads SS and FF together and extracts once for both, while
sign-off times each corner alone (``runs/signoff.rst``).
