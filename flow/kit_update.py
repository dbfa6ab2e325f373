# ============================================================================
# kit_update.py : late kit release, run-time files under build/kit_update
# ============================================================================

import argparse
import fnmatch
import gzip
import os
import re
import sys

VTS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
GROUPS = {
    "AO": "211120",
    "INVBUF": "220122",
    "OA": "211120",
    "SIMPLE": "211120",
    "SEQ": "220123",
}

# Banned in every threshold voltage
BANNED = (
    "*xp33_ASAP7_75t_*",
    "AOI333*_ASAP7_75t_*",
    "OAI333*_ASAP7_75t_*",
    "AO333*_ASAP7_75t_*",
    "OA333*_ASAP7_75t_*",
    "XOR2xp5_ASAP7_75t_*",
    "XNOR2xp5_ASAP7_75t_*",
)

# Wire capacitance factors by routing layer
CAP_SCALE = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.06, 5: 1.06, 6: 1.06, 7: 1.06}

# The averaged wire RC of set_wire_rc mixes layers of both groups, so it
# takes the larger factor
AVERAGE_SCALE = 1.10

HEADER = re.compile(r"^Metal\s+(\d+)\s+(\S+)")
DIST = re.compile(r"^DIST\s+count\s+(\d+)")
NUMBER_ROW = re.compile(r"^[-+0-9.eE]+(\s+[-+0-9.eE]+)*\s*$")


def fail(message):
    sys.exit(f"kit_update: {message}")


def platform_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    path = os.path.join(flow_home, "platforms", "asap7")
    if not os.path.isdir(path):
        fail(f"no ASAP7 platform at {path}")
    return path


# ----------------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------------
# A row of a capacitance table reads: distance, coupling, fringe, resistance.
# Each table belongs to the layer of the wire being extracted (Metal N), and
# its fringe term is that wire's capacitance to the layers over and under it.
# A capacitance between two layers therefore takes the factor of the layer
# whose table holds it: M3 to M4 is scaled by 1.10 in the M3 tables and by
# 1.06 in the M4 tables. RESOVER tables hold resistance alone and stay.
def scale_rules(source, target):
    with open(source) as handle:
        lines = handle.read().split("\n")
    if not lines or not lines[0].startswith("Extraction Rules for OpenRCX"):
        fail(f"{source} is not an OpenRCX rules file")

    out = []
    layer = kind = None
    rows_left = 0
    scaled = {number: 0 for number in CAP_SCALE}
    for number, line in enumerate(lines, 1):
        header = HEADER.match(line)
        dist = DIST.match(line)
        if header:
            layer, kind = int(header.group(1)), header.group(2)
        elif dist:
            rows_left = int(dist.group(1))
        elif rows_left:
            if not NUMBER_ROW.match(line):
                fail(f"{source}:{number}: expected a table row, read '{line}'")
            fields = line.split()
            if len(fields) != 4:
                fail(f"{source}:{number}: a table row has 4 fields, this one {len(fields)}")
            rows_left -= 1
            if kind != "RESOVER" and layer in CAP_SCALE:
                factor = CAP_SCALE[layer]
                fields[1] = f"{float(fields[1]) * factor:g}"
                fields[2] = f"{float(fields[2]) * factor:g}"
                line = " ".join(fields)
                scaled[layer] += 1
        elif line.startswith("END DIST") and rows_left:
            fail(f"{source}:{number}: table ends {rows_left} rows short")
        out.append(line)

    for number, rows in scaled.items():
        if not rows:
            fail(f"{source}: no capacitance table for Metal {number}")
    with open(target, "w") as handle:
        handle.write("\n".join(out))
    return scaled


# ----------------------------------------------------------------------------
# Estimation
# ----------------------------------------------------------------------------
LAYER_RC = re.compile(r"^(set_layer_rc\s+-layer\s+M(\d+)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)(.*)$")
WIRE_RC = re.compile(r"^(set_wire_rc\s+-(signal|clock)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)(.*)$")


def scale_estimation(source, target):
    with open(source) as handle:
        lines = handle.read().split("\n")
    out = ["# rc.tcl : written by flow/kit_update.py, wire capacitance of the late kit release", ""]
    layers = set()
    averages = set()
    for line in lines:
        layer_rc = LAYER_RC.match(line)
        wire_rc = WIRE_RC.match(line)
        if layer_rc and int(layer_rc.group(2)) in CAP_SCALE:
            factor = CAP_SCALE[int(layer_rc.group(2))]
            line = f"{layer_rc.group(1)}{float(layer_rc.group(3)) * factor:.6E}{layer_rc.group(4)}"
            layers.add(int(layer_rc.group(2)))
        elif wire_rc:
            line = f"{wire_rc.group(1)}{float(wire_rc.group(3)) * AVERAGE_SCALE:.6E}{wire_rc.group(4)}"
            averages.add(wire_rc.group(2))
        elif line.startswith(("set_layer_rc -layer", "set_wire_rc")):
            fail(f"{source}: unexpected line '{line}'")
        out.append(line)
    if layers != set(CAP_SCALE) or averages != {"signal", "clock"}:
        fail(f"{source}: scaled layers {sorted(layers)} and averages {sorted(averages)}, expected M1 to M7 and both")
    with open(target, "w") as handle:
        handle.write("\n".join(out))


# ----------------------------------------------------------------------------
# Banned cells
# ----------------------------------------------------------------------------
def kit_cells(platform):
    cells = set()
    for vt in VTS.values():
        for group, stamp in GROUPS.items():
            name = f"asap7sc7p5t_{group}_{vt}_SS_nldm_{stamp}.lib"
            path = os.path.join(platform, "lib", "NLDM", name)
            if not os.path.exists(path):
                path += ".gz"
            if not os.path.exists(path):
                fail(f"missing {name}")
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                cells.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", handle.read(), re.M))
    return cells


def tcl_list(items):
    return "\\\n    ".join(items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/kit_update")
    args = parser.parse_args()

    platform = platform_dir()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    rules = os.path.join(out, "rcx_patterns.rules")
    scaled = scale_rules(os.path.join(platform, "rcx_patterns.rules"), rules)
    rc_tcl = os.path.join(out, "rc.tcl")
    scale_estimation(os.path.join(platform, "setRC.tcl"), rc_tcl)

    cells = kit_cells(platform)
    banned = sorted(cell for cell in cells if any(fnmatch.fnmatchcase(cell, pattern) for pattern in BANNED))
    for pattern in BANNED:
        for tag in VTS:
            if not fnmatch.filter(banned, pattern[:-1] + tag):
                fail(f"the installed kit has no cell {pattern[:-1] + tag}")
    with open(os.path.join(out, "banned.txt"), "w") as handle:
        handle.write("# banned.txt : written by flow/kit_update.py\n")
        handle.write("\n".join(banned) + "\n")

    with open(os.path.join(out, "kit_update.tcl"), "w") as handle:
        handle.write("# kit_update.tcl : written by flow/kit_update.py\n\n")
        handle.write(f"set kit_update_rc_tcl  {rc_tcl}\n")
        handle.write(f"set kit_update_rules   {rules}\n")
        handle.write(f"set kit_update_banned  [list {tcl_list(banned)}]\n")

    rows = ", ".join(f"M{number} {count}" for number, count in scaled.items())
    print(f"kit_update: {len(banned)} banned cells of {len(cells)}, capacitance rows scaled ({rows}), "
          f"written to {out}")


if __name__ == "__main__":
    main()
