.. ============================================================================
.. lane_cts.rst : lane clock tree and global routing record
.. ============================================================================

=====================================
Lane clock tree and global routing
=====================================

1. Clock tree
=============

``flow/lane_cts.tcl`` builds the lane's tree from the placed lane. The eight
macro clock pins are taken off the tree builder, which would otherwise put
them on a tree of their own, and each facing macro pair is then hung on one
buffer in its gap, fed from a register-tree net chosen so that the pair is
clocked about 50 ps ahead of the registers that feed it. The tree uses
BUFx12f buffers with the clock wire estimate of M5 and 80 um between
buffers; without that distance, long branches gave leaf slews of about
260 ps. After the tree the SDC is read again with ``clock_tree_built`` set,
and setup is repaired at SS and hold at FF. The nets between each macro's
``rd_out`` and ``wd_in`` are held from repair, and the script fails if a
buffer appears inside a loop. None did.

The table gives the figures after the tree and its repair.

=================================================  ======================================
Figure                                             Value
=================================================  ======================================
Insertion delay, SS (mean register arrival)        442.0 ps (registers 385 to 506 ps)
Insertion delay, FF                                278.5 ps
Macro lead over their feeding registers            53.5, 45.8, 50.4 and 53.3 ps
Setup WNS / TNS, SS                                -104.7 / -477.2 ps, 5 endpoints
Hold WNS / TNS, FF                                 +0.2 / 0 ps
Hold buffers                                       2,477 (2,144 on scan-in pins)
Loop setup, SS                                     +544.7 ps, ``rd_out[47]`` to ``wd_in[47]``
Loop hold, FF                                      +163.8 ps
=================================================  ======================================

All five setup misses end on clock-gate enables, whose clocks arrive 200 to
250 ps before their registers. Four are the input-queue slot gates, reached
from the ``cfg_timeout_cycles`` port through the 20-bit idle compare, which
the port's 500 ps budget and a gate clocked that early cannot meet. The fifth
is the packer's rotated-word gate, whose enable starts at the stripe control's
mode register across the lane. Registering the idle compare and the packer
gate's enable one cycle earlier is the planned fix, an RTL change.

The insertion delay is 442 ps against the planned 200 ps: about 105 ps of
buffering from the clock pin on the west edge, the balancing chains, the
clock gates themselves (41 to 90 ps each) and two or three levels under each
gate. The top's tree must deliver the lanes' clock pins that much earlier
than its own registers. Macro input hold is met with only 0.2 ps, on the pair
with a 45.8 ps lead; a lead of about 55 ps would give the block the 4 to 6 ps
it loses in flat timing.

2. Global routing
=================

``flow/lane_route.tcl`` routes on M2 to M6 and checks that no guide lies above
M6. Global routing overflowed, so detailed routing was not started.

===========================  ==========================================
Figure                       Value
===========================  ==========================================
Overflow after 5 iterations  9,937 (M3 3,865, M5 3,511, M4 1,021, M6 1,010, M2 530)
Setup WNS / TNS, SS          -413.4 / -205,827 ps
Hold WNS / TNS, FF           -76.1 / -16,392 ps
===========================  ==========================================

The congestion lies mostly between x = 240 and 300 um and y = 0 and 50 um,
the gap between banks 2 and 3 (the Q pair of stripe buffer A), with a second
spot in the gap of banks 4 and 5. The nets there are the GF(2^8) multipliers,
the product bus and the macro word buses, and the overflow is mostly on the
vertical layers M3 and M5. The timing figures follow from the detours around
that congestion (slews up to 850 ps on multiplier nets). A first run with 15
iterations a round had not ended after 35 minutes, because each round ended
with the router dropping a clock net's spacing rule and starting again, so
the script now removes the tree's spacing rules before routing.

The fix needs the floorplan and placement: cell padding or partial blockages
in the Q-pair gaps, or multipliers kept beside the Q pairs, with the pair gap
widened if needed. It is the next lane run.
