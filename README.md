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
build H, fourteenth pass): the eight parity macros along the south edge in four facing
pairs, the word buses in the band north of them. The top of the tenth pass
(route R1 with its threshold ECO), M3 and M4 of its GDS with the four lanes
merged in, is in `runs/pictures/sgw_route.png`.

## Status

The design is **not signed off**. The present layouts are the lane of
build H (fourteenth pass) and the top of build I (fifteenth pass), both
made on the RTL of `747128b`.

The lane of build H signs off: `SIGNOFF PASS sgw_lane: 27 passed`
(`signoff run signoff/sgw_lane.toml --record`, `runs/signoff.rst` section
19, `runs/excerpts/sgw_lane_signoff.txt`), with setup +11.1 ps at SS, hold
+8.9 ps at FF, clock pin slew 38.6 ps at TT, data slew 316.7 ps at worst
against 320 ps, port registers within 35.5 ps of the mean, IR drop 0.414%,
36.72 mW at TT on the workload, and DRC, LVS, equivalence, rtl and the
bench on the netlist passing. Its ECO rounds size buffers that lie off
the sizing ladder and split clock leaves whose sinks pass 55 ps
(`flow/slew_steps.tcl`, `runs/lane_route.rst` section 12).
Of the project's own checks on it, scan shift (6 chains) and SLVT share
(1.06%) pass and the IR share fails (0.572% against 0.5%), so the lane is
not complete either. The drop is set by 36 `BUFx12f` delay stages and 4
root buffers of the output slots' clock branches, which the lane's tree
stage stacks in about 15 um2 at x = 399 to 402 um; the grid there is
regular (`runs/signoff.rst` section 20). The mend is a change to the
tree stage and a new lane layout.

The top of build I (`runs/top_route.rst` section 20) is build H's
floorplan with the mended grid, whose stage now keeps the rail stacks of
the rails west of a macro under the extent pins and reads every shape of
both supplies connected. Build H's top had stopped at its finish stage on
59 unfed rail pieces. Build I's tree and global route are new. Global
routing ended with 0 overflow, setup +17.0 ps at the gate (the lane
chains' scan outputs aside, which read -29.8 ps at SS) and hold -8.5 ps
at FF. Its detailed route (`make top-route THREADS=14`, flow of commit `4f9241a`)
ended after 20 iterations with 10 markers on M3 at the north end of the
extent pins (x = 4.5 to 6.9 um, y = 227.5 to 232.5 um), against the rail
stacks that the mended grid keeps there. With SS alone it reads setup
-26.8 ps on the first data path and hold -35.3 ps at SS (ingress scan and
data inputs). Build I has no finished top, top
sign-off run, top kit ECO or top hand-off views yet. A hold ECO with new
buffers on a routed top was tried on build H's route and stopped. It
costs about what a full route costs, and so the top's hold has to be met
before detailed routing. Build H's detailed route ended with 1 marker,
setup -45.1 ps at SS and hold -17.4 ps at FF on its extraction.

The top's last figures from the sign-off command are older: route R1
(tenth pass, RTL before `6ea771d`): setup met at every corner (+0.1 ps at
SS), hold -8.0 ps at SS and -6.7 ps at FF, port registers 62.9 ps from the
mean (limit 50), 21 routing violations and 4 LVS shorts in the ingress at
the west edge (`runs/signoff.rst` section 15), and build D's whole
sign-off run (eighth pass, SIGNOFF FAIL with 21 checks passed,
`runs/signoff.rst` section 12). None of these databases is kept.

The late kit release is taken by scripted ECO stages at both levels
(`flow/kit_eco.mk`, `runs/kit_eco.rst`). Neither level holds a banned
cell, so both stages repair timing for the new wire capacitance.

- Lane of build H, run K14 (`make lane-kit-eco lane-kit-final eco-counts
  KIT_THREADS=6`, flow of commit `bfe836c`): setup -23.2 ps at SS with the new extraction, +3.0 ps
  after the ECO, hold +9.2 ps at FF, no slew miss in the flow's count,
  router clean; `eco_counts sgw_lane: PASS 0 banned cells, 0.34% changed
  (138 of 41,176 cells)`, macros, pins and outline unchanged
  (`runs/kit_eco.rst` section 11). Its sign-off run ends **SIGNOFF
  PASS sgw_lane_eco: 29 passed** (setup +3.0 ps at SS, hold +9.2 ps at FF,
  clock pin slew 41.0 ps, data slew 318.7 ps at worst, IR 0.425%, 0.362%
  of cells changed, frozen ports, logic, tree and pins unchanged;
  `runs/excerpts/sgw_lane_eco_signoff.txt`). The run before it (K13) failed its
  sign-off on a clock leaf split in the frozen tree, setup -1.2 ps and two
  new slew misses, which the stage now avoids.
- Top: not run on build H, which has no finished top. The top's stage
  last ran on build D (eighth pass): setup -72.8 ps at SS, 913 of 69,743
  cells changed (1.31%), its sign-off run stopped after 20 checks.

`make signoff` builds both levels through the kit ECO and runs the
sign-off command on the frozen design and on the ECO, the ECO counts and
the project's own checks on both, and fails at the end if any step failed.
It was not run whole in this pass, since the top does not finish. The
hand-off SDC of each level and mode is written by the timer from the final
layout (`flow/handoff_sdc.tcl`); the lane's two were read alone in a plain
OpenSTA session with its extraction (func setup +7.6 ps, hold +14.4 ps at
SS), and the top's wait for a finished top.

Every known miss stands in `signoff/pending` with its figure. Route R1's
figures come from the flow of commit `03ede24`, whose repair stages (`make
top-repair top-repair-eco`) stay in the tree for that route and are not
part of build H's flow; the older kit ECO figures from the flow of commit
`05f5ead`.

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
build F from the RTL of `6ea771d`, and the lanes and tops of builds G to I from the
RTL of `747128b`, which the later commits change in tests and documents
only.

The main open items:

- Top: build I's 10 router markers at the north end of the extent pins,
  against the kept rail stacks, then its ECO stage, finish and sign-off
  run. Its global route leaves hold at -8.5 ps at FF,
  and build H's detailed route read 25 ps of hold worse than its global
  route. A repair with a 25 ps margin there met 12,440 endpoints and did
  not end in 85 minutes, and a hold ECO after routing costs a whole route.
- Top clocks: the lane branches arrive 84 to 102 ps late at SS on build
  I's global route (68 to 91 ps on build G's), which that stage corrects
  with 5 or 6 delay stages, and route R1's port registers lay up to 62.9
  ps from the mean (limit 50).
- The flow's sessions with both corners read setup at SS differently from
  a session with SS alone (build H: -15.2 against -12.3 ps at global
  route), since the extent port's reference register is chosen over the
  corners loaded; sign-off reads one corner a session.
- Own IR check: the top reads 2.362% against 1.5% at the workload's
  activity of its own cells (build D, `runs/signoff.rst` section 14); the
  lane of build H reads 0.572% against 0.5% at the stacked delay stages of
  its tree, while sign-off's own IR check passes at 0.414%.
- Flat timing: func setup -47.7 ps at SS on route R1 with the seventh
  pass's lane; not run on builds H and I.
- Throughput (median 46.44, range 45.29 to 46.93 over seeds 1 to 16,
  against 48 bytes per cycle) and steering latency (8 against 6 cycles);
  no variant of the port, staging or merge that was measured meets both,
  since the only free lane for a descriptor is the one whose extent has
  just ended (`runs/bench.rst` section 3).
- Top kit ECO, top sign-off, `make signoff` whole and the top's hand-off
  views: not run on builds H and I.
- The clock leaf step of the lane's slew round splits a leaf whatever its
  fanout; on a leaf with one sink it puts a buffer in series, which the
  kit ECO's first run (K13) showed. The frozen lane of build H has no such
  split.

The table compares each target with its measured figure.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained user bytes per core cycle | at least 48 | median 46.44, range 45.29 to 46.93 over seeds 1 to 16, user bytes accepted from the 90th to the 810th descriptor (bench case 46.38; RTL of `747128b`) | `make throughput`, bench `workload` | open |
| Steering latency | at most 6 cycles | 8 cycles (RTL of `6ea771d`) | `make latency` | open |
| Bench runs passing (RTL) | all | 12 of 12 at both levels (`e09785c`) | `signoff` bench, both levels | met |
| Bench on the final netlist, random starts and all ones | all pass | lane 24 of 24 items (build H), top 18 of 18 items (fourth pass) | `signoff` gatesim | met |
| Final netlist equal to the synthesized one | proved | lane proved (build H, 6 of 6 items), top proved (fourth pass) | `signoff` equiv | met |
| Final netlist against the RTL | proved | lane proved (build H, 7 of 7 items); top proved (eighth pass, build D) | `signoff` rtl | met |
| Mutants caught, all / control (top) | 85% / 70% | 93.3% / 95% (`e09785c`) | `signoff` mutants, top | met |
| Mutants caught, all / control (lane) | 85% / 70% | 90% / 100% (`e09785c`) | `signoff` mutants, lane | met |
| Coverage, lines / branches | 90% / 90% | lane 100% / 98.74%, top 100% / 99.36% (`e09785c`) | `signoff` coverage | met |
| No unknown control output after reset | none | none | `make four-state` | met |
| Scan shift through every chain | all chains | lane 6 of 6 (longest 737, build H's final database, fourteenth pass); top 36 of 36 (longest 1,536) on build F's global-route database (twelfth pass) | `tests/scan_shift.py` | met |
| Scan chains | at most about 1,500 flops | lane 737, top 1,536 | `make check-floorplan` | met |
| SLVT share | at most 32% | lane 1.06% (build H, final database), top 23.31% (build F's global-route database, twelfth pass) | `flow/slvt_share.py` | met |
| Lane starting utilization | 53% | 52.80% | `make check-floorplan` | met |
| Channels between lanes | 9.852 um, on grid | 9.852 um, pitch 83.136 um | `make check-floorplan` | met |
| Outline | 1.6:1 | 586.352 x 366.470 um (214,880 um2) | `make check-floorplan` | met |
| Top global routing | no overflow | build I: 0 after both repair rounds, reserved M7 tracks free (fifteenth pass); build H: 0 | `runs/top_route.rst` sections 19 and 20 | met (build I) |
| Top detailed routing | no violation | build I: 10 router markers after 20 iterations, on M3 at the west edge, x = 4.5 to 6.9 um, y = 227.5 to 232.5 um, 925,483 um; build H: 1 router marker after 20 iterations (M3 spacing at x = 6.83 um, y = 231.6 um), 923,582 um, not finished (grid); route R1: 21 markers (tenth pass) | `runs/top_route.rst` sections 15, 19 and 20, `signoff` routing | open |
| Lane detailed routing | no violation | 0 (569,806 um, build H) | `signoff` routing, lane | met |
| Lane setup / hold, every mode and corner | no violation | +11.1 ps SS / +8.9 ps FF (build H) | `signoff` slack, lane | met |
| Lane port registers from the mean clock arrival | at most 50 ps | 26.0 ps SS, 35.5 ps FF (build H) | `signoff` clocks, lane | met |
| Lane clock pin slew | at most 60 ps | 38.6 ps at TT (build H) | `signoff` clocks, lane | met |
| Lane data slew | at most 320 ps | 316.7 ps at SS (build H) | `signoff` electrical, lane | met |
| Top setup / hold | no violation | setup +0.1 ps SS, met at every corner / hold -8.0 ps SS, -6.7 ps FF (4 and 6 endpoints, scan inputs and two data inputs), tenth pass, route R1 with its threshold ECO | `signoff` slack, top (partial run); `runs/signoff.rst` section 15 | setup met, hold open |
| Top port registers from the mean clock arrival / clock pin slew | at most 50 ps / 60 ps | 62.9 ps SS (65 of 657 over), TT met / met (tenth pass, route R1) | `signoff` clocks, top | skew open, slew met |
| Lane clock insertion | planned 200 ps | 466.8 ps SS, mean of the port registers' arrivals (build H) | `signoff` clocks, lane | plan exceeded |
| Power at TT on the workload | figure | lane 36.72 mW (build H), top 235.04 mW (eighth pass, lanes at their own runs' figure) | `signoff` power | figure only |
| Static IR drop, sign-off | 0.5% lane, 1.5% top | lane 0.414% VDD, 0.364% VSS (build H); top 1.26% VDD, 0.80% VSS (eighth pass) | `signoff` ir | met |
| Static IR drop, own check | 0.5% lane, 1.5% top | lane 0.572% VSS at the workload's activity (build H); top 2.362% at the workload's activity of its own cells (tenth pass, build D, 231.0 mW) | `make ir-share`, `runs/signoff.rst` sections 14 and 19 | open at both levels |
| DRC | clean | lane: no marker outside the stock classes (build H); top (eighth pass, build D) 15 markers outside the stock classes, in the ingress, on the 437 windows that the deck ran; route R1's DRC run did not finish | `signoff` drc | lane met, top open |
| LVS | clean | lane clean (build H); top (tenth pass, route R1) 4 shorts in the ingress | `signoff` lvs | lane met, top open |
| Flat timing across both levels | no violation | tenth pass, route R1: 4 of 6 sessions fail (func setup -47.7 ps SS across the lane boundary, func hold -8.0 / -3.6 / -6.7 ps SS / TT / FF, shift hold -2.1 ps FF; paths inside the lanes met) | `make flat-timing` | open |
| Kit-update ECO | all limits | lane of build H (K14): SIGNOFF PASS, 0 banned cells, 0.362% changed, setup +3.0 ps SS, hold +9.2 ps FF, clock slew 41.0 ps, data slew 318.7 ps; top: not run on build H (last on build D, eighth pass: 1.31% changed, setup -72.8 ps SS) | `runs/kit_eco.rst` sections 7 and 11 | lane met, top open |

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
