# ============================================================================
# cell_count.py : synthesized cells by module from Yosys stat
# ============================================================================

import json
import re
import sys
from collections import defaultdict

CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC)")


def base_name(module):
    # yosys-slang gives each instance its own module, named MODULE$PATH
    return module.lstrip("\\").split("$")[0]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_count.py STAT_JSON TOP")
    stat_path, top = sys.argv[1], sys.argv[2]
    with open(stat_path) as handle:
        modules = json.load(handle)["modules"]

    rows = defaultdict(lambda: {"instances": 0, "cells": 0, "flops": 0, "macros": 0})
    vt_count = defaultdict(int)
    for name, data in modules.items():
        row = rows[base_name(name)]
        row["instances"] += 1
        for cell, count in data["num_cells_by_type"].items():
            match = CELL.search(cell)
            if match:
                row["cells"] += count
                vt_count[match.group(1)] += count
                if FLOP.match(cell):
                    row["flops"] += count
            elif cell.startswith("fake"):
                row["macros"] += count

    if top not in rows:
        sys.exit(f"cell_count.py: {top} not in {stat_path}")

    total = {key: sum(row[key] for row in rows.values()) for key in ("cells", "flops", "macros")}
    print(f"{'module':<24} {'instances':>9} {'cells':>8} {'flops':>7} {'macros':>6}")
    for name in sorted(rows, key=lambda key: -rows[key]["cells"]):
        row = rows[name]
        print(f"{name:<24} {row['instances']:>9} {row['cells']:>8} {row['flops']:>7} {row['macros']:>6}")
    print(f"{'total':<24} {'':>9} {total['cells']:>8} {total['flops']:>7} {total['macros']:>6}")
    shares = ", ".join(f"{vt}VT {100.0 * count / max(total['cells'], 1):.1f}%"
                       for vt, count in sorted(vt_count.items()))
    print(f"threshold voltage: {shares}")


if __name__ == "__main__":
    main()
