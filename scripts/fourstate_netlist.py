#!/usr/bin/env python3
"""Netlist support of the four-state reset check"""

import argparse
import re
import sys
from pathlib import Path

from scan_shift import (BUFFER, CELL_MODELS, INVERTER, MACRO_MODELS, PLATFORM, Netlist, ScanError, model_name,
                        model_outputs, parse_netlist, write_cell_models)

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|SL|R)$")
ERROR_LINE = re.compile(r"^\[edge (\d+)\] ERROR (\w+) is ([01xz]+)$")


def log(message):
    print(f"fourstate_netlist: {message}", file=sys.stderr, flush=True)


def read_netlists(paths):
    modules = {}
    first = None
    for item in paths:
        path = Path(item)
        if not path.is_file():
            raise ScanError(f"missing netlist {path}")
        parsed = parse_netlist(path)
        log(f"read {path}: " + ", ".join(f"{m.name} {len(m.instances)} instances" for m in parsed.values()))
        if first is None and parsed:
            first = next(iter(parsed))
        modules.update(parsed)
    return modules, first


def known_models():
    return model_outputs([PLATFORM / "verilog" / "stdcell" / name for name in CELL_MODELS] + MACRO_MODELS)


def write_models(args):
    """Write the cell models for every VT in use and print their paths"""
    modules, _ = read_netlists(args.netlists)

    # sort the cells in use by model
    known = known_models()
    vts = set()
    physical = set()
    missing = {}
    for module in modules.values():
        for cell, name, pins in module.instances:
            if cell in modules:
                continue
            match = re.search(r"_ASAP7_75t_(L|SL|R)$", cell)
            if match:
                vts.add(match.group(1))
            if cell in known or model_name(cell) in known:
                continue
            if PHYSICAL.match(cell) and not any(pins.values()):
                physical.add(cell)
            else:
                missing.setdefault(cell, f"{module.name}/{name}")
    if missing:
        for cell, instance in sorted(missing.items()):
            log(f"no model for {cell} (first at {instance})")
        raise ScanError(f"{len(missing)} cells have no model")

    # write the renamed models, and empty ones for physical cells that the kit lacks
    out = Path(args.out)
    files = write_cell_models(out, vts)
    empty = out / "physical.v"
    empty.write_text("".join(f"module {cell};\nendmodule\n" for cell in sorted(physical)))
    files.append(empty)
    log(f"models for {', '.join(sorted(vts))} VT, {len(physical)} physical cells without a model in the kit")
    for path in files:
        print(path)
    return 0


class Drivers:
    """The cell that drives each net, traced back through buffers,
    inverters and block boundaries"""

    def __init__(self, modules):
        self.modules = modules
        self.outputs = known_models()
        self.netlists = {}

    def netlist(self, name):
        if name not in self.netlists:
            module = self.modules[name]
            netlist = Netlist(module, self.modules, self.outputs)
            driver = {}
            for cell, instance, pins in module.instances:
                if cell in self.modules:
                    outputs = {p for p, d in self.modules[cell].direction.items() if d == "output"}
                else:
                    outputs = self.outputs.get(model_name(cell), set())
                for pin in outputs & pins.keys():
                    bits = pins[pin]
                    for index, bit in enumerate(bits):
                        driver[netlist.find(bit)] = (cell, instance, pin, len(bits) - 1 - index)
            self.netlists[name] = (netlist, driver)
        return self.netlists[name]

    def trace(self, module_name, bit, prefix=""):
        """Instance path, cell and pin of the first cell that is neither a
        buffer nor an inverter, with the number of those passed"""
        netlist, driver = self.netlist(module_name)
        net = netlist.find(bit)
        passed = 0
        while True:
            found = driver.get(net)
            if found is None:
                return f"{prefix}{net}", "port or undriven net", "", passed
            cell, instance, pin, index = found
            if cell in self.modules:
                inner = self.modules[cell].bits(pin)
                inner_bit = inner[len(inner) - 1 - index]
                path, inner_cell, inner_pin, more = self.trace(cell, inner_bit, f"{prefix}{instance}/")
                return path, inner_cell, inner_pin, passed + more
            if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "Y":
                passed += 1
                net = netlist.net(instance, "A")
                continue
            return f"{prefix}{instance.lstrip(chr(92))}", cell, pin, passed


def report_drivers(args):
    """Name the cell behind every output bit that a run's log shows unknown"""
    modules, top = read_netlists(args.netlists)
    module = modules[top]

    # unknown bits of each port, from the bench's error lines
    unknown = {}
    for line in Path(args.log).read_text(errors="replace").splitlines():
        match = ERROR_LINE.match(line)
        if not match or module.direction.get(match.group(2)) != "output":
            continue
        edge, port, value = int(match.group(1)), match.group(2), match.group(3)
        for bit in module.bits(port):
            index = int(bit[bit.index("[") + 1:-1]) if "[" in bit else 0
            if value[len(value) - 1 - index] in "xz":
                unknown.setdefault(bit, edge)
    if not unknown:
        log(f"no unknown output bit in {args.log}")
        return 0

    # trace each bit to its driver
    drivers = Drivers(modules)
    for bit, edge in sorted(unknown.items()):
        path, cell, pin, passed = drivers.trace(top, bit)
        stages = "stage" if passed == 1 else "stages"
        print(f"{bit} unknown from edge {edge}: driven by {path} ({cell} {pin}) through {passed} buffer or "
              f"inverter {stages}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models", help=write_models.__doc__)
    models.add_argument("--out", required=True, help="folder for the written models")
    models.add_argument("netlists", nargs="+", help="netlists that are compiled together")
    models.set_defaults(run=write_models)
    drivers = commands.add_parser("drivers", help=report_drivers.__doc__)
    drivers.add_argument("--log", required=True, help="log of a run")
    drivers.add_argument("netlists", nargs="+", help="netlists of the run, the top first")
    drivers.set_defaults(run=report_drivers)
    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ScanError as error:
        log(f"FAIL: {error}")
        sys.exit(1)
