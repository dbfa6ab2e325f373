.. ============================================================================
.. lane_place.rst : lane partition placement record
.. ============================================================================

==========================
Lane placement at SS
==========================

1. Result
=========

The lane (``sgw_lane``, COLUMNS = 32) was synthesized at full size and placed
on its floorplan by ``make lane-place``. The placed database meets setup at
the slow corner with 5% OCV, the 10% derate on the typical-only macros and
30 ps of uncertainty, with placement parasitics and ideal clocks.

The figures below are those of the placed lane.

============================  ==========================================
Figure                        Value
============================  ==========================================
Die                           438.912 x 73.284 um, 270 rows
Starting utilization          52.8% (cells, taps and macros over the core)
Utilization after placement   54%
Cells at synthesis            30,684 (4,353 flip-flops, 15 clock gates)
Instances after placement     36,986, of which 3,488 taps and 8 macros
Timing repair buffers         4,778
Setup WNS / TNS               +16.2 ps / 0
Hold (ideal clocks)           +26.4 ps
Scan chains                   6 chains, 723 to 726 flip-flops
Static drop (own estimate)    0.29% VDD, 0.30% VSS
============================  ==========================================

The drop figure is OpenROAD's own analysis at SS with default activity and the
database's layer resistances. It is an estimate, not the sign-off figure.

2. First placement and its fix
==============================

The first placement missed setup by 122 ps (up to 187 ps on later trials).
All 91 failing endpoints lay on one combinational ready chain through three
units::

  u_output/free_slots -> slot_available -> word_grant -> op_ready
    -> u_stripe -> u_pack/held_shift

Placement stretched this chain across the lane three times, because the
output queue sits at the east end and the packer at the west end. The fix in
the flow was a ``repair_timing -setup`` step with a 20 ps margin after global
placement, with 20% slew and load margins on ``repair_design``. Registering
``slot_available`` in the RTL would remove the chain itself, and is the
change to make if the clock tree eats the margin.

The table compares the placements before and after the fix.

=====================  ============  ============  ============
Placement              WNS (ps)      TNS (ps)      Buffers
=====================  ============  ============  ============
First                  -121.98       -3,986.5      4,778
With repair_timing     +16.2         0             4,778 + repair
=====================  ============  ============  ============

The worst path after the fix starts at ``u_input/read_pointer[0]_reg``, fans
out to 71 loads through a BUFx5, and ends at
``u_stripe/stored_bytes[14]_reg`` (+16.2 ps). The next are ``lout_data[182]``
(+23.1 ps) and the ``cfg_timeout_cycles`` input into the input queue's count
(+24.2 ps).

3. Size
=======

The plan expected about 24,000 placed cells per lane. Synthesis gives 30,684,
and placement adds the repair buffers, so a lane holds about 33,500 placed
standard cells without taps. The units at synthesis are below.

====================  ========  ==========
Unit                  Cells     Flip-flops
====================  ========  ==========
``sgw_lane_bank``     10,112    927
``sgw_gf_mul``        6,996     0
``sgw_lane_pack``     5,441     559
``sgw_lane_output``   3,534     1,491
``sgw_lane_input``    2,968     1,099
``sgw_lane_stripe``   1,547     260
clock gates           60        0
====================  ========  ==========

COLUMNS = 24 would save about 5% of the lane's cells, which still leaves the
lane far above the planned size, and the workload then gave 40.06 user bytes
per cycle with a steering latency of 17 cycles (``runs/bench.rst``). COLUMNS
therefore stays at 32, and the specification carries the measured size.

4. Not checked here
===================

Clock tree, hold repair, routing and extraction are not done, so the figures
above rest on placement parasitics and ideal clocks. The picture of this
placement is ``runs/pictures/sgw_lane_place.png``.
