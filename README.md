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
pairs, the word buses in the band north of them. The top of the tenth pass
(route R1 with its threshold ECO), M3 and M4 of its GDS with the four lanes
merged in, is in `runs/pictures/sgw_route.png`.

## Status

The design is **not signed off**. The lane is: built again from the
checkout on an empty build folder (eleventh pass, lane flow unchanged since
commit `40288cd`), its whole sign-off run in both modes at SS, TT and FF
ends SIGNOFF PASS with 28 checks passed, setup +10.7 ps at SS and hold
+6.6 ps at FF (`runs/signoff.rst` section 16,
`runs/excerpts/sgw_lane_signoff.txt`). Its own checks pass on that layout
(twelfth pass, `runs/signoff.rst` section 17): scan shift through all 6
chains, SLVT share 0.99%, IR share 0.392% at the workload's activity.

The top's layout is now build F (twelfth pass, `runs/top_route.rst`
section 17), on the rebuilt lane and the RTL of `6ea771d`. Its tree stage
gives each clock gate whose registers spread over more than 150 um a copy
for each band of about 80 um (the FIFO's pending gate, whose single branch
had left build E 97.5 ps short of hold at FF, and the fabric output gate),
and its global-route stage repairs hold a second time once the repair's
nets are routed, then takes setup back without removing a buffer. Build F
reached global routing with setup +13.3 ps at SS (-9.5 ps in a session
with SS alone) and hold -8.5 ps at FF, against build E's -23.8 and
-51.4 ps. Its detailed route (at most 20 router iterations, `make top-route
THREADS=12`) fell more slowly than build E's and route R1's: 55,241
markers after the first iteration, 4,200 after four, 1,907 after nine and
800 after seventeen (route R1: 37), then 3,642 after its eighteenth
iteration and 1,327 after its nineteenth, and it was still running when these records were written. Build F therefore has no finished route,
GDS, extracted timing or sign-off run yet, and the places of its markers
were not read.

Route R1 (tenth pass) stays the top's last layout with sign-off
figures: setup met at every corner in both modes (+0.1 ps at SS), hold
-8.0 ps at SS and -6.7 ps at FF, 21 routing violations and 4 LVS shorts
in the ingress at the west edge (`runs/signoff.rst` section 15). Its DRC
run did not finish, so the top's DRC figure is still build D's.

| Check | Route R1 (tenth pass, partial runs) | Build F (twelfth pass) |
|---|---|---|
| Global route after repair: setup SS (scan held) / hold FF | -45.5 / -2.1 ps (build D's guides) | +13.3 / -8.5 ps |
| Router markers after 16 iterations | 37 | 807 |
| Router markers at the end | 21 after 20 iterations | route not finished |
| Setup / hold on the routed top (`signoff` slack) | +0.1 ps SS / -8.0 ps SS, -6.7 ps FF (threshold ECO) | not run |
| Port registers from the mean, SS (`signoff` clocks) | 62.9 ps, 65 of 657 over | not run |
| LVS / routing (`signoff`) | 4 shorts / 21 violations | not run |

Route R1's database was lost with the old machine's build folder. Build
D's whole sign-off run (`signoff run signoff/sgw.toml --record`, eighth
pass) ended SIGNOFF FAIL with 21 checks passed (`runs/signoff.rst` section
12, `runs/excerpts/sgw_signoff.txt`); the checks that neither route R1 nor
build F has been run through (function on the netlist, equivalence, power,
IR, grid and the rest) are known only from that run.

The late kit release is taken by scripted ECO stages at both levels
(`flow/kit_eco.mk`, `runs/kit_eco.rst`). Neither level holds a banned
cell, so both stages repair timing for the new wire capacitance. Both ran
on earlier layouts, not on the rebuilt lane or build F.

- Lane (`make lane-kit-eco lane-kit-final eco-counts`, on the seventh
  pass's lane): setup -20.1 ps at SS with the new extraction, +0.3 ps after
  the ECO, hold +7.2 ps at FF, no slew miss; 93 of 42,166 cells changed
  (0.22%). Its sign-off run ended **SIGNOFF PASS** with 30 checks passed
  (run K10, `runs/kit_eco.rst` section 8,
  `runs/excerpts/sgw_lane_eco_signoff.txt`).
- Top (`make lane-kit-views top-kit-eco top-kit-final top-eco-counts`, on
  build D): setup -72.8 ps at SS (507 endpoints), hold -4.4 ps at FF, 913
  of 69,743 cells changed (1.31%). Its sign-off run was stopped after 20
  checks: frozen, rtl and equiv passed, slack and electrical failed as in
  the flow.

Every known miss stands in `signoff/pending` with its figure. Build F's
figures come from the flow of commit `189c7bb`; route R1's from the flow of
commit `03ede24`; the kit ECO's from the flow of commit `05f5ead`; the
lane's from its eleventh-pass build of commit `2cfcb13`.

The RTL is frozen at commit `f14a660`. Twelve later changes, each made for a
reported path, check or failing test, are in the RTL: `1c70280` (the drain bus's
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
rtl check; same function) and `6ea771d` (the merge serves first a lane
whose input beat is held back, for the failing throughput and latency
figures; the order between lanes stays free), `4ce871a` (the lane bank
holds an even data word in its update stage while the drain goes on, for
the bench case `header_credit`, on which a truncating descriptor with all
128 header entries of its lane in use hung the block), `155cd01` (surplus
bytes on a last beat no longer flag a length mismatch, case
`surplus_bytes`) and `d5f3201` (a fabric reset keeps the count of sent
segment ends, and the status unit decides between closed and aborted once
the FIFO write side leaves reset, case `fabric_reset_end`). Each of the
three cases failed before its change (`runs/bench.rst` section 5). On the
RTL of `e09785c` the bench passes its twelve runs at both levels, coverage
is 100% of lines and 99.36% of branches at the top (lane 100% / 98.74%),
and the mutant runs catch 28 of 30 (control 19 of 20) at the top and 27 of
30 (control 20 of 20) in the lane (CI run of that commit). The top's
layouts of build D and route R1 were made from the RTL before `6ea771d`,
build F from the RTL of `6ea771d`, and the lane and top of build G from the
RTL of `747128b`, which the later commits change in tests and documents
only.

The main open items:

- Top routing: build F's detailed route had 800 markers after 17 of its 20
  iterations (route R1: 37) and 3,642 after the eighteenth when recorded; route R1 ended with 21
  markers and 4 LVS shorts in the ingress at the west edge. Most of build F's
  markers are M3 shorts and spacing, its wire length is 16.8% above route
  R1's, and its late iterations ran on about one worker, so the markers
  stand in a few places; their places and the cause were not found.
- Top hold: -8.5 ps at FF on build F's global route (two lane 0 outputs
  into `u_merge` registers); route R1 read -8.0 ps at SS and -6.7 ps at FF.
- The top's port registers lie up to 62.9 ps from the mean clock arrival
  on route R1 (limit 50). The lane leads and strips are corrected on
  global-route estimates, which differ from extraction; build F's figures
  on extracted wires are not known.
- The flow's sessions with both corners read setup at SS 22.8 ps better
  than a session with SS alone on build F's global route. The extent
  port's delays take as reference the register nearest the mean arrival
  over both corners, so the ingress paths' budgets differ between the two
  sessions; sign-off reads one corner a session.
- Own IR check: the top reads 2.362% against 1.5% at the workload's
  activity of its own cells (`runs/signoff.rst` section 14), bound by its
  grid and feed points; the lane passes at 0.392%.
- Flat timing: func setup -47.7 ps at SS on a path into lane 0 that the
  lane's Liberty view meets (route R1 with the seventh pass's lane); not
  run on the rebuilt lane.
- Throughput (median 46.44, range 45.29 to 46.93 over seeds 1 to 16,
  against 48 bytes per cycle) and steering latency (8
  against 6 cycles), after the merge priority of `6ea771d`; no variant of
  the port, staging or merge that was measured meets both, since the only
  free lane for a descriptor is the one whose extent has just ended
  (`runs/bench.rst` section 3).
- Kit ECO: not run on the rebuilt lane or on build F; the top's stage now
  starts from the top's finish input (`TOP_FINAL_INPUT`, build F's route).
- The top's scan shift and SLVT share were run on build F's global-route
  database (both pass), its IR share last on build D.

The table compares each target with its measured figure.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained user bytes per core cycle | at least 48 | median 46.44, range 45.29 to 46.93 over seeds 1 to 16, user bytes accepted from the 90th to the 810th descriptor (bench case 46.38; RTL of `747128b`) | `make throughput`, bench `workload` | open |
| Steering latency | at most 6 cycles | 8 cycles (RTL of `6ea771d`) | `make latency` | open |
| Bench runs passing (RTL) | all | 12 of 12 at both levels (`e09785c`) | `signoff` bench, both levels | met |
| Bench on the final netlist, random starts and all ones | all pass | lane 18 of 18 items (eleventh pass), top 18 of 18 items (fourth pass) | `signoff` gatesim | met |
| Final netlist equal to the synthesized one | proved | lane proved (eleventh pass), top proved (fourth pass) | `signoff` equiv | met |
| Final netlist against the RTL | proved | lane proved (10 of 4,433 registers on random cycles); top proved (eighth pass, build D) | `signoff` rtl | met |
| Mutants caught, all / control (top) | 85% / 70% | 93.3% / 95% (`e09785c`) | `signoff` mutants, top | met |
| Mutants caught, all / control (lane) | 85% / 70% | 90% / 100% (`e09785c`) | `signoff` mutants, lane | met |
| Coverage, lines / branches | 90% / 90% | lane 100% / 98.74%, top 100% / 99.36% (`e09785c`) | `signoff` coverage | met |
| No unknown control output after reset | none | none | `make four-state` | met |
| Scan shift through every chain | all chains | lane 6 of 6 (longest 737, rebuilt lane, twelfth pass, final database); top 36 of 36 (longest 1,536) on build F's global-route database (twelfth pass) | `tests/scan_shift.py` | met |
| Scan chains | at most about 1,500 flops | lane 737, top 1,536 | `make check-floorplan` | met |
| SLVT share | at most 32% | lane 0.99% (rebuilt lane, final database), top 23.31% (build F's global-route database), twelfth pass | `flow/slvt_share.py` | met |
| Lane starting utilization | 53% | 52.80% | `make check-floorplan` | met |
| Channels between lanes | 9.852 um, on grid | 9.852 um, pitch 83.136 um | `make check-floorplan` | met |
| Outline | 1.6:1 | 586.352 x 366.470 um (214,880 um2) | `make check-floorplan` | met |
| Top global routing | no overflow | 0, reserved M7 tracks free (twelfth pass, build F) | `runs/top_route.rst` | met |
| Top detailed routing | no violation | 21 router markers after 20 iterations, all in the ingress at the west edge (tenth pass, route R1); build F 800 after 17 and 3,642 after 18 of 20 iterations, unfinished when recorded | `runs/top_route.rst` section 15, `signoff` routing | open |
| Lane detailed routing | no violation | 0 (576,360 um, eleventh pass) | `signoff` routing, lane | met |
| Lane setup / hold, every mode and corner | no violation | +10.7 ps SS / +6.6 ps FF | `signoff` slack, lane (eleventh pass) | met |
| Lane port registers from the mean clock arrival | at most 50 ps | 26.9 ps (SS, eleventh pass) | `signoff` clocks, lane | met |
| Lane clock pin slew | at most 60 ps | 37.0 ps (eleventh pass) | `signoff` clocks, lane | met |
| Lane data slew | at most 320 ps | 316.2 ps, no pin over (eleventh pass) | `signoff` electrical, lane | met |
| Top setup / hold | no violation | setup +0.1 ps SS, met at every corner / hold -8.0 ps SS, -6.7 ps FF (4 and 6 endpoints, scan inputs and two data inputs), tenth pass, route R1 with its threshold ECO | `signoff` slack, top (partial run); `runs/signoff.rst` section 15 | setup met, hold open |
| Top port registers from the mean clock arrival / clock pin slew | at most 50 ps / 60 ps | 62.9 ps SS (65 of 657 over), TT met / met (tenth pass, route R1) | `signoff` clocks, top | skew open, slew met |
| Lane clock insertion | planned 200 ps | 474.1 ps SS, mean of the port registers' arrivals (eleventh pass) | `signoff` clocks, lane | plan exceeded |
| Power at TT on the workload | figure | lane 36.74 mW (eleventh pass), top 235.04 mW (eighth pass, lanes at their own runs' figure) | `signoff` power | figure only |
| Static IR drop, sign-off | 0.5% lane, 1.5% top | lane 0.308% VDD, 0.369% VSS (eleventh pass); top 1.26% VDD, 0.80% VSS (eighth pass) | `signoff` ir | met |
| Static IR drop, own check | 0.5% lane, 1.5% top | lane 0.392% at the workload's activity (rebuilt lane, twelfth pass, 36.3 mW); top 2.362% at the workload's activity of its own cells (tenth pass, build D, 231.0 mW) | `make ir-share`, `runs/signoff.rst` sections 14 and 17 | lane met, top open |
| DRC | clean | lane: no marker outside the stock classes, all 258 rules run (eleventh pass); top (eighth pass, build D) 15 markers outside the stock classes, in the ingress, on the 437 windows that the deck ran; route R1's DRC run did not finish | `signoff` drc | lane met, top open |
| LVS | clean | lane clean; top (tenth pass, route R1) 4 shorts in the ingress | `signoff` lvs | lane met, top open |
| Flat timing across both levels | no violation | tenth pass, route R1: 4 of 6 sessions fail (func setup -47.7 ps SS across the lane boundary, func hold -8.0 / -3.6 / -6.7 ps SS / TT / FF, shift hold -2.1 ps FF; paths inside the lanes met) | `make flat-timing` | open |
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
| `make signoff` | Both levels to GDS and through the kit ECO, `signoff run` on the frozen design and on the ECO at each level, the ECO counts, and the project's own checks on both; fails at the end if any step failed; outside CI |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and, for each mode, an SDC written by the timer from the final layout (case values and port budgets resolved) of each level into `build/handoff/` |
| `make handoff-sdc-check` | Each hand-off SDC read in a plain OpenSTA session with the hand-off netlist and the kit's Liberty (`-bad`: the project's own SDC fails there) |
| `make check-floorplan` | Floorplan and scan targets on the placed databases |
| `make scan-shift slvt-share ir-share` | Own checks at both levels (`-bad` targets show each failing on a bad input); `ir-share` first makes both levels' workload VCDs (`make workload-vcd`) |
| `make top-repair top-repair-eco` | Hold buffers off failing setup paths, the whole top routed again from its guides (`REPAIR_ROUTE=full`, up to 20 iterations), then the threshold ECO on that route; `make top-final` finishes from it |
| `make flat-timing` | Both levels' final netlists and parasitics timed flat, every mode and corner |
| `make latency` | Workload run with the lane probe, steering latency against its limit |
| `make four-state` | Reset runs in Icarus with unknowns |
| `python3 tests/generate_cases.py` | Rewrites the bench cases from the reference model |

Stages rerun when the content of their inputs changes. `build/` is local and
never committed.

The top's detailed routing follows only a global route without overflow
whose setup at SS, the lanes' scan outputs aside, is no worse than -100 ps.
Between -30 and -100 ps it goes on with warning FLW-0227, and the miss
stands. It stops after `DROUTE_END_ITER` iterations (20); what is left is reported
and judged by sign-off. The top's ECO stage only swaps cells between
threshold flavours and changes no wire. `make top-final` finishes the
detailed route itself (`TOP_FINAL_INPUT=7_route`, build F);
`TOP_FINAL_INPUT=7_eco` finishes the threshold ECO on it and
`TOP_FINAL_INPUT=7_repair_eco` the ECO on the repaired route (after `make
top-repair top-repair-eco`, route R1). The lane's finish stage reads its threshold-swap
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
