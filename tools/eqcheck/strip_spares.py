#!/usr/bin/env python3
"""Take the free spare cells out of a gate netlist for a register-paired equivalence check."""
import re
import sys

# The spare flops have no partner in the synthesized netlist, so a proof that pairs registers
# by name must not see them. A spare is taken out only while it is free: a gate whose output
# drives nothing, a flop whose data input is on its cluster's tie net and whose output drives
# only scan inputs, also through the hold buffers of the scan path. Each spare flop is bridged
# in its scan chain, so the stage after it, or its first hold buffer, reads what the spare's
# scan input read. A spare that logic uses stops the run.

SPARE = re.compile(r"spare_\d+_")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\?[^\s()]*(?:\[\d+\])?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "L", "H", "CON", "SN"}
BUFFER = re.compile(r"(BUF|HB)\w*x")


def fail(message):
    sys.exit(f"strip_spares: {message}")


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

bridges = {}
counts = {"gates": 0, "ties": 0, "flops": 0}
for _, _, cell, name, pins in spares:
    cluster = SPARE.match(name).group(0)
    tie_net = cluster + "low"
    if name.endswith(("_tielo", "_tiehi")):
        counts["ties"] += 1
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
        if pin not in OUTPUTS and net != tie_net:
            fail(f"{name} has input {pin} on {net}, not {tie_net}, so it is in use")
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


# Drop the spares and bridge their scan chains
pieces = []
position = 0
for start, end, cell, name, pins in instances:
    if SPARE.match(name):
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
