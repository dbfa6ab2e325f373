# ============================================================================
# check_floorplan.py : floorplan and scan targets on the databases
# ============================================================================

import argparse
import os
import re
import sys

import odb

RATIO = (8, 5)
CHANNEL_UM = 9.852
LANE_GRID_UM = 0.192
MARGIN_UM = 5.0
WEST_STRIP_UM = 45.0
MARGIN_TOLERANCE_UM = 0.2
LANE_UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
HALO_UM = 2.0
# Chains of about 1,500 flops: 5% over is still about
CHAIN_LIMIT = 1575
LANE_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
LANE_CHAINS = 6
TOP_CORE_CHAINS = range(24, 34)
TOP_FABRIC_CHAINS = range(34, 36)

# First register of sgw_sync and sgw_reset_sync
SYNC_FIRST_STAGE = re.compile(r"(^|[./])stage1(\\?\[\d+\\?\])?(_reg)?$")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")

failures = []


def result(name, good, text):
    print(f"{'PASS' if good else 'FAIL'} {name}: {text}")
    if not good:
        failures.append(name)


def load(path):
    if not os.path.isfile(path):
        result("read", False, f"no database {path}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        result("read", False, f"cannot read {path}")
        sys.exit(1)
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def blocks(block, master):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master),
                  key=lambda inst: inst.getName())


def side(box, area):
    sides = {"west": box.xMin() <= area.xMin(), "east": box.xMax() >= area.xMax(),
             "south": box.yMin() <= area.yMin(), "north": box.yMax() >= area.yMax()}
    return [name for name, touches in sides.items() if touches]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def placed_cells(block):
    return [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def driver_port(net, cache):
    """The clock port behind a clock pin's net, through buffers and gates."""
    key = net.getId()
    if key in cache:
        return cache[key]
    cache[key] = None
    for port in net.getBTerms():
        if port.getIoType() == "INPUT":
            cache[key] = port.getName()
    for term in net.getITerms():
        if not term.isOutputSignal():
            continue
        inst = term.getInst()
        for pin in inst.getITerms():
            name = pin.getMTerm().getName()
            if pin.isInputSignal() and pin.getNet() and name in ("CLK", "A"):
                cache[key] = driver_port(pin.getNet(), cache)
    return cache[key]


def next_hops(net, port_name):
    """Scan inputs and the scan port reached from a net, through buffers."""
    found, seen, queue = [], set(), [net]
    while queue:
        net = queue.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        if any(port.getName() == port_name for port in net.getBTerms()):
            found.append(("port", port_name))
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            name = term.getMTerm().getName()
            if inst.getMaster().isBlock() and name.startswith("scan_in"):
                found.append(("block", term))
            elif name == "SI":
                found.append(("flop", inst))
            elif PASS_THROUGH.match(inst.getMaster().getName()):
                queue += [pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal() and pin.getNet()]
    return found


def output_net(inst):
    nets = [pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal() and pin.getNet()]
    return nets[0] if nets else None


def trace_chain(block, index):
    """The flops of chain scan_in[index] -> scan_out[index], and where it ends."""
    start = block.findBTerm(f"scan_in[{index}]")
    if start is None or start.getNet() is None:
        return None, "scan_in has no net"
    flops, net = [], start.getNet()
    while True:
        hops = next_hops(net, f"scan_out[{index}]")
        if len(hops) != 1:
            return flops, f"{len(hops)} successors after {len(flops)} flops"
        kind, item = hops[0]
        if kind == "port":
            return flops, None
        if kind == "block":
            return flops, ("block", item)
        flops.append(item)
        net = output_net(item)
        if net is None or len(flops) > 100000:
            return flops, f"chain breaks at {item.getName()}"


def check_chain(block, index, domain, cache, label):
    flops, end = trace_chain(block, index)
    if isinstance(end, str) or flops is None:
        result(f"{label} chain {index}", False, end)
        return
    clocks = set()
    for flop in flops:
        pin = flop.findITerm("CLK")
        clocks.add(driver_port(pin.getNet(), cache) if pin and pin.getNet() else None)
    last = flops[-1].getName() if flops else ""
    good = (0 < len(flops) <= CHAIN_LIMIT and clocks == {domain}
            and not SYNC_FIRST_STAGE.search(last))
    result(f"{label} chain {index}", good,
           f"{len(flops)} flops, clocks {sorted(map(str, clocks))}, ends on {last}")


def check_lane_chains_in_top(block):
    for lane in range(4):
        inst = block.findInst(f"u_lane{lane}")
        for chain in range(LANE_CHAINS):
            index = lane * LANE_CHAINS + chain
            flops, end = trace_chain(block, index)
            good = (flops == [] and isinstance(end, tuple) and end[1].getInst() == inst
                    and end[1].getMTerm().getName() == f"scan_in[{chain}]")
            out = inst.findITerm(f"scan_out[{chain}]") if inst else None
            tail = next_hops(out.getNet(), f"scan_out[{index}]") if out and out.getNet() else []
            good = good and tail == [("port", f"scan_out[{index}]")]
            result(f"top chain {index}", good, f"through u_lane{lane} chain {chain}")


# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
def check_top(block):
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    width, height = die.dx(), die.dy()
    result("outline", width * RATIO[1] == height * RATIO[0] and width > height,
           f"{microns(block, width):.3f} x {microns(block, height):.3f} um, ratio {width / height:.5f}")

    # Lanes
    lanes = blocks(block, "sgw_lane")
    names = [inst.getName() for inst in lanes]
    result("lane count", names == [f"u_lane{k}" for k in range(4)], ", ".join(names))
    if len(lanes) != 4:
        return
    grid = round(LANE_GRID_UM * dbu)
    ys = [inst.getBBox().yMin() for inst in lanes]
    xs = {inst.getBBox().xMin() for inst in lanes}
    lane_height = lanes[0].getMaster().getHeight()
    result("lane order", ys == sorted(ys, reverse=True) and len(xs) == 1,
           "u_lane0 north, one column" if len(xs) == 1 else f"x positions {sorted(xs)}")
    result("lane orientation", all(inst.getOrient() == "R0" for inst in lanes),
           ", ".join(inst.getOrient() for inst in lanes))
    channels = [ys[k] - ys[k + 1] - lane_height for k in range(3)]
    result("lane channels", all(channel == round(CHANNEL_UM * dbu) for channel in channels),
           ", ".join(f"{microns(block, channel):.3f}" for channel in channels) + " um")
    pitch = lane_height + channels[0]
    result("lane grid", pitch % grid == 0 and all(y % grid == 0 for y in ys),
           f"pitch {microns(block, pitch):.3f} um, origins {[round(microns(block, y), 3) for y in ys]}")
    margins = (microns(block, ys[-1] - die.yMin()), microns(block, die.yMax() - ys[0] - lane_height))
    # At least 5 um, and equal north and south within the die's 5 nm step
    result("lane margins", all(margin >= MARGIN_UM - MARGIN_TOLERANCE_UM for margin in margins)
           and abs(margins[0] - margins[1]) <= MARGIN_TOLERANCE_UM,
           f"south {margins[0]:.3f} um, north {margins[1]:.3f} um")
    west_strip = microns(block, min(inst.getBBox().xMin() for inst in lanes) - die.xMin())
    result("west strip", west_strip >= WEST_STRIP_UM, f"{west_strip:.3f} um")

    # Every lane pin on one of the top's tracks
    off_track = []
    track_rows = {}
    for inst in lanes:
        origin = inst.getBBox()
        for term in inst.getMaster().getMTerms():
            if term.getSigType() in ("POWER", "GROUND"):
                continue
            for pin in term.getMPins():
                for box in pin.getGeometry():
                    layer = box.getTechLayer()
                    tracks = block.findTrackGrid(layer)
                    if layer.getDirection() != "HORIZONTAL" or tracks is None:
                        continue
                    rows = track_rows.setdefault(layer.getName(), set(tracks.getGridY()))
                    centre = origin.yMin() + (box.yMin() + box.yMax()) // 2
                    if centre not in rows:
                        off_track.append(f"{inst.getName()}/{term.getName()}")
    result("lane pins on tracks", not off_track, f"{len(off_track)} off track {off_track[:3]}")

    # Lane abstract layers
    lane_master = lanes[0].getMaster()
    top_level = block.getTech().findLayer(LANE_TOP_LAYER).getRoutingLevel()
    high = {box.getTechLayer().getName() for box in lane_master.getObstructions()
            if box.getTechLayer() and box.getTechLayer().getRoutingLevel() > top_level}
    for term in lane_master.getMTerms():
        for pin in term.getMPins():
            high |= {box.getTechLayer().getName() for box in pin.getGeometry()
                     if box.getTechLayer() and box.getTechLayer().getRoutingLevel() > top_level}
    result("lane layers", not high, f"shapes above {LANE_TOP_LAYER}: {sorted(high) or 'none'}")

    # Lane pin sides, from the abstract
    wrong = []
    for term in lane_master.getMTerms():
        name = term.getName()
        want = "west" if name.startswith("lin_") else "east" if name.startswith(("lout_", "lev_")) else None
        if want is None:
            continue
        for pin in term.getMPins():
            box = pin.getBBox()
            edge = "west" if box.xMin() <= 0 else "east" if box.xMax() >= lane_master.getWidth() else "inside"
            if edge != want:
                wrong.append(f"{name} {edge}")
    result("lane pin sides", not wrong, f"{len(wrong)} misplaced {wrong[:3]}")

    # Macros and keep-outs
    fifo = [inst for inst in blocks(block, "fakeregfile_64x64") if "steer" not in inst.getName()]
    context = [inst for inst in blocks(block, "fakeregfile_64x64") if "steer" in inst.getName()]
    headers = blocks(block, "fakeram_256x128")
    result("macro count", (len(fifo), len(context), len(headers)) == (9, 1, 2),
           f"{len(fifo)} FIFO, {len(context)} context, {len(headers)} header")
    result("FIFO orientation", fifo and all(inst.getOrient() == "MY" for inst in fifo),
           "pins east" if fifo and all(inst.getOrient() == "MY" for inst in fifo) else
           ", ".join(inst.getOrient() for inst in fifo))
    east = max((inst.getBBox().xMax() for inst in block.getInsts() if inst.getMaster().isBlock()), default=0)
    result("FIFO column", fifo and all(inst.getBBox().xMax() == east for inst in fifo),
           "easternmost macros" if fifo else "none")

    keepouts = []
    memories = fifo + context + headers
    halo = round(HALO_UM * dbu)
    for inst in memories:
        box = inst.getHalo()
        if box is None or min(-box.xMin(), -box.yMin(), box.xMax(), box.yMax()) < halo:
            keepouts.append(f"{inst.getName()} halo")
    zones = []
    for inst in memories + lanes:
        box = inst.getBBox()
        grow = halo if inst in memories else 0
        zones.append((inst.getName(), (box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow)))
    for cell in placed_cells(block):
        box = cell.getBBox()
        rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        keepouts += [f"{cell.getName()} in {name}" for name, zone in zones if overlap(rect, zone)]
    result("keep-outs", not keepouts, f"{len(keepouts)} intrusions {keepouts[:3]}")

    # Top pins
    fifo_low = min((inst.getBBox().yMin() for inst in fifo), default=0)
    fifo_high = max((inst.getBBox().yMax() for inst in fifo), default=0)
    wrong = []
    for port in block.getBTerms():
        name = port.getName()
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in port.getBPins():
            box = pin.getBBox()
            edges = side(box, die)
            if name.startswith("ext_") and edges != ["west"]:
                wrong.append(f"{name} {edges}")
            elif name.startswith("fab_") and (edges != ["east"] or not fifo_low <= box.yMin() <= fifo_high):
                wrong.append(f"{name} {edges} y {microns(block, box.yMin()):.2f}")
            elif name.startswith("sts_") and (edges != ["east"] or box.yMin() < fifo_high):
                wrong.append(f"{name} {edges} y {microns(block, box.yMin()):.2f}")
            for shape in pin.getBoxes():
                level = shape.getTechLayer().getRoutingLevel()
                if level > block.getTech().findLayer(TOP_TOP_LAYER).getRoutingLevel():
                    wrong.append(f"{name} on {shape.getTechLayer().getName()}")
    result("top pin sides", not wrong, f"{len(wrong)} misplaced {wrong[:3]}")

    # Routing layers
    top_level = block.getTech().findLayer(TOP_TOP_LAYER).getRoutingLevel()
    result("top routing layers", block.getMaxRoutingLayer() == top_level and block.getMinRoutingLayer() >= 1,
           f"levels {block.getMinRoutingLayer()} to {block.getMaxRoutingLayer()}")

    check_reserved_tracks(block)

    cache = {}
    check_lane_chains_in_top(block)
    for index in TOP_CORE_CHAINS:
        check_chain(block, index, "clk_core", cache, "top")
    for index in TOP_FABRIC_CHAINS:
        check_chain(block, index, "clk_fabric", cache, "top")


def check_reserved_tracks(block):
    tech = block.getTech()
    m7 = tech.findLayer("M7")
    tracks = block.findTrackGrid(m7)
    if tracks is None:
        result("reserved M7 tracks", False, "no M7 track grid")
        return
    die = block.getDieArea()
    step = 3 * m7.getPitchX()
    half = m7.getWidth() // 2
    origin = tracks.getGridX()[0] % step
    reserved = list(range(origin, die.xMax(), step))

    # A blockage over the centre line of each reserved track, full height
    covered = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() != m7 or box.yMin() > die.yMin() or box.yMax() < die.yMax():
            continue
        first = origin + max(0, (box.xMin() - origin) // step) * step
        covered |= {centre for centre in range(first, box.xMax() + 1, step) if box.xMin() < centre < box.xMax()}
    missing = [centre for centre in reserved if centre not in covered]

    # No M7 metal within a wire and its spacing of a reserved track
    keep = half + m7.getSpacing()
    shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    shapes += [(net.getName(), b) for b in box.getViaBoxes([]) if b.getTechLayer() == m7]
                elif box.getTechLayer() == m7:
                    shapes.append((net.getName(), box))
    for port in block.getBTerms():
        for pin in port.getBPins():
            shapes += [(port.getName(), box) for box in pin.getBoxes() if box.getTechLayer() == m7]
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            for box in inst.getMaster().getObstructions():
                if box.getTechLayer() == m7:
                    shapes.append((inst.getName(), None))
    routed = sum(1 for net in block.getNets() if net.getWire() is not None)
    blocked = []
    for owner, box in shapes:
        if box is None:
            blocked.append(owner)
            continue
        low, high = box.xMin() - keep, box.xMax() + keep
        centre = origin + max(0, (low - origin) // step + 1) * step
        if low < centre < high:
            blocked.append(f"{owner} at {microns(block, box.xMin()):.3f}")
    text = (f"{len(reserved)} tracks, {len(missing)} without blockage, {len(blocked)} shapes on them"
            f" {blocked[:3]}, {len(shapes)} M7 shapes checked")
    if routed:
        blocked.append("signal wires not traced")
        text += f"; {routed} routed nets cannot be traced by this script"
    result("reserved M7 tracks", not missing and not blocked, text)


# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------
def check_lane(block, start):
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()

    core = start.getCoreArea()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in start.getInsts())
    taps = sum(1 for inst in start.getInsts() if inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP"))
    share = used / (core.dx() * core.dy())
    result("lane start utilization", abs(share - LANE_UTILIZATION) <= UTILIZATION_TOLERANCE and taps > 0,
           f"{100 * share:.2f}% of {microns(start, core.dx()):.3f} x {microns(start, core.dy()):.3f} um, {taps} taps")

    result("lane size", (die.dx(), die.dy()) == (start.getDieArea().dx(), start.getDieArea().dy()),
           f"{microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um")

    banks = sorted(blocks(block, "fakeram7_64x256"), key=lambda inst: inst.getBBox().xMin())
    orients = [inst.getOrient() for inst in banks]
    rows = {inst.getBBox().yMin() for inst in banks}
    south = min(rows, default=0) - block.getCoreArea().yMin()
    good = (len(banks) == 8 and orients == ["MY", "R0"] * 4 and len(rows) == 1
            and south <= round(HALO_UM * dbu))
    result("lane macros", good, f"{len(banks)} in {len(rows)} row(s) {microns(block, south):.3f} um "
           f"above the core edge, {' '.join(orients)}")

    halo = round(HALO_UM * dbu)
    zones = []
    for inst in banks:
        box = inst.getBBox()
        zones.append((inst.getName(), (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)))
    intrusions = []
    for cell in placed_cells(block):
        box = cell.getBBox()
        rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        intrusions += [f"{cell.getName()} in {name}" for name, zone in zones if overlap(rect, zone)]
    result("lane keep-outs", not intrusions, f"{len(intrusions)} intrusions {intrusions[:3]}")

    wrong = []
    for port in block.getBTerms():
        name = port.getName()
        want = ["west"] if name.startswith("lin_") else ["east"] if name.startswith(("lout_", "lev_")) else None
        for pin in port.getBPins():
            if want and side(pin.getBBox(), die) != want:
                wrong.append(f"{name} {side(pin.getBBox(), die)}")
    result("lane pin sides", not wrong, f"{len(wrong)} misplaced {wrong[:3]}")

    level = block.getTech().findLayer(LANE_TOP_LAYER).getRoutingLevel()
    result("lane routing layers", block.getMaxRoutingLayer() == level and block.getMinRoutingLayer() >= 1,
           f"levels {block.getMinRoutingLayer()} to {block.getMaxRoutingLayer()}")

    cache = {}
    for index in range(LANE_CHAINS):
        check_chain(block, index, "clk_core", cache, "lane")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="placed top database")
    parser.add_argument("--lane", required=True, help="placed lane database")
    parser.add_argument("--lane-start", required=True, help="lane database after floorplan and taps")
    args = parser.parse_args()

    print(f"lane {args.lane}")
    check_lane(load(args.lane), load(args.lane_start))
    print(f"top {args.top}")
    check_top(load(args.top))

    print(f"{len(failures)} failed" if failures else "floorplan and scan targets met")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
