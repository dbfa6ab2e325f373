# ============================================================================
# kit.py : ASAP7 run-time kit under build/kit
# ============================================================================

import argparse
import fnmatch
import gzip
import os
import re
import shutil
import sys

CORNERS = ("SS", "TT", "FF")
VTS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
GROUPS = {
    "AO": "211120",
    "INVBUF": "220122",
    "OA": "211120",
    "SIMPLE": "211120",
    "SEQ": "220123",
}
MACROS = ("fakeram7_64x256", "fakeram_256x128", "fakeregfile_64x64")

# Dont-use patterns
PLATFORM_DONT_USE = ("*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*")
NO_SCAN_TWIN = ("DFFHQx4_*", "DFFLQx4_*", "DFFLQN*", "DHL*", "DLL*")

# Delay cells stay usable for hold repair, although the platform pattern bars them
FREED = ("HB*",)


def platform_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("kit.py: FLOW_HOME is not set")
    path = os.path.join(flow_home, "platforms", "asap7")
    if not os.path.isdir(path):
        sys.exit(f"kit.py: no ASAP7 platform at {path}")
    return path


def copy_liberty(source, target):
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rt") as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(text)
    return re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)


def banned(cell):
    if any(fnmatch.fnmatchcase(cell, pattern) for pattern in FREED):
        return False
    patterns = PLATFORM_DONT_USE + NO_SCAN_TWIN
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)


def tcl_list(paths):
    return "\\\n    ".join(paths)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()

    platform = platform_dir()
    out = os.path.abspath(args.out)
    for sub in ("lib", "lef"):
        shutil.rmtree(os.path.join(out, sub), ignore_errors=True)
        os.makedirs(os.path.join(out, sub))

    # Standard cell Liberty
    libs = {corner: [] for corner in CORNERS}
    cells = set()
    for corner in CORNERS:
        os.makedirs(os.path.join(out, "lib", corner))
        for tag, vt in VTS.items():
            for group, stamp in GROUPS.items():
                name = f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{stamp}.lib"
                source = os.path.join(platform, "lib", "NLDM", name)
                if not os.path.exists(source):
                    source += ".gz"
                if not os.path.exists(source):
                    sys.exit(f"kit.py: missing {name}")
                target = os.path.join(out, "lib", corner, f"{group}_{tag}.lib")
                cells.update(copy_liberty(source, target))
                libs[corner].append(target)

    # Macro views, typical only
    macro_libs = []
    macro_lefs = []
    for macro in MACROS:
        lib = os.path.join(out, "lib", f"{macro}.lib")
        copy_liberty(os.path.join(platform, "lib", "NLDM", f"{macro}.lib"), lib)
        macro_libs.append(lib)
        lef = os.path.join(out, "lef", f"{macro}.lef")
        shutil.copyfile(os.path.join(platform, "lef", f"{macro}.lef"), lef)
        macro_lefs.append(lef)

    # Technology and cell LEF
    tech_lef = os.path.join(out, "lef", "asap7_tech.lef")
    shutil.copyfile(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"), tech_lef)
    cell_lefs = []
    for tag in VTS:
        lef = os.path.join(out, "lef", f"asap7sc7p5t_{tag}.lef")
        shutil.copyfile(os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef"), lef)
        cell_lefs.append(lef)

    # Layer parasitics and routing tracks for OpenROAD
    rc_tcl = os.path.join(out, "rc.tcl")
    shutil.copyfile(os.path.join(platform, "setRC.tcl"), rc_tcl)
    tracks_tcl = os.path.join(out, "tracks.tcl")
    shutil.copyfile(os.path.join(platform, "openRoad", "make_tracks.tcl"), tracks_tcl)

    dont_use = sorted(cell for cell in cells if banned(cell))
    with open(os.path.join(out, "dont_use.txt"), "w") as handle:
        handle.write("\n".join(dont_use) + "\n")

    with open(os.path.join(out, "kit.tcl"), "w") as handle:
        handle.write("# kit.tcl : written by flow/kit.py\n\n")
        handle.write(f"set kit_dir        {out}\n")
        handle.write(f"set kit_tech_lef   {tech_lef}\n")
        handle.write(f"set kit_cell_lefs  [list {tcl_list(cell_lefs)}]\n")
        handle.write(f"set kit_macro_lefs [list {tcl_list(macro_lefs)}]\n")
        handle.write(f"set kit_macro_libs [list {tcl_list(macro_libs)}]\n")
        for corner in CORNERS:
            handle.write(f"set kit_libs({corner}) [list {tcl_list(libs[corner])}]\n")
        handle.write(f"set kit_dont_use   [list {tcl_list(dont_use)}]\n")
        handle.write(f"set kit_rc_tcl     {rc_tcl}\n")
        handle.write(f"set kit_tracks_tcl {tracks_tcl}\n")
        handle.write("set kit_site       asap7sc7p5t\n")

    print(f"kit: {len(cells)} cells in {len(VTS)} Vts, {len(dont_use)} dont-use, "
          f"{len(MACROS)} macros, written to {out}")


if __name__ == "__main__":
    main()
