.. ============================================================================
.. runs.rst : table of implementation runs
.. ============================================================================

=========
Run table
=========

Every run that decided something is listed below, failed ones too. Timing is
at SS with 5% OCV, the 10% derate on typical-only macros and 30 ps setup
uncertainty, with placement parasitics and ideal clocks unless a later stage
is named. Hold is with ideal clocks. Overflow and DRC count are blank until
global and detailed routing run. Area is the standard-cell area without taps (n/r where the run did not
record it). The flow's own report leaves ``scan_en`` and ``test_mode`` free;
sign-off holds both at 0, so both cases are listed for the top.

========  =========================  ==============  ========  =========  =========  ========  =====  ==========  ==============
Level     Run                        Stage reached   WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC    Area (um2)  Record
========  =========================  ==============  ========  =========  =========  ========  =====  ==========  ==============
sgw_lane  first placement            placement       -122.0    -3,986.5   +24.1                       4,612       lane_place.rst
sgw_lane  repair after global        placement       +16.2     0          +26.4                       4,618       lane_place.rst
sgw_lane  clock tree                 clock tree      -104.7    -477.2     +0.2 FF                     n/r         lane_cts.rst
sgw_lane  global route               global route    -413.4    -205,827   -76.1 FF   9,937            n/r         lane_cts.rst
sgw_lane  trial a, pair select       global route                                    3,460                        lane_route.rst
sgw_lane  trial b, density 0.45      global route                                    2,071                        lane_route.rst
sgw_lane  trial c, macros R180       global route                                    5,483                        lane_route.rst
sgw_lane  trial d, multiplier fence  global route                                    2,283                        lane_route.rst
sgw_lane  trial e, wider Q gaps      global route                                    5,730                        lane_route.rst
sgw_lane  trial f, kept pair words   global route                                    465                          lane_route.rst
sgw_lane  second placement           placement       0.0       0          +22.1                       n/r         lane_route.rst
sgw_lane  second clock tree          clock tree      -60.4     -8,542.8   -14.7 FF                    n/r         lane_route.rst
sgw_lane  second global route        global route    -214.9    -125,839   -20.1 FF   750              n/r         lane_route.rst
sgw_lane  detailed route, 2 rounds   detailed route  -236.9    -155,300   -37.3 FF             2,328  5,583       signoff.rst
sgw       first placement            placement       -374.9    -31,943.6  +18.0                       n/r         top_place.rst
sgw       ports from registers       placement       -352.8    -22,381.7  +18.3                       8,853       top_place.rst
sgw       same, scan held at 0       placement       -107.3    -18,949    +18.3                       8,853       top_place.rst
sgw       repair on legal cells      placement       -95.8     -10,080    +18.3                       8,817       top_place.rst
sgw       same, scan held at 0       placement       +20.4     0          +18.3                       8,817       top_place.rst
sgw       tree, old floorplan        clock tree      -169.8    -25,172    -33.2 FF                    n/r         top_route.rst
sgw       route, old floorplan       global route    -570.7    -207,938   -196.2 FF  98,819           n/r         top_route.rst
sgw       strips 45/60 um            placement       -253.6    -66,187    +18.0                       n/r         top_route.rst
sgw       strips 45/60 um, tree      clock tree      -247.1    -4,140.5   -35.8 FF                    n/r         top_route.rst
sgw       strips 45/60 um, route     global route    -468.6    -85,699    -167.7 FF  32,604           n/r         top_route.rst
sgw       strips 45/80 um            placement       -59.0     -1,540.6   +19.2                       n/r         top_route.rst
sgw       strips 45/80 um, tree      clock tree      -242.3    -4,170.8   -30.5 FF                    n/r         top_route.rst
sgw       strips 45/80 um, route     global route    -285.0    -30,027    -69.5 FF   2,061            n/r         top_route.rst
sgw_lane  copies, one bus            placement       -98.2     -20,713    +16.2      1                n/r         lane_route.rst
sgw_lane  init copies, fenced        placement       0.0       0          +13.5      1,247            n/r         lane_route.rst
sgw_lane  init copies, no fence      placement       -69.5     -16,843    +16.1      0                n/r         lane_route.rst
sgw_lane  balanced tree              clock tree      -100.8    -27,864    -61.7 FF                    n/r         lane_route.rst
sgw_lane  third global route         global route    -126.4    -31,827    -66.4 FF   14               n/r         lane_route.rst
sgw       grid vias, new lane        placement       -4.0      -5.6       +17.8                       n/r         top_route.rst
sgw       same, tree                 clock tree      -98.9     -4,475     -166.3 FF                   n/r         top_route.rst
sgw       same, global route         global route    -146.2    -13,458    -197.2 FF  0                n/r         top_route.rst
sgw_lane  packer enable, wide M5     placement       0.0       0          +14.4      1                n/r         lane_route.rst
sgw_lane  third tree                 clock tree      -1.5      -1.5       +4.8 FF                     n/r         lane_route.rst
sgw_lane  global route, incremental  global route    -27.7     -1,072     -10.7 FF   103              n/r         lane_route.rst
sgw_lane  same, routed twice         global route    -84.1     -2,582     -11.8 FF   0                n/r         lane_route.rst
sgw_lane  detailed route, a          detailed route  -45.5     -898.1     -12.2 FF             0      n/r         lane_route.rst
sgw_lane  a, ECO with buffers        detailed route  -241.4    -7,905     -1.3 FF              0      n/r         lane_route.rst
sgw_lane  repair margins 25%/25 ps   global route    -67.5     -695.8     -17.4 FF   0                n/r         lane_route.rst
sgw_lane  detailed route, b          detailed route  -26.6     -373.8     -16.1 FF             0      n/r         lane_route.rst
sgw_lane  b, ECO by swaps            detailed route  +4.1      0          +2.1 FF              0      5,506       lane_route.rst
sgw       channels blocked           placement       -20.1     -25.0      +18.1                       n/r         top_route.rst
sgw       strip trees                clock tree      -82.9     -510.7     -46.2 FF                    n/r         top_route.rst
sgw       strip trees, route         global route    -103.7    -16,013    -84.2 FF   0                n/r         top_route.rst
sgw_lane  macro vias, undone moves   clock tree      -0.0      -0.0       -11.1 FF                    n/r         lane_route.rst
sgw_lane  hold margin 15 ps          global route    -20.3     -40.1      -19.5 FF   0                n/r         lane_route.rst
sgw_lane  detailed route, c          detailed route  -55.2     -718.1     -14.0 FF             0      n/r         lane_route.rst
sgw_lane  c, ECO, buffers sized up   detailed route  -8.1      -8.1       -12.2 FF             0      5,544       lane_route.rst
sgw       old views, GR repair       global route    -71.6     -301.2     -79.2 FF   0                n/r         top_route.rst
sgw       strips, repair on routes   global route    -69.3     -1,068.9   -9.9 FF    0                n/r         top_route.rst
sgw       detailed route, stopped    detailed route                                            8,951  n/r         top_route.rst
sgw       detailed route, 5 iters    detailed route  -109.8    -10,130.8  -61.1 FF             9,417  10,793      signoff.rst
sgw_lane  tree repeaters             clock tree      +6.5      0          -13.3 FF                    n/r         lane_route.rst
sgw_lane  via plates, repeaters      global route    -29.2     -206.0     -17.1 FF   0                n/r         lane_route.rst
sgw_lane  detailed route, d          detailed route  -89.2     -1,638.8   -11.7 FF             0      n/r         lane_route.rst
sgw_lane  d, ECO                     detailed route  -0.3      -0.3       -10.2 FF             0      n/r         lane_route.rst
sgw_lane  d, ECO and hold round      detailed route  -0.5      -0.8       -0.9 FF              0      5,570       signoff.rst
sgw       wider FIFO band, tree      clock tree      -145.8    -5,890.9   -9.9 FF                     n/r         top_route.rst
sgw       leads after repair_design  global route    -169.3    -119,718   -83.4 FF   0                n/r         top_route.rst
sgw       leads measured first       global route    -145.5    -50,885.8  -2.5 FF    0                n/r         top_route.rst
sgw_lane  reference with wires, ECO  detailed route  +0.1      0          +7.1 FF              0      n/r         lane_route.rst
sgw_lane  same, hold round           detailed route  +0.1      0          +8.0 FF              0      5,561       signoff.rst
sgw       A: error event registers   global route    -68.8     -3,114.3   -1.8 FF    0                n/r         top_route.rst
sgw       A, resistance-aware trial  global route    -61.2     -2,205.1   -8.1 FF    0                n/r         top_route.rst
sgw       B: credit registers, SLVT  clock tree      -10.8     -10.8      -12.6 FF                    n/r         top_route.rst
sgw       B, global route            global route    -56.1     -1,054.7   -2.3 FF    0                n/r         top_route.rst
sgw       B, same, one corner        global route    -83.4     -1,457.8   +3.4 FF    0                n/r         top_route.rst
sgw       B, detailed route          detailed route                                            stop   n/r         top_route.rst
sgw       C: threshold-voltage ECO   detailed route  -22.3     -107.7     -28.8 FF                    n/r         top_route.rst
sgw_lane  rebuilt, global route      global route    -30.6     -1,050.5   -21.6 FF   0                n/r         lane_route.rst
sgw_lane  rebuilt, ECO and hold      detailed route  +1.4      0          +8.1 FF              0      n/r         lane_route.rst
sgw_lane  slew round, upsized        detailed route  -4.3      -4.8       +7.7 FF              0      n/r         lane_route.rst
sgw_lane  first, threshold swaps     detailed route  +10.6                +7.7 FF                     n/r         lane_route.rst
sgw_lane  slew round, split          detailed route  -4.3      -4.3       +8.0 FF              0      n/r         lane_route.rst
sgw_lane  same, threshold swaps      detailed route  +10.7                +8.0 FF              0      5,569       signoff.rst
sgw       D: slices on M4 grid       global route    -45.5     -6,551.5   -2.1 FF    0                n/r         top_route.rst
sgw       D, detailed route          detailed route  -126.8    -5,516.5   -5.6 FF    0         154    n/r         top_route.rst
sgw       D: threshold-voltage ECO   detailed route  -53.5     -713.4     -4.5 FF    0         154    n/r         signoff.rst
sgw_lane  kit ECO (K6)               detailed route  +1.6      0          +7.2 FF              65     5,570       kit_eco.rst
sgw       kit ECO                    detailed route  -72.8     -11,642.5  -4.4 FF    0         154    n/r         kit_eco.rst
sgw       repair, edit (7 buffers)   detailed route  n/r       n/r        n/r        0         n/r    n/r         top_route.rst
sgw_lane  kit ECO (K8)               detailed route  +0.3      0          +7.2 FF              64     5,570       kit_eco.rst
sgw       R1: rerouted from guides   detailed route  -11.8     -55.9      -6.7 FF    0         21     n/r         top_route.rst
sgw       R1, threshold ECO          detailed route  +0.1      0          -6.7 FF    0         21     n/r         top_route.rst
sgw_lane  E: built again             global route    -69.1     -1,336.7   -19.3 FF   0                n/r         lane_route.rst
sgw_lane  E, detailed route          detailed route  -69.8     -4,042.1   -20.3 FF             0      n/r         lane_route.rst
sgw_lane  E, ECO rounds and swaps    detailed route  +10.7                +6.6 FF              0      5,574       signoff.rst
sgw       E: tree, scan held at 0    clock tree      +1.9      0          -97.5 FF                    n/r         top_route.rst
sgw       E, route, scan held at 0   global route    -23.8     -144.6     -51.4 FF   0                n/r         top_route.rst
sgw       E, detailed route          detailed route                                            stop   n/r         top_route.rst
sgw       F: wide gates split, tree  clock tree      -10.7     -14.1      -1.7 FF                     n/r         top_route.rst
sgw       F, route, first repair     global route    -4.0      -4.0       -36.4 FF   0                n/r         top_route.rst
sgw       F, second hold round       global route    -72.7     -514.5     -8.5 FF    0                n/r         top_route.rst
sgw       F, and setup round         global route    +13.3     0          -8.5 FF    0                n/r         top_route.rst
sgw       F, detailed route, 16 it.  detailed route                                            807    n/r         top_route.rst
sgw_lane  G: mended lane bank        global route    -25.7     -186.2     +5.9 FF    48               n/r         lane_route.rst
sgw_lane  G, detailed route          detailed route  -58.8     -1,888.8   -21.1 FF             0      n/r         lane_route.rst
sgw_lane  G, ECO rounds and swaps    detailed route  +11.1                +9.0 FF              0      5,461       signoff.rst
sgw       G: mended RTL, tree        clock tree      -9.7      -40.6      -54.9 FF                    n/r         top_route.rst
sgw       G, route, both rounds      global route    +15.0     0          +0.8 FF    1                n/r         top_route.rst
sgw_lane  H: ECO rounds, slew steps  detailed route  +11.1                +8.9 FF              0      5,461       signoff.rst
sgw       H: repair on every route   global route    -15.2     -15.2      +7.8 FF    0                n/r         top_route.rst
sgw       H, detailed route, 20 it.  detailed route  -45.1     -367.2     -17.4 FF             1      n/r         top_route.rst
sgw       H, hold ECO trial          stopped                                                          n/r         top_route.rst
sgw       I: mended grid, tree       clock tree      +10.5     0          -24.3 FF                    n/r         top_route.rst
sgw       I, 25 ps hold round        stopped                                                          n/r         top_route.rst
sgw       I, route, both rounds      global route    -59.0     -59.0      -8.5 FF    0                n/r         top_route.rst
sgw       I, detailed route, 20 it.  detailed route  -88.1     -200.3     -35.3 SS             10     n/r         top_route.rst
sgw       I, threshold ECO           detailed route  -88.1     -96.9      -35.3 SS             10     n/r         signoff.rst
sgw       I, sign-off run            sign-off        -88.1                -35.3 SS             10     11,136      signoff.rst
sgw       J: grid, clock nets, tree  clock tree      +10.5     0          -24.3 FF                    n/r         top_route.rst
sgw       J, route, both rounds      global route    +21.9     0          +9.3 FF    0                n/r         top_route.rst
sgw       K: edge strap kept, route  global route    +20.6     0          -0.6 FF    0                n/r         top_route.rst
sgw_lane  J: BUFx4f delay stages     global route    -27.4     -114.4     -23.5 FF   0                n/r         lane_route.rst
sgw_lane  J, detailed route          detailed route  -39.1     -1,000.2   -18.2 FF             0      n/r         lane_route.rst
sgw_lane  J, ECO rounds and swaps    sign-off        +10.7                +1.4 FF              0      5,492       signoff.rst
sgw       J, detailed route, 20 it.  detailed route  -8.5      -9.0       -7.3 FF              6      n/r         top_route.rst
sgw_lane  J built again, sign-off     sign-off        +10.7                +1.4 FF              0      5,492       signoff.rst
sgw       L: lane J views, tree      clock tree      -27.8     -75.2      -49.0 FF                    n/r         top_route.rst
sgw       L, route, both rounds      global route    -32.1     -95.9      +8.5 FF    0                n/r         top_route.rst
sgw       L, detailed route, 8 it.   detailed route  -24.2     -545.3     -12.9 FF             0      n/r         top_route.rst
sgw       L, threshold ECO           detailed route  -19.2     -19.2      -1.4 FF              0      n/r         top_route.rst
sgw       L, sign-off run            sign-off        -19.2                -1.4 FF              0      10,956      signoff.rst
========  =========================  ==============  ========  =========  =========  ========  =====  ==========  ==============
