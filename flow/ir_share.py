# =============================================================================
# ir_share.py : static IR drop of one level against its share
# =============================================================================
#
# Run under openroad -python.

import argparse
import csv
import json
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
LANE = "sgw_lane"
LIMIT_PCT = {"sgw_lane": 0.5, "sgw": 1.5}
STATEMENT_MW = {"fakeram7_64x256": 2.5, "fakeram_256x128": 2.5, "fakeregfile_64x64": 1.2}
NETS = {"VDD": "POWER", "VSS": "GROUND"}

# A VCD of the whole level annotates every signal pin except those of the few
# cells the simulator leaves out of its trace. A much lower share means a
# wrong scope or netlist.
MIN_ANNOTATED = 0.9
FLOP_OUTPUTS = ("Q", "QN")

# The kit gives M8 and M9 no resistance, and the solver stops on them
# (PSM-0021). They get M7's 0.4 ohm a square, as in sign-off.
UPPER_LAYER_RC = {"M8": 0.01, "M9": 0.01}


class CheckError(Exception):
    pass


def tcl(design, command):
    """Run a Tcl command; its error stops the check, which evalTclString alone would not."""
    design.evalTclString(f"set ::ir_share_code [catch {{{command}}} ::ir_share_result]")
    result = design.evalTclString("set ::ir_share_result")
    if design.evalTclString("set ::ir_share_code") not in ("0", "2"):
        raise CheckError(f"{command.strip().splitlines()[0]}: {result}")
    return result


# -----------------------------------------------------------------------------
# Feed points
# -----------------------------------------------------------------------------
def grid_shapes(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        raise CheckError(f"no net {net_name}")
    straps, vias = [], []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                if via is not None:
                    layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                    vias.append((layers, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            else:
                straps.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return straps, vias


def source_boxes(block, net_name, points):
    """A box on the strap under each point, stretched along the strap to its nearest via.

    The solver drops a source that covers none of its nodes, and on a wide
    strap the nodes lie at the vias."""
    dbu = block.getDbUnitsPerMicron()
    straps, vias = grid_shapes(block, net_name)
    by_layer = {}
    boxes = []
    for point in points:
        if not (isinstance(point, list) and len(point) == 3):
            raise CheckError(f"feed point {point!r} of {net_name} is not [layer, x, y]")
        layer, x, y = point[0], round(point[1] * dbu), round(point[2] * dbu)
        if layer not in by_layer:
            by_layer[layer] = ([strap for strap in straps if strap[0] == layer],
                               [via for via in vias if layer in via[0]])
        under = [strap for strap in by_layer[layer][0] if strap[1] <= x <= strap[3] and strap[2] <= y <= strap[4]]
        if not under:
            raise CheckError(f"feed point {point} lies on no {layer} wire of {net_name}")
        _, left, low, right, high = under[0]
        near = [via for via in by_layer[layer][1]
                if via[1] < right and left < via[3] and via[2] < high and low < via[4]]
        if not near:
            raise CheckError(f"the {layer} strap under {point} has no via")

        def distance(via):
            return abs((via[1] + via[3]) / 2 - x) + abs((via[2] + via[4]) / 2 - y)

        via = min(near, key=distance)
        half = min(right - left, high - low) // 2
        box = (min(x - half, via[1]), min(y - half, via[2]), max(x + half, via[3]), max(y + half, via[4]))
        boxes.append((layer, max(box[0], left), max(box[1], low), min(box[2], right), min(box[3], high)))
    return boxes


def feed_at(design, block, net_name, boxes):
    """Make the boxes the net's only pins; the old pin shapes stay as wires."""
    net = block.findNet(net_name)
    pin_layers = {box.getTechLayer().getName() for bterm in net.getBTerms()
                  for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    straps = [shape for shape in grid_shapes(block, net_name)[0] if shape[0] in pin_layers]
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                covered = any(shape[0] == box.getTechLayer().getName() and shape[1] <= box.xMin()
                              and shape[2] <= box.yMin() and box.xMax() <= shape[3] and box.yMax() <= shape[4]
                              for shape in straps)
                if not covered:
                    raise CheckError(f"a pin shape of {net_name} is no strap of its grid")
    tcl(design, f"""
      set net [[ord::get_db_block] findNet {net_name}]
      foreach bterm [$net getBTerms] {{
        foreach bpin [$bterm getBPins] {{ odb::dbBPin_destroy $bpin }}
      }}
      set bterm [lindex [$net getBTerms] 0]
      if {{$bterm eq ""}} {{ set bterm [odb::dbBTerm_create $net {net_name}] }}
      set feed [odb::dbBPin_create $bterm]
      $feed setPlacementStatus FIRM
    """)
    for layer, left, low, right, high in boxes:
        tcl(design, f"odb::dbBox_create $feed [[ord::get_db_tech] findLayer {layer}] {left} {low} {right} {high}")


# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------
def read_activity(design, block, vcd, scope):
    """Read the VCD and count the pins it annotated. Too few stop the check."""
    if not vcd.is_file() or vcd.stat().st_size == 0:
        raise CheckError(f"no VCD {vcd}; run make workload-vcd")
    log = tcl(design, f"tee -quiet -variable log {{read_vcd -scope {scope} {vcd.resolve()}}}; set log")
    period = re.search(r"STA-1452 clock (\S+) vcd period ([\d.]+) differs from SDC clock period ([\d.]+)", log)
    if period:
        raise CheckError(f"{period.group(1)} runs at {float(period.group(2)):g} ps in {vcd.name}, "
                         f"not at the constraints' {float(period.group(3)):g} ps")
    listing = tcl(design, "tee -quiet -variable log {report_activity_annotation -report_annotated}; set log")
    origins = {}
    annotated = []
    for line in listing.splitlines():
        count = re.fullmatch(r"(\w+)\s+(\d+)", line.strip())
        pin = re.fullmatch(r"\s+vcd\s+(\S+)", line)
        if count:
            origins[count.group(1)] = int(count.group(2))
        elif pin:
            annotated.append(pin.group(1))
    pins = sum(origins.values())
    if not pins:
        raise CheckError(f"report_activity_annotation gave no pin count after reading {vcd.name}")

    flop_outputs = sum(1 for inst in block.getInsts() for iterm in inst.getITerms()
                       if iterm.getNet() is not None and iterm.getMTerm().getName() in FLOP_OUTPUTS)
    annotated_flops = sum(1 for name in annotated if name.rsplit("/", 1)[-1] in FLOP_OUTPUTS)
    result = {"vcd": str(vcd), "scope": scope, "annotated_pins": origins.get("vcd", 0), "pins": pins,
              "annotated_flop_outputs": annotated_flops, "flop_outputs": flop_outputs}
    share = result["annotated_pins"] / pins
    if share < MIN_ANNOTATED or annotated_flops < MIN_ANNOTATED * flop_outputs:
        raise CheckError(f"{vcd.name} at scope {scope} annotates {result['annotated_pins']} of {pins} pins "
                         f"({100 * share:.1f}%) and {annotated_flops} of {flop_outputs} flip-flop outputs, "
                         f"under {100 * MIN_ANNOTATED:g}%")
    return result


# -----------------------------------------------------------------------------
# Drop
# -----------------------------------------------------------------------------
def worst_drop(path, supply):
    worst = None
    with open(path) as handle:
        for row in csv.DictReader(handle):
            drop = abs(float(row["Voltage"]) - supply)
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
    if worst is None:
        raise CheckError(f"{path} holds no voltage")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", type=pathlib.Path)
    parser.add_argument("--sources", type=pathlib.Path, help="TOML of [power] sources.NET points")
    parser.add_argument("--lane-report", type=pathlib.Path, help="the lane's own ir_share.json, for the top")
    parser.add_argument("--lane-lib", type=pathlib.Path, default=ROOT / "build/sgw_lane/views/sgw_lane_TT.lib")
    parser.add_argument("--vcd", type=pathlib.Path, help="activity instead of the default")
    parser.add_argument("--scope", default="sgw_tb/dut", help="the design's scope in the VCD")
    parser.add_argument("--kit", type=pathlib.Path, default=ROOT / "build/kit")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    name = args.database.name
    try:
        import openroad
        tech = openroad.Tech()
        design = openroad.Design(tech)
        openroad.set_thread_count(args.threads)
        out = args.out.resolve()
        out.mkdir(parents=True, exist_ok=True)
        (out / "ir_share.json").unlink(missing_ok=True)

        # Typical corner
        kit_tcl = args.kit / "kit.tcl"
        if not kit_tcl.exists():
            raise CheckError(f"no {kit_tcl}; run make kit")
        tcl(design, f"source {kit_tcl.resolve()}")
        tcl(design, "suppress_message STA 1212")
        libraries = tcl(design, "concat $kit_libs(TT) $kit_macro_libs").split()
        for library in libraries:
            tcl(design, f"read_liberty {library}")
        voltages = re.findall(r"nom_voltage\s*:\s*([\d.]+)", pathlib.Path(libraries[0]).read_text())
        if not voltages:
            raise CheckError(f"{libraries[0]} states no nom_voltage")
        supply = float(voltages[0])

        if not args.database.exists():
            raise CheckError(f"no database {args.database}")
        if args.lane_report:
            tcl(design, f"read_liberty {args.lane_lib.resolve()}")
        tcl(design, f"read_db {args.database.resolve()}")
        block = design.getBlock()
        name = block.getName()
        if name not in LIMIT_PCT:
            raise CheckError(f"no drop share for a design named {name}")
        limit = LIMIT_PCT[name]

        # Cells added after the grid can be left off the supplies, and the
        # solver then leaves out their current. They are connected here, and
        # the check fails on them.
        def open_supplies():
            return [inst.getName() for inst in block.getInsts() if any(
                iterm.getMTerm().getSigType() in NETS.values() and iterm.getNet() is None
                for iterm in inst.getITerms())]

        unconnected = open_supplies()
        if unconnected:
            tcl(design, "global_connect")
            if open_supplies():
                raise CheckError(f"{len(unconnected)} cells have open supply pins, and global_connect leaves some")

        # Power at the typical corner
        tcl(design, "set ::SIGNOFF_MODE func")
        for sdc in (f"constraints/{name}.sdc", f"constraints/{name}_scan.sdc"):
            tcl(design, f"read_sdc {ROOT / sdc}")
        tcl(design, "source $kit_rc_tcl")
        for layer, resistance in UPPER_LAYER_RC.items():
            tcl(design, f"set_layer_rc -layer {layer} -resistance {resistance}")
        tcl(design, "estimate_parasitics -placement")
        annotation = None
        if args.vcd:
            annotation = read_activity(design, block, args.vcd, args.scope)

        table = out / "instance_power.tsv"
        tcl(design, f"""
          set table [open {table} w]
          foreach inst [sta::network_leaf_instances] {{
            set db_inst [sta::sta_to_db_inst $inst]
            set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
            puts $table "[$db_inst getName]\\t[[$db_inst getMaster] getName]\\t$watts"
          }}
          close $table
        """)
        powers = {}
        masters = {}
        for line in table.read_text().splitlines():
            instance, master, watts = line.split("\t")
            powers[instance] = float(watts)
            masters[instance] = master
        if not powers:
            raise CheckError("no instance has a power")

        lanes = [instance for instance, master in masters.items() if master == LANE]
        lane_mw = {}
        lane_activity = None
        if lanes:
            if not args.lane_report:
                raise CheckError(f"{name} holds {len(lanes)} lanes: give --lane-report")
            lane_result = json.loads(args.lane_report.read_text())
            lane_mw = {setting: entry["power_mw"] for setting, entry in lane_result["settings"].items()}
            if lane_result.get("design") != LANE or set(lane_mw) != {"liberty", "statement"}:
                raise CheckError(f"{args.lane_report} is no lane report of both settings")
            lane_activity = lane_result.get("activity", "default")

        macros = [instance for instance, master in masters.items() if master in STATEMENT_MW]
        settings = {
            "liberty": {**powers, **{lane: lane_mw["liberty"] / 1e3 for lane in lanes}},
            "statement": {**powers,
                          **{macro: STATEMENT_MW[masters[macro]] / 1e3 for macro in macros},
                          **{lane: lane_mw["statement"] / 1e3 for lane in lanes}},
        }

        # Feed
        for net_name, kind in NETS.items():
            tcl(design, f"set_pdnsim_net_voltage -net {net_name} -voltage {supply if kind == 'POWER' else 0}")
        feeds = {}
        if args.sources:
            points = tomllib.loads(args.sources.read_text()).get("power", {}).get("sources", {})
            for net_name in NETS:
                if not points.get(net_name):
                    raise CheckError(f"{args.sources} gives no feed point for {net_name}")
                feed_at(design, block, net_name, source_boxes(block, net_name, points[net_name]))
                count = len(points[net_name])
                feeds[net_name] = f"{count} point{'s' if count != 1 else ''} of {args.sources.name}"
        else:
            for net_name in NETS:
                shapes = [box for bterm in block.findNet(net_name).getBTerms()
                          for bpin in bterm.getBPins() for box in bpin.getBoxes()]
                if not shapes:
                    raise CheckError(f"{net_name} has no block pin")
                top = max(shapes, key=lambda box: box.getTechLayer().getRoutingLevel()).getTechLayer().getName()
                boxes = [(top, box.xMin(), box.yMin(), box.xMax(), box.yMax())
                         for box in shapes if box.getTechLayer().getName() == top]
                feed_at(design, block, net_name, boxes)
                feeds[net_name] = f"{len(boxes)} pin shapes on {top}"

        # Analysis
        results = {"design": name, "database": str(args.database), "supply_v": supply,
                   "open_supply_cells": len(unconnected),
                   "lane_report": str(args.lane_report) if lanes else None,
                   "limit_pct": limit,
                   "activity": f"VCD {args.vcd.name} at {args.scope}" if annotation else "default",
                   "annotation": annotation, "lane_activity": lane_activity, "settings": {}}
        failed = []
        for setting, watts in settings.items():
            command = out / f"power_{setting}.tcl"
            with open(command, "w") as handle:
                handle.write("set block [ord::get_db_block]\nset scene [sta::cmd_scene]\n")
                for instance, value in watts.items():
                    if value > 0:
                        handle.write(f"psm::set_inst_power [$block findInst {{{instance}}}] $scene {value:.6e}\n")
            tcl(design, f"source {command}")
            entry = {"power_mw": 1e3 * sum(watts.values()),
                     "macro_mw": 1e3 * sum(watts[macro] for macro in macros)}
            for net_name in NETS:
                voltages = out / f"{net_name}_{setting}.csv"
                voltages.unlink(missing_ok=True)
                log = tcl(design, f"tee -quiet -variable log {{analyze_power_grid -net {net_name} "
                                  f"-voltage_file {voltages}}}; set log")
                (out / f"{net_name}_{setting}.log").write_text(log)
                if re.search(r"PSM-007[123]", log):
                    raise CheckError(f"the solver found no node under the feed of {net_name}")
                drop, instance, x, y = worst_drop(voltages, supply if NETS[net_name] == "POWER" else 0.0)
                share = 100 * drop / supply
                entry[net_name] = {"drop_mv": 1e3 * drop, "drop_pct": share, "at": instance, "x_um": x, "y_um": y}
                if share > limit:
                    failed.append(f"{net_name} {setting}")
            results["settings"][setting] = entry
        results["feeds"] = feeds
        (out / "ir_share.json").write_text(json.dumps(results, indent=2) + "\n")
    except CheckError as error:
        print(f"ir_share {name}: FAIL {error}")
        return 1
    except Exception as error:
        print(f"ir_share {name}: FAIL {type(error).__name__}: {error}")
        return 1

    # Report
    activity = results["activity"]
    if annotation:
        activity += (f" ({annotation['annotated_pins']} of {annotation['pins']} pins annotated, "
                     f"{annotation['annotated_flop_outputs']} of {annotation['flop_outputs']} flip-flop outputs)")
    if lane_activity:
        activity += f", lanes at {lane_activity}"
    print(f"activity: {activity}")
    print(f"{'setting':<11}{'power mW':>10}{'macros mW':>11}{'net':>5}{'drop mV':>9}{'drop %':>8}  worst at")
    for setting, entry in results["settings"].items():
        for net_name in NETS:
            drop = entry[net_name]
            print(f"{setting:<11}{entry['power_mw']:>10.1f}{entry['macro_mw']:>11.1f}{net_name:>5}"
                  f"{drop['drop_mv']:>9.2f}{drop['drop_pct']:>8.3f}  {drop['at']} ({drop['x_um']:g}, {drop['y_um']:g})")
    worst = max(((entry[net_name]["drop_pct"], entry[net_name]["drop_mv"], net_name, setting)
                 for setting, entry in results["settings"].items() for net_name in NETS),
                key=lambda item: item[0])
    reasons = []
    if failed:
        reasons.append(f"drop over the limit on {', '.join(failed)}")
    if unconnected:
        reasons.append(f"{len(unconnected)} cells with open supply pins (connected for these figures), "
                       f"for example {unconnected[0]}")
    verdict = "FAIL" if reasons else "PASS"
    print(f"ir_share {name}: {verdict} worst {worst[0]:.3f}% ({worst[1]:.2f} mV, {worst[2]}, {worst[3]} power) "
          f"of {supply:g} V at TT, limit {limit:g}%, activity {activity}, fed over {feeds['VDD']}"
          + "".join(f"; {reason}" for reason in reasons))
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
