#!/usr/bin/env python3
# =============================================================================
# steering_latency.py : workload run with the lane probe attached
# =============================================================================

import json
import pathlib
import re
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "latency"
PROBE = ["tb/sgw_lane_probe.sv", "tb/sgw_lane_probe_bind.sv"]


def limit():
    limits = tomllib.loads((ROOT / "signoff" / "sgw.limits.toml").read_text())
    for goal in limits.get("goal", []):
        if goal.get("figure") == "bench_steering_latency_cycles":
            return goal["max"]
    sys.exit("steering_latency: no latency goal in the top's limits")


def main():
    design = json.loads((ROOT / "designs" / "sgw.json").read_text())
    bench = design["bench"]
    models = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "models").glob("*.v"))

    # Probe modules go ahead of the bench, which reads their package
    files = design["files"] + models + bench["files"][:1] + PROBE + bench["files"][1:]
    BUILD.mkdir(parents=True, exist_ok=True)
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-O2", "-j", "4",
         "--top-module", bench["top"], "-Mdir", str(BUILD / "obj")] + files,
        cwd=ROOT, capture_output=True, text=True)
    (BUILD / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        sys.exit(f"steering_latency: bench does not build, see {BUILD / 'build.log'}")

    period = design["clocks"][0]["period_ns"]
    run = subprocess.run(
        [str(BUILD / "obj" / f"V{bench['top']}"), "+test=workload", "+lane_probe", f"+period_ns={period}"],
        cwd=ROOT, capture_output=True, text=True, timeout=600)
    log = run.stdout + run.stderr
    (BUILD / "workload.log").write_text(log)
    # Verilator's own report lines follow the bench's last line
    lines = [line for line in log.strip().splitlines() if not line.startswith("- ")]
    if not lines or lines[-1].strip() != "BENCH PASS":
        sys.exit(f"steering_latency: workload run did not pass, see {BUILD / 'workload.log'}")
    found = re.search(r"^FIGURE steering_latency_cycles (\d+)$", log, re.MULTILINE)
    if not found:
        sys.exit("steering_latency: the run printed no latency figure")

    latency = int(found.group(1))
    bound = limit()
    verdict = "PASS" if latency <= bound else "FAIL"
    print(f"steering_latency_cycles {latency} (limit {bound:g}): {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
