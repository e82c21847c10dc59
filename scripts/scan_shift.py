#!/usr/bin/env python3
import argparse
import math
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

from netlist_reader import NetlistError, parse_netlist

REPOSITORY = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
CELL_MODELS = PLATFORM / "verilog" / "stdcell"
COMBINATIONAL_MODELS = ["AO", "INVBUF", "OA", "SIMPLE"]
THRESHOLDS = ["R", "L", "SL"]

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(SDF[HL]|DFF|DH[LH]|DL[LH]|ICG)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w+_ASAP7_75t_(R|L|SL)$")
HELD_HIGH = {"test_mode", "scan_en"}

# SEQUENTIAL MODELS
# The library's flops and clock gate update through UDPs in the active region,
# so in a zero-delay run a flop behind a clock gate or buffer takes its
# neighbour's new value. These models update with nonblocking assignments.
SEQUENTIAL_MODELS = [
    (r"SDFHx", "QN, D, SE, SI, CLK", "output reg QN;\n  input D, SE, SI, CLK;\n"
     "  always @(posedge CLK) QN <= SE ? ~SI : ~D;"),
    (r"SDFLx", "QN, D, SE, SI, CLK", "output reg QN;\n  input D, SE, SI, CLK;\n"
     "  always @(negedge CLK) QN <= SE ? ~SI : ~D;"),
    (r"DFFHQNx", "QN, D, CLK", "output reg QN;\n  input D, CLK;\n  always @(posedge CLK) QN <= ~D;"),
    (r"DFFLQNx", "QN, D, CLK", "output reg QN;\n  input D, CLK;\n  always @(negedge CLK) QN <= ~D;"),
    (r"DFFHQx", "Q, D, CLK", "output reg Q;\n  input D, CLK;\n  always @(posedge CLK) Q <= D;"),
    (r"DFFLQx", "Q, D, CLK", "output reg Q;\n  input D, CLK;\n  always @(negedge CLK) Q <= D;"),
    (r"ICGx", "GCLK, ENA, SE, CLK", "output GCLK;\n  input ENA, SE, CLK;\n  reg enable_latch;\n"
     "  always @(CLK or ENA or SE)\n    if (!CLK)\n      enable_latch <= ENA | SE;\n"
     "  assign GCLK = CLK & enable_latch;"),
]


# CELL LIBRARY
def library_cells():
    outputs = {}
    buffers = {}
    for family in COMBINATIONAL_MODELS:
        text = next(CELL_MODELS.glob(f"asap7sc7p5t_{family}_RVT_TT_*.v")).read_text()
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R \(.*?\);(.*?)^endmodule", text, re.M | re.S):
            base, body = match.groups()
            declared = re.findall(r"^\s*output ([\w, ]+);", body, re.M)
            pins = {pin.strip() for line in declared for pin in line.split(",")}
            function = body.split("// Function")[-1].split("// Timing")[0]
            gates = re.findall(r"^\s*(\w+) \(([^)]*)\);", function, re.M)
            for threshold in THRESHOLDS:
                cell = f"{base}_ASAP7_75t_{threshold}"
                outputs[cell] = pins
                if len(gates) == 1 and gates[0][0] in ("buf", "not") and gates[0][1] == "Y, A":
                    buffers[cell] = gates[0][0] == "not"
    return outputs, buffers


def sequential_model(cell):
    for pattern, ports, body in SEQUENTIAL_MODELS:
        if re.match(pattern + r"\w+_ASAP7_75t_(R|L|SL)$", cell):
            return f"module {cell} ({ports});\n  {body}\nendmodule\n"
    return None


def write_cell_models(build, cells):
    folder = build / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for family in COMBINATIONAL_MODELS:
        source = next(CELL_MODELS.glob(f"asap7sc7p5t_{family}_RVT_TT_*.v"))
        files.append(source)
        text = source.read_text()
        for threshold in THRESHOLDS[1:]:
            copy = folder / f"{family}_{threshold}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
            files.append(copy)
    sequential = folder / "sequential.v"
    sequential.write_text("`timescale 1ns/1ps\n" + "".join(sequential_model(cell) for cell in sorted(cells)))
    files.append(sequential)
    return files


# BLACK BOXES
def lef_macros(paths, wanted):
    found = {}
    for path in paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^\s*MACRO (\S+)(.*?)^\s*END \1(?=\s)", text, re.M | re.S):
            if macro.group(1) not in wanted or macro.group(1) in found:
                continue
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1(?=\s)", macro.group(2), re.M | re.S):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                direction = re.search(r"DIRECTION (\w+)", pin.group(2)).group(1).lower()
                bus = re.match(r"(.+)\[(\d+)\]$", pin.group(1))
                base = bus.group(1) if bus else pin.group(1)
                entry = pins.setdefault(base, [direction, set()])
                if bus:
                    entry[1].add(int(bus.group(2)))
            found[macro.group(1)] = pins
    return found


def stub_text(name, pins):
    ports = []
    ties = []
    for pin, (direction, indices) in sorted(pins.items()):
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        ports.append(f"  {direction} wire {width}{escaped(pin)}")
        if direction == "output":
            ties.append(f"  assign {escaped(pin)} = '0;\n")
    return f"module {escaped(name)} (\n" + ",\n".join(ports) + "\n);\n" + "".join(ties) + "endmodule\n"


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


# DESIGN
# A scope is (parent scope, module name, index of the instance in the parent).
class Design:
    def __init__(self, top, modules, library, buffers, stubs):
        self.top = top
        self.modules = modules
        self.library = library
        self.buffers = buffers
        self.stubs = stubs
        self.root = (None, top, None)

    def is_output(self, master, pin):
        if master in self.modules:
            return self.modules[master].directions.get(pin) == "output"
        if master in self.stubs:
            return self.stubs[master].get(pin, ["input"])[0] == "output"
        return pin in self.library.get(master, ())

    def module(self, scope):
        return self.modules[scope[1]]

    def name(self, scope, number):
        names = [self.module(scope).instances[number].name]
        while scope[0] is not None:
            names.append(self.module(scope[0]).instances[scope[2]].name)
            scope = scope[0]
        return "/".join(reversed(names))

    def follow(self, scope, bit, scan_out):
        endpoints = []
        stack = [(scope, bit, 0)]
        seen = set()
        while stack:
            scope, bit, inversions = stack.pop()
            if (scope, bit) in seen:
                continue
            seen.add((scope, bit))
            module = self.module(scope)
            for number, pin, position in module.sinks.get(bit, ()):
                instance = module.instances[number]
                master = instance.master
                if self.is_output(master, pin):
                    continue
                if master in self.modules:
                    port = self.modules[master].port_bits.get(pin, [])
                    offset = position + len(port) - len(instance.connections[pin])
                    if 0 <= offset < len(port):
                        stack.append(((scope, master, number), port[offset], inversions))
                elif SCAN_FLOP.match(master):
                    if pin == "SI":
                        endpoints.append(("flop", scope, number, inversions))
                elif master in self.buffers:
                    if instance.connections.get("Y"):
                        stack.append((scope, instance.connections["Y"][0], inversions + self.buffers[master]))
                elif master in self.stubs:
                    endpoints.append(("black box", scope, number, pin))
            for target in module.assign_sinks.get(bit, ()):
                stack.append((scope, target, inversions))
            port = module.port_of_bit.get(bit)
            if not port or module.directions.get(port[0]) != "output":
                continue
            if scope[0] is None:
                if port[0] == scan_out:
                    endpoints.append(("port", bit[1] or 0, inversions))
                continue
            connection = self.module(scope[0]).instances[scope[2]].connections.get(port[0], [])
            offset = port[1] - len(module.port_bits[port[0]]) + len(connection)
            if 0 <= offset < len(connection):
                stack.append((scope[0], connection[offset], inversions))
        return endpoints

    def trace(self, chain, scan_in, scan_out):
        scope = self.root
        bit = (scan_in, chain if self.modules[self.top].ranges.get(scan_in) else None)
        flops = []
        visited = set()
        inversions = 0
        last = f"{scan_in}[{chain}]"
        while True:
            endpoints = self.follow(scope, bit, scan_out)
            scan = [point for point in endpoints if point[0] in ("flop", "port")]
            boxes = [point for point in endpoints if point[0] == "black box" and point[3].startswith(scan_in)]
            if not scan and boxes:
                return flops, inversions, f"enters black box {self.name(boxes[0][1], boxes[0][2])}"
            if not scan:
                return flops, inversions, f"{last} reaches no scan input"
            if len(scan) > 1:
                return flops, inversions, f"{last} drives {len(scan)} scan inputs"
            point = scan[0]
            if point[0] == "port":
                inversions += point[2]
                if point[1] != chain:
                    return flops, inversions, f"ends on {scan_out}[{point[1]}]"
                return flops, inversions, None
            _, scope, number, hops = point
            if (scope, number) in visited:
                return flops, inversions, f"closes a loop at {self.name(scope, number)}"
            visited.add((scope, number))
            flops.append((scope, number))
            inversions += hops + 1
            last = self.name(scope, number)
            output = self.module(scope).instances[number].connections.get("QN")
            if not output:
                return flops, inversions, f"{last} has no output connected"
            bit = output[0]

    def sequential_cells(self, scope=None):
        scope = scope or self.root
        for number, instance in enumerate(self.module(scope).instances):
            if instance.master in self.modules:
                yield from self.sequential_cells((scope, instance.master, number))
            elif SEQUENTIAL.match(instance.master) and not CLOCK_GATE.match(instance.master):
                yield scope, number, instance.master


def netlist_from_database(database, build, number):
    output = build / "netlist" / f"database_{number}.v"
    output.parent.mkdir(parents=True, exist_ok=True)
    script = build / "netlist" / f"database_{number}.tcl"
    script.write_text(f"""read_db {{{Path(database).resolve()}}}
set physical {{}}
foreach library [[ord::get_db] getLibs] {{
  foreach master [$library getMasters] {{
    set signal 0
    foreach terminal [$master getMTerms] {{
      if {{[$terminal getSigType] ni {{POWER GROUND}}}} {{
        set signal 1
      }}
    }}
    if {{!$signal}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {{{output}}}
""")
    status, _ = run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], output.with_suffix(".log"))
    if status != 0 or not output.exists():
        raise NetlistError(f"openroad wrote no netlist from {database} (see {output.with_suffix('.log')})")
    return output


def load(netlists, build, extra_lefs):
    paths = []
    for number, netlist in enumerate(netlists):
        if not Path(netlist).exists():
            raise NetlistError(f"{netlist} does not exist")
        paths.append(netlist_from_database(netlist, build, number) if netlist.endswith(".odb") else Path(netlist))

    # Netlists of different levels can define arithmetic modules of the same
    # name with different contents, so a repeated name is prefixed with the
    # level of its netlist in the simulation copy.
    modules = {}
    sources = {}
    edits = {}
    levels = {}
    for path in paths:
        parsed, text = parse_netlist(path)
        sources[path] = text
        edits[path] = []
        instantiated = {instance.master for module in parsed.values() for instance in module.instances}
        level = next((name for name in parsed if name not in instantiated), Path(path).stem)
        if level in modules or level in levels.values():
            raise NetlistError(f"{level} is defined by more than one netlist")
        levels[path] = level
        renamed = {name: f"{level}__{name}" for name in parsed if name in modules}
        for name, module in parsed.items():
            if name in renamed:
                module.name = renamed[name]
                edits[path].append((*module.name_span, escaped(module.name)))
            for instance in module.instances:
                if instance.master in renamed:
                    instance.master = renamed[instance.master]
                    edits[path].append((*instance.master_span, escaped(instance.master)))
            modules[module.name] = module

    library, buffers = library_cells()
    masters = {instance.master for module in modules.values() for instance in module.instances}
    sequential = {master for master in masters if sequential_model(master)}
    unmodelled = {master for master in masters if SEQUENTIAL.match(master) and master not in sequential}
    if unmodelled:
        raise NetlistError("no shift model for " + ", ".join(sorted(unmodelled)))
    for master in sequential:
        library[master] = set(re.findall(r"output (?:reg )?(\w+);", sequential_model(master)))
    unknown = masters - set(modules) - set(library)
    search = [PLATFORM / "lef" / f"{name}.lef" for name in unknown]
    search += [REPOSITORY / "views" / f"{name}.lef" for name in unknown]
    search += [Path(lef) for lef in extra_lefs]
    stubs = lef_macros([path for path in search if path.exists()], unknown)
    if unknown - set(stubs):
        raise NetlistError("no model or LEF for " + ", ".join(sorted(unknown - set(stubs))))
    for module in modules.values():
        module.index()
    return modules, library, buffers, stubs, sources, edits, levels, sequential


# NEGATIVE TEST
def break_chain(design, chain, flops, mode, sources, edits):
    middle = len(flops) // 2
    victims = flops[middle:middle + (1 if mode == "cut" else 2)]
    pin = re.compile(r"\.SI\s*\(([^()]*)\)")
    statements = []
    for scope, number in victims:
        module = design.module(scope)
        start, end = module.instances[number].span
        statements.append((module.source, start, end, sources[module.source][start:end]))
    if mode == "cut":
        source, start, end, statement = statements[0]
        edits[source].append((start, end, pin.sub(".SI(1'b0)", statement)))
        return f"chain {chain}, SI tied low at {design.name(*victims[0])}"
    if statements[0][0] != statements[1][0]:
        raise NetlistError("the links to swap lie in different netlists")
    nets = [pin.search(statement).group(1) for _, _, _, statement in statements]
    for (source, start, end, statement), net in zip(statements, reversed(nets)):
        edits[source].append((start, end, pin.sub(lambda _: f".SI({net})", statement)))
    return f"chain {chain}, SI swapped between {design.name(*victims[0])} and {design.name(*victims[1])}"


# SIMULATION
def write_bench(build, top, cycles, period, clock, scan_in, scan_out):
    connections = []
    for port in top.ports:
        if port == clock:
            source = "clock"
        elif port == scan_in:
            source = "scan_input"
        elif port == scan_out:
            source = "scan_output"
        elif top.directions.get(port) != "input":
            source = ""
        elif port in HELD_HIGH or port.endswith("_rst_n"):
            source = "'1"
        else:
            source = "'0"
        connections.append(f"    .{escaped(port)}({source})")
    width = len(top.bits(scan_in))
    port_list = ",\n".join(connections)
    bench = build / "scan_bench.sv"
    bench.write_text(f"""`timescale 1ns/1ps
module scan_bench;

  logic clock = 1'b0;
  logic [{width - 1}:0] scan_input = '0;
  wire [{width - 1}:0] scan_output;
  logic [{width - 1}:0] pattern [{cycles}];
  int response;

  {escaped(top.name)} dut (
{port_list}
  );

  always #{period / 2} clock = ~clock;

  // Each cycle's scan output is sampled at the falling edge, and the next
  // scan input is applied at the same edge.
  initial begin
    $readmemh("pattern.hex", pattern);
    response = $fopen("response.hex", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      $fdisplay(response, "%h", scan_output);
      scan_input = pattern[cycle];
      @(negedge clock);
    end
    $fclose(response);
    $finish;
  end

endmodule
""")
    return bench


def run(command, log, folder=None):
    started = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=folder).returncode
        except FileNotFoundError:
            handle.write(f"{command[0]} not found\n")
            status = 127
    return status, time.monotonic() - started


def simulate(build, files, cycles, inputs, width, jobs):
    with open(build / "pattern.hex", "w") as handle:
        for cycle in range(cycles):
            word = sum(int(inputs[chain][cycle]) << chain for chain in range(width))
            handle.write(f"{word:0{(width + 3) // 4}x}\n")
    objects = build / "obj"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "scan_bench",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTITOP",
               "-j", str(jobs), "--build-jobs", str(jobs), "-Mdir", str(objects), "-o", "scan_bench",
               "-MAKEFLAGS", "OPT_FAST=-O0"] + [str(path) for path in files]
    status, build_time = run(command, build / "verilator.log")
    if status != 0:
        return None, build_time, 0.0, f"verilator build failed (see {build / 'verilator.log'})"
    response = build / "response.hex"
    response.unlink(missing_ok=True)
    status, run_time = run([str(objects / "scan_bench")], build / "simulation.log", build)
    if status != 0 or not response.exists():
        return None, build_time, run_time, f"simulation failed (see {build / 'simulation.log'})"
    words = [int(line, 16) for line in response.read_text().split()]
    if len(words) != cycles:
        return None, build_time, run_time, f"simulation wrote {len(words)} of {cycles} cycles"
    outputs = {chain: "".join(str(word >> chain & 1) for word in words) for chain in range(width)}
    return outputs, build_time, run_time, None


# CHECKS
def measured_latency(inputs, outputs, overlap=64):
    cycles = len(inputs)
    inverted = inputs.translate(str.maketrans("01", "10"))
    for latency in range(cycles - overlap):
        if outputs[latency:] == inputs[:cycles - latency]:
            return str(latency)
        if outputs[latency:] == inverted[:cycles - latency]:
            return f"{latency} inv"
    levels = set(outputs[cycles // 2:])
    return f"stuck {levels.pop()}" if len(levels) == 1 else "no shift"


def read_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+) length (\d+) first (\S+) last (\S+)", line)
        if match:
            chains[int(match.group(1))] = (int(match.group(2)), match.group(3).replace("\\", ""),
                                           match.group(4).replace("\\", ""))
    return chains


def chain_list(text, width):
    if text is None:
        return list(range(width))
    chains = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        chains += range(int(first), int(last or first) + 1)
    if not chains or min(chains) < 0 or max(chains) >= width:
        raise NetlistError(f"chains {text} lie outside 0 to {width - 1}")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of an implemented netlist.")
    parser.add_argument("top", help="top module of the level")
    parser.add_argument("netlists", nargs="+",
                        help="Verilog netlists or OpenDB databases of the level and its partitions")
    parser.add_argument("--chains", help="chains to check, for example 12-15 (default: all)")
    parser.add_argument("--report", help="the level's scan_chains.rpt, compared with the traced chains")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a black box (repeatable)")
    parser.add_argument("--build", help="work folder (default: build/scan/TOP)")
    parser.add_argument("--break", dest="breakage", choices=["cut", "swap"],
                        help="negative test: cut a link of the first checked chain, or swap two of its links")
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    name = arguments.top + (f"_{arguments.breakage}" if arguments.breakage else "")
    build = Path(arguments.build or REPOSITORY / "build" / "scan" / name).resolve()
    build.mkdir(parents=True, exist_ok=True)
    (build / "scan_shift.rpt").unlink(missing_ok=True)
    lines = []
    failures = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    # STRUCTURE
    started = time.monotonic()
    modules, library, buffers, stubs, sources, edits, levels, sequential = \
        load(arguments.netlists, build, arguments.lef)
    if arguments.top not in modules:
        raise NetlistError(f"no netlist defines {arguments.top}")
    design = Design(arguments.top, modules, library, buffers, stubs)
    top = modules[arguments.top]
    for port in (arguments.clock, arguments.scan_in, arguments.scan_out):
        if port not in top.directions:
            raise NetlistError(f"{arguments.top} has no port {port}")
    width = len(top.bits(arguments.scan_out))
    selected = chain_list(arguments.chains, width)
    traces = {chain: design.trace(chain, arguments.scan_in, arguments.scan_out) for chain in range(width)}
    report = read_report(arguments.report) if arguments.report else {}
    on_chain = {flop for flops, _, _ in traces.values() for flop in flops}
    cells = list(design.sequential_cells())
    scan_flops = [(scope, number) for scope, number, master in cells if SCAN_FLOP.match(master)]
    off_chain = [flop for flop in scan_flops if flop not in on_chain]
    others = {}
    for scope, number, master in cells:
        if not SCAN_FLOP.match(master):
            others.setdefault(master, []).append(design.name(scope, number))
    structure_time = time.monotonic() - started

    if arguments.breakage:
        complete = [chain for chain in selected if traces[chain][2] is None and len(traces[chain][0]) >= 4]
        if not complete:
            raise NetlistError("no complete chain of four or more flops to break")
        chain = complete[0]
        say("negative test: " + break_chain(design, chain, traces[chain][0], arguments.breakage, sources, edits))

    # SIMULATION
    # A chain that could not be traced is shifted as long as the level has
    # flops per chain, so that its measured latency is still shown.
    lengths = [len(traces[chain][0]) for chain in selected if traces[chain][2] is None]
    if len(lengths) < len(selected):
        lengths.append(math.ceil(len(cells) / width))
    cycles = 2 * max(lengths) + 64
    generator = random.Random(arguments.seed)
    inputs = {chain: "".join(generator.choice("01") for _ in range(cycles)) for chain in range(width)}
    stub_file = build / "black_boxes.v"
    stub_file.write_text("".join(stub_text(macro, pins) for macro, pins in sorted(stubs.items())))
    files = [write_bench(build, top, cycles, arguments.period, arguments.clock, arguments.scan_in,
                         arguments.scan_out), stub_file]
    for path, text in sources.items():
        for start, end, replacement in sorted(edits[path], reverse=True):
            text = text[:start] + replacement + text[end:]
        copy = build / "netlist" / f"{levels[path]}.v"
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text)
        files.append(copy)
    files += write_cell_models(build, sequential)
    outputs, build_time, run_time, problem = simulate(build, files, cycles, inputs, width, arguments.jobs)
    if problem:
        failures.append(problem)

    # RESULTS
    say(f"scan shift {arguments.top}: {width} chains, {len(selected)} checked, "
        f"{arguments.clock} {arguments.period:g} ns, {cycles} cycles")
    say(f"{'chain':>5}  {'flops':>6}  {'inverting':>9}  {'report':>6}  {'simulated':>9}  result")
    for chain in range(width):
        flops, inversions, problem = traces[chain]
        if chain not in selected:
            say(f"{chain:>5}  {'':>6}  {'':>9}  {'':>6}  {'':>9}  not checked" + (f" ({problem})" if problem else ""))
            continue
        notes = [problem] if problem else []
        length = len(flops)
        inverting = inversions % 2
        expected = report.get(chain)
        if arguments.report and expected is None:
            notes.append("missing from the report")
        elif expected and not problem:
            ends = (design.name(*flops[0]), design.name(*flops[-1])) if flops else ("", "")
            if expected != (length, *ends):
                notes.append(f"report gives {expected[0]} flops from {expected[1]} to {expected[2]}")
        simulated = "-"
        if outputs is None:
            notes.append("not simulated")
        else:
            simulated = measured_latency(inputs[chain], outputs[chain])
            if problem:
                notes.append("no expected response")
            else:
                shifted = cycles - length
                wrong = sum(1 for cycle in range(length, cycles)
                            if int(outputs[chain][cycle]) != int(inputs[chain][cycle - length]) ^ inverting)
                if wrong:
                    notes.append(f"{wrong} of {shifted} shifted bits differ")
        say(f"{chain:>5}  {length:>6}  {'yes' if inverting else 'no':>9}  {expected[0] if expected else '-':>6}  "
            f"{simulated:>9}  " + ("FAIL (" + "; ".join(notes) + ")" if notes else "PASS"))
        if notes:
            failures.append(f"chain {chain}: " + "; ".join(notes))

    say(f"scan flops {len(scan_flops)}, on traced chains {len(on_chain)}")
    if off_chain:
        names = ", ".join(design.name(*flop) for flop in off_chain[:3])
        failures.append(f"{len(off_chain)} scan flops lie on no chain, for example {names}")
    for master, names in sorted(others.items()):
        failures.append(f"{len(names)} {master} are not scan flops, for example {', '.join(names[:3])}")
    say(f"time: netlist {structure_time:.1f} s, build {build_time:.1f} s, shift {run_time:.1f} s")
    for failure in failures:
        say(f"FAIL {failure}")
    say("FAIL" if failures else "PASS")
    (build / "scan_shift.rpt").write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)
