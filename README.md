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

The picture shows one lane after detailed routing and its ECO stage (M3 and
M4 from its GDS by `flow/gds_picture.py`): the eight parity macros along the
south edge in four facing pairs, the word buses in the band north of them.
The top after detailed routing, M3 and M4 of its GDS with the four lanes
merged in, is in `runs/pictures/sgw_route.png`.

## Status

The design is **not signed off**. Both levels were built again in this pass
(the lane from its power grid, the top from synthesis after the RTL change
`fb934ef`), with the flow of commit `b1858c0`; the figures below come from
those builds and from the sign-off runs recorded in `runs/signoff.rst`,
section 7. The lane is routed without a router violation and repaired by its
ECO stage; its whole run ends SIGNOFF OPEN (26 checks passed, slack pending
on two endpoints). The top is detail-routed for the first time, with its
router stopped at 9,417 markers, and its ECO stage not run; its whole run
ends SIGNOFF FAIL (13 checks passed; six more failed only on pending rows
that the new wires made obsolete, and were run again; every other miss is
pending). Every miss stands in `signoff/pending` with its figure.

The RTL is frozen at commit `f14a660`. Four later changes, each made for a
reported path, are in these layouts: `1c70280` (the drain bus's select
registers in 36 copies, and one word bus along the lane), `c3f2f28` (copies
of the initialize gate's control beside each macro), `7e95b5d` (the packer
forms its load enable from the stripe control's request and its own ready;
same function) and `fb934ef` (the ingress skid register's clock gate opens
on the held pin register and the pop selects at the registers' inputs,
since the pop arrives late and a clock gate's clock a tree's depth early;
same cycles of change).

The main open items:

- The lane misses setup by 4.2 ps at SS on one endpoint
  (`u_input/idle_count[12]`, from `lin_valid`) and hold by 11.1 ps at FF on
  one endpoint (`u_input/idle_reached`, from `cfg_timeout_cycles`). Both
  registers hang on a leaf that the tree step retapped through a buffer that
  takes 73 ps at FF on the routed wires (`runs/lane_route.rst`, section 6).
  Its port registers (30.7 ps from the mean, limit 50), clock slew, data
  slew, IR (0.372%), DRC, LVS and routing now pass.
- The top's detailed route stopped at 9,417 markers, 9,264 of them at the
  FIFO column, whose nine register files face east (as the plan places
  them) so that their write-side nets wrap round the column into a 12 um
  band; the column or the side of its write pins has to change
  (`runs/top_route.rst`, section 8). Sign-off's DRC finds 9,382 M4.W.3
  markers over the lanes as well: the lane grid's V4 arrays on its parity
  macros still have 0.216 x 0.096 um M4 rectangles, which this pass's grid
  change meant to remove and did not (`runs/lane_route.rst`, section 6).
- The top misses setup by 55.9 ps at SS on 327 endpoints (the worst from the
  core reset synchronizer into the merge's slot registers; after global
  routing the worst were nets between the strips), and hold by 55.6 ps at SS
  and 39.1 ps at FF; its port registers lie up to 66.5 ps from the mean clock arrival,
  four clock pins exceed the 60 ps slew limit, and the static drop is 2.45%
  against 1.5%, at the FIFO column's clock buffers. The top's ECO stage
  (`flow/top_eco.tcl`, `make top-eco`) is written but has not run: the
  layout of record was filled and streamed from `build/sgw/7_route.odb` by
  `flow/finish.tcl` and `flow/stream_gds.py`, and `make top-final`, which
  reads `7_eco.odb`, has not been run on it.
- The top's rtl check finds 236 of 16,007 registers whose next states
  differ from the RTL, the first in the header banks' queue heads, and 16
  header-macro inputs; equiv and gatesim pass.
- The own IR check reads 0.817% on the lane and 5.396% on the top at default
  activity (sign-off reads 0.372% and 2.45%).
- Throughput (45.88 against 48 bytes per cycle) and steering latency (9
  against 6 cycles) are unchanged (`runs/bench.rst`).

The table compares each target with its measured figure.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained user bytes per core cycle | at least 48 | 45.88 | bench `workload` | open |
| Steering latency | at most 6 cycles | 9 cycles | `make latency` | open |
| Bench runs passing (RTL) | 9 of 9 | 9 of 9 | `signoff` bench, both levels | met |
| Bench on the final netlist, random starts and all ones | all pass | lane 18 of 18 items, top 18 of 18 items | `signoff` gatesim | met |
| Final netlist equal to the synthesized one | proved | lane and top proved | `signoff` equiv | met |
| Final netlist against the RTL | proved | lane proved (10 of 4,433 registers on random cycles); top 236 of 16,007 registers and 16 macro inputs unmatched | `signoff` rtl | open at the top |
| Mutants caught, all / control (top) | 85% / 70% | 90% / 85% (RTL of `fb934ef`) | `signoff` mutants, top | met |
| Mutants caught, all / control (lane) | 85% / 70% | 90% / 100% | `signoff` mutants, lane | met |
| Coverage, lines / branches | 90% / 90% | lane 100% / 98.7%, top 99.5% / 98.9% (RTL of `fb934ef`) | `signoff` coverage | met |
| No unknown control output after reset | none | none | `make four-state` | met |
| Scan shift through every chain | all chains | lane 6 of 6 (longest 737), top 36 of 36 (longest 1,534) | `tests/scan_shift.py` on the final databases | met |
| Scan chains | at most about 1,500 flops | lane 737, top 1,534 | `make check-floorplan` | met |
| SLVT share | at most 32% | lane 0.88%, top 1.47% | `flow/slvt_share.py` on the final databases | met |
| Lane starting utilization | 53% | 52.80% | `make check-floorplan` | met |
| Channels between lanes | 9.852 um, on grid | 9.852 um, pitch 83.136 um | `make check-floorplan` | met |
| Outline | 1.6:1 | 574.680 x 359.175 um (206,411 um2) | `make check-floorplan` | met |
| Top global routing | no overflow | 0, reserved M7 tracks free | `runs/top_route.rst` | met |
| Top detailed routing | no violation | 9,417 router markers after iterations 0 to 4, 9,264 of them at the FIFO column (a first run fell by only 2 to 3% an iteration from the fifth on and was stopped) | `runs/top_route.rst`, `signoff` routing | open |
| Lane detailed routing | no violation | 0 (574,858 um) | `signoff` routing, lane | met |
| Lane setup / hold, every mode and corner | no violation | -4.2 ps SS (1 endpoint) / -11.1 ps FF (1 endpoint) | `signoff` slack, lane | open |
| Lane port registers from the mean clock arrival | at most 50 ps | 30.7 ps (FF) | `signoff` clocks, lane | met |
| Lane clock pin slew | at most 60 ps | 41.9 ps | `signoff` clocks, lane | met |
| Lane data slew | at most 320 ps | 306.3 ps, no pin over | `signoff` electrical, lane | met |
| Top setup / hold | no violation | -55.9 ps SS (327 endpoints) / -55.6 ps SS, -39.1 ps FF | `signoff` slack, top | open |
| Top port registers from the mean clock arrival / clock pin slew | at most 50 ps / 60 ps | 66.5 ps SS (562 of 658 over) / 85.2 ps TT (4 pins) | `signoff` clocks, top | open |
| Lane clock insertion | planned 200 ps | 431.7 ps SS | `signoff` clocks, lane | plan exceeded |
| Power at TT on the workload | figure | lane 36.80 mW, top 234.94 mW (lanes at their own runs' figure) | `signoff` power | figure only |
| Static IR drop, sign-off | 0.5% lane, 1.5% top | lane 0.372%; top 2.446% VDD, 2.226% VSS (at the FIFO column) | `signoff` ir | lane met, top open |
| Static IR drop, own check at default activity | 0.5% lane, 1.5% top | 0.817% lane, 5.396% top (final databases) | `flow/ir_share.py` | open |
| DRC | clean | lane: no marker in the 72 of 360 windows that the deck ran; top: 10,659 markers in 418 of 2,088 windows, 9,382 of them M4.W.3 at the lane's V4 arrays over its parity macros (the grid change of this pass did not cure them), 1,265 at the FIFO column | `signoff` drc | lane met, top open |
| LVS | clean | lane clean; top 320 shorts of the unfinished route, no open net | `signoff` lvs | lane met, top open |
| Flat timing across both levels | no violation | 4 of 6 sessions fail: func setup -55.9 ps SS, func hold -27.2 / -16.0 / -15.4 ps (SS/TT/FF), shift hold -0.9 ps FF | `make flat-timing` | open |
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
| `make lane-cts lane-groute lane-route lane-eco` | Lane clock tree, global routing with repair, detailed routing, ECO on the routed layout |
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
