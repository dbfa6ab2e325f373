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

The picture shows one lane after detailed routing (M3 and M4 from its GDS by
`flow/gds_picture.py`): the eight parity macros along the south edge in four
facing pairs, the word buses in the band north of them. The top level after
placement, with its four lanes, is in `runs/pictures/sgw_place.png`.

## Status

The design is **not signed off**. Both levels were built again from synthesis
with the flow of commit `5c89e4f`. The lane is routed without a router
violation and passes sign-off's DRC, LVS, routing, structure, rtl and equiv
checks. The top has a global routing without overflow on a grid whose via
stacks were mended, but was not detail-routed, so its layout checks have no
wires to read. The whole `signoff` command ran at both levels in both modes
and at SS, TT and FF (`runs/signoff.rst`), and every miss stands in
`signoff/pending` with its figure.

The RTL is frozen at commit `f14a660`. Two later changes, each made for a
reported path, are in these layouts: `1c70280` (the drain bus's select
registers in 36 copies, and one word bus along the lane) and `c3f2f28`
(copies of the initialize gate's control beside each macro).

The main open items:

- The lane misses setup by 97.4 ps at SS on the handshake between the packer
  and the stripe control, which crosses the lane twice in one cycle. A fence
  that keeps the two together closes it but costs the lane its routability
  (`runs/lane_route.rst`, section 4). The fix is in the RTL: the stripe sends
  its load request without the packer's ready, and the packer combines the
  two. Hold misses by 40.1 ps at FF from `scan_in` to the first flop of each
  chain, and port registers lie up to 83.5 ps from the mean clock arrival
  (limit 50).
- The lane's static IR drop is 0.587% against 0.5%. A wider M5 strap in the
  lane reached 0.83% from 1.25% in the own check and is not in the flow yet.
- The top's clock tree spreads `clk_core` registers by about 240 ps and
  leads the lanes by 100 to 150 ps more than their insertion, so setup
  misses by 146.2 ps and hold by 197.2 ps after global routing. Detailed
  routing waits for a better tree (`runs/top_route.rst`, section 6).
- The top's rtl check leaves 236 registers unmatched (4,717 before
  synthesis kept every register as written), all behind 34 registers that
  the check finds by name on both sides but does not pair. Equiv and gatesim
  pass.
- Throughput (45.88 against 48 bytes per cycle) and steering latency (9
  against 6 cycles) are unchanged (`runs/bench.rst`).

The table compares each target with its measured figure.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained user bytes per core cycle | at least 48 | 45.88 | bench `workload` | open |
| Steering latency | at most 6 cycles | 9 cycles | `make latency` | open |
| Bench runs passing (RTL) | 9 of 9 | 9 of 9 | `signoff` bench, both levels | met |
| Bench on the final netlist, random starts and all ones | all pass | lane 18 of 18 items, top 18 of 18 | `signoff` gatesim | met |
| Final netlist equal to the synthesized one | proved | lane and top proved | `signoff` equiv | met |
| Final netlist against the RTL | proved | lane proved (10 of 15,875 points on random cycles); top 236 registers unmatched | `signoff` rtl | open at the top |
| Mutants caught, all / control (top) | 85% / 70% | 90% / 85% | `signoff` mutants, top | met |
| Mutants caught, all / control (lane) | 85% / 70% | 90% / 100% | `signoff` mutants, lane | met |
| Coverage, lines / branches | 90% / 90% | lane 100% / 98.7%, top 99.5% / 98.9% | `signoff` coverage | met |
| No unknown control output after reset | none | none | `make four-state` | met |
| Scan shift through every chain | all chains | lane 6 of 6 (routed layout, longest 737), top 36 of 36 (longest 1,541) | `make scan-shift` on the final databases | met |
| Scan chains | at most about 1,500 flops | lane 737, top 1,541 | `make check-floorplan` | met |
| SLVT share | at most 32% | lane 4.55%, top 1.11% (final databases) | `make slvt-share` | met |
| Lane starting utilization | 53% | 52.79% | `make check-floorplan` | met |
| Channels between lanes | 9.852 um, on grid | 9.852 um, pitch 83.136 um | `make check-floorplan` | met |
| Outline | 1.6:1 | 574.680 x 359.175 um (206,411 um2) | `make check-floorplan` | met |
| Top global routing | no overflow | 0, reserved M7 tracks free | `runs/top_route.rst` | met |
| Top detailed routing | no violation | not run (setup -146.2 ps after global routing) | `runs/top_route.rst` | open |
| Lane detailed routing | no violation | 0 | `signoff` routing, lane | met |
| Lane setup / hold, every mode and corner | no violation | -97.4 ps SS / -40.1 ps FF | `signoff` slack, lane | open |
| Lane port registers from the mean clock arrival | at most 50 ps | 83.5 ps | `signoff` clocks, lane | open |
| Lane clock pin slew | at most 60 ps | 35.2 ps | `signoff` clocks, lane | met |
| Top setup / hold | no violation | not timed: not routed (-146.2 / -197.2 ps after global routing) | `runs/top_route.rst` | open |
| Lane clock insertion | planned 200 ps | 471.6 ps SS | `runs/lane_route.rst` | plan exceeded |
| Static IR drop, sign-off | 0.5% lane, 1.5% top | lane 0.587%; top not measured | `signoff` ir | open |
| Static IR drop, own check at default activity | 0.5% lane, 1.5% top | 1.307% lane, 5.623% top (final databases) | `make ir-share` | open |
| DRC | clean | no marker in the windows that the deck ran: lane 72 of 360, top 418 of 2,088 | `signoff` drc | met on those windows |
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

`make signoff` stops at the top's detailed routing while the gate of that
stage (no overflow, setup within 30 ps at SS) is not met, as in this pass.
The top's layout for the runs of this pass was filled and streamed from its
global routing, by `flow/finish.tcl` with `IN_DB=build/sgw/6_groute.odb` and
`flow/stream_gds.py` as in `flow/finish.mk`.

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
