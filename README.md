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

![Placed top level](runs/pictures/sgw_place.png)

The picture shows the placed top level (`runs/pictures/sgw_place.png`, from
`flow/layout_picture.py`): the four lanes stacked in the middle (dark), the
steering logic in the west strip, and the merge, header macros and FIFO column
in the east strip. `runs/pictures/sgw_lane_place.png` shows a placed lane.

## Status

The design is **not signed off**. Both levels are synthesized at full size and
placed on the designed floorplan, and both meet setup at placement. The lane's
clock tree is built but misses setup on five clock-gate enables, and its global
routing overflows in the gaps of the Q macro pairs (`runs/lane_cts.rst`).
The top's tree, detailed routing, GDS and the whole sign-off run are not done
yet. The figures below come from the RTL, constraints and placement flow of commit
`fa7af47`; later commits add records, the lane's clock-tree and routing
stages and CI settings, and change no RTL. Each figure names the run that made
it, and the runs are recorded in `runs/`.

The table compares each target with its measured figure.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained user bytes per core cycle | at least 48 | 45.88 | bench `workload` | open |
| Steering latency | at most 6 cycles | 9 cycles | `make latency` | open |
| Bench runs passing (RTL) | 9 of 9 | 9 of 9 | `signoff --only bench`, both levels | met |
| Mutants caught, all / control (top) | 85% / 70% | 90% / 85% | `signoff --only mutants`, top | met |
| Mutants caught, all / control (lane) | 85% / 70% | 93% / 100% | `signoff --only mutants`, lane | met |
| No unknown control output after reset | none | none | `make four-state` | met |
| Lane setup at placement, SS, OCV | WNS at least -50 ps | +16.2 ps | `runs/lane_place.rst` | met |
| Top setup at placement, SS, OCV | WNS at least -50 ps | +20.4 ps (scan held at 0) | `runs/top_place.rst` | met |
| Lane starting utilization | 53% | 52.8% | `make check-floorplan` | met |
| Channels between lanes | at most 10 um, on grid | 9.852 um, pitch 83.136 um | `make check-floorplan` | met |
| Outline | 1.6:1, long side east-west | 532.288 x 332.680 um | `make check-floorplan` | met |
| Scan chains | at most about 1,500 flops | lane 726, top 1,535 | `make check-floorplan` | met |
| Cells at synthesis, lane | planned 24,000 placed | 30,684 synthesized, 33,490 placed | `make lane-place` | planned size corrected |
| Cells at synthesis, top | planned 17,000 placed | 43,479 synthesized, 47,941 placed | `make top-place` | planned size corrected |
| Lane setup / hold after clock tree | no violation | -104.7 ps (SS) / +0.2 ps (FF) | `runs/lane_cts.rst` | open |
| Lane global routing | no overflow | 9,937 | `runs/lane_cts.rst` | open |
| Setup and hold in every mode, both corners, routed | no violation | not run | `signoff run` | open |
| Coverage, lines / branches | 90% / 90% | top 99.5% / 98.9%, lane 100% / 98.6% | `signoff --only coverage` | met |
| Static IR drop | 1.5% top, 0.5% lane | estimates only | `runs/top_place.rst` | open |
| SLVT share | at most 32% | lane 0.04%, top 0% | `make lane-synth top-synth` | met at synthesis |
| DRC, LVS, antennas | clean | not run | `signoff run` | open |
| Kit-update ECO | all limits | not started | | open |

Open items stand in `signoff/pending` with their figures. The steering latency
cannot be printed by the sign-off bench, since that bench may not attach a
probe inside the design; `tests/steering_latency.py` attaches one to each lane
input and stands in for it. Mutants that survive are listed in
`runs/bench.rst`.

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
| `make top-place` | Lane views, top synthesis, floorplan, power grid and placement into `build/sgw/` |
| `make check-floorplan` | Floorplan and scan targets on the placed databases |
| `make lane-cts lane-groute` | Lane clock tree and global routing (`build/sgw_lane/5_cts.odb`, `6_groute.odb`) |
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
