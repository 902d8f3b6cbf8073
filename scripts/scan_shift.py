#!/usr/bin/env python3
# Scan chain flush

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_MODELS = ROOT / "tests" / "scan" / "cells.v"
MACRO_MODELS = sorted((ROOT / "models").glob("*.v"))
KIT_FAMILIES = ("AO", "OA", "SIMPLE", "INVBUF")
FLAVOUR = re.compile(r"^(\s*\w+_ASAP7_75t)_(L|SL|SRAM)(?=\s)", re.M)
TWIN = re.compile(r"_ASAP7_75t_(L|SL|SRAM)$")
BUFFERS = re.compile(r"(BUF|HB\d)\w+_ASAP7_75t_")
INVERTERS = re.compile(r"(INV|CKINVDC)\w+_ASAP7_75t_")
MARGIN = 100

parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a netlist.")
parser.add_argument("--level", help="level whose database is read, e.g. mlse_tile")
parser.add_argument("--stage", default="place", help="database stage under BUILD_ROOT/LEVEL, e.g. place or final")
parser.add_argument("--build-root", default="build", help="build folder of the grade, e.g. build or build/1g")
parser.add_argument("--block", action="append", default=[], help="hardened block simulated as its own netlist")
parser.add_argument("--netlist", action="append", default=[], help="netlist to read instead of a database")
parser.add_argument("--top", help="top module of --netlist")
parser.add_argument("--clock", action="append", default=[], help="clock port (default clk and ring_clk)")
parser.add_argument("--scan-enable", default="scan_en")
parser.add_argument("--scan-in", default="scan_in")
parser.add_argument("--scan-out", default="scan_out")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--build", help="work folder (default BUILD_ROOT/checks/scan_NAME)")
arguments = parser.parse_args()


def progress(text):
    print(f"[scan] {text}", flush=True)


def stop(text):
    print(f"[scan] cannot run: {text}", flush=True)
    sys.exit(2)


def shown(path):
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail))
        stop(f"{command[0]} failed, see {log}")


# Netlist reader for the flat form that write_verilog gives

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def parse_verilog(text):
    modules = {}
    tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S))
    statement = []
    for token in tokens + [";"]:
        if token != ";":
            statement.append(token)
            continue
        while statement and statement[0] == "endmodule":
            statement = statement[1:]
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(statement[1])
            modules[module.name] = module
        elif head in ("input", "output", "inout", "wire"):
            names = [word for word in statement[1:] if word not in (",", "wire", "reg", "signed")]
            declared = None
            if names and names[0] == "[":
                declared = (int(names[1]), int(names[3]))
                names = names[5:]
            for net in names:
                if declared:
                    module.ranges[net] = declared
                if head != "wire":
                    module.ports[net] = head
        elif head == "assign":
            equal = statement.index("=")
            module.assigns.append((expression(statement[1:equal], module), expression(statement[equal + 1:], module)))
        elif len(statement) > 3 and statement[2] == "(":
            module.instances.append((head, statement[1].lstrip("\\"), connections(statement[3:-1], module)))
        statement = []
    return modules


def expression(tokens, module):
    """Bit nets of an expression, most significant first."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
        elif re.fullmatch(r"\d+'[bB][01xXzZ_]+", token):
            bits.extend(f"constant {digit}" for digit in token.split("'")[1][1:].replace("_", ""))
            position += 1
        elif token.startswith("\\"):
            bits.append(token)
            position += 1
        elif position + 1 < len(tokens) and tokens[position + 1] == "[":
            bits.append(f"{token}[{tokens[position + 2]}]")
            position += 4
        else:
            bits.extend(module.bits(token))
            position += 1
    return bits


def connections(tokens, module):
    """{pin: bit nets} of an instance's named connections."""
    found = {}
    position = 0
    while position < len(tokens):
        if tokens[position] == "." and position + 2 < len(tokens):
            pin = tokens[position + 1]
            depth = 0
            end = position + 2
            while end < len(tokens):
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            found[pin] = expression(tokens[position + 3:end], module)
            position = end + 1
        else:
            position += 1
    return found


def pin_bits(module, pin, nets):
    """Pin bit names of a connection, most significant first."""
    if module is not None and pin in module.ranges:
        return module.bits(pin)
    if len(nets) == 1:
        return [pin]
    return [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]


# Chain tracing

class Chains:
    def __init__(self, modules, models, options):
        self.modules = modules
        self.models = models
        self.options = options
        self.traced = {}
        self.loads = {}

    def scan_flops(self, name):
        module = self.modules[name]
        own = sum(1 for master, _, _ in module.instances if master.startswith("SDFH"))
        return own + sum(self.scan_flops(master) for master, _, _ in module.instances if master in self.modules)

    def wiring(self, name):
        """{net: [(master, instance, pin bit, connections)]} of every input that a net drives."""
        if name in self.loads:
            return self.loads[name]
        module = self.modules[name]
        loads = {}
        for master, instance, pins in module.instances:
            inner = self.modules.get(master) or self.models.get(TWIN.sub("_ASAP7_75t_R", master))
            for pin, nets in pins.items():
                if inner and inner.ports.get(pin, "input") != "input":
                    continue
                for bit, net in zip(pin_bits(inner, pin, nets), nets):
                    loads.setdefault(net, []).append((master, instance, bit, pins))
        for target, source in module.assigns:
            for left, right in zip(target, source):
                loads.setdefault(right, []).append(("assign", left, "", {}))
        self.loads[name] = loads
        return loads

    def trace(self, name, start):
        """(flops, inversions, output port bit, problem) from an input port bit of a module."""
        key = (name, start)
        if key not in self.traced:
            self.traced[key] = self.follow(name, start)
        return self.traced[key]

    def follow(self, name, start):
        module = self.modules[name]
        loads = self.wiring(name)
        port = self.options.scan_out
        outputs = set(module.bits(port)) if module.ports.get(port) == "output" else set()
        flops = 0
        inversions = 0
        net = start
        where = start
        seen = set()
        while True:
            ends = self.reach(net, loads, outputs)
            if len(ends) != 1:
                what = "nothing" if not ends else f"{len(ends)} places"
                return flops, inversions, None, f"the chain reaches {what} after {where}"
            kind, item, inverted = ends[0]
            inversions += inverted
            if kind == "port":
                return flops, inversions, item, None
            if kind == "flop":
                instance, pins = item
                if instance in seen:
                    return flops, inversions, None, f"the chain loops at {instance}"
                seen.add(instance)
                flops += 1
                inversions += 1
                where = instance
                if not pins.get("QN"):
                    return flops, inversions, None, f"{instance} has no QN connection"
                net = pins["QN"][0]
                continue

            # Step over the chain inside a hardened block
            master, instance, bit, pins = item
            inner = self.modules[master]
            inner_flops, inner_inversions, end, problem = self.trace(master, bit)
            flops += inner_flops
            inversions += inner_inversions
            if problem:
                return flops, inversions, None, f"inside {instance}: {problem}"
            port = re.sub(r"\[\d+\]$", "", end)
            if not pins.get(port):
                return flops, inversions, None, f"{instance}/{end} is not connected"
            net = pins[port][pin_bits(inner, port, pins[port]).index(end)]
            where = f"{instance}/{end}"

    def reach(self, net, loads, outputs):
        """Scan inputs of flops and blocks, and scan outputs, that a net reaches through buffers and inverters."""
        found = []
        queue = [(net, 0)]
        visited = {net}
        while queue:
            current, inverted = queue.pop()
            if current in outputs:
                found.append(("port", current, inverted))
            for master, instance, bit, pins in loads.get(current, []):
                if master == "assign":
                    following = [instance]
                    parity = 0
                elif master.startswith("SDFH"):
                    if bit == "SI":
                        found.append(("flop", (instance, pins), inverted))
                    continue
                elif master in self.modules:
                    if re.sub(r"\[\d+\]$", "", bit) == self.options.scan_in:
                        found.append(("block", (master, instance, bit, pins), inverted))
                    continue
                elif BUFFERS.match(master) or INVERTERS.match(master):
                    following = pins.get("Y", [])
                    parity = int(bool(INVERTERS.match(master)))
                else:
                    continue
                for after in following:
                    if after not in visited:
                        visited.add(after)
                        queue.append((after, inverted ^ parity))
        return found


def model_ports(paths):
    """{module: Module with port directions} of the simulation models."""
    found = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            module = Module(match.group(1))
            for direction, names in re.findall(r"\b(input|output|inout)\b(?:\s+(?:reg|wire))?(?:\s*\[[^\]]*\])?\s+([^;]+);", match.group(2)):
                for name in names.split(","):
                    module.ports[name.strip()] = direction
            found[module.name] = module
    return found


# Work out what is simulated

flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    stop("FLOW_HOME is not set")
kit = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
kit_files = sorted(path for family in KIT_FAMILIES for path in kit.glob(f"asap7sc7p5t_{family}_RVT_TT_*.v")) + [kit / "empty.v"]
if len(kit_files) != len(KIT_FAMILIES) + 1:
    stop(f"the kit's cell models are incomplete under {kit}")
clocks = arguments.clock or ["clk", "ring_clk"]

if arguments.level:
    name = arguments.level
elif arguments.netlist and arguments.top:
    name = arguments.top
else:
    stop("give --level, or --netlist with --top")
build_root = ROOT / arguments.build_root
build = Path(arguments.build or build_root / "checks" / f"scan_{name}").resolve()
build.mkdir(parents=True, exist_ok=True)
started = time.time()

# Write each level's netlist from its database
netlists = [Path(path) for path in arguments.netlist]
if arguments.level:
    for level in [arguments.level] + arguments.block:
        odb = build_root / level / f"{arguments.stage}.odb"
        if not odb.exists():
            stop(f"no database {shown(odb)}")
        netlist = build / f"{level}.v"
        progress(f"writing {netlist.name} from {shown(odb)}")
        script = build / f"write_{level}.tcl"
        script.write_text(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
        run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)], build / f"write_{level}.log")
        netlists.append(netlist)
for netlist in netlists:
    if not netlist.exists():
        stop(f"no netlist {netlist}")

# Read the netlists and the models' ports
progress(f"reading {', '.join(path.name for path in netlists)}")
modules = {}
for netlist in netlists:
    modules.update(parse_verilog(netlist.read_text(errors="replace")))
if name not in modules:
    stop(f"no module {name} in the netlists")
models = model_ports(kit_files + [CELL_MODELS] + MACRO_MODELS)
missing = sorted({TWIN.sub("_ASAP7_75t_R", master) for module in modules.values()
                  for master, _, _ in module.instances} - models.keys() - modules.keys())
if missing:
    stop(f"no simulation model for {', '.join(missing[:8])}")

top = modules[name]
for port in (arguments.scan_enable, arguments.scan_in):
    if top.ports.get(port) != "input":
        stop(f"{name} has no input port {port}")
chain_count = len(top.bits(arguments.scan_in))
out_bits = top.bits(arguments.scan_out) if top.ports.get(arguments.scan_out) == "output" else []

# Trace each chain from its input to its output
progress(f"tracing {chain_count} chains")
chains = Chains(modules, models, arguments)
expected = {}
outputs = {}
problems = {}
covered = 0
for index in range(chain_count):
    start = f"{arguments.scan_in}[{index}]" if arguments.scan_in in top.ranges else arguments.scan_in
    flops, inversions, end, problem = chains.trace(name, start)
    wanted = f"{arguments.scan_out}[{index}]" if arguments.scan_in in top.ranges else arguments.scan_out
    if problem is None and end != wanted:
        problem = f"the chain ends at {end}, not at {wanted}"
    if problem is None and flops == 0:
        problem = "the chain holds no flop"
    if wanted not in out_bits:
        problem = f"{name} has no output {wanted}"
    else:
        outputs[index] = out_bits.index(wanted)
    covered += flops
    expected[index] = (flops, inversions % 2)
    if problem:
        problems[index] = problem
    progress(f"chain {index}: {flops} flops traced" + (f", {problem}" if problem else ""))
total = chains.scan_flops(name)

# Write the bench, a random pattern into every chain
cycles = max(flops for flops, _ in expected.values()) + MARGIN
rng = random.Random(1)
pattern = [rng.getrandbits(chain_count) for _ in range(cycles)]
width = max(1, (chain_count + 3) // 4)
(build / "pattern.hex").write_text("".join(f"{word:0{width}x}\n" for word in pattern))
hookups = []
for port, direction in top.ports.items():
    if port in clocks:
        hookups.append(f"    .{port}(clock)")
    elif port == arguments.scan_enable:
        hookups.append(f"    .{port}(1'b1)")
    elif port == arguments.scan_in:
        hookups.append(f"    .{port}(scan_in)")
    elif port == arguments.scan_out:
        hookups.append(f"    .{port}(scan_out)")
    elif direction == "input":
        hookups.append(f"    .{port}('0)")
out_width = len(out_bits) or 1
bench = f"""// Scan shift bench
`timescale 1ns/1ps

module scan_tb;
  reg clock = 1'b0;
  reg [{chain_count - 1}:0] scan_in = '0;
  wire [{out_width - 1}:0] scan_out;
  reg [{chain_count - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer trace;

  {name} dut (
{("," + chr(10)).join(hookups)}
  );

  always #5 clock = ~clock;

  // Sample the outputs and apply the next bit on the falling edge
  initial begin
    $readmemh("pattern.hex", pattern);
    trace = $fopen("shifted.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clock);
      $fwrite(trace, "%b\\n", scan_out);
      scan_in = pattern[cycle];
    end
    @(negedge clock);
    $fwrite(trace, "%b\\n", scan_out);
    $fclose(trace);
    $finish;
  end
endmodule
"""
(build / "scan_tb.v").write_text(bench)

# Give every cell the model of its RVT twin, since flavours share a function
sources = []
for netlist in netlists:
    renamed = build / f"{netlist.stem}_sim.v"
    renamed.write_text(FLAVOUR.sub(r"\1_R", netlist.read_text(errors="replace")))
    sources.append(str(renamed))

# Verilate each hardened block once, since a flat model repeats its code for
# every copy and took 18 minutes to build at the top
blocks = [master for master in modules if master != name]
options = []
if blocks:
    config = build / "blocks.vlt"
    config.write_text("`verilator_config\n" + "".join(f'hier_block -module "{block}"\n' for block in blocks))
    options = ["--hierarchical", str(config)]

# Compile and run
progress(f"compiling with Verilator ({arguments.jobs} jobs)")
objects = build / "obj"
shutil.rmtree(objects, ignore_errors=True)
run(["verilator", "--binary", "--timing", *options, "-j", str(arguments.jobs), "--top-module", "scan_tb",
     "-Wno-SPECIFYIGN", "-Wno-lint", "-Wno-style", "-Mdir", str(objects), "-o", "scan_sim",
     str(build / "scan_tb.v"), *sources, str(CELL_MODELS), *map(str, MACRO_MODELS), *map(str, kit_files)],
    build / "compile.log")
progress(f"shifting {cycles} cycles")
shifted_path = build / "shifted.txt"
shifted_path.unlink(missing_ok=True)
subprocess.run([str(objects / "scan_sim")], cwd=build, stdout=open(build / "run.log", "w"), stderr=subprocess.STDOUT)
if not shifted_path.exists():
    stop(f"the simulation wrote no output, see {build / 'run.log'}")
shifted = [line.strip() for line in shifted_path.read_text().splitlines()]
if len(shifted) != cycles + 1:
    stop(f"the simulation stopped after {len(shifted)} of {cycles + 1} samples")


def observed(position):
    return [line[position] for line in shifted]


def applied(index):
    return [str(word >> index & 1) for word in pattern]


def matches(seen, driven, delay, inverted):
    span = range(0, min(cycles, cycles + 1 - delay))
    flip = {"0": "1", "1": "0"}
    return all(seen[time + delay] == (flip[driven[time]] if inverted else driven[time]) for time in span)


# Compare each chain with its pattern
failed = 0
print(f"{'chain':>5} {'length':>7} {'output':>8}  result", flush=True)
for index in range(chain_count):
    flops, inverted = expected[index]
    driven = applied(index)
    problem = [problems[index]] if index in problems else []
    seen = observed(outputs[index]) if index in outputs else None
    if seen and flops and not matches(seen, driven, flops, inverted):
        found = [(delay, flip) for delay in range(1, cycles - MARGIN // 2) for flip in (0, 1)
                 if matches(seen, driven, delay, flip)]
        if found:
            delay, flip = found[0]
            problem.append(f"the pattern leaves after {delay} cycles{' inverted' if flip else ''}, not {flops}")
        else:
            problem.append("the pattern never leaves the chain")
    polarity = "inverted" if inverted else "true"
    verdict = f"FAIL ({'; '.join(problem)})" if problem else "PASS"
    failed += bool(problem)
    print(f"{index:>5} {flops:>7} {polarity:>8}  {verdict}", flush=True)

if covered != total:
    print(f"FAIL {total - covered} of {total} scan flops lie on no chain", flush=True)
    failed += 1
seconds = time.time() - started
if failed:
    print(f"scan_shift {name}: FAIL ({failed} problems, {seconds:.0f} s)", flush=True)
    sys.exit(1)
print(f"scan_shift {name}: PASS ({chain_count} chains, {covered} of {total} scan flops, {seconds:.0f} s)", flush=True)
