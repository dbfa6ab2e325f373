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
round and threshold swaps (M3 and M4 from its GDS by `flow/gds_picture.py
--layers 30/0,40/0`, lane J as built in the eighteenth pass): the eight parity macros along the south edge in four facing
pairs, the word buses in the band north of them. The top of build L
(eighteenth pass, finished from its threshold ECO), M3 and M4 of its GDS
with the four lanes merged in, is in `runs/pictures/sgw_route_build_l.png`
(by the same script); route R1's (tenth pass) is in
`runs/pictures/sgw_route.png`.

## Status

The design is **not signed off**. The present layouts are lane J
(sixteenth pass, built again from the checkout in the eighteenth with the
same figures at every stage) and the top of build L on lane J's views
(eighteenth pass). Both come from the RTL of `747128b`, and the figures
below from the flow of commit `77f24ff` and the hand-off script of
`c4254b8`.

Lane J signs off: `SIGNOFF PASS sgw_lane: 27 passed` (`signoff run
signoff/sgw_lane.toml --record`, `runs/signoff.rst` section 23,
`runs/excerpts/sgw_lane_j_rebuilt_signoff.txt`), with setup +10.7 ps at
SS, hold +1.4 ps at FF, clock pin slew 44.3 ps at TT, data slew 315.5 ps
at worst against 320 ps, port registers within 26.0 ps of the mean, IR
drop 0.370%, 36.38 mW at TT on the workload, and DRC, LVS, equivalence,
rtl and the bench on the netlist passing. Its tree stage makes the delay
stages of the output slots' clock branches `BUFx4f` (commit `62599ba`),
and its ECO rounds size buffers that lie off the sizing ladder and split
clock leaves whose sinks pass 55 ps (`flow/slew_steps.tcl`,
`runs/lane_route.rst` sections 12 and 13). The lane's own checks pass on
it: scan shift (6 chains, longest 737), SLVT share (1.19%) and IR share
(0.481% against 0.5%; `runs/lane_route.rst` section 14). The lane before
it, build H, failed the IR share at 0.572%, set by 36 stacked `BUFx12f`
delay stages (`runs/signoff.rst` sections 19 and 20); the top of build I
and the lane's kit ECO run K14 below were made on build H.

Build L was made from the checkout with `make top-eco THREADS=12` and
`make top-final TOP_FINAL_INPUT=7_eco` (`runs/top_route.rst` section
22). Its global route ends with 0 overflow, its detailed route with no
marker after 8 of its 20 iterations (913,294 um), and its threshold ECO
swapped 51 cells. Its whole sign-off run (`signoff run signoff/sgw.toml
--record`, `runs/signoff.rst` section 24,
`runs/excerpts/sgw_l_signoff.txt`) ended `SIGNOFF FAIL sgw (not signed
off): 22 passed; failed: routing, ir, lvs; open: slack, clocks,
electrical, goals`. Routing, IR and LVS failed only on the rows of build I
that the run still read, under which nothing failed: routing is clean,
LVS is clean and the IR drop is 1.146% (VDD) against 1.5%, and a run of
those three alone with build L's rows passes all three. DRC finds no
marker outside the stock classes on the 437 of 2,183 windows that the
deck ran, and the bench, the bench on the final netlist, rtl,
equivalence, crossings, grid, power (233.98 mW at TT), coverage and
mutants pass. The misses, each a pending row:

- Setup -19.2 ps at SS in func on `scan_out[19]`, the output of lane 3's
  second scan chain, on 1 of 680 output endpoints. Every register path
  meets setup.
- Hold -1.4 ps at FF on 2 scan inputs, which the ECO's last hold round
  found no cell to slow on.
- Port registers up to 53.0 ps from the mean at SS (2 of 657, limit 50).
- One pin at 321.9 ps against the 320 ps slew limit at SS.

Build I, the top before it (on build H's lane, `runs/signoff.rst` section
21), failed on setup -88.1 ps, hold -35.3 ps, port registers 71.3 ps from
the mean, 134 slew pins, IR 1.81%, 10 routing violations and 2 LVS
shorts. Their causes were mended in the flow (every clock tree net typed
CLOCK before global routing and the lane chains' scan outputs in the
setup repair, `ec5dada`; slew repaired after the hold rounds, `7f1569c`;
the grid's rail stacks kept at the extent pins' ends and at the edge
strap, `ab6bcb0` and `02ce146`), which builds J and K tried on build H's
views (`runs/top_route.rst` section 21) and build L carries.

Earlier top sign-off figures (route R1, tenth pass, and build D, eighth
pass, `runs/signoff.rst` sections 12 and 15) came from databases that are
no longer kept.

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
- Top: not run on builds H to L. The top's
  stage last ran on build D (eighth pass): setup -72.8 ps at SS, 913 of
  69,743 cells changed (1.31%), its sign-off run stopped after 20 checks.

`make signoff` builds both levels through the kit ECO and runs the
sign-off command on the frozen design and on the ECO, the ECO counts and
the project's own checks on both, and fails at the end if any step failed.
It was not run whole in this pass, since no top passes its sign-off yet.
`make handoff` writes both levels' GDS, LEF, netlist, Liberty views, SPEF
and an SDC of each mode, written by the timer from the final layout with
its extracted wires (`flow/handoff_sdc.tcl`), into `build/handoff/`. It
ran on build L and lane J (`runs/signoff.rst` section 23), and `make
handoff-sdc-check` read each SDC alone in a plain OpenSTA session with the
hand-off netlist, the Liberty views and the sign-off extraction at SS:
`handoff_sdc sgw func: PASS` (setup -20.1 ps, hold +6.6 ps), `handoff_sdc
sgw shift: PASS` (setup 812.7 ps, hold 31.8 ps), and `handoff_sdc
sgw_lane func: PASS` (10.7 ps, 2.4 ps) and `shift: PASS` (7022.1 ps,
23.0 ps). The top's func setup is 0.9 ps below sign-off's, since one
reference register serves the three corners. The check prints the slack
that it reads and does not judge it, so an SDC whose budgets count from
the wrong register still passes it.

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
three cases failed before its change (`runs/bench.rst` section 5). The
`core_reset` run also resets the core while error records are held, so
that the reset of the status unit's entry register of error events is
tested (`runs/bench.rst` section 7). With the cases of `593a5a0` (RTL as
in `e09785c`) the bench passes its twelve runs at both levels, coverage is
100% of lines and 99.36% of branches at the top (lane 100% / 98.74%),
and the mutant runs catch 28 of 30 (control 19 of 20) at the top and 27 of
30 (control 20 of 20) in the lane (CI run of `593a5a0`). The top's
layouts of build D and route R1 were made from the RTL before `6ea771d`,
build F from the RTL of `6ea771d`, and the lanes and tops of builds G to I from the
RTL of `747128b`, which the later commits change in tests and documents
only.

The main open items:

- Top: a layout that passes its sign-off. Build L misses setup by 19.2
  ps on a lane chain's output port, hold by 1.4 ps at FF on 2 scan
  inputs, the port-register spread by 3.0 ps at SS and the slew limit by
  1.9 ps on one pin. These need a scripted ECO on its routed database
  (buffers, not only threshold swaps), which was not written in this
  pass.
- Flat timing on build L fails in 2 of 6 sessions, on a lane chain's
  scan input at SS (-36.6 ps) and on the `u_merge` scan input at FF
  (-1.0 ps).
- The hand-off SDC check prints the slack that it reads without judging
  it; the reference-register fault of `c4254b8` was found by reading its
  figures against sign-off's.
- The flow's sessions with both corners read setup at SS differently from
  a session with SS alone (build H: -15.2 against -12.3 ps at global
  route), since the extent port's reference register is chosen over the
  corners loaded; sign-off reads one corner a session.
- Own IR check: the top reads 2.118% (VSS) against its 1.5% share on
  build L at the workload's activity (226.9 mW, Liberty macro power), worst at
  the FIFO's pending-register clock band (`runs/signoff.rst` section 24);
  lane J passes at 0.481% against 0.5%.
- Throughput (median 46.44, range 45.29 to 46.93 over seeds 1 to 16,
  against 48 bytes per cycle) and steering latency (8 against 6 cycles);
  no variant of the port, staging or merge that was measured meets both,
  since the only free lane for a descriptor is the one whose extent has
  just ended (`runs/bench.rst` section 3).
- Top kit ECO and `make signoff` whole: not run on builds H to L.
- The clock leaf step of the lane's slew round splits a leaf whatever its
  fanout; on a leaf with one sink it puts a buffer in series, which the
  kit ECO's first run (K13) showed. Lane J's slew round split 2 leaves;
  their fanouts were not read.

The table compares each target with its measured figure.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained user bytes per core cycle | at least 48 | median 46.44, range 45.29 to 46.93 over seeds 1 to 16, user bytes accepted from the 90th to the 810th descriptor (bench case 46.38; RTL of `747128b`) | `make throughput`, bench `workload` | open |
| Steering latency | at most 6 cycles | 8 cycles (RTL of `6ea771d`) | `make latency` | open |
| Bench runs passing (RTL) | all | 12 of 12 at both levels (`593a5a0`) | `signoff` bench, both levels | met |
| Bench on the final netlist, random starts and all ones | all pass | lane 24 of 24 items (lane J), top 24 of 24 items (build L) | `signoff` gatesim | met |
| Final netlist equal to the synthesized one | proved | lane proved (lane J, 6 of 6 items), top proved (build L, 6 of 6 items) | `signoff` equiv | met |
| Final netlist against the RTL | proved | lane proved (lane J, 7 of 7 items); top proved (build L, 6 of 6 items) | `signoff` rtl | met |
| Mutants caught, all / control (top) | 85% / 70% | 93.3% / 95% (`593a5a0`) | `signoff` mutants, top | met |
| Mutants caught, all / control (lane) | 85% / 70% | 90% / 100% (`593a5a0`) | `signoff` mutants, lane | met |
| Coverage, lines / branches | 90% / 90% | lane 100% / 98.74%, top 100% / 99.36% (`593a5a0`) | `signoff` coverage | met |
| No unknown control output after reset | none | none | `make four-state` | met |
| Scan shift through every chain | all chains | lane 6 of 6 (longest 737, lane J's final database); top 36 of 36 (longest 1,537, build L's final database, eighteenth pass) | `tests/scan_shift.py` | met |
| Scan chains | at most about 1,500 flops | lane 737, top 1,536 | `make check-floorplan` | met |
| SLVT share | at most 32% | lane 1.19% (lane J), top 22.41% (build L), final databases | `flow/slvt_share.py` | met |
| Lane starting utilization | 53% | 52.80% | `make check-floorplan` | met |
| Channels between lanes | 9.852 um, on grid | 9.852 um, pitch 83.136 um | `make check-floorplan` | met |
| Outline | 1.6:1 | 586.352 x 366.470 um (214,880 um2) | `make check-floorplan` | met |
| Top global routing | no overflow | build L: 0 after both repair rounds (eighteenth pass); builds I and J: 0, reserved M7 tracks free | `runs/top_route.rst` sections 20 to 22 | met (builds I, J and L) |
| Top detailed routing | no violation | build L: 0 in sign-off, the router clean after 8 of 20 iterations, 913,294 um (eighteenth pass); build I: 10 violations | `runs/top_route.rst` section 22, `signoff` routing | met (build L) |
| Lane detailed routing | no violation | 0 (572,483 um, lane J) | `signoff` routing, lane | met |
| Lane setup / hold, every mode and corner | no violation | +10.7 ps SS / +1.4 ps FF (lane J) | `signoff` slack, lane | met |
| Lane port registers from the mean clock arrival | at most 50 ps | 26.0 ps SS, 22.7 ps FF (lane J) | `signoff` clocks, lane | met |
| Lane clock pin slew | at most 60 ps | 44.3 ps at TT (lane J) | `signoff` clocks, lane | met |
| Lane data slew | at most 320 ps | 315.5 ps at SS (lane J) | `signoff` electrical, lane | met |
| Top setup / hold | no violation | build L with its threshold ECO: setup -19.2 ps SS in func on `scan_out[19]` (a lane chain's output), register paths +0.6 ps / hold -1.4 ps FF on 2 scan inputs, +6.6 ps SS | `signoff` slack, top; `runs/signoff.rst` section 24 | open |
| Top port registers from the mean clock arrival / clock pin slew | at most 50 ps / 60 ps | 53.0 ps SS (2 of 657 over), 37.5 ps TT, 46.8 ps FF / 57.0 ps at TT (build L) | `signoff` clocks, top | skew open, slew met |
| Top data slew / capacitance | at most 320 ps / the cells' limits | 1 pin at 321.9 ps at SS (`u_config/_157_/Y`), none at TT and FF / no pin over (build L) | `signoff` electrical, top | slew open, capacitance met |
| Lane clock insertion | planned 200 ps | 471.3 ps SS, mean of the port registers' arrivals (lane J) | `signoff` clocks, lane | plan exceeded |
| Power at TT on the workload | figure | lane 36.38 mW (lane J), top 233.98 mW (build L, lanes at their own run's figure) | `signoff` power | figure only |
| Static IR drop, sign-off | 0.5% lane, 1.5% top | lane 0.334% VDD, 0.370% VSS (lane J); top 1.146% VDD, 1.140% VSS (build L) | `signoff` ir | met |
| Static IR drop, own check | 0.5% lane, 1.5% top | lane 0.481% VSS at the workload's activity (lane J; build H 0.572%); top 2.118% VSS at the workload's activity (build L, 226.9 mW; build D 2.362%) | `make ir-share`, `runs/lane_route.rst` section 14, `runs/signoff.rst` section 24 | lane met, top open |
| DRC | clean | lane: no marker outside the stock classes (lane J); top: no marker outside the stock classes on the 437 of 2,183 windows that the deck ran (build L) | `signoff` drc | met |
| LVS | clean | lane clean (lane J); top clean (build L) | `signoff` lvs | met |
| Flat timing across both levels | no violation | build L with lane J: 2 of 6 sessions fail (func setup -36.6 ps SS from `scan_in[12]` into a lane chain's first register, func hold -1.0 ps FF on a `u_merge` scan input; paths inside the lanes met) | `make flat-timing`, `runs/signoff.rst` section 24 | open |
| Kit-update ECO | all limits | lane of build H (K14): SIGNOFF PASS, 0 banned cells, 0.362% changed, setup +3.0 ps SS, hold +9.2 ps FF, clock slew 41.0 ps, data slew 318.7 ps; top: not run on builds H to L (last on build D, eighth pass: 1.31% changed, setup -72.8 ps SS) | `runs/kit_eco.rst` sections 7 and 11 | lane met, top open |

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
