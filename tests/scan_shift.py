#!/usr/bin/env python3
# =============================================================================
# scan_shift.py : scan shift simulation through every chain
# =============================================================================

import argparse
import collections
import pathlib
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
LANE = "sgw_lane"
PERIOD_NS = 10
MODELS = ["models/fakeram7_64x256.v", "models/fakeram_256x128.v", "models/fakeregfile_64x64.v",
          "models/ICGx1_ASAP7_75t_R.v"]
OWN_MODELS = {"fakeram7_64x256", "fakeram_256x128", "fakeregfile_64x64", "ICGx1_ASAP7_75t_R"}


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty functions
# -----------------------------------------------------------------------------
def evaluate(expression, values):
    """Value (0 or 1) of a Liberty function for the given pin values."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            value = 1 - factor()
        elif token == "(":
            value = disjunction()
            if take() != ")":
                raise CheckError(f"unbalanced function {expression!r}")
        elif token in ("0", "1"):
            value = int(token)
        elif token in values:
            value = values[token]
        else:
            raise CheckError(f"function {expression!r} names {token}, which has no value here")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def conjunction():
        value = factor()
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            value &= factor()
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value ^= conjunction()
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    result = disjunction()
    if position != len(tokens):
        raise CheckError(f"cannot read function {expression!r}")
    return result


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None

    def pass_inversion(self):
        """None unless the cell passes its one input to its one output; else 1 if it inverts."""
        if self.state or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = next(iter(self.outputs.values()))
        if not function:
            return None
        pin = self.inputs[0]
        low, high = evaluate(function, {pin: 0}), evaluate(function, {pin: 1})
        return low if low != high else None

    def scan_inversion(self):
        """For a scan flop, 1 if its output is the inverse of SI in shift."""
        if not self.state or "SI" not in self.inputs or "SE" not in self.inputs or len(self.outputs) != 1:
            return None
        names, next_state = self.state
        function = next(iter(self.outputs.values()))
        seen = set()
        for scan_bit in (0, 1):
            for other in (0, 1):
                pins = {pin: other for pin in self.inputs}
                pins.update(SE=1, SI=scan_bit)
                stored = evaluate(next_state, pins)
                value = evaluate(function, {names[0]: stored, names[-1]: 1 - stored} if len(names) > 1
                                 else {names[0]: stored})
                seen.add((scan_bit, value ^ scan_bit))
        inversions = {inversion for _, inversion in seen}
        if len(inversions) != 1:
            raise CheckError(f"{self.name} does not pass SI to {next(iter(self.outputs))} in shift")
        return inversions.pop()


LIBERTY_ITEM = re.compile(
    r"^\s*(cell|pin|ff|latch|statetable)\s*\(\s*\"?([^)\"]*)\"?\s*\)"
    r"|^\s*(direction|function|next_state)\s*:\s*\"?([^\";]*)\"?\s*;", re.M)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        for match in LIBERTY_ITEM.finditer(path.read_text()):
            group, argument, key, value = match.groups()
            if group == "cell":
                cell = cells.setdefault(argument, Cell(argument))
                pin = None
            elif group == "pin" and cell is not None:
                pin = argument
            elif group == "ff" and cell is not None:
                cell.state = ([name.strip() for name in argument.split(",")], None)
            elif group in ("latch", "statetable") and cell is not None:
                cell.state = (["latch"], None)
            elif key == "direction" and pin is not None:
                if value.strip() == "input":
                    cell.inputs.append(pin)
                elif value.strip() == "output":
                    cell.outputs[pin] = None
            elif key == "function" and pin is not None:
                cell.outputs[pin] = value.strip()
            elif key == "next_state" and cell is not None and cell.state:
                cell.state = (cell.state[0], value.strip())
    return cells


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhH][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def read_netlist(path):
    tokens = []
    for match in VERILOG_TOKEN.finditer(re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)):
        escaped, word, constant, number, mark = match.groups()
        if escaped is not None:
            tokens.append(("id", "\\" + escaped))
        elif word is not None:
            tokens.append(("id", word))
        elif constant is not None:
            tokens.append(("const", constant))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("mark", mark))

    modules = {}
    position = 0

    def take(kind=None, value=None):
        nonlocal position
        token = tokens[position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise CheckError(f"{path}: unexpected {token[1]!r} where {value or kind} was expected")
        position += 1
        return token[1]

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def expression(module):
        if peek() == "{":
            take()
            bits = expression(module)
            while peek() == ",":
                take()
                bits += expression(module)
            take("mark", "}")
            return bits
        if tokens[position][0] == "const":
            size, digits = take().split("'")
            value = int(digits[1:].replace("_", ""), 16 if digits[0] in "hH" else 2)
            return [f"1'b{(value >> index) & 1}" for index in range(int(size) - 1, -1, -1)]
        name = take("id")
        if peek() == "[":
            take()
            high = int(take("num"))
            low = high
            if peek() == ":":
                take()
                low = int(take("num"))
            take("mark", "]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return module.bits(name)

    def declaration_range():
        if peek() != "[":
            return None
        take()
        high = int(take("num"))
        take("mark", ":")
        low = int(take("num"))
        take("mark", "]")
        return high, low

    while position < len(tokens):
        take("id", "module")
        module = Module(take("id"))
        take("mark", "(")
        while peek() != ")":
            module.order.append(take("id"))
            if peek() == ",":
                take()
        take("mark", ")")
        take("mark", ";")
        while peek() != "endmodule":
            word = take("id")
            if word in ("input", "output", "inout", "wire"):
                span = declaration_range()
                while True:
                    name = take("id")
                    if span:
                        module.ranges[name] = span
                    if word != "wire":
                        module.ports[name] = word
                    if peek() != ",":
                        break
                    take()
                take("mark", ";")
            elif word == "assign":
                left = expression(module)
                take("mark", "=")
                right = expression(module)
                take("mark", ";")
                module.assigns.append((left, right))
            else:
                name = take("id")
                pins = {}
                take("mark", "(")
                while peek() != ")":
                    take("mark", ".")
                    pin = take("id")
                    take("mark", "(")
                    pins[pin] = expression(module) if peek() != ")" else []
                    take("mark", ")")
                    if peek() == ",":
                        take()
                take("mark", ")")
                take("mark", ";")
                module.instances[name] = (word, pins)
        take("id", "endmodule")
        modules[module.name] = module
    return modules


# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------
Chain = collections.namedtuple("Chain", "scan_in scan_out length inversion flops")


class Tracer:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.union(target, source)
        self.loads = collections.defaultdict(list)
        self.outputs = {}
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    net = self.find(bit)
                    if self.is_output(cell, pin):
                        self.outputs[(name, pin, index)] = net
                    else:
                        self.loads[net].append((name, pin, index))
        self.port_nets = collections.defaultdict(list)
        for name, direction in module.ports.items():
            if direction == "output" and name == "scan_out":
                for bit in module.bits(name):
                    self.port_nets[self.find(bit)].append(bit)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def is_output(self, cell, pin):
        if cell in self.blocks:
            return self.blocks[cell][0].ports.get(pin) == "output"
        if cell in self.cells:
            return pin in self.cells[cell].outputs
        return False

    def block_chain(self, cell, index):
        module, chains = self.blocks[cell]
        return chains.get(module.bits("scan_in")[index])

    def next_stop(self, net):
        """Scan inputs and output ports reached from a net through buffers and inverters."""
        stops = []
        queue = collections.deque([(net, 0)])
        seen = {net}
        while queue:
            net, inversion = queue.popleft()
            stops += [("port", bit, inversion) for bit in self.port_nets.get(net, [])]
            for name, pin, index in self.loads.get(net, []):
                cell = self.module.instances[name][0]
                if cell in self.blocks:
                    if pin == "scan_in":
                        stops.append(("block", (name, index), inversion))
                    continue
                info = self.cells.get(cell)
                if info is None:
                    continue
                if pin == "SI" and info.scan_inversion() is not None:
                    stops.append(("flop", name, inversion))
                    continue
                passing = info.pass_inversion()
                if passing is not None:
                    output = self.outputs.get((name, next(iter(info.outputs)), 0))
                    if output and output not in seen:
                        seen.add(output)
                        queue.append((output, inversion ^ passing))
        return stops

    def trace(self, scan_in, limit):
        net = self.find(scan_in)
        length, inversion, flops, blocks = 0, 0, [], []
        visited = set()
        while True:
            stops = self.next_stop(net)
            if len(stops) != 1:
                where = flops[-1] if flops else scan_in
                if not stops:
                    raise CheckError(f"chain from {scan_in} stops after {length} flops, at {where}")
                raise CheckError(f"chain from {scan_in} forks after {where} into "
                                 + ", ".join(str(stop[1]) for stop in stops[:4]))
            kind, target, passing = stops[0]
            inversion ^= passing
            if kind == "port":
                return Chain(scan_in, target, length, inversion, flops), blocks
            if target in visited:
                raise CheckError(f"chain from {scan_in} loops at {target}")
            visited.add(target)
            if kind == "flop":
                cell = self.cells[self.module.instances[target][0]]
                length += 1
                inversion ^= cell.scan_inversion()
                flops.append(target)
                net = self.outputs.get((target, next(iter(cell.outputs)), 0))
            else:
                name, index = target
                inner = self.block_chain(self.module.instances[name][0], index)
                if inner is None:
                    raise CheckError(f"chain from {scan_in} enters {name} at a scan input with no chain")
                length += inner.length
                inversion ^= inner.inversion
                blocks.append((name, inner.scan_in))
                module = self.blocks[self.module.instances[name][0]][0]
                net = self.outputs.get((name, "scan_out", module.bits("scan_out").index(inner.scan_out)))
            if net is None or length > limit:
                raise CheckError(f"chain from {scan_in} has an open scan output after {length} flops")


def trace_module(module, cells, blocks):
    """Chains from every scan_in bit; every scan flop and block chain must lie on exactly one."""
    tracer = Tracer(module, cells, blocks)
    scan_flops = {name for name, (cell, pins) in module.instances.items()
                  if cell in cells and cells[cell].scan_inversion() is not None}
    chains = {}
    used_blocks = collections.Counter()
    on_chains = collections.Counter()
    problems = []
    for bit in module.bits("scan_in")[::-1]:
        try:
            chain, block_chains = tracer.trace(bit, len(module.instances) + 10 ** 6)
        except CheckError as error:
            problems.append(str(error))
            continue
        chains[bit] = chain
        on_chains.update(chain.flops)
        used_blocks.update(block_chains)
    off_chains = scan_flops - set(on_chains)
    if off_chains:
        problems.append(f"{len(off_chains)} scan flops of {module.name} lie on no chain, "
                        f"for example {sorted(off_chains)[0]}")
    twice = [name for name, count in on_chains.items() if count > 1]
    if twice:
        problems.append(f"{len(twice)} scan flops lie on more than one chain")
    for name, (cell, pins) in module.instances.items():
        if cell not in blocks:
            continue
        for inner in blocks[cell][1].values():
            if used_blocks[(name, inner.scan_in)] != 1:
                problems.append(f"chain {inner.scan_in} of {name} is used {used_blocks[(name, inner.scan_in)]} times")
    return chains, problems


# -----------------------------------------------------------------------------
# Netlists from the databases
# -----------------------------------------------------------------------------
def write_netlist(database, netlist, work, liberty=None):
    script = work / f"write_{netlist.stem}.tcl"
    lines = []
    if liberty:
        lines.append(f"read_liberty {liberty}")
    lines += [
        f"read_db {database}",
        "set physical {}",
        "foreach lib [[ord::get_db] getLibs] {",
        "  foreach master [$lib getMasters] {",
        "    if {[string match CORE_WELLTAP* [$master getType]] || [string match CORE_SPACER* [$master getType]]",
        "        || [string match ENDCAP* [$master getType]] || [string match DECAP* [$master getName]]} {",
        "      lappend physical [$master getName]",
        "    }",
        "  }",
        "}",
        f"write_verilog -remove_cells $physical {netlist}",
    ]
    script.write_text("\n".join(lines) + "\n")
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                         cwd=ROOT, capture_output=True, text=True, timeout=900)
    (work / f"write_{netlist.stem}.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not netlist.exists() or "[ERROR" in run.stdout:
        raise CheckError(f"openroad could not write {netlist} from {database}")


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
def cell_models(cell_names, liberty_paths, work):
    """Verilog models of the used kit cells, written by Yosys from the kit's Liberty."""
    models = work / "cells.v"
    script = work / "cells.ys"
    script.write_text("".join(f"read_liberty -ignore_miss_func {path}\n" for path in liberty_paths)
                      + "select " + " ".join(sorted(cell_names)) + "\n"
                      + f"write_verilog -noattr -selected {models}\n")
    run = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True,
                         env={**os.environ, "TMPDIR": "/tmp"}, timeout=1800)
    (work / "cells.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not models.exists():
        raise CheckError(f"yosys could not write the cell models, see {work / 'cells.log'}")
    written = set(re.findall(r"^module (\S+)\(", models.read_text(), re.M))
    missing = set(cell_names) - written
    if missing:
        raise CheckError(f"no cell model for {', '.join(sorted(missing)[:5])}")
    return models


def write_bench(module, cycles, work):
    width = len(module.bits("scan_in"))
    connections = []
    for name in module.order:
        direction = module.ports[name]
        if name in ("clk_core", "clk_fabric"):
            value = "clock"
        elif name == "scan_in":
            value = "scan_in_bits"
        elif name == "scan_out":
            value = "scan_out_bits"
        elif direction == "output":
            value = ""
        elif name.startswith("rst_") or name in ("scan_en", "test_mode"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{name}({value})")
    connection_list = ",\n".join(connections)
    bench = work / "scan_shift_bench.sv"
    bench.write_text(f"""`timescale 1ns / 1ps

module scan_shift_bench;

  reg              clock = 1'b0;
  reg  [{width - 1}:0] scan_in_bits;
  wire [{width - 1}:0] scan_out_bits;
  reg  [{width - 1}:0] pattern [0:{cycles - 1}];
  integer          cycle;
  integer          observed;

  {module.name} dut (
{connection_list}
  );

  // Scan out is sampled before each rising edge, scan in changes after it
  initial begin
    $readmemh("pattern.hex", pattern);
    observed = $fopen("observed.hex", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in_bits = pattern[cycle];
      #{PERIOD_NS // 2 - 1};
      $fdisplay(observed, "%b", scan_out_bits);
      #1 clock = 1'b1;
      #{PERIOD_NS // 2} clock = 1'b0;
    end
    $fclose(observed);
    $finish;
  end

endmodule
""")
    return bench


def simulate(sources, work, threads):
    obj = work / "obj"
    shutil.rmtree(obj, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--timescale", "1ns/1ps", "--top-module", "scan_shift_bench",
               "-j", str(threads), "--build-jobs", str(threads), "-Mdir", str(obj),
               "-CFLAGS", "-O1", "-o", "scan_shift"] + [str(path) for path in sources]
    build = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=5400)
    (work / "verilator.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        raise CheckError(f"Verilator could not build the bench, see {work / 'verilator.log'}")
    (work / "observed.hex").unlink(missing_ok=True)
    run = subprocess.run([str(obj / "scan_shift")], cwd=work, capture_output=True, text=True, timeout=3600)
    (work / "simulation.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        raise CheckError(f"the simulation stopped, see {work / 'simulation.log'}")


def measured_length(sent, seen, cycles, longest):
    """The one delay and inversion that take every sent bit to the scan output."""
    found = []
    for delay in range(1, longest + 1):
        for inversion in (0, 1):
            if all(seen[cycle] == str(int(sent[cycle - delay]) ^ inversion)
                   for cycle in range(delay, cycles)):
                found.append((delay, inversion))
    return found


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=pathlib.Path, help="database (.odb) or netlist (.v) of the level")
    parser.add_argument("--lane", type=pathlib.Path, help="the lane's database or netlist, for the top")
    parser.add_argument("--lane-lib", type=pathlib.Path, default=ROOT / "build/sgw_lane/views/sgw_lane_TT.lib")
    parser.add_argument("--kit", type=pathlib.Path, default=ROOT / "build/kit")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--write-netlists", action="store_true", help="write the netlists and stop")
    args = parser.parse_args()

    work = args.out.resolve()
    work.mkdir(parents=True, exist_ok=True)
    level = args.design.name
    try:
        # Netlists
        def netlist_of(design, name, liberty=None):
            if design.suffix == ".v":
                return design.resolve()
            netlist = work / name
            write_netlist(design.resolve(), netlist, work, liberty)
            return netlist

        netlist = netlist_of(args.design, "netlist.v", args.lane_lib if args.lane else None)
        lane_netlist = netlist_of(args.lane, "lane.v") if args.lane else None
        if args.write_netlists:
            print(f"scan_shift: netlists written to {work}")
            return 0
        liberty_paths = sorted((args.kit / "lib" / "TT").glob("*.lib"))
        if not liberty_paths:
            raise CheckError(f"no TT Liberty under {args.kit}/lib; run make kit")
        modules = read_netlist(netlist)
        top_name = next(name for name in modules if name != LANE or len(modules) == 1)
        top = modules[top_name]
        level = top_name
        uses_lane = any(cell == LANE for cell, _ in top.instances.values())
        if uses_lane:
            if lane_netlist is None:
                raise CheckError(f"{top_name} holds {LANE} instances: give --lane")
            modules.update(read_netlist(lane_netlist))
            if LANE not in modules:
                raise CheckError(f"{lane_netlist} holds no module {LANE}")

        # Chains, from the netlist alone
        cells = read_liberty(liberty_paths)
        blocks = {}
        problems = []
        if uses_lane:
            lane_chains, lane_problems = trace_module(modules[LANE], cells, {})
            problems += [f"{LANE}: {text}" for text in lane_problems]
            blocks[LANE] = (modules[LANE], lane_chains)
        chains, top_problems = trace_module(top, cells, blocks)
        problems += top_problems
        for chain in chains.values():
            expected = chain.scan_in.replace("scan_in", "scan_out")
            if chain.scan_out != expected:
                problems.append(f"chain from {chain.scan_in} ends at {chain.scan_out}, not {expected}")
        if not chains:
            raise CheckError(f"{top_name} has no scan chain")
        lengths = {bit: chain.length for bit, chain in chains.items()}
        longest = max(lengths.values())

        # Pattern and bench
        bits = top.bits("scan_in")[::-1]
        cycles = 2 * longest + 64
        generator = random.Random(args.seed)
        sent = {bit: "".join(generator.choice("01") for _ in range(cycles)) for bit in bits}
        with open(work / "pattern.hex", "w") as handle:
            for cycle in range(cycles):
                word = "".join(sent[bit][cycle] for bit in reversed(bits))
                handle.write(f"{int(word, 2):x}\n")
        bench = write_bench(top, cycles, work)
        used = {cell for module in modules.values() for cell, _ in module.instances.values()}
        kit_cells = used - OWN_MODELS - set(modules)
        unknown = [cell for cell in kit_cells if cell not in cells]
        if unknown:
            raise CheckError(f"cells with no Liberty: {', '.join(sorted(unknown)[:5])}")
        models = cell_models(kit_cells, liberty_paths, work)
        sources = [models] + [ROOT / path for path in MODELS] + [netlist.resolve()]
        if uses_lane:
            sources.append(lane_netlist.resolve())
        simulate(sources + [bench], work, args.threads)

        # Compare
        rows = (work / "observed.hex").read_text().split()
        if len(rows) != cycles:
            raise CheckError(f"the simulation wrote {len(rows)} of {cycles} cycles")
        seen = {bit: "".join(row[len(bits) - 1 - index] for row in rows) for index, bit in enumerate(bits)}
        report = [f"{'scan in':<14}{'traced':>8}{'inverts':>9}{'simulated':>11}  result"]
        failed = 0
        for bit in bits:
            found = measured_length(sent[bit], seen[bit], cycles, cycles - 64)
            chain = chains.get(bit)
            simulated = ", ".join(str(delay) for delay, _ in found) or "none"
            if chain is None:
                result = "FAIL: not traced"
            elif found == [(chain.length, chain.inversion)]:
                result = "pass"
            else:
                result = "FAIL"
            failed += result != "pass"
            traced = str(chain.length) if chain else "-"
            inverts = ("yes" if chain.inversion else "no") if chain else "-"
            report.append(f"{bit:<14}{traced:>8}{inverts:>9}{simulated:>11}  {result}")
        (work / "chains.txt").write_text("\n".join(report + problems) + "\n")

        chain_count = len(bits)
        total = sum(lengths.values())
        figures = (f"{chain_count} chains, {total} flops, longest {longest}, {cycles} shift cycles, "
                   f"{chain_count - failed} passed")
        if failed or problems:
            for line in problems[:10]:
                print(f"  {line}")
            for line in report:
                if "FAIL" in line:
                    print(f"  {line}")
            print(f"scan_shift {level}: FAIL {figures}, {len(problems)} netlist problems (see {work / 'chains.txt'})")
            return 1
        print(f"scan_shift {level}: PASS {figures}")
        return 0
    except (CheckError, OSError, subprocess.TimeoutExpired, StopIteration, IndexError, KeyError) as error:
        print(f"scan_shift {level}: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
