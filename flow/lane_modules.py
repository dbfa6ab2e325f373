# ============================================================================
# lane_modules.py : the lane netlist's modules against the lane's RTL list
# ============================================================================
#
# The lane's synthesis stage reruns when a file of the Makefile's LANE_RTL
# changes. This fails when the netlist holds a module whose file is not on
# that list, so that a change to it would leave the lane stale.

import os
import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: lane_modules.py NETLIST RTL_FILE...")
    netlist, files = sys.argv[1], sys.argv[2:]
    listed = {os.path.splitext(os.path.basename(path))[0] for path in files}
    with open(netlist) as handle:
        text = handle.read()
    # Yosys names a module of a kept hierarchy \\NAME$PATH
    modules = set()
    for match in re.finditer(r"^module\s+\\?([A-Za-z_][A-Za-z0-9_]*)", text, re.M):
        modules.add(match.group(1))
    if not modules:
        sys.exit(f"lane_modules: no module in {netlist}")
    missing = sorted(name for name in modules if name not in listed)
    if missing:
        sys.exit(f"lane_modules: {netlist} holds modules outside the lane's RTL list: {' '.join(missing)}")
    print(f"lane_modules: {len(modules)} modules, all in the lane's RTL list")


if __name__ == "__main__":
    main()
