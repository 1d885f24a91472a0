#!/usr/bin/env python3
# Reset clear check

import argparse
import gzip
import json
import os
import re
import sys
from collections import defaultdict

SOURCE_MODULE = "reset_sync"
SOURCE_PORT = "rst"


def say(text):
    print(f"reset check: {text}", flush=True)


def fail(text):
    print(f"FAIL reset check: {text}", flush=True)
    sys.exit(1)


# Liberty reading
# Only what the trace needs is kept: pin directions, the pins that a flop, latch or clock gate
# samples, and the value of a tie cell's output.
def read_liberty(paths):
    cells = {}
    name_pattern = re.compile(r'^\s*(cell|pin|bus|ff|latch|memory)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute_pattern = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            depth = 0
            cell = None
            group = None
            group_depth = 0
            pin = None
            pin_depth = 0
            for line in handle:
                match = name_pattern.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell" and depth == 1:
                        cell = {"pins": {}, "kind": "logic", "data": set(), "clock": set(),
                                "async": set(), "enable": set(), "test": set(), "ties": {}}
                        cells[name] = cell
                    elif cell is not None and kind in ("pin", "bus") and pin is None:
                        pin = name
                        pin_depth = depth + 1
                        cell["pins"].setdefault(pin, "input")
                    elif cell is not None and kind in ("ff", "latch"):
                        cell["kind"] = "flop" if kind == "ff" else "latch"
                        group = kind
                        group_depth = depth + 1
                    elif cell is not None and kind == "memory":
                        cell["kind"] = "macro"
                elif cell is not None:
                    attribute = attribute_pattern.match(line)
                    if attribute:
                        key, value = attribute.groups()
                        value = value.strip()
                        if pin is not None and depth == pin_depth:
                            if key == "direction":
                                cell["pins"][pin] = value
                            elif key == "function" and value in ("0", "1"):
                                cell["ties"][pin] = int(value)
                            elif key == "clock_gate_enable_pin" and value == "true":
                                cell["enable"].add(pin)
                            elif key == "clock_gate_test_pin" and value == "true":
                                cell["test"].add(pin)
                            elif key == "clock_gate_clock_pin" and value == "true":
                                cell["clock"].add(pin)
                            elif key == "clock" and value == "true":
                                cell["clock"].add(pin)
                        elif group is not None and depth == group_depth:
                            names = set(re.findall(r"[A-Za-z_]\w*", value))
                            if key in ("next_state", "data_in"):
                                cell["data"] |= names
                            elif key in ("clocked_on", "clocked_on_also", "enable"):
                                cell["clock"] |= names
                            elif key in ("clear", "preset"):
                                cell["async"] |= names
                        elif depth == 2 and key == "clock_gating_integrated_cell":
                            cell["kind"] = "gate"
                depth += line.count("{") - line.count("}")
                if pin is not None and depth < pin_depth:
                    pin = None
                if group is not None and depth < group_depth:
                    group = None
                if depth <= 1:
                    cell = None
    return cells


# Design reading
class Design:
    def __init__(self, path, top, liberty):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        if top not in modules:
            fail(f"no module {top} in {path}")
        self.module = modules[top]
        self.ports = self.module["ports"]
        self.cells = self.module["cells"]
        self.liberty = liberty
        self.drivers = {}
        self.loads = defaultdict(list)
        self.kinds = {}
        self.sources = {}
        unknown = set()
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.drivers[bit] = ("port", name, index)
                else:
                    self.loads[bit].append(("port", name, index))
        for name, cell in self.cells.items():
            kind = self.cell_kind(cell["type"])
            if kind is None:
                unknown.add(cell["type"])
                continue
            self.kinds[name] = kind
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                direction = directions.get(pin)
                if direction is None:
                    unknown.add(f"{cell['type']}/{pin}")
                    continue
                for index, bit in enumerate(bits):
                    if direction == "output":
                        self.drivers[bit] = ("cell", name, pin)
                    else:
                        self.loads[bit].append(("cell", name, pin))
            if kind == "source":
                self.sources[name] = cell["connections"][SOURCE_PORT][0]
        if unknown:
            fail(f"cells or pins of no known kind: {' '.join(sorted(unknown)[:10])}")

    def cell_kind(self, type_name):
        if type_name == SOURCE_MODULE or type_name.startswith(SOURCE_MODULE + "$"):
            return "source"
        library_cell = self.liberty.get(type_name)
        if library_cell is None:
            return None
        if library_cell["kind"] in ("flop", "latch") and not (library_cell["data"] and library_cell["clock"]):
            return None
        if library_cell["kind"] == "gate" and not (library_cell["enable"] and library_cell["clock"]):
            return None
        if library_cell["kind"] == "logic" and not any(
                direction == "output" for direction in library_cell["pins"].values()):
            return None
        return library_cell["kind"]

    def library(self, name):
        return self.liberty[self.cells[name]["type"]]

    def pin_bit(self, name, pin):
        bits = self.cells[name]["connections"].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def outputs(self, name):
        cell = self.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                yield from bits

    def inputs(self, name):
        cell = self.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] != "output":
                yield from bits

    # Trace one net forward through logic to the pins that sample it
    def fanout(self, start):
        seen = {start}
        queue = [start]
        ends = []
        while queue:
            bit = queue.pop()
            for load in self.loads.get(bit, []):
                if load[0] == "port":
                    ends.append(("port", load[1], load[2], bit))
                    continue
                name, pin = load[1], load[2]
                kind = self.kinds[name]
                if kind == "logic":
                    for output in self.outputs(name):
                        if output not in seen:
                            seen.add(output)
                            queue.append(output)
                else:
                    ends.append((kind, name, pin, bit))
        return ends

    # Clock gates on the clock path of a flop, gate or macro pin
    def gates_before(self, bit, memo):
        if bit in memo:
            return memo[bit]
        memo[bit] = frozenset()
        driver = self.drivers.get(bit)
        found = set()
        if driver is not None and driver[0] == "cell":
            name = driver[1]
            kind = self.kinds[name]
            if kind == "gate":
                found.add(name)
                for pin in self.library(name)["clock"]:
                    found |= self.gates_before(self.pin_bit(name, pin), memo)
            elif kind == "logic":
                for input_bit in self.inputs(name):
                    if isinstance(input_bit, int):
                        found |= self.gates_before(input_bit, memo)
        memo[bit] = frozenset(found)
        return memo[bit]


def register_name(cell_name):
    return cell_name.split("$", 1)[0]


def word_name(cell_name):
    return re.sub(r"\[\d+\]", "[*]", register_name(cell_name))


# Write the logic before the points as a netlist of its own
# Flop, macro and gate outputs, inputs and the other resets become free inputs; the reset under
# check is tied to 1 and the held ports to their values.
def write_cone(design, source_bit, points, holds, path):
    cone = set()
    free = set()
    stack = [bit for _, bits in points for bit in (bits if isinstance(bits, list) else [bits])]
    seen = set()
    while stack:
        bit = stack.pop()
        if not isinstance(bit, int) or bit in seen:
            continue
        seen.add(bit)
        if bit == source_bit:
            continue
        driver = design.drivers.get(bit)
        if driver is None:
            fail(f"net {bit} before a checked pin has no driver")
        if driver[0] == "cell" and design.kinds[driver[1]] == "logic":
            if driver[1] not in cone:
                cone.add(driver[1])
                stack.extend(design.inputs(driver[1]))
        elif driver[0] == "port" and (driver[1], driver[2]) in holds:
            continue
        else:
            free.add(bit)

    def net(bit):
        if bit == "0" or bit == "1":
            return f"1'b{bit}"
        if bit in ("x", "z"):
            fail(f"an unknown or floating net ({bit}) lies before a checked pin")
        return f"n{bit}"

    lines = ["module reset_cone ("]
    ports = [f"    input  n{bit}" for bit in sorted(free)]
    ports += [f"    output {name}" for name, _ in points]
    lines.append(",\n".join(ports))
    lines.append(");")
    wires = set(seen) - free
    for bit in sorted(b for b in wires if isinstance(b, int)):
        lines.append(f"    wire n{bit};")
    if source_bit in seen:
        lines.append(f"    assign n{source_bit} = 1'b1;")
    for bit in sorted(b for b in seen if isinstance(b, int)):
        driver = design.drivers.get(bit)
        if driver and driver[0] == "port" and (driver[1], driver[2]) in holds and bit != source_bit:
            lines.append(f"    assign n{bit} = 1'b{holds[(driver[1], driver[2])]};")
    for name in sorted(cone):
        cell = design.cells[name]
        connections = []
        for pin, bits in cell["connections"].items():
            connections.append(f".{pin}({net(bits[0])})")
        lines.append(f"    {cell['type']} c{len(lines)} ({', '.join(connections)});")
    for name, bits in points:
        terms = bits if isinstance(bits, list) else [bits]
        lines.append(f"    assign {name} = {' | '.join(net(bit) for bit in terms)};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(cone), len(free)


def cones(args):
    if not os.path.isfile(args.design) or os.path.getsize(args.design) == 0:
        fail(f"missing design {args.design}")
    liberty = read_liberty(args.liberty)
    say(f"{len(liberty)} library cells from {len(args.liberty)} files")
    design = Design(args.design, args.top, liberty)
    holds = {}
    for hold in args.hold:
        port, value = hold.split("=")
        if port not in design.ports:
            fail(f"no port {port} to hold at {value}")
        for index in range(len(design.ports[port]["bits"])):
            holds[(port, index)] = int(value)
    if not design.sources:
        fail(f"no instance of {SOURCE_MODULE} in {args.design}")
    say(f"{len(design.sources)} reset synchronizers: {' '.join(sorted(design.sources))}")

    # Find every flop and clock gate behind each clock gate
    memo = {}
    behind = defaultdict(set)
    gates_of = {}
    for name, kind in design.kinds.items():
        if kind in ("flop", "macro"):
            clocks = [design.pin_bit(name, pin) for pin in design.library(name)["clock"]
                      if pin in design.cells[name]["connections"]]
            gates = frozenset().union(*(design.gates_before(bit, memo) for bit in clocks if bit is not None))
            gates_of[name] = gates
            for gate in gates:
                behind[gate].add(name)

    os.makedirs(args.out, exist_ok=True)
    for source, source_bit in sorted(design.sources.items()):
        folder = os.path.join(args.out, source)
        os.makedirs(folder, exist_ok=True)
        reached = {}
        macro_pins = defaultdict(set)
        ports = set()
        strays = set()
        for kind, name, pin, bit in design.fanout(source_bit):
            if kind == "flop" and pin in design.library(name)["data"]:
                reached.setdefault(name, set()).add("data")
            elif kind == "flop" and pin in design.library(name)["async"]:
                reached.setdefault(name, set()).add("clear")
            elif kind == "gate" and pin in design.library(name)["enable"]:
                for flop in behind[name]:
                    reached.setdefault(flop, set()).add("gate")
            elif kind == "macro" and pin not in design.library(name)["clock"]:
                reached.setdefault(name, set()).add("macro")
                macro_pins[name].add((pin, design.cells[name]["connections"][pin].index(bit), bit))
            elif kind == "port":
                ports.add(f"{name}[{pin}]")
            else:
                strays.add(f"{kind} {name}/{pin}")

        # Name each net to reduce
        points = []
        table = []
        for name in sorted(reached):
            cell = design.cells[name]
            library = design.library(name)
            if design.kinds[name] == "macro":
                for pin, index, bit in sorted(macro_pins[name]):
                    point = f"p{len(points)}"
                    points.append((point, bit))
                    table.append((point, "macro", name, f"{pin}[{index}]", "any"))
                for gate in sorted(gates_of.get(name, ()) if "gate" in reached[name] else ()):
                    pins = sorted(design.library(gate)["enable"] | design.library(gate)["test"])
                    point = f"p{len(points)}"
                    points.append((point, [design.pin_bit(gate, pin) for pin in pins]))
                    table.append((point, "macro", name, f"{gate}/{'|'.join(pins)}", "any"))
                continue
            if "clear" in reached[name] and "data" not in reached[name] and "gate" not in reached[name]:
                continue
            for pin in sorted(library["data"]):
                point = f"p{len(points)}"
                points.append((point, design.pin_bit(name, pin)))
                table.append((point, "data", name, pin, "any"))
            for gate in sorted(gates_of.get(name, ())):
                pins = sorted(design.library(gate)["enable"] | design.library(gate)["test"])
                point = f"p{len(points)}"
                points.append((point, [design.pin_bit(gate, pin) for pin in pins]))
                table.append((point, "enable", name, f"{gate}/{'|'.join(pins)}", "1"))
        flops = sum(1 for name in reached if design.kinds[name] == "flop")
        macros = len(reached) - flops
        gated = sum(1 for name in reached if "gate" in reached[name])
        say(f"{source}.{SOURCE_PORT} reaches {flops} flops ({gated} through clock gates), "
            f"{macros} macros and {len(ports)} output ports")
        for stray in sorted(strays):
            print(f"FAIL reset check: {source}.{SOURCE_PORT} reaches {stray}, which the check cannot judge",
                  flush=True)
        if strays:
            sys.exit(1)
        if flops == 0:
            fail(f"{source}.{SOURCE_PORT} reaches no flop, so the trace found nothing to judge")
        cells, inputs = write_cone(design, source_bit, points, holds, os.path.join(folder, "cone.v"))
        say(f"{source}: {len(points)} pins to reduce, {cells} cells and {inputs} free inputs before them")
        with open(os.path.join(folder, "points.tsv"), "w") as handle:
            handle.write("point\tkind\tregister\tpin\tneeds\n")
            for row in table:
                handle.write("\t".join(row) + "\n")
        with open(os.path.join(folder, "ports.txt"), "w") as handle:
            handle.writelines(f"{port}\n" for port in sorted(ports))
    with open(os.path.join(args.out, "sources.txt"), "w") as handle:
        handle.writelines(f"{source}\n" for source in sorted(design.sources))


# Judge the reduced logic
def read_allowed(path):
    allowed = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3 or not all(field.strip() for field in fields):
                fail(f"{path}:{number}: expected reset, register and reason, tab-separated")
            source, pattern, reason = (field.strip() for field in fields)
            regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
            allowed.append({"source": source, "pattern": pattern, "regex": regex, "reason": reason, "used": 0})
    return allowed


def reduced_values(path, liberty):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing reduced logic {path}")
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    if "reset_cone" not in modules:
        fail(f"no module reset_cone in {path}")
    module = modules["reset_cone"]
    ties = {}
    for cell in module["cells"].values():
        library_cell = liberty.get(cell["type"])
        if library_cell is None:
            fail(f"unknown cell {cell['type']} in {path}")
        for pin, value in library_cell["ties"].items():
            for bit in cell["connections"].get(pin, []):
                ties[bit] = value
    values = {}
    for name, port in module["ports"].items():
        if port["direction"] != "output":
            continue
        bit = port["bits"][0]
        if bit in ("0", "1"):
            values[name] = int(bit)
        elif bit in ties:
            values[name] = ties[bit]
        else:
            values[name] = None
    return values


def judge(args):
    liberty = read_liberty(args.liberty)
    allowed = read_allowed(args.allowed)
    failures = 0
    judged = 0
    report = open(os.path.join(args.out, "report.tsv"), "w")
    report.write("reset\tregister\tverdict\tdetail\n")
    sources_path = os.path.join(args.out, "sources.txt")
    if not os.path.isfile(sources_path):
        fail(f"missing list of reset synchronizers {sources_path}")
    with open(sources_path) as handle:
        sources = [line.strip() for line in handle if line.strip()]
    if not sources:
        fail(f"no reset synchronizer in {sources_path}")
    for source in sources:
        folder = os.path.join(args.out, source)
        points_path = os.path.join(folder, "points.tsv")
        if not os.path.isfile(points_path):
            fail(f"missing trace {points_path}")
        values = reduced_values(os.path.join(folder, "reduced.json"), liberty)
        uncleared = defaultdict(list)
        registers = set()
        with open(points_path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["point", "kind", "register", "pin", "needs"]:
                fail(f"{points_path}: unexpected head line")
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    fail(f"{points_path}: line not parsed: {line.strip()}")
                point, kind, name, pin, needs = fields
                if point not in values:
                    fail(f"{source}: point {point} ({name} {pin}) is missing from the reduced logic")
                registers.add(name)
                value = values[point]
                if value is None:
                    uncleared[name].append(f"{pin} not constant in reset")
                elif needs == "1" and value != 1:
                    uncleared[name].append(f"{pin} constant {value}, so its clock stops")
        judged += len(registers)
        words = defaultdict(list)
        for name in sorted(registers):
            if name not in uncleared:
                report.write(f"{source}\t{register_name(name)}\tcleared\t-\n")
                continue
            exception = next((entry for entry in allowed
                              if entry["source"] == source and entry["regex"].match(register_name(name))), None)
            detail = "; ".join(uncleared[name])
            if exception:
                exception["used"] += 1
                report.write(f"{source}\t{register_name(name)}\tallowed\t{detail}\n")
                continue
            report.write(f"{source}\t{register_name(name)}\tnot cleared\t{detail}\n")
            words[word_name(name)].append((name, detail))
        allowed_here = sum(entry["used"] for entry in allowed if entry["source"] == source)
        say(f"{source}.{SOURCE_PORT}: {len(registers)} registers reached, "
            f"{len(registers) - len(uncleared)} cleared, {allowed_here} allowed, "
            f"{sum(len(bits) for bits in words.values())} not cleared")
        for word, bits in sorted(words.items()):
            first, detail = bits[0]
            if len(bits) == 1:
                print(f"FAIL reset check: {source}.{SOURCE_PORT} reaches {register_name(first)} and does not "
                      f"clear it: {detail}", flush=True)
            else:
                print(f"FAIL reset check: {source}.{SOURCE_PORT} reaches {word} ({len(bits)} bits) and does not "
                      f"clear it: {register_name(first)} has {detail}", flush=True)
            failures += 1
    report.close()
    for entry in allowed:
        if entry["used"] == 0:
            print(f"FAIL reset check: allowed entry {entry['source']} {entry['pattern']} matches no register "
                  f"that the reset reaches without clearing", flush=True)
            failures += 1
    for entry in allowed:
        if entry["used"]:
            say(f"allowed: {entry['source']} {entry['pattern']}, {entry['used']} bits")
    if judged == 0:
        fail("no register judged")
    if failures:
        sys.exit(1)
    print(f"PASS reset check: every register that a reset synchronizer's output reaches is cleared by it "
          f"or allowed, {judged} judged for {len(sources)} resets", flush=True)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("cones")
    trace.add_argument("--design", required=True)
    trace.add_argument("--top", required=True)
    trace.add_argument("--out", required=True)
    trace.add_argument("--hold", action="append", default=[])
    trace.add_argument("--liberty", nargs="+", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--allowed", required=True)
    verdict.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()
    cones(args) if args.command == "cones" else judge(args)


if __name__ == "__main__":
    main()
