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
The top level after global routing, with its four lanes, logic only in the
west and east strips and repeaters in the channels, is in
`runs/pictures/sgw_groute.png`.

## Status

The design is **not signed off**. Both levels were built again from synthesis
in this pass, with the flow of commit `ab3f118`; the figures below come from
those builds and from the sign-off runs recorded in `runs/signoff.rst`,
section 6. The lane is routed without a router violation, repaired by an
ECO stage on its routed layout, and meets setup and the IR limit at sign-off;
its whole run ends SIGNOFF OPEN (24 checks passed; slack, clocks and
electrical pending). The top has a new clock tree and a global routing
without overflow, but was not detail-routed, so its layout checks have no
wires to read; its whole run ends SIGNOFF FAIL (13 checks passed; DRC failed on the lane's
new M5 strap vias, and every other miss is pending). Every miss stands in
`signoff/pending` with its figure.

The RTL is frozen at commit `f14a660`. Three later changes, each made for a
reported path, are in these layouts: `1c70280` (the drain bus's select
registers in 36 copies, and one word bus along the lane), `c3f2f28` (copies
of the initialize gate's control beside each macro) and `7e95b5d` (the
packer forms its load enable from the stripe control's request and its own
ready, so that the ready crosses the lane once a cycle; same function).

The main open items:

- The lane misses hold by 9.1 ps at FF on 86 endpoints behind its `lin_data`
  inputs, which the flow's own extraction reads as met; its port registers
  lie up to 117.8 ps from the mean clock arrival (limit 50), the worst of
  them behind a copy of the header gate whose branch the tree step's
  balancing left 140.7 ps late;
  and four data pins exceed the slew limit (336.8 ps against 320)
  (`runs/lane_route.rst`, section 5).
- The top misses setup by 103.7 ps at SS and hold by 84.2 ps at FF after
  global routing. The new tree (one a strip, register and gate trees apart,
  delay-only balancing) spreads `clk_core` registers by 92.8 ps instead of
  247.8, and leaves the lanes' leads within -19.1 to +60.6 ps of their
  insertion; the worst setup paths are the long nets from the west strip to
  the status unit in the east strip (`runs/top_route.rst`, section 7).
  Detailed routing waits for them.
- The wider M5 straps of the lane (0.216 um) put V4 arrays with 0.216 x
  0.096 um M4 plates on the parity macros' supply bars, which break M4.W.3:
  the top's DRC found 16,990 of them in its 418 windows, the lane's own run
  none in its 72. The straps' width has to change before the next build.
- The top's rtl check finds 243 of 16,014 registers whose next states differ
  from the RTL, the first in the header banks' queue heads, and 16
  header-macro inputs; equiv and gatesim pass.
- The own IR check reads 0.815% on the lane (sign-off reads 0.444%, within
  the 0.5% limit) and 5.371% on the top, at default activity.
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
| Final netlist against the RTL | proved | lane proved (10 of 4,433 registers on random cycles); top 243 registers and 16 macro inputs unmatched | `signoff` rtl | open at the top |
| Mutants caught, all / control (top) | 85% / 70% | 90% / 85% | `signoff` mutants, top | met |
| Mutants caught, all / control (lane) | 85% / 70% | 90% / 100% | `signoff` mutants, lane | met |
| Coverage, lines / branches | 90% / 90% | lane 100% / 98.7%, top 99.5% / 98.9% | `signoff` coverage | met |
| No unknown control output after reset | none | none | `make four-state` | met |
| Scan shift through every chain | all chains | lane 6 of 6 (longest 737), top 36 of 36 (longest 1,534) | `make scan-shift` on the final databases | met |
| Scan chains | at most about 1,500 flops | lane 737, top 1,534 | `make check-floorplan` | met |
| SLVT share | at most 32% | lane 0.93%, top 1.51% (final databases) | `make slvt-share` | met |
| Lane starting utilization | 53% | 52.80% | `make check-floorplan` | met |
| Channels between lanes | 9.852 um, on grid | 9.852 um, pitch 83.136 um | `make check-floorplan` | met |
| Outline | 1.6:1 | 574.680 x 359.175 um (206,411 um2) | `make check-floorplan` | met |
| Top global routing | no overflow | 0, reserved M7 tracks free | `runs/top_route.rst` | met |
| Top detailed routing | no violation | not run (setup -103.7 ps after global routing) | `runs/top_route.rst` | open |
| Lane detailed routing | no violation | 0 | `signoff` routing, lane | met |
| Lane setup / hold, every mode and corner | no violation | +4.1 ps SS / -9.1 ps FF | `signoff` slack, lane | setup met, hold open |
| Lane port registers from the mean clock arrival | at most 50 ps | 117.8 ps | `signoff` clocks, lane | open |
| Lane clock pin slew | at most 60 ps | 40.1 ps | `signoff` clocks, lane | met |
| Lane data slew | at most 320 ps | 336.8 ps, 4 pins | `signoff` electrical, lane | open |
| Top setup / hold | no violation | not timed: not routed (-103.7 / -84.2 ps after global routing) | `runs/top_route.rst` | open |
| Top clock skew, `clk_core` | none set | 92.8 ps SS after the tree | `runs/top_route.rst` | figure only |
| Lane clock insertion | planned 200 ps | 481.3 ps SS | `signoff` clocks, lane | plan exceeded |
| Static IR drop, sign-off | 0.5% lane, 1.5% top | lane 0.444%; top not measured | `signoff` ir | lane met, top open |
| Static IR drop, own check at default activity | 0.5% lane, 1.5% top | 0.815% lane, 5.371% top (final databases) | `make ir-share` | open |
| DRC | clean | lane: no marker in the 72 of 360 windows that the deck ran; top: 16,990 M4.W.3 markers in 418 of 2,088 windows, all at the lane's M5 strap vias over its macros | `signoff` drc | open |
| LVS | clean | lane clean; top not detail-routed, every signal net open | `signoff` lvs | lane met, top open |
| Flat timing across both levels | no violation | not run: the top has no extracted wires | `make flat-timing` | open |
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

`make signoff` stops at the top's detailed routing while the gate of that
stage (no overflow, setup within 30 ps at SS) is not met, as in this pass.
The top's layout for the runs of this pass was filled and streamed from its
global routing, by `flow/finish.tcl` with `IN_DB=build/sgw/6_groute.odb` and
`flow/stream_gds.py` as in `flow/finish.mk`. The lane's views that the top
reads are written from the lane's tree database (`LANE_VIEW_DB`), whose clock
latency can differ from the routed lane's by tens of picoseconds; the top is
not yet timed against views of the routed lane.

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
