#!/usr/bin/env python3
# =============================================================================
# throughput.py : workload throughput of the top bench over many seeds
# =============================================================================

import argparse
import concurrent.futures
import json
import pathlib
import random
import re
import statistics
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from generate_cases import WORKLOAD_WINDOW, workload_traffic, write_case  # noqa: E402
from sgw_model import SegmentWriterModel  # noqa: E402

BUILD = ROOT / "build" / "throughput"
WINDOW_LINE = re.compile(r"^BENCH window: (\d+) user bytes in (\d+) cycles$", re.MULTILINE)


def goal_limit():
    limits = tomllib.loads((ROOT / "signoff" / "sgw.limits.toml").read_text())
    for goal in limits.get("goal", []):
        if goal.get("figure") == "bench_user_bytes_per_cycle":
            return goal["min"]
    sys.exit("throughput: no throughput goal in the top's limits")


def seed_list(text):
    seeds = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        seeds.extend(range(int(first), int(last or first) + 1))
    return seeds


def build_bench(design):
    bench = design["bench"]
    models = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "models").glob("*.v"))
    files = design["files"] + models + bench["files"]
    BUILD.mkdir(parents=True, exist_ok=True)
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-O2", "-j", "4",
         "--top-module", bench["top"], "-Mdir", str(BUILD / "obj")] + files,
        cwd=ROOT, capture_output=True, text=True)
    (BUILD / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        sys.exit(f"throughput: bench does not build, see {BUILD / 'build.log'}")
    return BUILD / "obj" / f"V{bench['top']}"


def make_case(seed):
    cases = BUILD / f"seed_{seed}" / "tests" / "cases"
    cases.mkdir(parents=True, exist_ok=True)
    model = SegmentWriterModel()
    workload_traffic(model, random.Random(seed), WORKLOAD_WINDOW)
    write_case(cases, "workload", model)


def run_seed(seed, binary, period, fresh):
    # Returns bytes and cycles, or None and the reason
    if fresh:
        make_case(seed)
    directory = BUILD / f"seed_{seed}"
    log_path = directory / "workload.log"
    missing = [suffix for suffix in ("stim", "fab", "sts", "err")
               if not (directory / "tests" / "cases" / f"workload.{suffix}").is_file()]
    if missing:
        return None, f"no case files ({', '.join(missing)}) under {directory}"
    try:
        run = subprocess.run([str(binary), "+test=workload", f"+period_ns={period}"],
                             cwd=directory, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return None, "timed out"
    log = run.stdout + run.stderr
    log_path.write_text(log)

    # Verilator's own report lines follow the bench's last line
    lines = [line for line in log.strip().splitlines() if not line.startswith("- ")]
    if run.returncode != 0 or not lines or lines[-1].strip() != "BENCH PASS":
        return None, f"run did not pass, see {log_path}"
    found = WINDOW_LINE.search(log)
    if not found:
        return None, f"no window line, see {log_path}"
    return (int(found.group(1)), int(found.group(2))), None


def main():
    parser = argparse.ArgumentParser(description="Workload throughput of the top bench over many seeds")
    parser.add_argument("--seeds", type=seed_list, default=seed_list("1-16"),
                        help="seeds as a list of numbers and ranges, such as 1-16 or 3,5,9")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--limit", type=float, help="bar in place of the top's throughput goal")
    parser.add_argument("--reuse-cases", action="store_true",
                        help="run the case files already under build/throughput")
    arguments = parser.parse_args()

    design = json.loads((ROOT / "designs" / "sgw.json").read_text())
    period = design["clocks"][0]["period_ns"]
    limit = goal_limit() if arguments.limit is None else arguments.limit
    binary = build_bench(design)

    # Seeds in parallel, each in its own folder
    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = {seed: pool.submit(run_seed, seed, binary, period, not arguments.reuse_cases)
                for seed in arguments.seeds}
        results = {seed: job.result() for seed, job in jobs.items()}

    figures = []
    failures = 0
    for seed in arguments.seeds:
        counts, reason = results[seed]
        if counts is None:
            failures += 1
            print(f"seed {seed:3d}: FAIL, {reason}")
            continue
        user_bytes, cycles = counts
        figures.append(user_bytes / cycles)
        print(f"seed {seed:3d}: {user_bytes:7d} user bytes in {cycles:6d} cycles, {figures[-1]:6.2f} per cycle")

    window = f"descriptors {WORKLOAD_WINDOW[0]} to {WORKLOAD_WINDOW[1]}"
    if not figures:
        print(f"user_bytes_per_cycle: no run passed, {failures} failed ({window}, limit {limit:g}): FAIL")
        sys.exit(1)
    median = statistics.median(figures)
    verdict = "PASS" if median >= limit and failures == 0 else "FAIL"
    print(f"user_bytes_per_cycle median {median:.2f}, range {min(figures):.2f} to {max(figures):.2f} "
          f"over {len(figures)} seeds, {failures} failed ({window}, limit {limit:g}): {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
