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

The picture shows one lane after detailed routing, its ECO rounds, slew
round and threshold swaps (M3 and M4 from its GDS by `flow/gds_picture.py`,
seventh pass): the eight parity macros along the south edge in four facing
pairs, the word buses in the band north of them. The top of the eighth pass
after detailed routing and its threshold ECO (build D), M3 and M4 of its GDS
with the four lanes merged in, is in `runs/pictures/sgw_route.png`.

## Status

The design is **not signed off**. The lane is: its whole sign-off run in
both modes at SS, TT and FF ends SIGNOFF PASS with 28 checks passed, setup
+7.6 ps at SS and hold +7.3 ps at FF (seventh pass, commit `40288cd`,
`runs/signoff.rst` section 11, `runs/excerpts/sgw_lane_signoff.txt`).

The top was routed to the end in this pass (build D, RTL `5e0ace0`, flow of
commit `4b07847`) and its whole sign-off run (`signoff run signoff/sgw.toml
--record`) ended SIGNOFF FAIL with 21 checks passed (`runs/signoff.rst`
section 12, `runs/excerpts/sgw_signoff.txt`). Routing, DRC, LVS, slack,
clocks, electrical and the goals are open. rtl and record failed only on
pending rows that no longer match: rtl now passes, and the run recorded its
figures in `runs/signoff.csv`. With the FIFO column's register files on
the M4 track grid the router ended its eight iterations at 154 markers
(8,718 in the sixth pass), in two small spots beside the column and in the
ingress (`runs/top_route.rst` section 13). Against the sixth pass:

| Check | Sixth pass (build C) | This pass (build D) |
|---|---|---|
| Setup, SS | -92.9 ps, 66 endpoints | -53.5 ps, 80 endpoints |
| Hold, FF / SS / TT | -41.9 / -29.9 / -37.5 ps, 732 endpoints at FF | -4.5 / -4.2 / -0.5 ps, 3 endpoints at FF (scan inputs) |
| Port registers from the mean, SS | 87.3 ps, 590 of 657 over | 61.7 ps, 65 of 657 over |
| Data slew over 320 ps | 6 pins, 638.9 ps | 2 pins, 485.1 ps (lane delay stages' inputs) |
| rtl (layout against RTL) | 192 registers differ | pass |
| LVS | 347 shorts | 16 shorts |
| DRC outside the stock classes | 1,365 markers | 15 markers, in the ingress |
| Routing, sign-off check | 8,723 router violations | 154 violations |
| IR drop, VDD / VSS | 1.261% / 0.710% | 1.26% / 0.80% (limit 1.5%) |

A repair stage on the routed top was added in the ninth pass (`make
top-repair`, `runs/top_route.rst` section 14). Its edit session takes seven
hold buffers off the failing setup paths, where the routed wires leave 175
to 265 ps of hold without them. Its route session, the router run one step
at a time, stopped in three attempts on `DRT-1231` at routed scan enable
pins, so the top's final layout and sign-off figures are still build D's.

The late kit release is taken by scripted ECO stages at both levels
(`flow/kit_eco.mk`, `runs/kit_eco.rst`). Neither level holds a banned
cell, so both stages repair timing for the new wire capacitance.

- Lane (`make lane-kit-eco lane-kit-final eco-counts`): setup -20.1 ps at
  SS with the new extraction, +0.3 ps after the ECO, hold +7.2 ps at FF, no
  slew miss once the stage sizes up the flip-flop that broke the limit; 93
  of 42,166 cells changed (0.22%). Its sign-off run with `--record`
  (`signoff/sgw_lane_eco.toml`, ninth pass, run K9) passed every layout
  check and failed only on two pending rows that no longer matched a miss.
  With the rows removed, its run again ended **SIGNOFF PASS** with 30 checks
  passed (run K10, `runs/kit_eco.rst` section 8,
  `runs/excerpts/sgw_lane_eco_signoff.txt`).
- Top (`make lane-kit-views top-kit-eco top-kit-final top-eco-counts`): the
  top's threshold-voltage ECO on the release's extraction, with the ECO
  lane's views. Setup went from -72.8 ps (787 endpoints) to -72.8 ps (507
  endpoints) at SS, hold -4.4 ps at FF, 913 of 69,743 cells changed
  (1.31%). Its sign-off run was stopped after 20 checks: frozen, rtl and
  equiv passed, slack and electrical failed as in the flow.

Every known miss stands in `signoff/pending` with its figure. The ninth
pass's figures come from the flow of commit `05f5ead` on the databases
named beside each.

The RTL is frozen at commit `f14a660`. Eight later changes, each made for a
reported path or check, are in the RTL: `1c70280` (the drain bus's
select registers in 36 copies, and one word bus along the lane), `c3f2f28`
(copies of the initialize gate's control beside each macro), `7e95b5d` (the
packer forms its load enable from the stripe control's request and its own
ready; same function), `fb934ef` (the ingress skid register's clock gate
opens on the held pin register and the pop selects at the registers'
inputs, since the pop arrives late and a clock gate's clock a tree's depth
early; same cycles of change), `d651e1b` (the header banks' queue
pointers are packed arrays and the macro address takes whole pointer words,
for the top's rtl check, which could not match them; same function),
`0ef0989` (the status unit registers the error events on entry, for the
top's setup on global routes, -145.5 ps; a count rises one cycle later),
`a94b65d` (the steering registers the header credit returns on entry,
for the next such path, -68.8 ps; a credit comes back one cycle later) and
`5e0ace0` (the status unit's slot states as a packed array, for the top's
rtl check; same function). Top bench, coverage and mutants pass on the
last (13 of 13 runs, 45.88 bytes per cycle).

The main open items:

- Top routing, LVS and DRC: 154 router markers, 16 shorts and 15 DRC
  markers in two small spots (the header store's bank 0 beside the FIFO
  column, and the ingress at the west edge).
- Top timing: setup -53.5 ps at SS, from hold buffers that global routing
  put on a lane output into a header-store clock gate, and hold -4.5 ps on
  four scan inputs.
- The top's port registers lie up to 61.7 ps from the mean clock arrival
  (limit 50); the lane leads read 53 to 62 ps late on extracted wires, and
  two lane delay stages' inputs are over the slew limit.
- Own IR check: the lane passes at the workload's activity (0.396%), and
  the top reads 2.629% against 1.5% at the default activity of its own
  cells (`runs/signoff.rst` section 13).
- The top's route repair stops on `DRT-1231` (router pin access among
  routed wires).
- Throughput (45.88 against 48 bytes per cycle) and steering latency (9
  against 6 cycles) are unchanged (`runs/bench.rst`).
- Kit ECO: the top's timing and its whole sign-off run; the top's kit ECO
  still reads the lane views of the eighth pass.

The table compares each target with its measured figure.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained user bytes per core cycle | at least 48 | 45.88 | bench `workload` | open |
| Steering latency | at most 6 cycles | 9 cycles | `make latency` | open |
| Bench runs passing (RTL) | 9 of 9 | 9 of 9 | `signoff` bench, both levels | met |
| Bench on the final netlist, random starts and all ones | all pass | lane 18 of 18 items (seventh pass), top 18 of 18 items (fourth pass) | `signoff` gatesim | met |
| Final netlist equal to the synthesized one | proved | lane proved (seventh pass), top proved (fourth pass) | `signoff` equiv | met |
| Final netlist against the RTL | proved | lane proved (10 of 4,433 registers on random cycles); top proved (eighth pass, build D) | `signoff` rtl | met |
| Mutants caught, all / control (top) | 85% / 70% | 90% / 85% (RTL of `a94b65d`) | `signoff` mutants, top | met |
| Mutants caught, all / control (lane) | 85% / 70% | 90% / 100% | `signoff` mutants, lane | met |
| Coverage, lines / branches | 90% / 90% | lane 100% / 98.7%, top 99.5% / 98.9% (RTL of `d651e1b`; the sixth pass's RTL passes the same check) | `signoff` coverage | met |
| No unknown control output after reset | none | none | `make four-state` | met |
| Scan shift through every chain | all chains | lane 6 of 6 (longest 737), top 36 of 36 (longest 1,536), on the final databases of the eighth pass | `tests/scan_shift.py` on the final databases | met |
| Scan chains | at most about 1,500 flops | lane 737, top 1,536 | `make check-floorplan` | met |
| SLVT share | at most 32% | lane 0.98%, top 27.96% (final databases, eighth pass) | `flow/slvt_share.py` on the final databases | met |
| Lane starting utilization | 53% | 52.80% | `make check-floorplan` | met |
| Channels between lanes | 9.852 um, on grid | 9.852 um, pitch 83.136 um | `make check-floorplan` | met |
| Outline | 1.6:1 | 586.352 x 366.470 um (214,880 um2) | `make check-floorplan` | met |
| Top global routing | no overflow | 0, reserved M7 tracks free (sixth pass, build C) | `runs/top_route.rst` | met |
| Top detailed routing | no violation | 154 router markers after 8 iterations, at the header store's bank 0 and in the ingress (eighth pass, build D; sixth pass 8,718 on the FIFO column's pin edge) | `runs/top_route.rst` section 13, `signoff` routing | open |
| Lane detailed routing | no violation | 0 (576,400 um, seventh pass) | `signoff` routing, lane | met |
| Lane setup / hold, every mode and corner | no violation | +7.6 ps SS / +7.3 ps FF | `signoff` slack, lane (seventh pass) | met |
| Lane port registers from the mean clock arrival | at most 50 ps | 35.2 ps (SS, seventh pass) | `signoff` clocks, lane | met |
| Lane clock pin slew | at most 60 ps | 39.0 ps (seventh pass) | `signoff` clocks, lane | met |
| Lane data slew | at most 320 ps | 319.0 ps, no pin over (seventh pass) | `signoff` electrical, lane | met |
| Top setup / hold | no violation | -53.5 ps SS (80 endpoints) / -4.5 ps FF (3 endpoints, scan inputs), eighth pass after the threshold ECO | `signoff` slack, top; `runs/top_route.rst` section 13 | open |
| Top port registers from the mean clock arrival / clock pin slew | at most 50 ps / 60 ps | 61.7 ps SS (65 of 657 over), TT met / met (eighth pass) | `signoff` clocks, top | skew open, slew met |
| Lane clock insertion | planned 200 ps | 470.5 ps SS | `signoff` clocks, lane | plan exceeded |
| Power at TT on the workload | figure | lane 36.68 mW (seventh pass), top 235.04 mW (eighth pass, lanes at their own runs' figure) | `signoff` power | figure only |
| Static IR drop, sign-off | 0.5% lane, 1.5% top | lane 0.311% VDD, 0.371% VSS (seventh pass); top 1.26% VDD, 0.80% VSS (eighth pass) | `signoff` ir | met |
| Static IR drop, own check | 0.5% lane, 1.5% top | lane 0.396% at the workload's activity (ninth pass, 36.3 mW); top 2.629% at the default activity of its own cells (ninth pass, build D) | `make ir-share`, `runs/signoff.rst` section 13 | lane met, top open |
| DRC | clean | lane: no marker outside the stock classes, all 258 rules run (seventh pass); top (eighth pass) 15 markers outside the stock classes, in the ingress, on the 437 windows that the deck ran | `signoff` drc | lane met, top open |
| LVS | clean | lane clean; top (eighth pass) 16 shorts at the router's two spots | `signoff` lvs | lane met, top open |
| Flat timing across both levels | no violation | eighth pass: 3 of 6 sessions fail (func setup -57.1 ps SS, func hold -4.2 / -0.5 / -6.1 ps SS / TT / FF, -6.1 ps across the lane boundary at FF; paths inside the lanes and shift mode met) | `make flat-timing` | open |
| Kit-update ECO | all limits | lane (ninth pass, K9): 0 banned cells, 0.22% changed, setup +0.3 ps SS, hold +7.2 ps FF, no slew miss, DRC, LVS and routing clean, figures recorded; top (eighth pass): 0 banned cells, 1.31% changed, setup -72.8 ps SS (507 endpoints), sign-off run stopped after 20 checks | `runs/kit_eco.rst` sections 7 and 8 | lane signed off (SIGNOFF PASS), top open |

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
| `make scan-shift slvt-share ir-share` | Own checks at both levels (`-bad` targets show each failing on a bad input); `ir-share` first makes the lane's workload VCD (`make workload-vcd`) |
| `make top-repair` | Hold buffers off failing setup paths and the router's markers on the routed top; its route session does not yet get through (see Status) |
| `make flat-timing` | Both levels' final netlists and parasitics timed flat, every mode and corner |
| `make latency` | Workload run with the lane probe, steering latency against its limit |
| `make four-state` | Reset runs in Icarus with unknowns |
| `python3 tests/generate_cases.py` | Rewrites the bench cases from the reference model |

Stages rerun when the content of their inputs changes. `build/` is local and
never committed.

The top's detailed routing follows a global route without overflow whose
setup misses the stage's gate (-30 ps at SS) by no more than 100 ps, with a
warning, and stops after `DROUTE_END_ITER` iterations (8 by default); what
is left is reported and judged by sign-off. The top's ECO stage only swaps
cells between threshold flavours and changes no wire; `make top-final`
finishes its database, and `make top-final TOP_FINAL_INPUT=7_route` the
detailed route itself. The lane's finish stage reads its threshold-swap
stage (`7_vt`), which follows the two ECO rounds and a slew round (`7_fix`).
`make lane-kit-eco lane-kit-final eco-counts` takes the finished lane
through the late kit release (`flow/kit_eco.mk`), and `signoff run
signoff/sgw_lane_eco.toml` signs that off. `make lane-kit-views top-kit-eco
top-kit-final top-eco-counts` then takes the top through it on the ECO
lane's views, and `signoff run signoff/sgw_eco.toml` signs that off. The lane's views that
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
