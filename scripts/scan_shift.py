#!/usr/bin/env python3
"""Scan shift simulation of a placed or routed netlist"""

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
PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
CELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
MACRO_MODELS = [ROOT / "model" / "fakeregfile_64x64.v"]
TEMPLATE = ROOT / "tb" / "scan_shift_tb.sv"

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
AND2 = re.compile(r"^AND2x\w*_ASAP7_75t_")
SHIFT_PERIOD_NS = 10


class ScanError(Exception):
    pass


def log(message):
    print(f"scan_shift: {message}", flush=True)


# Verilog netlist reader

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    width = int(width)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + b.lower() for b in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bits of a declared signal, most significant first"""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def parse_expression(module, items, position):
    """Bits of one connection expression, most significant first"""
    token = items[position]
    if token == "{":
        bits = []
        position += 1
        while items[position] != "}":
            more, position = parse_expression(module, items, position)
            bits += more
            if items[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        return constant_bits(token), position + 1
    name = token
    position += 1
    if position < len(items) and items[position] == "[":
        first = int(items[position + 1])
        if items[position + 2] == ":":
            last = int(items[position + 3])
            step = -1 if first >= last else 1
            return [f"{name}[{i}]" for i in range(first, last + step, step)], position + 5
        return [f"{name}[{first}]"], position + 3
    return module.bits(name), position


def parse_netlist(path):
    items = tokens(Path(path).read_text())
    modules = {}
    position = 0
    while position < len(items):
        if items[position] != "module":
            position += 1
            continue
        module = Module(items[position + 1])
        position += 2
        if items[position] == "(":
            while items[position] != ")":
                if items[position] not in "(,":
                    module.ports.append(items[position])
                position += 1
        while items[position] != ";":
            position += 1
        position += 1
        while items[position] != "endmodule":
            keyword = items[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                declared = None
                if items[position] == "[":
                    declared = (int(items[position + 1]), int(items[position + 3]))
                    position += 5
                while items[position] != ";":
                    if items[position] != ",":
                        if declared:
                            module.ranges[items[position]] = declared
                        if keyword != "wire":
                            module.direction[items[position]] = keyword
                    position += 1
                position += 1
            elif keyword == "assign":
                left, position = parse_expression(module, items, position + 1)
                right, position = parse_expression(module, items, position + 1)
                module.assigns += list(zip(left, right))
                position += 1
            else:
                cell, name = items[position], items[position + 1]
                position += 3
                pins = {}
                while items[position] != ")":
                    if items[position] == ".":
                        pin = items[position + 1]
                        position += 3
                        if items[position] == ")":
                            pins[pin] = []
                        else:
                            pins[pin], position = parse_expression(module, items, position)
                    position += 1
                position += 2
                module.instances.append((cell, name, pins))
        modules[module.name] = module
        position += 1
    return modules


def model_outputs(paths):
    """Output pins of every cell or macro model, keyed by model name"""
    outputs = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b\s*(?:reg\s*)?(?:\[[^\]]*\])?\s*([^;]*);", match.group(2)):
                names.update(n.strip() for n in declaration.group(1).split(",") if n.strip())
            outputs[match.group(1)] = names
    return outputs


def model_name(cell):
    """The kit's models exist for RVT only; the other threshold voltages share them."""
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell)


# Chain tracing

class Netlist:
    def __init__(self, module, modules, outputs):
        self.module = module
        self.modules = modules
        self.parent = {}
        self.loads = {}
        self.pin_net = {}

        # join the nets of every assign before collecting loads
        for left, right in module.assigns:
            self.union(left, right)
        for cell, name, pins in module.instances:
            if cell in modules:
                cell_outputs = {p for p, d in modules[cell].direction.items() if d == "output"}
            else:
                cell_outputs = outputs.get(model_name(cell))
                if cell_outputs is None:
                    raise ScanError(f"no model for cell {cell} ({name})")
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    key = (name, pin, len(bits) - 1 - index)
                    self.pin_net[key] = bit
                    if pin not in cell_outputs:
                        self.loads.setdefault(self.find(bit), []).append((cell, name, pin, len(bits) - 1 - index))
        self.cells = {name: (cell, pins) for cell, name, pins in module.instances}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, left, right):
        a, b = self.find(left), self.find(right)
        if a != b:
            self.parent[a] = b

    def net(self, instance, pin, index=0):
        bit = self.pin_net.get((instance, pin, index))
        if bit is None:
            raise ScanError(f"{instance}/{pin} is not connected")
        return self.find(bit)

    def output_ports(self, prefix):
        found = {}
        for port in self.module.ports:
            if self.module.direction.get(port) == "output" and port.startswith(prefix):
                for bit in self.module.bits(port):
                    found.setdefault(self.find(bit), []).append(bit)
        return found


class Tracer:
    def __init__(self, modules, outputs, scan_in, scan_out, scan_enable, test_mode):
        self.modules = modules
        self.outputs = outputs
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.scan_enable = scan_enable
        self.test_mode = test_mode
        self.netlists = {}
        self.inner = {}
        self.modes = {}

    def netlist(self, name):
        if name not in self.netlists:
            self.netlists[name] = Netlist(self.modules[name], self.modules, self.outputs)
        return self.netlists[name]

    def enable_nets(self, netlist, port=None):
        """Nets that carry the scan enable, or another input port, through buffers"""
        reached = set()
        port = port or self.scan_enable
        if netlist.module.direction.get(port) != "input":
            return reached
        pending = [netlist.find(bit) for bit in netlist.module.bits(port)]
        while pending:
            net = pending.pop()
            if net in reached:
                continue
            reached.add(net)
            for cell, name, pin, _ in netlist.loads.get(net, []):
                if BUFFER.match(cell) and pin == "A":
                    pending.append(netlist.net(name, "Y"))
        return reached

    def next_stage(self, netlist, net, ends):
        """The one chain element that a net reaches through buffers, inverters
        and AND2 gates whose other input is test_mode through buffers (the
        top's scan_out gates, which pass the chain in test mode)"""
        module_name = netlist.module.name
        if module_name not in self.modes:
            self.modes[module_name] = self.enable_nets(netlist, self.test_mode)
        modes = self.modes[module_name]
        found = []
        pending = [(net, 0, [])]
        seen = set()
        while pending:
            net, inverted, cells = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ends:
                found.append(("port", ends[net][0], inverted, cells))
            for cell, name, pin, index in netlist.loads.get(net, []):
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inverted, cells))
                elif cell in self.modules and pin.startswith(self.scan_in):
                    found.append(("block", (name, pin, index), inverted, cells))
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((netlist.net(name, "Y"), inverted, cells + [name]))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((netlist.net(name, "Y"), inverted ^ 1, cells + [name]))
                elif AND2.match(cell) and pin in ("A", "B"):
                    other = netlist.net(name, "B" if pin == "A" else "A")
                    if other in modes:
                        pending.append((netlist.net(name, "Y"), inverted, cells + [name]))
        return found

    def trace(self, module_name, start_bit):
        """Flops, inversion parity and end port of the chain from one input bit"""
        netlist = self.netlist(module_name)
        ends = netlist.output_ports(self.scan_out)
        enables = self.enable_nets(netlist)
        net = netlist.find(start_bit)
        flops = 0
        inverted = 0
        inverters = 0
        buffers = 0
        blocks = []
        visited = set()
        last = start_bit
        while True:
            found = self.next_stage(netlist, net, ends)
            if not found:
                raise ScanError(f"{module_name}: the chain from {start_bit} ends after {last}, "
                                f"{flops} flops: nothing reaches an SI pin or a {self.scan_out} port")
            if len(found) > 1:
                names = ", ".join(str(f[1]) for f in found[:4])
                raise ScanError(f"{module_name}: the chain from {start_bit} branches after {last}: {names}")
            kind, element, parity, cells = found[0]
            inverted ^= parity
            inverters += sum(1 for c in cells if INVERTER.match(netlist.cells[c][0]))
            buffers += sum(1 for c in cells if BUFFER.match(netlist.cells[c][0]))
            if kind == "port":
                return {"flops": flops, "inverted": inverted, "end": element, "inverters": inverters,
                        "buffers": buffers, "blocks": blocks}
            if kind == "flop":
                if element in visited:
                    raise ScanError(f"{module_name}: the chain from {start_bit} loops at {element}")
                visited.add(element)
                cell = netlist.cells[element][0]
                if netlist.net(element, "SE") not in enables:
                    raise ScanError(f"{module_name}: {element} has SE off {self.scan_enable}")
                flops += 1
                last = element
                if "QN" in netlist.cells[element][1]:
                    inverted ^= 1
                    net = netlist.net(element, "QN")
                else:
                    net = netlist.net(element, "Q")
                continue
            instance, pin, index = element
            block = netlist.cells[instance][0]
            inner_bits = self.modules[block].bits(pin)
            inner_start = inner_bits[len(inner_bits) - 1 - index]
            key = (block, inner_start)
            if key not in self.inner:
                self.inner[key] = self.trace(block, inner_start)
            inner = self.inner[key]
            flops += inner["flops"]
            inverted ^= inner["inverted"]
            inverters += inner["inverters"]
            buffers += inner["buffers"]
            blocks.append(f"{instance}:{inner_start}->{inner['end']}")
            end_name, end_index = re.fullmatch(r"(\S+?)(?:\[(\d+)\])?", inner["end"]).groups()
            net = netlist.net(instance, end_name, int(end_index or 0))
            last = f"{instance}/{inner['end']}"


# Simulation

def write_cell_models(folder, vts):
    """Copy the kit's RVT models for each threshold voltage in use, with a
    50 ps clock-to-output on every flop and latch, so that flops behind a
    deeper clock tree do not take the new value in the same time step."""
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for vt in sorted(vts):
        for name in CELL_MODELS:
            source = PLATFORM / "verilog" / "stdcell" / name
            if not source.is_file():
                raise ScanError(f"missing cell model {source}")
            text = source.read_text(errors="replace")
            if vt != "R":
                text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}")
            if "SEQ" in name:
                text = re.sub(r"^(\s*buf\s*)\((QN?, int_fwire_IQN?)\);", r"\1#(0.05) (\2);", text, flags=re.M)
            target = folder / f"{vt}_{name}"
            target.write_text(text)
            files.append(target)
    return files


def patterns(chains, cycles, seed):
    """A pseudo-random run, an alternating run, runs of ones and zeros, and
    pseudo-random bits to the end, each chain from its own seed"""
    columns = []
    for chain in range(chains):
        state = (seed + 17 * chain) % 127 or 1
        bits = []
        for _ in range(127):
            bit = ((state >> 6) ^ (state >> 5)) & 1
            state = ((state << 1) | bit) & 0x7F
            bits.append(bit)
        bits += [i % 2 for i in range(32)] + [1] * 8 + [0] * 8 + [(i // 2) % 2 for i in range(16)]
        generator = random.Random(seed * 1000 + chain)
        while len(bits) < cycles:
            bits.append(generator.randint(0, 1))
        columns.append(bits[:cycles])
    return columns


def write_testbench(folder, module, chains, cycles, pattern_file, scan_in, scan_out, clocks, held_high):
    declarations = []
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        width = ""
        if port in module.ranges:
            msb, lsb = module.ranges[port]
            width = f"[{msb}:{lsb}] "
        kind = "logic" if direction == "input" else "wire"
        declarations.append(f"  {kind} {width}{port};")
        connections.append(f"    .{port}({port})")
    inputs = [p for p in module.ports if module.direction[p] == "input"]
    held = []
    for port in inputs:
        if port in clocks or port == scan_in:
            continue
        value = "'1" if port in held_high else "'0"
        held.append(f"    {port} = {value};")
    text = TEMPLATE.read_text()
    replacements = {
        "@DESIGN@": module.name,
        "@CHAINS@": str(chains),
        "@CYCLES@": str(cycles),
        "@HALF_PERIOD@": str(SHIFT_PERIOD_NS / 2),
        "@PATTERN@": str(pattern_file),
        "@DECLARATIONS@": "\n".join(declarations),
        "@CONNECTIONS@": ",\n".join(connections),
        "@HOLD@": "\n".join(held),
        "@CLOCKS@": "\n".join(f"      {c} = ~{c};" for c in clocks),
        "@CLOCKS_LOW@": "\n".join(f"    {c} = 1'b0;" for c in clocks),
        "@SCAN_IN@": scan_in,
        "@SCAN_OUT@": scan_out,
    }
    for key, value in replacements.items():
        text = text.replace(key, value)
    path = folder / "scan_shift_tb.sv"
    path.write_text(text)
    return path


def write_shell(folder, module, chains, clocks, scan_enable, test_mode):
    """A block reduced to its traced chains: one shift register per chain,
    of the chain's length and inversion, that shifts only in shift mode.
    Every other output is held low."""
    clock = [c for c in clocks if module.direction.get(c) == "input"]
    if len(clock) != 1:
        raise ScanError(f"{module.name}: a shell needs exactly one clock input, found {clock}")
    lines = [f"module {module.name} ({', '.join(module.ports)});"]
    for port in module.ports:
        width = ""
        if port in module.ranges:
            msb, lsb = module.ranges[port]
            width = f"[{msb}:{lsb}] "
        lines.append(f"  {module.direction[port]} {width}{port};")
    driven = set()
    for number, (start, found) in enumerate(sorted(chains.items())):
        length = found["flops"]
        register = f"chain{number}"
        shift = f"{scan_enable} === 1'b1 && {test_mode} === 1'b1"
        if length == 0:
            lines.append(f"  assign {found['end']} = {'~' if found['inverted'] else ''}{start};")
        else:
            lines.append(f"  reg [{length - 1}:0] {register};")
            following = f"{{{register}[{length - 2}:0], {start}}}" if length > 1 else start
            lines.append(f"  always @(posedge {clock[0]}) {register} <= {shift} ? {following} : {{{length}{{1'bx}}}};")
            lines.append(f"  assign #0.05 {found['end']} = {'~' if found['inverted'] else ''}{register}[{length - 1}];")
        driven.add(found["end"])
    for port in module.ports:
        if module.direction[port] == "output":
            for bit in module.bits(port):
                if bit not in driven:
                    lines.append(f"  assign {bit} = 1'b0;")
    lines.append("endmodule")
    path = folder / f"{module.name}_shell.v"
    path.write_text("`timescale 1ns/1ps\n" + "\n".join(lines) + "\n")
    return path


def write_netlist(odb, target):
    script = target.with_suffix(".tcl")
    script.write_text(f"read_db {odb}\nwrite_verilog {target}\nexit\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not target.is_file():
        sys.stdout.write(result.stdout + result.stderr)
        raise ScanError(f"openroad could not write {target} from {odb}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("inputs", nargs="+", help="netlists (.v) or databases (.odb), the design's first")
    parser.add_argument("--top", help="module to simulate (the first module of the first input)")
    parser.add_argument("--out", required=True, help="work folder outside the repository")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--clocks", default="clk,aclk", help="clock inputs, those present are used")
    parser.add_argument("--shell", action="append", default=[],
                        help="simulate this block as its traced chains alone (its own run covers its netlist)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="simulation limit in seconds")
    args = parser.parse_args()

    started = time.time()
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            raise ScanError(f"{tool} not found")

    # write netlists from databases
    netlists = []
    for item in args.inputs:
        path = Path(item).resolve()
        if not path.is_file():
            raise ScanError(f"missing input {path}")
        if path.suffix == ".odb":
            target = out / (path.parent.parent.name + "_" + path.stem + ".v")
            log(f"writing {target.name} from {path}")
            write_netlist(path, target)
            path = target
        netlists.append(path)

    # read the netlists
    modules = {}
    defined = {}
    first = None
    for path in netlists:
        parsed = parse_netlist(path)
        if first is None and parsed:
            first = next(iter(parsed))
        modules.update(parsed)
        for name in parsed:
            defined[name] = path
    top = args.top or first
    if top not in modules:
        raise ScanError(f"no module {top} in the netlists")
    module = modules[top]
    cell_files = [PLATFORM / "verilog" / "stdcell" / name for name in CELL_MODELS]
    outputs = model_outputs(cell_files + MACRO_MODELS)
    log(f"read {top}: " + ", ".join(f"{m.name} {len(m.instances)} instances" for m in modules.values()))

    # trace every chain
    tracer = Tracer(modules, outputs, args.scan_in, args.scan_out, args.scan_enable, args.test_mode)
    if module.direction.get(args.scan_in) != "input":
        raise ScanError(f"{top} has no input {args.scan_in}")
    starts = list(reversed(module.bits(args.scan_in)))
    chains = []
    for chain, start in enumerate(starts):
        found = tracer.trace(top, start)
        chains.append(found)
        log(f"chain {chain}: {start} -> {found['end']}, {found['flops']} flops, "
            f"{found['inverters']} inverters, {found['buffers']} buffers, "
            f"{'inverting' if found['inverted'] else 'non-inverting'}"
            + (f", through {len(found['blocks'])} blocks" if found["blocks"] else ""))
    out_bits = list(reversed(module.bits(args.scan_out)))
    ends = [c["end"] for c in chains]
    if len(set(ends)) != len(ends):
        raise ScanError("two chains end on one port")
    traced = time.time()

    # patterns and testbench
    longest = max(c["flops"] for c in chains)
    cycles = longest + 200
    columns = patterns(len(chains), cycles, args.seed)
    pattern_file = out / "scan_in.mem"
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(columns[c][cycle]) for c in reversed(range(len(chains)))) + "\n")
    clocks = [c for c in args.clocks.split(",") if module.direction.get(c) == "input"]
    if not clocks:
        raise ScanError(f"{top} has none of the clocks {args.clocks}")
    bench = write_testbench(out, module, len(chains), cycles, pattern_file, args.scan_in, args.scan_out,
                            clocks, {args.scan_enable, args.test_mode, "rst_n"})

    # replace shelled blocks by their chains
    simulated_netlists = list(netlists)
    for name in args.shell:
        if name not in modules or name == top:
            raise ScanError(f"no block {name} to shell")
        path = defined[name]
        others = [m for m, p in defined.items() if p == path and m != name]
        if others:
            raise ScanError(f"{path} holds {name} together with {', '.join(others)}")
        traced_chains = {start: found for (block, start), found in tracer.inner.items() if block == name}
        if not traced_chains:
            raise ScanError(f"no chain of the top passes through {name}")
        simulated_netlists.remove(path)
        simulated_netlists.append(write_shell(out, modules[name], traced_chains, args.clocks.split(","),
                                              args.scan_enable, args.test_mode))
        log(f"{name} simulated as its {len(traced_chains)} traced chains")

    # compile and run
    vts = set()
    for m in modules.values():
        if m.name in args.shell:
            continue
        for cell, _, _ in m.instances:
            match = re.search(r"_ASAP7_75t_(L|SL|R)$", cell)
            if match:
                vts.add(match.group(1))
    models = write_cell_models(out / "cells", vts)
    command = ["iverilog", "-g2012", "-o", str(out / "scan_shift.vvp"), "-s", "scan_shift_tb", str(bench)]
    command += [str(p) for p in simulated_netlists] + [str(p) for p in MACRO_MODELS] + [str(p) for p in models]
    log(f"compiling {len(simulated_netlists)} netlists with the cell models of {', '.join(sorted(vts))} VT")
    result = subprocess.run(command, capture_output=True, text=True)
    messages = [line for line in (result.stdout + result.stderr).splitlines()
                if "ifnone with an edge-sensitive path" not in line]
    (out / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print("\n".join(messages[:40]))
        raise ScanError("compile failed")
    compiled = time.time()
    log(f"shifting {cycles} cycles at {SHIFT_PERIOD_NS} ns")
    result = subprocess.run(["vvp", "-n", str(out / "scan_shift.vvp")], capture_output=True, text=True,
                            timeout=args.timeout)
    (out / "simulation.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "SHIFT DONE" not in result.stdout:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        raise ScanError("simulation failed")
    simulated = time.time()

    # compare every chain against its pattern after its length
    observed = {}
    for line in result.stdout.splitlines():
        if line.startswith("OUT "):
            _, cycle, bits = line.split()
            observed[int(cycle)] = bits
    if len(observed) != cycles:
        raise ScanError(f"the bench reported {len(observed)} of {cycles} cycles")
    failed = 0
    print()
    print(f"{'chain':>5}  {'in':<12} {'out':<12} {'length':>6}  {'inversion':<9}  {'compared':>8}  "
          f"{'X':>4}  {'matches':<12}  result")
    for chain, found in enumerate(chains):
        position = len(out_bits) - 1 - out_bits.index(found["end"])
        column = [observed[c][position] for c in range(cycles)]
        length = found["flops"]
        window = range(length, cycles)
        unknown = sum(1 for c in window if column[c] not in "01")
        straight = sum(1 for c in window if column[c] == str(columns[chain][c - length]))
        complement = sum(1 for c in window if column[c] == str(1 - columns[chain][c - length]))
        if straight == len(window):
            matches = "pattern"
        elif complement == len(window):
            matches = "complement"
        else:
            matches = f"neither ({min(len(window) - straight, len(window) - complement)} bits off)"
        expected = "complement" if found["inverted"] else "pattern"
        passed = unknown == 0 and matches == expected and len(window) >= 150
        failed += not passed
        print(f"{chain:>5}  {starts[chain]:<12} {found['end']:<12} {length:>6}  "
              f"{'inverts' if found['inverted'] else 'none':<9}  {len(window):>8}  {unknown:>4}  {matches:<12}  "
              f"{'PASS' if passed else 'FAIL'}")
        if not passed:
            first = next((c for c in window if column[c] != str(columns[chain][c - length] ^ found["inverted"])),
                         None)
            if first is not None:
                log(f"chain {chain}: first difference at cycle {first}, got {column[first]}, expected "
                    f"{columns[chain][first - length] ^ found['inverted']}")
    print()
    log(f"trace {traced - started:.0f} s, compile {compiled - traced:.0f} s, "
        f"simulation {simulated - compiled:.0f} s, total {time.time() - started:.0f} s")
    if failed:
        log(f"FAIL: {failed} of {len(chains)} chains")
        return 1
    log(f"PASS: {len(chains)} chains")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ScanError, subprocess.TimeoutExpired) as error:
        log(f"FAIL: {error}")
        sys.exit(1)
