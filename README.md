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

The picture shows one lane after two rounds of detailed routing
(`runs/pictures/sgw_lane_route.png`, M3 and M4 from its GDS by
`flow/gds_picture.py`): the eight parity macros along the south edge in four
facing pairs, the word buses in the band north of them. The placed top level
is in `runs/pictures/sgw_place.png`.

## Status

The design is **not signed off**. This pass took both levels from synthesis
through floorplan, placement, clock trees and global routing, ran the lane's
detailed routing for two rounds, streamed both GDS files and ran the whole
`signoff` command at both levels, in both modes and at SS, TT and FF. The runs
are recorded in `runs/signoff.rst`, and every miss stands in `signoff/pending`
with its figure. The RTL is frozen at commit `f14a660`. The layouts come from
the RTL of `f14a660` and the flow of commit `9b4286b`, with the lane's
detailed routing capped at two rounds (the cap was added in `6c73c20`). The
scan-stitching fix of `6c73c20` came after them and is not in these layouts.

The main open items:

- The lane misses setup by 236.9 ps at SS in sign-off: the even/odd select
  of the drain word fans out to all four macro-pair gaps, and the drain chain
  crosses the lane in one cycle (`runs/lane_route.rst`). The fix is an RTL
  pipeline stage. Its port registers lie up to 102.5 ps from the mean clock
  arrival (limit 50).
- The lane's router left 2,492 violations after two rounds (173 shorts in
  LVS). The top stopped at global routing with 2,061 overflow on a die grown
  to 572.832 x 358.020 um, so its timing, power and IR checks had no wires to
  read (`runs/top_route.rst`).
- The top's rtl check finds 4,717 registers whose next states differ from
  the RTL, while equiv and gatesim pass on the same netlist; not yet
  explained. Its DRC finds 9,217 markers at the power grid's M7 to M8 via
  stacks, which need a wider cut pitch.
- The own IR check misses both shares at default activity (1.25% lane, 4.06%
  top); a grid change reached 0.83% and 1.86% and is not in the flow yet.
  Sign-off's IR check passes in the lane at the workload's power.
- Throughput (45.88 against 48 bytes per cycle) and steering latency (9
  against 6 cycles) are unchanged (`runs/bench.rst`).

The table compares each target with its measured figure.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained user bytes per core cycle | at least 48 | 45.88 | bench `workload` | open |
| Steering latency | at most 6 cycles | 9 cycles | `make latency` | open |
| Bench runs passing (RTL) | 9 of 9 | 9 of 9 | `signoff` bench, both levels | met |
| Bench on the final netlist, random starts and all ones | all pass | lane 18 of 18 items; top passes | `signoff` gatesim | met |
| Final netlist equal to the synthesized one | proved | lane and top proved | `signoff` equiv | met |
| Final netlist against the RTL | proved | lane proved; top 4,717 registers differ | `signoff` rtl | open at the top |
| Mutants caught, all / control (top) | 85% / 70% | 90% / 85% | `signoff` mutants, top | met |
| Mutants caught, all / control (lane) | 85% / 70% | 90% / 100% | `signoff` mutants, lane | met |
| Coverage, lines / branches | 90% / 90% | lane 100% / 98.8%, top above 98% | `signoff` coverage | met |
| No unknown control output after reset | none | none | `make four-state` | met |
| Scan shift through every chain | all chains | lane 6 of 6 (routed layout), top 36 of 36 (longest 1,530) | `make scan-shift` on the final databases | met |
| Scan chains | at most about 1,500 flops | lane 726, top 1,530 | `make check-floorplan` | met |
| SLVT share | at most 32% | lane 4.64%, top 1.24% (final databases) | `make slvt-share` | met |
| Lane starting utilization | 53% | 52.8% | `make check-floorplan` | met |
| Channels between lanes | 9.852 um, on grid | 9.852 um, pitch 83.136 um | `make check-floorplan` | met |
| Outline | 1.6:1 | 572.832 x 358.020 um (205,085 um2) | `make check-floorplan` | met |
| Top global routing | no overflow | 2,061 | `runs/top_route.rst` | open |
| Lane detailed routing | no violation | 2,492 after two rounds | `runs/lane_route.rst` | open |
| Lane setup / hold, every mode and corner | no violation | -236.9 ps SS / -37.3 ps FF | `signoff` slack, lane | open |
| Top setup / hold | no violation | not timed: not routed (-242.3 / -30.5 ps after the tree) | `runs/top_route.rst` | open |
| Lane clock insertion | planned 200 ps | 458.0 ps SS | `runs/lane_route.rst` | plan exceeded |
| Static IR drop, sign-off | 0.5% lane, 1.5% top | lane within its limit; top not measured | `signoff` ir | lane met, top open |
| Static IR drop, own check at default activity | 0.5% lane, 1.5% top | 1.25% lane, 4.06% top (placed) | `make ir-share` | open |
| DRC, LVS | clean | DRC: lane 189 markers, top 9,217 at the grid's M7 to M8 vias; LVS: lane 173 shorts, top not routed | `signoff` drc, lvs | open |
| Flat timing across both levels | no violation | not run on final views | `make flat-timing` | open |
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
| `make lane-cts lane-groute lane-route` | Lane clock tree, global routing with repair, detailed routing |
| `make lane-final lane-views` | Lane fill, GDS, and its abstract and Liberty views (one corner a session) |
| `make top-place top-cts top-groute top-route top-final` | The same stages at the top, with the lanes as hardened blocks |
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
