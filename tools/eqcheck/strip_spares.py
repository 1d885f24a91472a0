#!/usr/bin/env python3
"""Take the free spare cells out of a gate netlist for a register-paired equivalence check."""
import csv
import re
import sys

# The spare flops have no partner in the synthesized netlist, so a proof that pairs registers
# by name must not see them. A spare is taken out only while it is free: a gate whose output
# drives nothing, a flop whose data input is on its cluster's tie net and whose output drives
# only scan inputs, also through the hold buffers of the scan path. Each spare flop is bridged
# in its scan chain, so the stage after it, or its first hold buffer, reads what the spare's
# scan input read. A spare that logic uses stops the run, unless the list of used spares that an
# ECO stage wrote names it: a listed gate stays as it is, a listed flop stays and takes the name of
# its register in the golden netlist, so that the registers pair, and a tie that a kept cell reads
# stays too.
#
#   strip_spares.py [USED_SPARES_CSV GOLDEN_NETLIST] < NETLIST > STRIPPED

SPARE = re.compile(r"spare_\d+_")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\?[^\s()]*(?:\[\d+\])?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "L", "H", "CON", "SN"}
BUFFER = re.compile(r"(BUF|HB)\w*x")


def fail(message):
    sys.exit(f"strip_spares: {message}")


used = {}
golden_registers = []
if len(sys.argv) == 3:
    with open(sys.argv[1], newline="") as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            used[row["name"]] = row
    with open(sys.argv[2]) as handle:
        golden_registers = [match.group(1).lstrip("\\") for match in
                            re.finditer(r"^\s*\w*DFF\w*\s+(\\?\S+)\s*\(", handle.read(), re.M)]
elif len(sys.argv) != 1:
    fail("usage: strip_spares.py [USED_SPARES_CSV GOLDEN_NETLIST] < NETLIST")

text = sys.stdin.read()
instances = []
for match in INSTANCE.finditer(text):
    cell, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    pins = dict(PIN.findall(body))
    instances.append((match.start(), match.end(), cell, name, pins))
if not instances:
    fail("no cell instances found")

# Count the loads of every net outside the spares
loads = {}
for _, _, cell, name, pins in instances:
    for pin, net in pins.items():
        if net and pin not in OUTPUTS:
            loads.setdefault(net, []).append((name, cell, pin))

# Follow a net through the hold buffers of a scan path to its real loads
buffers = {name: pins for _, _, cell, name, pins in instances
           if BUFFER.match(cell) and not SPARE.match(name) and set(pins) == {"A", "Y"}}


def scan_loads(net):
    found = []
    for load in loads.get(net, []):
        if load[0] in buffers and load[2] == "A":
            found += scan_loads(buffers[load[0]]["Y"])
        else:
            found.append(load)
    return found


spares = [item for item in instances if SPARE.match(item[3])]
if not spares:
    fail("no spare cells in the netlist")
spare_names = {item[3] for item in spares}
for name in used:
    if name not in spare_names:
        fail(f"{name} is on the list of used spares but not in the netlist")

# Give each listed flop the name of its register in the golden netlist
renames = {}
for name, row in used.items():
    if row["kind"] != "flop":
        continue
    register = row.get("register", "")
    matches = [golden for golden in golden_registers if golden == register or golden.startswith(register + "$")]
    if len(matches) != 1:
        fail(f"{name} stands for {register!r}, which names {len(matches)} registers of the golden netlist")
    renames[name] = matches[0]

bridges = {}
counts = {"gates": 0, "ties": 0, "flops": 0, "kept": 0}
kept = set()
for _, _, cell, name, pins in spares:
    cluster = SPARE.match(name).group(0)
    tie_net = cluster + "low"
    if name.endswith(("_tielo", "_tiehi")):
        counts["ties"] += 1
        continue
    if name in used:
        if cell.startswith("SDF") != (used[name]["kind"] == "flop"):
            fail(f"{name} is a {cell}, listed as {used[name]['kind']}")
        free = (pins.get("D") == tie_net if cell.startswith("SDF") else
                all(not loads.get(net) for pin, net in pins.items() if pin in OUTPUTS))
        if free:
            fail(f"{name} is on the list of used spares but is free")
        kept.add(name)
        counts["kept"] += 1
        continue
    if cell.startswith("SDF"):
        if pins.get("D") != tie_net:
            fail(f"{name} has its data input on {pins.get('D')}, not {tie_net}, so it is in use")
        for load_name, load_cell, load_pin in scan_loads(pins.get("QN", "")):
            if load_pin != "SI" and not load_name.startswith("scan_out_gate_"):
                fail(f"{name} drives {load_name}/{load_pin}, so it is in use")
        if pins.get("QN"):
            bridges[pins["QN"]] = pins.get("SI", "")
        counts["flops"] += 1
        continue
    for pin, net in pins.items():
        if pin in OUTPUTS and net and loads.get(net):
            first = loads[net][0]
            fail(f"{name} drives {first[0]}/{first[2]}, so it is in use")
        if pin not in OUTPUTS and net not in (tie_net, cluster + "high"):
            fail(f"{name} has input {pin} on {net}, not on a tie of its cluster, so it is in use")
    counts["gates"] += 1

# Follow chains of adjacent spare flops back to the first scan input that is no spare's output
def source(net):
    seen = set()
    while net in bridges:
        if net in seen:
            fail(f"scan chain loop through {net}")
        seen.add(net)
        net = bridges[net]
    return net


# Keep each tie that a listed spare reads, and refuse a tie that release logic reads
kept_nets = {net for _, _, cell, name, pins in instances if name in kept
             for pin, net in pins.items() if pin not in OUTPUTS}
for _, _, cell, name, pins in spares:
    if not name.endswith(("_tielo", "_tiehi")):
        continue
    for pin, net in pins.items():
        if pin not in OUTPUTS:
            continue
        for load_name, load_cell, load_pin in loads.get(net, []):
            if not SPARE.match(load_name):
                fail(f"{name} drives {load_name}/{load_pin}, so it is in use")
    if any(net in kept_nets for pin, net in pins.items() if pin in OUTPUTS):
        kept.add(name)
        counts["ties"] -= 1
        counts["kept"] += 1

# Drop the spares and bridge their scan chains
pieces = []
position = 0
for start, end, cell, name, pins in instances:
    if name in renames:
        body = text[start:end].replace(text[start:end].split("(")[0].split()[1], "\\" + renames[name] + " ", 1)
        pieces.append(text[position:start] + body)
        position = end
        continue
    if SPARE.match(name) and name not in kept:
        pieces.append(text[position:start])
        position = end
        continue
    bridged = [(pin, net) for pin, net in pins.items() if pin not in OUTPUTS and net in bridges]
    if bridged:
        body = text[start:end]
        for pin, net in bridged:
            body = re.sub(r"\." + pin + r"\s*\(\s*" + re.escape(net) + r"\s*\)", f".{pin}({source(net)})", body)
        pieces.append(text[position:start] + body)
        position = end
pieces.append(text[position:])
sys.stdout.write("".join(pieces))
print(f"strip_spares: took out {counts['gates']} spare gates, {counts['flops']} spare flops and "
      f"{counts['ties']} ties, and bridged their scan chains", file=sys.stderr)
if used:
    print(f"strip_spares: kept {counts['kept']} listed spares and the ties they read, and renamed "
          + ", ".join(f"{name} to {register}" for name, register in sorted(renames.items())), file=sys.stderr)
