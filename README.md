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
seventh pass): the eight parity macros along
the south edge in four facing pairs, the word buses in the band north of
them. The top of the sixth pass after detailed routing (build C), M3 and M4
of its GDS with the four lanes merged in, is in `runs/pictures/sgw_route.png`.

## Status

The design is **not signed off**. The lane is: built again from the
checkout in this pass, with a slew round and threshold swaps after its two
ECO rounds (commit `40288cd`), its whole sign-off run in both modes at SS,
TT and FF ends SIGNOFF PASS with 28 checks passed, setup +7.6 ps at SS and
hold +7.3 ps at FF (`runs/signoff.rst` section 11,
`runs/excerpts/sgw_lane_signoff.txt`).

The top's last whole sign-off run is still that of the sixth pass (RTL
`a94b65d`, floorplan of `2f463b1`, routed to GDS from its detailed route):
SIGNOFF FAIL with 19 checks passed (`runs/signoff.rst` section 10,
`runs/excerpts/sgw_signoff.txt`), with slack, clocks, electrical, routing,
DRC, LVS, rtl and the goals open and the record check failing until a
recording run. In this pass the top was built again from synthesis with two
fixes and stopped in its second detailed-route iteration, so none of its
sign-off figures moved (`runs/top_route.rst` section 12):

- The FIFO column's register files are 28 um tall, not a whole number of
  M4 tracks, and stepped 30.112 um, so that two slices in three had every
  pin off the M4 tracks; they now step 30.096 um on the grid. The router's
  first iteration left 41,553 markers against 50,509 on the sixth pass's
  build; whether the pin edge now routes clean is not yet known.
- The status unit's slot states are a packed array (`5e0ace0`), so that
  synthesis keeps them as named registers instead of a memory with cloned
  read-address registers, which the rtl check could not match.

The threshold-voltage ECO stage's GDS stream failure of the sixth pass is
understood: a database written after extraction chains stacked vias and
continues a route over several lines in its DEF, which the stream's own via
count missed. The stream now counts whole statements (563,563 vias on the
lane's detailed route before and after extraction), and the stage reads the
detailed route's extraction instead of extracting again. The top finishes
from that stage's database; it has not yet run on a routed top since.

The late kit release is taken by a scripted ECO stage on the lane's routed
database (`flow/kit_eco.mk`, `signoff/sgw_lane_eco.toml`, own counts by
`flow/eco_counts.py`, `runs/kit_eco.rst`). The frozen lane holds no banned
cell, so the stage is a timing repair for the new wire capacitance (setup
-34.3 ps at SS with the new extraction, +5.2 ps after repair before
routing); its runs were stopped in detailed routing, so it has no routed
database, GDS or sign-off yet. The top's ECO stage is not written.

Every known miss stands in `signoff/pending` with its figure.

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

- Top DRC and LVS: 8,718 router markers on the FIFO column's pin edge in
  the sixth pass; the grid fix above is not yet routed to the end.
- Top timing: setup -92.9 ps at SS and hold -41.9 ps at FF on the sixth
  pass's detailed route; its threshold-voltage ECO reached -22.3 / -28.8 ps
  in the flow but has not been signed off.
- The top's port registers lie up to 87.3 ps from the mean clock arrival
  (limit 50); the strips' correction at global routing misjudged the east
  strip's wire by about 85 ps in the sixth pass.
- Own IR check at default activity: lane 0.815% against 0.5%.
- Throughput (45.88 against 48 bytes per cycle) and steering latency (9
  against 6 cycles) are unchanged (`runs/bench.rst`).
- The kit ECO at both levels.

The table compares each target with its measured figure.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained user bytes per core cycle | at least 48 | 45.88 | bench `workload` | open |
| Steering latency | at most 6 cycles | 9 cycles | `make latency` | open |
| Bench runs passing (RTL) | 9 of 9 | 9 of 9 | `signoff` bench, both levels | met |
| Bench on the final netlist, random starts and all ones | all pass | lane 18 of 18 items (seventh pass), top 18 of 18 items (fourth pass) | `signoff` gatesim | met |
| Final netlist equal to the synthesized one | proved | lane proved (seventh pass), top proved (fourth pass) | `signoff` equiv | met |
| Final netlist against the RTL | proved | lane proved (10 of 4,433 registers on random cycles); top (sixth pass) 192 of 16,040 registers differ, all through u_status's head and release pointers, whose copies as the slot-state memory's read addresses synthesis left without names (`u_status._4820_` to `_4823_`); the slot states are packed since `5e0ace0` and top synthesis has no unnamed register, not yet checked on a layout | `signoff` rtl | open at the top |
| Mutants caught, all / control (top) | 85% / 70% | 90% / 85% (RTL of `a94b65d`) | `signoff` mutants, top | met |
| Mutants caught, all / control (lane) | 85% / 70% | 90% / 100% | `signoff` mutants, lane | met |
| Coverage, lines / branches | 90% / 90% | lane 100% / 98.7%, top 99.5% / 98.9% (RTL of `d651e1b`; the sixth pass's RTL passes the same check) | `signoff` coverage | met |
| No unknown control output after reset | none | none | `make four-state` | met |
| Scan shift through every chain | all chains | lane 6 of 6 (longest 737, sixth pass), top 36 of 36 (longest 1,534, fourth pass) | `tests/scan_shift.py` on the final databases | met |
| Scan chains | at most about 1,500 flops | lane 737, top 1,534 | `make check-floorplan` | met |
| SLVT share | at most 32% | lane 0.86% (sixth pass), top 23.55% after global routing (sixth pass, SLVT hold buffers; final layout not yet measured) | `flow/slvt_share.py` on the final databases | met |
| Lane starting utilization | 53% | 52.80% | `make check-floorplan` | met |
| Channels between lanes | 9.852 um, on grid | 9.852 um, pitch 83.136 um | `make check-floorplan` | met |
| Outline | 1.6:1 | 586.352 x 366.470 um (214,880 um2) | `make check-floorplan` | met |
| Top global routing | no overflow | 0, reserved M7 tracks free (sixth pass, build C) | `runs/top_route.rst` | met |
| Top detailed routing | no violation | 8,718 router markers after 8 iterations, on the FIFO column's pin edge (sixth pass, build C; fifth pass trial 8,895); with the slices on the M4 grid, 41,553 after the first iteration against 50,509, then stopped (seventh pass) | `runs/top_route.rst` sections 10 and 12, `signoff` routing | open |
| Lane detailed routing | no violation | 0 (576,400 um, seventh pass) | `signoff` routing, lane | met |
| Lane setup / hold, every mode and corner | no violation | +7.6 ps SS / +7.3 ps FF | `signoff` slack, lane (seventh pass) | met |
| Lane port registers from the mean clock arrival | at most 50 ps | 35.2 ps (SS, seventh pass) | `signoff` clocks, lane | met |
| Lane clock pin slew | at most 60 ps | 39.0 ps (seventh pass) | `signoff` clocks, lane | met |
| Lane data slew | at most 320 ps | 319.0 ps, no pin over (seventh pass) | `signoff` electrical, lane | met |
| Top setup / hold | no violation | sixth pass, sign-off: -92.9 ps SS (66 endpoints) / -41.9 ps FF (732 endpoints), without the ECO stage; the threshold-voltage ECO stage reached -22.3 ps SS / -28.8 ps FF in the flow, timed on the detailed route's extraction (not signed off: its GDS stream stops at the via count check) | `signoff` slack, top; `runs/top_route.rst` section 11 | open |
| Top port registers from the mean clock arrival / clock pin slew | at most 50 ps / 60 ps | sixth pass: 87.3 ps SS (590 of 657 over) / 34.6 ps | `signoff` clocks, top | skew open, slew met |
| Lane clock insertion | planned 200 ps | 470.5 ps SS | `signoff` clocks, lane | plan exceeded |
| Power at TT on the workload | figure | lane 36.68 mW (seventh pass), top 234.94 mW (fourth pass, lanes at their own runs' figure) | `signoff` power | figure only |
| Static IR drop, sign-off | 0.5% lane, 1.5% top | lane 0.311% VDD, 0.371% VSS (seventh pass); top (fourth pass) 2.446% VDD, 2.226% VSS, at the FIFO column | `signoff` ir | met (top 1.261% VDD / 0.710% VSS, sixth pass) |
| Static IR drop, own check at default activity | 0.5% lane, 1.5% top | 0.815% lane (sixth pass), 5.396% top (fourth pass) | `flow/ir_share.py` | open |
| DRC | clean | lane: no marker outside the stock classes, all 258 rules run (seventh pass); top (sixth pass) 1,365 markers outside the stock classes, at the FIFO column's pin edge and in the ingress | `signoff` drc | lane met, top open |
| LVS | clean | lane clean; top (sixth pass) 347 shorts of the unfinished route | `signoff` lvs | lane met, top open |
| Flat timing across both levels | no violation | fourth pass: 4 of 6 sessions fail (func setup -55.9 ps SS, func hold -27.2 / -16.0 / -15.4 ps, shift hold -0.9 ps FF); not run on the sixth pass, whose top sign-off extraction was not yet written | `make flat-timing` | open |
| Kit-update ECO | all limits | lane: no banned cell in the frozen lane (`make eco-counts-bad` passes the frozen lane and fails a doctored ban list); setup -34.3 ps at SS with the new extraction, +5.2 ps after repair before routing; not routed or signed off; top not started | `runs/kit_eco.rst` | open |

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
warning, and stops after `DROUTE_END_ITER` iterations (8 by default); what
is left is reported and judged by sign-off. The top's ECO stage only swaps
cells between threshold flavours and changes no wire; `make top-final`
finishes its database, and `make top-final TOP_FINAL_INPUT=7_route` the
detailed route itself. The lane's finish stage reads its threshold-swap
stage (`7_vt`), which follows the two ECO rounds and a slew round (`7_fix`).
`make lane-kit-eco lane-kit-final eco-counts` takes the finished lane
through the late kit release (`flow/kit_eco.mk`), and `signoff run
signoff/sgw_lane_eco.toml` signs that off. The lane's views that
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
