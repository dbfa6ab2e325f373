#!/usr/bin/env python3
# =============================================================================
# four_state.py : reset runs of the bench in Icarus, with unknowns
# =============================================================================

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "four_state"
RUNS = ["core_reset", "fabric_reset", "fabric_reset_end"]


def main():
    design = json.loads((ROOT / "designs" / "sgw.json").read_text())
    bench = design["bench"]
    models = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "models").glob("*.v"))
    BUILD.mkdir(parents=True, exist_ok=True)

    # Icarus starts every register and memory at X, unlike Verilator
    compile_run = subprocess.run(
        ["iverilog", "-g2012", "-o", str(BUILD / "sim"), "-s", bench["top"]]
        + design["files"] + models + bench["files"],
        cwd=ROOT, capture_output=True, text=True)
    (BUILD / "compile.log").write_text(compile_run.stdout + compile_run.stderr)
    if compile_run.returncode != 0:
        sys.exit(f"four_state: the bench does not compile in Icarus, see {BUILD / 'compile.log'}")

    period = design["clocks"][0]["period_ns"]
    failed = []
    for name in RUNS:
        run = subprocess.run(["vvp", "-n", str(BUILD / "sim"), f"+test={name}", f"+period_ns={period}"],
                             cwd=ROOT, capture_output=True, text=True, timeout=900)
        log = run.stdout + run.stderr
        (BUILD / f"{name}.log").write_text(log)
        verdicts = [line for line in log.splitlines() if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
        verdict = verdicts[-1] if verdicts else "no verdict"
        print(f"{name}: {verdict}")
        if verdict != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in verdicts):
            failed.append(name)

    if failed:
        sys.exit(f"four_state: {', '.join(failed)} failed, logs in {BUILD}")
    print("four_state: PASS")


if __name__ == "__main__":
    main()
