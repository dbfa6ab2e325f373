# =============================================================================
# slvt_share.py : share of SLVT cells at one level
# =============================================================================
#
# Run on a database under openroad -python, or on a netlist with python3.
# Taps, fillers and decaps are left out of both counts, since they carry no
# logic. Macros and hardened blocks are left out as well.

import argparse
import collections
import pathlib
import re
import sys

LIMIT_PCT = 32.0
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_CLASSES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")
PHYSICAL_NAMES = ("TAPCELL", "FILLER", "DECAP")


class CheckError(Exception):
    pass


def cells_of_database(path):
    try:
        import openroad
    except ImportError:
        raise CheckError("a database needs openroad -python")
    if not path.exists():
        raise CheckError(f"no database {path}")
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(str(path))
    block = design.getBlock()
    if block is None:
        raise CheckError(f"{path} holds no design")
    masters = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if any(master.getType().startswith(kind) for kind in PHYSICAL_CLASSES):
            continue
        masters.append(master.getName())
    return block.getName(), masters


def cells_of_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    names = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if len(names) != 1:
        raise CheckError(f"{path} must hold exactly one module, not {len(names)}")
    masters = []
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", text, re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        if not VT_SUFFIX.search(master) or master.startswith(PHYSICAL_NAMES):
            continue
        masters.append(master)
    return names[0], masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=pathlib.Path, help="database (.odb) or netlist (.v) of one level")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    name = args.design.name
    try:
        if args.design.suffix == ".odb":
            name, masters = cells_of_database(args.design)
        else:
            name, masters = cells_of_netlist(args.design)
        if not masters:
            raise CheckError(f"no standard cell in {args.design}")

        counts = collections.Counter()
        for master in masters:
            match = VT_SUFFIX.search(master)
            if not match:
                raise CheckError(f"{master} has no ASAP7 threshold suffix")
            counts[VT_NAMES[match.group(1)]] += 1
    except (CheckError, OSError) as error:
        print(f"slvt_share {name}: FAIL {error}")
        return 1

    total = sum(counts.values())
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt_share {name}: {verdict} {share:.2f}% SLVT ({counts['SLVT']:,} of {total:,} cells, "
          f"LVT {counts['LVT']:,}, RVT {counts['RVT']:,}; taps, fillers and decaps not counted), "
          f"limit {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
