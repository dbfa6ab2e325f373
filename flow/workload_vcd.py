#!/usr/bin/env python3
# =============================================================================
# workload_vcd.py : lane switching activity of the workload run
# =============================================================================

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))

from scan_shift import MODELS, OWN_MODELS, CheckError, cell_models, read_netlist, write_netlist  # noqa: E402

WINDOW_LINE = re.compile(r"^ACTIVITY dump: core cycles (\d+) to (\d+), lane input beats (\d+), "
                         r"lane output beats (\d+), window +(open|closed)$", re.M)


# -----------------------------------------------------------------------------
# Bench additions
# -----------------------------------------------------------------------------
def write_window(work, bench_top, instance, trace):
    """A module bound into the bench that dumps a window of the workload and ends the run."""
    source = work / "workload_window.sv"
    source.write_text(f"""// =============================================================================
// workload_window.sv : written by flow/workload_vcd.py
// =============================================================================

module workload_window (
  input logic clock,
  input logic window_open,
  input logic lane_in_valid,
  input logic lane_in_ready,
  input logic lane_out_valid,
  input logic lane_out_ready
);

  import sgw_tb_pkg::*;

  string  vcd_file;
  int     settle_cycles;
  int     dump_cycles;
  bit     dumping     = 1'b0;
  longint first_cycle = 0;
  longint in_beats    = 0;
  longint out_beats   = 0;

  always @(posedge clock) begin
    if (dumping) begin
      in_beats  <= in_beats + longint'(lane_in_valid && lane_in_ready);
      out_beats <= out_beats + longint'(lane_out_valid && lane_out_ready);
    end
  end

  // The run ends with the dump, since $dumpoff has no effect in Verilator
  initial begin
    if (!$value$plusargs("activity_vcd=%s", vcd_file) || !$value$plusargs("activity_settle=%d", settle_cycles)
        || !$value$plusargs("activity_cycles=%d", dump_cycles)) begin
      $display("ACTIVITY FAIL: give +activity_vcd=FILE +activity_settle=CYCLES +activity_cycles=CYCLES");
      $finish;
    end
    wait (window_open);
    $display("ACTIVITY throughput window opens at core cycle %0d", core_cycle);
    repeat (settle_cycles) @(posedge clock);
    if (!window_open) begin
      $display("ACTIVITY FAIL: the throughput window closed within %0d cycles", settle_cycles);
      $finish;
    end
    $dumpfile(vcd_file);
    $dumpvars;
    dumping     = 1'b1;
    first_cycle = core_cycle;
    repeat (dump_cycles) @(posedge clock);
    $display("ACTIVITY dump: core cycles %0d to %0d, lane input beats %0d, lane output beats %0d, window %s",
             first_cycle, core_cycle, in_beats, out_beats, window_open ? "open" : "closed");
    $finish;
  end

endmodule

bind {bench_top} workload_window u_workload_window (
  .clock          (clk_core),
  .window_open    (window_open),
  .lane_in_valid  ({instance}.lin_valid),
  .lane_in_ready  ({instance}.lin_ready),
  .lane_out_valid ({instance}.lout_valid),
  .lane_out_ready ({instance}.lout_ready)
);
""")
    config = work / "workload_trace.vlt"
    config.write_text(f"""`verilator_config
// Written by flow/workload_vcd.py
tracing_off -scope "*"
tracing_on -scope "{bench_top}.{trace}*"
""")
    return source, config


def defined_modules(path):
    return set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))


# -----------------------------------------------------------------------------
# Instance names
# -----------------------------------------------------------------------------
def escaped_dividers(database, work):
    """Instance names of the database that hold an escaped divider (\\/)."""
    names = work / "escaped_names.txt"
    script = work / "escaped_names.tcl"
    script.write_text(f"""read_db {database}
set names [open {names} w]
foreach inst [[ord::get_db_block] getInsts] {{
  if {{[string first "\\\\/" [$inst getName]] >= 0}} {{ puts $names [$inst getName] }}
}}
close $names
""")
    names.unlink(missing_ok=True)
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                         cwd=ROOT, capture_output=True, text=True, timeout=900)
    (work / "escaped_names.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not names.exists():
        raise CheckError(f"openroad could not list the instance names of {database}")
    return names.read_text().split()


def rename_instances(netlist, names, copy):
    """A copy of the netlist whose instances carry the database's own names.

    The timer tells a divider inside a name (\\/) from one between levels,
    and the netlist writer drops that escape. The VCD must keep it, or the
    pins of those cells (the clock tree's buffers) go unannotated."""
    plain = {name.replace("\\", ""): name for name in names}
    renamed = 0

    def rename(match):
        nonlocal renamed
        name = plain.get(match.group(2))
        if name is None:
            return match.group(0)
        renamed += 1
        return f"{match.group(1)}\\{name} ("

    text = re.sub(r"^( +\w+ )\\(\S+) +\(", rename, netlist.read_text(), flags=re.M)
    if renamed != len(plain):
        raise CheckError(f"{netlist} holds {renamed} of the {len(plain)} instances with an escaped divider")
    copy.write_text(f"// Written by flow/workload_vcd.py from {netlist.name}, {renamed} instances renamed\n" + text)
    return renamed


# -----------------------------------------------------------------------------
# VCD
# -----------------------------------------------------------------------------
UNIT_PS = {b"fs": 1e-3, b"ps": 1, b"ns": 1e3, b"us": 1e6}


def vcd_summary(path):
    """Variable count, first and last time stamp in ps, read from the head and the tail."""
    variables = 0
    first = None
    unit = None
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"#"):
                first = int(line[1:])
                break
            scale = re.match(rb"\s*\$timescale\s+(\d+)\s*(fs|ps|ns|us)", line)
            if scale:
                unit = int(scale.group(1)) * UNIT_PS[scale.group(2)]
            variables += line.lstrip().startswith(b"$var ")
        handle.seek(0, 2)
        size = handle.tell()
        handle.seek(max(0, size - (1 << 20)))
        stamps = re.findall(rb"^#(\d+)\s*$", handle.read(), re.M)
    if first is None or not stamps:
        raise CheckError(f"{path} holds no value changes")
    if unit is None:
        raise CheckError(f"{path} states no time scale")
    return variables, first * unit, int(stamps[-1]) * unit, size


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", type=pathlib.Path, help="the lane's final database")
    parser.add_argument("--netlist", type=pathlib.Path, help="its netlist, by default the .v beside it")
    parser.add_argument("--design", type=pathlib.Path, default=ROOT / "designs/sgw_lane.json")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--settle", type=int, default=2000, help="cycles after the throughput window opens")
    parser.add_argument("--cycles", type=int, default=4000, help="cycles dumped")
    parser.add_argument("--kit", type=pathlib.Path, default=ROOT / "build/kit")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/own_checks/activity")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--instance", help="the lane whose beats frame the window, by default the bench's instance")
    parser.add_argument("--trace", help="the bench scope dumped, by default that instance")
    args = parser.parse_args()

    work = args.out.resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads(args.design.read_text())
    level = design["top"]
    bench = design["bench"]
    vcd = work / f"{level}_{args.test}.vcd"
    summary = work / f"{level}_{args.test}.json"
    vcd.unlink(missing_ok=True)
    summary.unlink(missing_ok=True)
    started = time.monotonic()
    try:
        if f"+test={args.test}" not in bench["plusargs"]:
            raise CheckError(f"{args.design} lists no bench run +test={args.test}")

        # Netlist and cell models
        database = args.database.resolve()
        if not database.exists():
            raise CheckError(f"no database {args.database}")
        if args.netlist and not args.netlist.exists():
            raise CheckError(f"no netlist {args.netlist}")
        source = (args.netlist or database.with_suffix(".v")).resolve()
        if not source.exists():
            source = work / "written.v"
            write_netlist(database, source, work)
        netlist = work / "netlist.v"
        renamed = rename_instances(source, escaped_dividers(database, work), netlist)
        modules = read_netlist(netlist)
        if level not in modules:
            raise CheckError(f"{netlist} holds no module {level}")
        used = {cell for module in modules.values() for cell, _ in module.instances.values()}
        liberty_paths = sorted((args.kit / "lib" / "TT").glob("*.lib"))
        if not liberty_paths:
            raise CheckError(f"no TT Liberty under {args.kit}/lib; run make kit")

        # Sources
        # The lane's own RTL stays in for the packages and cells the top
        # shares with it, less every file that defines a module of the netlist.
        # A hardened block in the netlist (the top's lanes) runs as its RTL.
        rtl = [ROOT / path for path in design["files"]
               if not defined_modules(ROOT / path) & set(modules)]
        rtl_modules = set().union(*(defined_modules(path) for path in rtl))
        models = cell_models(used - OWN_MODELS - set(modules) - rtl_modules, liberty_paths, work)
        instance = args.instance or bench["instance"]
        trace = args.trace or instance
        window, config = write_window(work, bench["top"], instance, trace)
        sources = ([config] + rtl + [ROOT / path for path in MODELS] + [models, netlist]
                   + [ROOT / path for path in bench["files"]] + [window])

        # Build
        # Only the code run every cycle is optimized. The trace's declaration
        # code runs once, and optimizing it took over ten minutes a file.
        obj = work / "obj"
        shutil.rmtree(obj, ignore_errors=True)
        command = ["verilator", "--binary", "--timing", "--trace-vcd", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--timescale", "1ns/1ps", "--top-module", bench["top"],
                   "-j", str(args.threads), "--build-jobs", str(args.threads), "-Mdir", str(obj),
                   "-MAKEFLAGS", "OPT_FAST=-O1", "-o", "workload"] + [str(path) for path in sources]
        build = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=5400)
        (work / "verilator.log").write_text(" ".join(command) + "\n\n" + build.stdout + build.stderr)
        if build.returncode != 0:
            raise CheckError(f"Verilator could not build the bench, see {work / 'verilator.log'}")
        built = time.monotonic()

        # Run
        # The bench reads its cases from tests/cases, so it runs from the top
        # of the repository.
        period_ns = design["clocks"][0]["period_ns"]
        plusargs = [f"+test={args.test}", f"+period_ns={period_ns}", f"+activity_vcd={vcd}",
                    f"+activity_settle={args.settle}", f"+activity_cycles={args.cycles}"]
        run = subprocess.run([str(obj / "workload")] + plusargs, cwd=ROOT, capture_output=True, text=True,
                             timeout=5400)
        log = run.stdout + run.stderr
        (work / "simulation.log").write_text(log)
        simulated = time.monotonic()
        failure = re.search(r"^(BENCH FAIL.*|ACTIVITY FAIL.*)$", log, re.M)
        if failure:
            raise CheckError(failure.group(1))
        if run.returncode != 0:
            raise CheckError(f"the simulation stopped with code {run.returncode}, see {work / 'simulation.log'}")
        found = WINDOW_LINE.search(log)
        if not found:
            raise CheckError(f"the {args.test} run ended before its dump window, see {work / 'simulation.log'}")
        first, last, in_beats, out_beats = (int(value) for value in found.groups()[:4])
        if found.group(5) != "open":
            raise CheckError(f"the throughput window closed before core cycle {last}; dump fewer cycles")
        if in_beats == 0 or out_beats == 0:
            raise CheckError(f"{instance} moved {in_beats} input and {out_beats} output beats in the window")

        # Dump
        if not vcd.exists():
            raise CheckError(f"the simulation wrote no {vcd}")
        variables, start_ps, end_ps, size = vcd_summary(vcd)
        if end_ps - start_ps < 1000 * period_ns * (args.cycles - 1):
            raise CheckError(f"{vcd} spans {end_ps - start_ps} ps, less than {args.cycles} cycles")
    except (CheckError, OSError, subprocess.TimeoutExpired, KeyError) as error:
        vcd.unlink(missing_ok=True)
        print(f"workload_vcd {level}: FAIL {error}")
        return 1

    scope = "/".join([bench["top"]] + trace.split("."))
    results = {
        "design": level, "database": str(args.database), "netlist": str(source), "renamed_instances": renamed,
        "test": args.test, "vcd": str(vcd), "scope": scope,
        "core_cycles": [first, last], "lane_input_beats": in_beats, "lane_output_beats": out_beats,
        "variables": variables, "span_ps": end_ps - start_ps, "size_mb": size / 1e6,
        "build_s": round(built - started), "simulation_s": round(simulated - built),
    }
    summary.write_text(json.dumps(results, indent=2) + "\n")
    print(f"workload_vcd {level}: PASS {args.test} core cycles {first} to {last} of {instance}, "
          f"{in_beats} input and {out_beats} output beats, {variables} variables, {size / 1e6:.0f} MB, "
          f"scope {scope} (build {built - started:.0f} s, simulation {simulated - built:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
