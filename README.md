# Twinflower-SGW

Twinflower-SGW is the log-structured segment writer of an all-flash array
controller. It takes compressed extents on a 512-bit valid/ready port, packs
them into 4 KiB chunks of RAID-6 stripes (eight data chunks, P and Q) in four
identical hardened lanes, files a 128-bit header per extent, and sends data,
parity and a summary of every segment through an asynchronous FIFO to the
credit-based flash fabric port. Closed segments are reported on a 64-bit
status port. It is built in ASAP7 at 1.0 GHz, with 44 SRAM macros: eight
64x256 parity banks in each lane, and at the top a 64x64 context table, two
256x128 header macros and a crossing FIFO of nine 64x64 register files.

![Lane layout after routing](runs/pictures/sgw_lane_route.png)

The picture shows one lane after detailed routing and its two ECO rounds (M3
and M4 from its GDS by `flow/gds_picture.py`): the eight parity macros along
the south edge in four facing pairs, the word buses in the band north of
them. The top of the fourth pass after detailed routing, M3 and M4 of its
GDS with the four lanes merged in, is in `runs/pictures/sgw_route.png`.

## Status

The design is **not signed off**. In this pass the lane was built again
from its power grid and the top from synthesis (after the RTL change
`d651e1b`), with the flow of commit `296202d`; the figures below come from
those builds and from the sign-off runs recorded in `runs/signoff.rst`,
sections 7 and 8. The lane is routed without a router violation and
repaired by two ECO rounds; its whole run ends SIGNOFF OPEN (27 checks
passed, setup pending on five endpoints). The top of this pass stops after
its repair on global routes, where setup misses the flow's gate, so it has
no routed layout and no sign-off run of its own; the last routed top and
its sign-off (SIGNOFF FAIL, 13 checks passed) are those of the fourth pass,
which the present RTL and flow no longer build. Every miss stands in
`signoff/pending` with its figure.

The RTL is frozen at commit `f14a660`. Five later changes, each made for a
reported path or check, are in these layouts: `1c70280` (the drain bus's
select registers in 36 copies, and one word bus along the lane), `c3f2f28`
(copies of the initialize gate's control beside each macro), `7e95b5d` (the
packer forms its load enable from the stripe control's request and its own
ready; same function), `fb934ef` (the ingress skid register's clock gate
opens on the held pin register and the pop selects at the registers'
inputs, since the pop arrives late and a clock gate's clock a tree's depth
early; same cycles of change) and `d651e1b` (the header banks' queue
pointers are packed arrays and the macro address takes whole pointer words,
for the top's rtl check, which could not match them; same function).

The main open items:

- The lane misses setup by 10.7 ps at SS on five endpoints (worst
  `lin_data[150]` into `u_input/slot[3].stored[163]`); hold now passes at
  every corner (+7.1 ps at FF). Its west input registers clock 61 ps before
  the port reference register at SS and up to 63 ps after it at FF, behind
  a long level-two tree net whose wire delay does not scale with the
  corner, so the hold buffers that FF needs cost setup at SS
  (`runs/lane_route.rst`, section 7). Every other lane check passes,
  including DRC on all 258 rules and IR (0.367%).
- The top's repair on global routes ends at -145.5 ps of setup at SS: nets
  across the die in the channels run on M2 and M3 only (the steering's
  error events into the status counters), and the lanes' ready outputs
  reach the ingress skid registers late (`runs/top_route.rst`, section 9).
  Hold there is -2.5 ps at FF. A trial detailed route of this global route,
  outside the flow's gate, still left 8,895 router markers, 8,658 of them
  on the FIFO column's pin edge: the register files turned MY put their
  pins 16 nm off the M5 tracks, which a 24 um band does not cure. The
  column and the context table now move east by that much (floorplan
  checked, not yet routed). The lane's 0.120 um V4 plates, for the 9,382
  M4.W.3 markers of the fourth pass, have not been through a top DRC yet.
- The top's clock corrections on routed wires (`flow/top_eco.tcl`) and the
  top's ECO stage have not run on a routed top.
- Throughput (45.88 against 48 bytes per cycle) and steering latency (9
  against 6 cycles) are unchanged (`runs/bench.rst`).

The table compares each target with its measured figure.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained user bytes per core cycle | at least 48 | 45.88 | bench `workload` | open |
| Steering latency | at most 6 cycles | 9 cycles | `make latency` | open |
| Bench runs passing (RTL) | 9 of 9 | 9 of 9 | `signoff` bench, both levels | met |
| Bench on the final netlist, random starts and all ones | all pass | lane 18 of 18 items (this pass), top 18 of 18 items (fourth pass) | `signoff` gatesim | met |
| Final netlist equal to the synthesized one | proved | lane proved (this pass), top proved (fourth pass) | `signoff` equiv | met |
| Final netlist against the RTL | proved | lane proved (10 of 4,433 registers on random cycles); top (fourth pass) 236 of 16,007 registers and 16 macro inputs unmatched, behind the header banks' pointers that `d651e1b` changes; not run on the present top | `signoff` rtl | open at the top |
| Mutants caught, all / control (top) | 85% / 70% | 90% / 85% (RTL of `d651e1b`) | `signoff` mutants, top | met |
| Mutants caught, all / control (lane) | 85% / 70% | 90% / 100% | `signoff` mutants, lane | met |
| Coverage, lines / branches | 90% / 90% | lane 100% / 98.7%, top 99.5% / 98.9% (RTL of `d651e1b`) | `signoff` coverage | met |
| No unknown control output after reset | none | none | `make four-state` | met |
| Scan shift through every chain | all chains | lane 6 of 6 (longest 737, this pass), top 36 of 36 (longest 1,534, fourth pass) | `tests/scan_shift.py` on the final databases | met |
| Scan chains | at most about 1,500 flops | lane 737, top 1,534 | `make check-floorplan` | met |
| SLVT share | at most 32% | lane 0.81% (this pass), top 1.47% (fourth pass) | `flow/slvt_share.py` on the final databases | met |
| Lane starting utilization | 53% | 52.80% | `make check-floorplan` | met |
| Channels between lanes | 9.852 um, on grid | 9.852 um, pitch 83.136 um | `make check-floorplan` | met |
| Outline | 1.6:1 | 586.352 x 366.470 um (214,880 um2) | `make check-floorplan` | met |
| Top global routing | no overflow | 0, reserved M7 tracks free (this pass) | `runs/top_route.rst` | met |
| Top detailed routing | no violation | not run by the flow in this pass (setup gate); a trial on its global route left 8,895 router markers, 8,658 on the FIFO column's pin edge, 16 nm off the M5 tracks (fourth pass 9,417) | `runs/top_route.rst` section 9, `signoff` routing | open |
| Lane detailed routing | no violation | 0 (575,049 um) | `signoff` routing, lane | met |
| Lane setup / hold, every mode and corner | no violation | -10.7 ps SS (5 endpoints) / +7.1 ps FF | `signoff` slack, lane | setup open, hold met |
| Lane port registers from the mean clock arrival | at most 50 ps | 44.3 ps (FF) | `signoff` clocks, lane | met |
| Lane clock pin slew | at most 60 ps | 40.1 ps | `signoff` clocks, lane | met |
| Lane data slew | at most 320 ps | 312.6 ps, no pin over | `signoff` electrical, lane | met |
| Top setup / hold | no violation | this pass on global routes -145.5 ps SS / -2.5 ps FF (flow); fourth pass routed -55.9 ps SS / -55.6 ps SS, -39.1 ps FF (sign-off) | `runs/top_route.rst`, `signoff` slack, top | open |
| Top port registers from the mean clock arrival / clock pin slew | at most 50 ps / 60 ps | fourth pass: 66.5 ps SS (562 of 658 over) / 85.2 ps TT (4 pins) | `signoff` clocks, top | open |
| Lane clock insertion | planned 200 ps | 471.0 ps SS | `signoff` clocks, lane | plan exceeded |
| Power at TT on the workload | figure | lane 36.65 mW (this pass), top 234.94 mW (fourth pass, lanes at their own runs' figure) | `signoff` power | figure only |
| Static IR drop, sign-off | 0.5% lane, 1.5% top | lane 0.313% VDD, 0.367% VSS; top (fourth pass) 2.446% VDD, 2.226% VSS, at the FIFO column | `signoff` ir | lane met, top open |
| Static IR drop, own check at default activity | 0.5% lane, 1.5% top | 0.815% lane (this pass), 5.396% top (fourth pass) | `flow/ir_share.py` | open |
| DRC | clean | lane: no marker outside the stock classes, all 258 rules run; top (fourth pass) 10,659 markers in 418 of 2,088 windows, 9,382 M4.W.3 at the lane's 0.096 um V4 plates (0.120 um in this pass's lane), 1,265 at the FIFO column | `signoff` drc | lane met, top open |
| LVS | clean | lane clean; top (fourth pass) 320 shorts of the unfinished route, no open net | `signoff` lvs | lane met, top open |
| Flat timing across both levels | no violation | fourth pass: 4 of 6 sessions fail (func setup -55.9 ps SS, func hold -27.2 / -16.0 / -15.4 ps, shift hold -0.9 ps FF); not run on this pass, which has no routed top | `make flat-timing` | open |
| Kit-update ECO | all limits | not started | | open |

Mutant survivors are listed in `runs/bench.rst`. The steering latency cannot
be printed by the sign-off bench, since that bench may not attach a probe
inside the design; `tests/steering_latency.py` attaches one to each lane input
and stands in for it.

## Tools

The project needs the installed sign-off command `signoff` (its verdict is the
project's sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout's Python module, Python 3.11 with
pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
Nothing of the platform is copied into the repository; `flow/kit.py` makes
run-time copies under `build/kit/`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The landing test: model tests, four-state reset runs, sign-off function checks with coverage and mutants at both levels, the lane through placement, early sign-off checks at both levels, the floorplan check |
| `make lane-place` | Lane synthesis, floorplan, power grid and placement into `build/sgw_lane/` |
| `make lane-cts lane-groute lane-route lane-eco` | Lane clock tree, global routing with repair, detailed routing, ECO on the routed layout and a second ECO round for hold |
| `make lane-final lane-views` | Lane fill, GDS, and its abstract and Liberty views (one corner a session) |
| `make top-place top-cts top-groute top-route top-eco top-final` | The same stages at the top, with the lanes as hardened blocks (global routing with a repair session, ECO on the routed top) |
| `make signoff` | Both levels to GDS, `signoff run` at each level, then the project's own checks; outside CI |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level into `build/handoff/` |
| `make check-floorplan` | Floorplan and scan targets on the placed databases |
| `make scan-shift slvt-share ir-share` | Own checks at both levels (`-bad` targets show each failing on a bad input) |
| `make flat-timing` | Both levels' final netlists and parasitics timed flat, every mode and corner |
| `make latency` | Workload run with the lane probe, steering latency against its limit |
| `make four-state` | Reset runs in Icarus with unknowns |
| `python3 tests/generate_cases.py` | Rewrites the bench cases from the reference model |

Stages rerun when the content of their inputs changes. `build/` is local and
never committed.

The top's detailed routing follows a global route without overflow whose
setup misses the stage's gate (-30 ps at SS) by no more than 100 ps, with a
warning, and stops after `DROUTE_END_ITER` iterations (4 by default), since
its first run in this pass fell by only 2 to 3% an iteration from its fifth
on; what is left is reported and judged by sign-off. The lane's views that
the top reads are written from the lane's final database (`LANE_VIEW_DB`),
one corner a session, with the lane's insertion measured in each.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | Behavioural models of the SRAM macros and the clock gate cell |
| `tb/` | Self-checking testbench and the lane probe |
| `model/` | Python reference model |
| `tests/` | Case generator, model tests, own checks; `tests/cases/` holds generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | Kit set-up, synthesis and OpenROAD scripts, checks |
| `signoff/`, `designs/` | Sign-off configurations and locked limits |
| `doc/` | Specification, interface and design review |
| `runs/` | Run table, run records, pictures and report excerpts |
