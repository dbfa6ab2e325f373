# =============================================================================
# eco_counts.py : kit ECO counts against the frozen database
# =============================================================================
#
# Run under openroad -python. Taps, fillers and decaps are no standard cells
# here, since the finish stage places them again. A banned cell of the frozen
# database may be replaced by one cell of its name, or by several whose names
# add _kit and a number to it; such replacements are counted apart and not
# against the limit. Macros and hardened blocks are compared by master, place
# and orientation.

import argparse
import pathlib
import re
import sys

LIMIT_PCT = 5.0
PHYSICAL_CLASSES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")


class CheckError(Exception):
    pass


class Layout:
    def __init__(self, path):
        import odb

        if not path.exists():
            raise CheckError(f"no database {path}")
        database = odb.dbDatabase.create()
        odb.read_db(database, str(path))
        chip = database.getChip()
        block = chip.getBlock() if chip else None
        if block is None:
            raise CheckError(f"{path} holds no design")
        self.name = block.getName()
        self.cells = {}
        self.macros = {}
        for inst in block.getInsts():
            master = inst.getMaster()
            place = (master.getName(), *inst.getLocation(), inst.getOrient())
            if master.isBlock():
                self.macros[inst.getName()] = place
            elif not master.getType().startswith(PHYSICAL_CLASSES):
                self.cells[inst.getName()] = place
        self.pins = {}
        for bterm in block.getBTerms():
            shapes = []
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layer = box.getTechLayer().getName() if box.getTechLayer() else "cut"
                    shapes.append((layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            self.pins[bterm.getName()] = sorted(shapes)
        self.outline = {}
        for label, box in (("die", block.getDieArea()), ("core", block.getCoreArea())):
            self.outline[label] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def read_banned(path):
    if not path.exists():
        raise CheckError(f"no banned-cell list {path}")
    names = {line.strip() for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")}
    if not names:
        raise CheckError(f"{path} lists no cell")
    return names


def differences(was, now):
    return sorted(name for name in was.keys() | now.keys() if was.get(name) != now.get(name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen", type=pathlib.Path, help="the frozen level's final database")
    parser.add_argument("eco", type=pathlib.Path, help="the ECO's final database")
    parser.add_argument("--banned", type=pathlib.Path, default=pathlib.Path("build/kit_update/banned.txt"))
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share of changed cells in percent")
    args = parser.parse_args()

    name = args.eco.name
    try:
        banned = read_banned(args.banned)
        frozen = Layout(args.frozen)
        eco = Layout(args.eco)
        name = eco.name
        if frozen.name != eco.name:
            raise CheckError(f"the frozen database holds {frozen.name}, the ECO's {eco.name}")
        if not frozen.cells:
            raise CheckError(f"no standard cell in {args.frozen}")
    except (CheckError, OSError) as error:
        print(f"eco_counts {name}: FAIL {error}")
        return 1

    # Replacements of banned cells
    was_banned = {cell for cell, place in frozen.cells.items() if place[0] in banned}
    pattern = re.compile(r"^(.*)_kit[0-9]+$")

    def replacement(cell):
        match = pattern.match(cell)
        return cell in was_banned or bool(match and match.group(1) in was_banned)

    banned_left = sorted(cell for cell, place in eco.cells.items() if place[0] in banned)
    added = [cell for cell in eco.cells.keys() - frozen.cells.keys() if not replacement(cell)]
    removed = [cell for cell in frozen.cells.keys() - eco.cells.keys() if not replacement(cell)]
    kept = [cell for cell in frozen.cells.keys() & eco.cells.keys() if not replacement(cell)]
    resized = [cell for cell in kept if frozen.cells[cell][0] != eco.cells[cell][0]]
    moved = [cell for cell in kept if frozen.cells[cell][1:] != eco.cells[cell][1:]]
    changed = set(added) | set(removed) | set(resized) | set(moved)
    share = 100.0 * len(changed) / len(frozen.cells)
    replaced = len(was_banned)

    macros = differences(frozen.macros, eco.macros)
    pins = differences(frozen.pins, eco.pins)
    outline = differences(frozen.outline, eco.outline)

    faults = []
    if banned_left:
        faults.append(f"{len(banned_left):,} banned cells (first {', '.join(banned_left[:3])})")
    if share > args.limit:
        faults.append(f"{share:.2f}% of cells changed, over {args.limit:g}%")
    if macros:
        faults.append(f"{len(macros)} macros moved, added or removed (first {', '.join(macros[:3])})")
    if pins:
        faults.append(f"{len(pins)} pins moved, added or removed (first {', '.join(pins[:3])})")
    if outline:
        faults.append(f"outline changed ({', '.join(outline)})")

    verdict = "FAIL" if faults else "PASS"
    print(f"eco_counts {name}: {verdict} {len(banned_left):,} banned cells, {share:.2f}% changed "
          f"({len(changed):,} of {len(frozen.cells):,} cells: {len(added):,} added, {len(removed):,} removed, "
          f"{len(resized):,} resized, {len(moved):,} moved; {replaced:,} banned frozen cells not counted), "
          f"limit {args.limit:g}%; {len(frozen.macros)} macros, {len(frozen.pins)} pins and the outline "
          f"{'unchanged' if not (macros or pins or outline) else 'compared'}")
    for fault in faults:
        print(f"eco_counts {name}: {fault}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
