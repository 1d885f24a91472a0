# Spare cell report
import csv
import glob
import gzip
import hashlib
import itertools
import math
import os
import re
import sys

ECO1_CELLS = 141
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BUFFER = re.compile(r"^(BUF|HB)")
SPARE_CELL = re.compile(r"^spare_(\d\d)_([a-z0-9]+)_(\d+)$")
SPARE_TIE = re.compile(r"^spare_(\d\d)_tie(lo|hi)$")
TIE_FORMS = {"lo": ("TIELO", "L", "low"), "hi": ("TIEHI", "H", "high")}
REVISION_TIE = re.compile(r"^u_cfg\.u_metal_revision\.g_bit\\\[(\d+)\\\]\.u_(low|high)$")
REVISION_BITS = 4
REVISION_PAIR_LIMIT = 2.0
VT_LIBRARY = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
lines = []


def fail(message):
    print(f"FAIL spare report: {message}")
    sys.exit(1)


def kind_of(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def require_file(path, what):
    if not os.path.isfile(path):
        fail(f"missing {what} {path}")


# Layout reading
def read_layout(path):
    require_file(path, "layout")
    units = None
    components = {}
    pin_nets = {}
    net_pins = {}
    declared = {}
    nets = 0
    section = None
    statement = ""
    net = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
                if match:
                    units = int(match.group(1))
                elif re.match(r"(COMPONENTS|NETS)\s+\d+\s*;", text):
                    section = text.split()[0]
                    declared[section] = int(text.split()[1])
                continue
            if text.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                statement += " " + text
                if not text.endswith(";"):
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                if not match:
                    fail(f"unparsed component in {path}: {statement.strip()[:120]}")
                name, master, x, y, orient = match.groups()
                components[name] = (master, int(x), int(y), orient)
                statement = ""
                continue

            # Keep the connections of the nets that reach a spare
            # Only the part before the first '+' lists pins, and routing follows it.
            if text.startswith("- "):
                words = text.split(None, 2)
                net = [words[1], [], True]
                text = words[2] if len(words) > 2 else ""
            if net is None:
                fail(f"unparsed net line in {path}: {text[:120]}")
            if net[2]:
                part = text.split("+", 1)[0]
                net[1].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part))
                if "+" in text or text.endswith(";"):
                    net[2] = False
            if text.endswith(";"):
                nets += 1
                name, pins = net[0], net[1]
                if any(inst.startswith("spare_") or REVISION_TIE.match(inst) or BUFFER.match(components.get(inst, ("",))[0])
                       for inst, pin in pins):
                    net_pins[name] = pins
                    for pin in pins:
                        pin_nets[pin] = name
                net = None
    if section is not None or net is not None:
        fail(f"{path} ends inside its {section} section")
    if units is None or len(declared) != 2:
        fail(f"no UNITS, COMPONENTS or NETS section in {path}")
    if (len(components), nets) != (declared["COMPONENTS"], declared["NETS"]):
        fail(f"{path} declares {declared['COMPONENTS']} components and {declared['NETS']} nets, "
             f"{len(components)} and {nets} were read")
    return units, components, pin_nets, net_pins


def read_sizes(lef_dir):
    sizes = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[master] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


# Liberty functions
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01!'*&+|^()]|\S", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            node = either()
            if peek() != ")":
                raise ValueError(text)
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        return primary()

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("(", "!", "0", "1") or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if peek() is not None:
        raise ValueError(text)
    return tree


def evaluate(node, values):
    if node[0] == "pin":
        return values[node[1]]
    if node[0] == "const":
        return node[1]
    if node[0] == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[node[0]]


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    name = match.group(1)
                    cell = {"pins": {}, "flop": False, "clock": None} if name in wanted else None
                    if cell is not None:
                        cells[name] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = cell["pins"].setdefault(match.group(1), {"direction": None, "function": None})
                    continue
                if re.match(r"\s*ff\s*\(", line):
                    cell["flop"] = True
                    continue
                match = re.match(r"\s*clocked_on\s*:\s*\"([^\"]*)\"", line)
                if match:
                    cell["clock"] = match.group(1).replace(" ", "")
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin is not None:
                    pin["direction"] = match.group(1)
                    continue
                if re.match(r"\s*function\s*:", line) and pin is not None:
                    match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"\s*;", line)
                    if not match:
                        fail(f"unparsed function in {path}: {line.strip()}")
                    pin["function"] = match.group(1)
    return cells


def truth_table(cell, name):
    inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
    outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
    if len(outputs) != 1 or cell["pins"][outputs[0]]["function"] is None:
        fail(f"{name} has {len(outputs)} outputs or no output function in the Liberty")
    try:
        tree = parse_function(cell["pins"][outputs[0]]["function"])
    except (ValueError, IndexError):
        fail(f"unparsed function of {name}: {cell['pins'][outputs[0]]['function']}")
    table = 0
    for index in range(1 << len(inputs)):
        values = {pin: (index >> bit) & 1 for bit, pin in enumerate(inputs)}
        table |= evaluate(tree, values) << index
    return inputs, table


def stand_in(eco, spare):
    eco_inputs, eco_table = eco
    spare_inputs, spare_table = spare
    count, extra = len(eco_inputs), len(spare_inputs) - len(eco_inputs)
    if extra < 0:
        return None
    mask = (1 << (1 << count)) - 1
    found = None
    for places in itertools.permutations(range(len(spare_inputs)), count):
        free = [bit for bit in range(len(spare_inputs)) if bit not in places]
        for ties in range(1 << extra):
            tied = sum(((ties >> k) & 1) << bit for k, bit in enumerate(free))
            table = 0
            for index in range(1 << count):
                spare_index = tied | sum(((index >> k) & 1) << bit for k, bit in enumerate(places))
                table |= ((spare_table >> spare_index) & 1) << index
            if table in (eco_table, ~eco_table & mask):
                wiring = [f"{spare_inputs[bit]}={eco_inputs[k]}" for k, bit in enumerate(places)]
                wiring += [f"{spare_inputs[bit]}={(ties >> k) & 1}" for k, bit in enumerate(free)]
                result = (table == eco_table, " ".join(wiring))
                if result[0]:
                    return result
                found = found or result
    return found


def drive(kind):
    match = re.match(r"BUFx(\d+)(?:p(\d+))?", kind)
    return float(f"{match.group(1)}.{match.group(2) or 0}") if match else 0.0


def say(text=""):
    lines.append(text)


def rank(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


if len(sys.argv) not in (5, 6):
    sys.exit("usage: spare_report.py LAYOUT_DEF ECO1_CELLS_CSV REPORT INVENTORY_CSV [USED_SPARES_CSV]")
layout_def, eco_csv, report_file, inventory_file = sys.argv[1:5]
used_csv = sys.argv[5] if len(sys.argv) == 6 else None
if not os.path.isfile(layout_def):
    fail(f"missing layout {layout_def}")
with open(layout_def, "rb") as handle:
    layout_sum = hashlib.sha256(handle.read()).hexdigest()[:16]
flow_home = os.environ.get("FLOW_HOME", "")
platform_dir = os.path.join(flow_home, "platforms", "asap7")
if not flow_home or not os.path.isdir(platform_dir):
    fail(f"no ASAP7 platform folder {platform_dir} (is FLOW_HOME set?)")

# Read the ECO 1 cells
require_file(eco_csv, "ECO 1 cell list")
eco_cells = []
with open(eco_csv, newline="") as handle:
    rows = [row for row in csv.reader(handle) if row and not row[0].startswith("#")]
if not rows or rows[0] != ["name", "master", "x_um", "y_um"]:
    fail(f"unparsed header in {eco_csv}")
for row in rows[1:]:
    try:
        eco_cells.append((row[0], row[1], float(row[2]), float(row[3])))
    except (IndexError, ValueError):
        fail(f"unparsed line in {eco_csv}: {row}")
if len(eco_cells) != ECO1_CELLS:
    fail(f"{len(eco_cells)} cells in {eco_csv}, expected {ECO1_CELLS}")
print(f"spare report: {len(eco_cells)} ECO 1 cells read from {eco_csv}")

# Read the layout and the cell sizes
print(f"spare report: reading {layout_def}")
units, components, pin_nets, net_pins = read_layout(layout_def)
sizes = read_sizes(os.path.join(platform_dir, "lef"))
for name, (master, x, y, orient) in components.items():
    if master not in sizes:
        fail(f"unknown master {master} of {name} in {layout_def}")
print(f"spare report: {len(components)} components, {len(net_pins)} nets reach a spare or a buffer")


def centre(name):
    master, x, y, orient = components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


# Collect the spares by cluster
spares = []
ties = {}
for name, (master, x, y, orient) in sorted(components.items()):
    if not name.startswith("spare_"):
        continue
    tie = SPARE_TIE.match(name)
    cell = SPARE_CELL.match(name)
    if tie:
        ties.setdefault(tie.group(1), {})[tie.group(2)] = name
    elif cell:
        spares.append({"name": name, "cluster": cell.group(1), "kind": cell.group(2), "master": master})
    else:
        fail(f"unparsed spare name {name} in {layout_def}")
if not spares:
    fail(f"no spare cells in {layout_def}")

# Check each cluster's two ties
# Every spare input and spare flop D sits on the low tie's net. The high tie's net is open in
# the base and gives a 1 to a spare input that a later change ties high.
for cluster in sorted({spare["cluster"] for spare in spares} | set(ties)):
    for form, (prefix, pin, suffix) in TIE_FORMS.items():
        name = ties.get(cluster, {}).get(form)
        if name is None:
            fail(f"cluster {cluster} has no spare_{cluster}_tie{form}")
        if not components[name][0].startswith(prefix):
            fail(f"{name} is a {components[name][0]}, not a {prefix} cell")
        if pin_nets.get((name, pin)) != f"spare_{cluster}_{suffix}":
            fail(f"{name} {pin} is on net {pin_nets.get((name, pin))}, not spare_{cluster}_{suffix}")
tie_names = [name for forms in ties.values() for name in forms.values()]
high_loaded = sorted(cluster for cluster in ties if len(net_pins[f"spare_{cluster}_high"]) > 1)
print(f"spare report: {len(spares)} spares and {len(tie_names)} ties in {len(ties)} clusters")

# Read the Liberty functions of the masters in question
wanted = {spare["master"] for spare in spares} | {cell[1] for cell in eco_cells}
wanted |= {data[0] for data in components.values() if BUFFER.match(data[0])}
revision_pins = [pin for net, pins in net_pins.items() if any(REVISION_TIE.match(inst) for inst, _ in pins) for pin in pins]
revision_pins += [(name, None) for name in components if REVISION_TIE.match(name)]
wanted |= {components[inst][0] for inst, pin in revision_pins if inst in components and "_ASAP7_75t_" in components[inst][0]}
library_dir = os.path.join(platform_dir, "lib", "NLDM")
paths = []
for vt in sorted({re.sub(r".*_ASAP7_75t_", "", master) for master in wanted}):
    if vt not in VT_LIBRARY:
        fail(f"unknown threshold voltage {vt} in the masters")
    found = sorted(glob.glob(os.path.join(library_dir, f"asap7sc7p5t_*_{VT_LIBRARY[vt]}_TT_nldm_*.lib*")))
    if not found:
        fail(f"no {VT_LIBRARY[vt]} Liberty files in {library_dir}")
    paths += found
print(f"spare report: reading the functions of {len(wanted)} masters from {len(paths)} Liberty files")
library = read_liberty(paths, wanted)
for master in sorted(wanted):
    if master not in library:
        fail(f"unknown master {master}: not in the kit's Liberty files")

# Decide which spares are still free
# A gate is free while its output drives nothing and every input is on one of its cluster's
# tie nets. A flop is free while its D is on its cluster's low tie net and QN reaches only
# scan inputs or a scan output gate. Routing puts hold buffers into some scan paths, so the
# trace goes on through buffers.
buffers = {}
for master, cell in library.items():
    inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
    outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
    if BUFFER.match(master) and len(inputs) == 1 and len(outputs) == 1 and cell["pins"][outputs[0]]["function"] == inputs[0]:
        buffers[master] = outputs[0]


def scan_path(inst, pin, depth=0):
    net = pin_nets.get((inst, pin))
    through = False
    for load_inst, load_pin in net_pins[net] if net else []:
        if (load_inst, load_pin) == (inst, pin) or load_pin == "SI" or load_inst.startswith("scan_out_gate_"):
            continue
        master = components.get(load_inst, ("",))[0]
        if master not in buffers or depth > 8:
            return False, through
        free = scan_path(load_inst, buffers[master], depth + 1)[0]
        if not free:
            return False, True
        through = True
    return True, through


for spare in spares:
    cell = library[spare["master"]]
    outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
    loads = []
    for pin in outputs:
        net = pin_nets.get((spare["name"], pin))
        if net:
            loads += [load for load in net_pins[net] if load != (spare["name"], pin)]
    if cell["flop"]:
        tied = pin_nets.get((spare["name"], "D")) == f"spare_{spare['cluster']}_low"
        paths = [scan_path(spare["name"], pin) for pin in outputs]
        spare["buffered"] = any(path[1] for path in paths)
        spare["free"] = tied and all(path[0] for path in paths)
    else:
        tie_nets = {f"spare_{spare['cluster']}_low", f"spare_{spare['cluster']}_high"}
        inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
        spare["free"] = not loads and all(pin_nets.get((spare["name"], pin)) in tie_nets for pin in inputs)
    spare["x"], spare["y"] = centre(spare["name"])
free_count = sum(spare["free"] for spare in spares)
buffered = sum(spare["free"] and spare.get("buffered", False) for spare in spares)
print(f"spare report: {free_count} of {len(spares)} spares free, {buffered} of them flops whose scan path has buffers")

# Hold the spares in use to the list that the ECO stage wrote
# Without a list, every spare must be free.
used = {}
if used_csv:
    require_file(used_csv, "list of used spares")
    with open(used_csv, newline="") as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            used[row["name"]] = row
spare_names_all = {spare["name"] for spare in spares}
early_failures = []
for name in sorted(set(used) - spare_names_all):
    early_failures.append(f"{name} is on the list of used spares but is no spare of the layout")
for spare in spares:
    spare["use"] = used.get(spare["name"], {}).get("role", "")
    if spare["free"] and spare["name"] in used:
        early_failures.append(f"{spare['name']} is on the list of used spares but is free")
    if not spare["free"] and spare["name"] not in used:
        early_failures.append(f"{spare['name']} is in use but not on the list of used spares")
print(f"spare report: {len(spares) - free_count} spares in use, {len(used)} on the list of used spares")

# Write the inventory
os.makedirs(os.path.dirname(inventory_file) or ".", exist_ok=True)
with open(inventory_file, "w", newline="") as handle:
    handle.write(f"# Generated by scripts/spare_report.py from {os.path.basename(layout_def)} (SHA-256 {layout_sum})\n")
    writer = csv.writer(handle, lineterminator="\n")
    writer.writerow(["cluster", "name", "kind", "master", "x_um", "y_um", "free", "use"])
    for spare in spares:
        writer.writerow([spare["cluster"], spare["name"], spare["kind"], spare["master"],
                         f"{spare['x']:.3f}", f"{spare['y']:.3f}", "yes" if spare["free"] else "no", spare["use"]])
print(f"spare report: inventory written to {inventory_file}")

# Sum the spares by kind and their share of the placed cells
placed = [name for name, data in components.items() if not PHYSICAL.match(data[0])]
spare_names = [name for name in placed if name.startswith("spare_")]
placed_area = sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for name in placed if "_ASAP7_75t_" in components[name][0])
spare_area = sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for name in spare_names)
say(f"Spare cells in {os.path.basename(layout_def)} (SHA-256 {layout_sum}), generated by scripts/spare_report.py")
say()
say(f"{'kind':8} {'count':>6} {'free':>6} {'area um2':>10}  masters")
kinds = {}
for spare in spares:
    kinds.setdefault(spare["kind"], []).append(spare)
for kind, group in kinds.items():
    masters = {}
    for spare in group:
        masters[spare["master"]] = masters.get(spare["master"], 0) + 1
    area = sum(sizes[spare["master"]][0] * sizes[spare["master"]][1] for spare in group)
    listed = ", ".join(f"{master} {count}" for master, count in sorted(masters.items()))
    say(f"{kind:8} {len(group):6} {sum(spare['free'] for spare in group):6} {area:10.2f}  {listed}")
tie_area = sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for name in tie_names)
tie_masters = sorted({components[name][0] for name in tie_names})
say(f"{'tie':8} {len(tie_names):6} {'':6} {tie_area:10.2f}  {', '.join(tie_masters)}")
say()
say(f"{buffered} free spare flops reach their scan inputs through buffers (hold buffers of the scan path).")
say(f"High tie nets with loads: {' '.join(f'spare_{cluster}_high' for cluster in high_loaded) or 'none'}.")
say()
say(f"{len(spare_names)} spare cells and ties of {len(placed)} placed cells ({100.0 * len(spare_names) / len(placed):.2f}%), "
    f"{spare_area:.1f} of {placed_area:.1f} um2 of standard cells ({100.0 * spare_area / placed_area:.2f}%), fill, decap and tap cells aside")
say()
if used:
    say("Spares in use (from the ECO stage's list)")
    say()
    for spare in spares:
        if spare["name"] in used:
            row = used[spare["name"]]
            register = f" as {row['register']}" if row.get("register") else ""
            say(f"{spare['name']:20} {spare['kind']:8} {row['role']}{register}, farthest load {row['load_um']} um")
    say()
say("Clusters (centre of the cluster's cells, free spares of all spares)")
say()
for cluster in sorted(ties):
    group = [spare for spare in spares if spare["cluster"] == cluster]
    x = sum(spare["x"] for spare in group) / len(group)
    y = sum(spare["y"] for spare in group) / len(group)
    contents = ", ".join(f"{kind} {sum(s['kind'] == kind for s in group)}" for kind in kinds if any(s["kind"] == kind for s in group))
    say(f"{cluster}  ({x:7.2f}, {y:7.2f})  free {sum(s['free'] for s in group):2}/{len(group):2}  {contents}")
say()

# Derive which spare kinds stand in for each ECO 1 kind
# A spare that gives only the complement of a cell's function stands in together with a spare
# inverter, so a kind that needs one is usable only while the clusters hold inverters.
failures = list(early_failures)
logic_masters = {spare["master"] for spare in spares} | {cell[1] for cell in eco_cells}
tables = {master: truth_table(library[master], master) for master in logic_masters if not library[master]["flop"]}
kind_masters = {}
for spare in spares:
    kind_masters.setdefault(spare["kind"], set()).add(spare["master"])
inverter_masters = kind_masters.get("inv", set())
for master in sorted(inverter_masters):
    if master not in tables or len(tables[master][0]) != 1 or tables[master][1] != 0b01:
        fail(f"spare kind inv holds {master}, which is no inverter")
eco_kinds = {}
for name, master, x, y in eco_cells:
    eco_kinds.setdefault(kind_of(master), master)
say("Stand-in table (wiring of the first match; '~' marks a kind that gives the complement only and takes a spare inverter too)")
say()
standins = {}
for eco_kind, eco_master in sorted(eco_kinds.items()):
    eco_cell = library[eco_master]
    standins[eco_kind] = {}
    notes = []
    for kind, masters in kind_masters.items():
        matches = {}
        for master in sorted(masters):
            spare_cell = library[master]
            if eco_cell["flop"] or spare_cell["flop"]:
                if eco_cell["flop"] and spare_cell["flop"] and eco_cell["clock"] == spare_cell["clock"]:
                    matches[master] = (True, f"clock {spare_cell['clock']}")
            elif not eco_kind.startswith("BUF") or (kind_of(master).startswith("BUF") and drive(kind_of(master)) >= drive(eco_kind)):
                match = stand_in(tables[eco_master], tables[master])
                if match:
                    matches[master] = match
        standins[eco_kind].update({master: direct for master, (direct, wiring) in matches.items()})
        # Name the masters only where some of a kind's masters do not stand in.
        label = kind if len(matches) == len(masters) else f"{kind} {'/'.join(sorted(matches))}"
        if matches:
            direct, wiring = next(iter(matches.values()))
            notes.append(f"{'' if direct else '~'}{label} ({wiring})")
    if not standins[eco_kind]:
        failures.append(f"no spare kind stands in for {eco_kind}: a cluster needs a spare with the function of "
                        f"{eco_master}{'' if eco_cell['flop'] else ' or its complement'}")
    elif not any(standins[eco_kind].values()) and not inverter_masters:
        failures.append(f"no spare kind stands in for {eco_kind}: the clusters give only its complement and hold "
                        f"no spare inverter")
    say(f"{eco_kind:8} {', '.join(notes) if notes else 'none'}")
    print(f"spare report: {eco_kind:8} <- {' '.join(note.split(' (')[0] for note in notes) or 'none'}")
say()
complement_only = sorted(kind for kind, masters in standins.items() if masters and not any(masters.values()))


# Assign each ECO 1 cell a free spare
# Cells go in order of fewest free candidates, then nearest candidate first, and each takes
# its nearest unused candidate, so that scarce kinds are served before common ones take them.
# A complement candidate comes with the unused inverter nearest to that spare, and counts at
# the longer of the cell's distances to the two. At equal distance a single spare is taken.
free_spares = [spare for spare in spares if spare["free"]]
inverters = [spare for spare in free_spares if spare["kind"] == "inv"]


def reach(x, y, spare):
    return abs(spare["x"] - x) + abs(spare["y"] - y)


def options(x, y, candidates, used):
    found = []
    spare_inverters = [inverter for inverter in inverters if inverter["name"] not in used]
    for spare, direct in candidates:
        if spare["name"] in used:
            continue
        if direct:
            found.append((reach(x, y, spare), 0, spare["name"], spare, None))
            continue
        near = [(reach(spare["x"], spare["y"], inverter), inverter["name"], inverter)
                for inverter in spare_inverters if inverter["name"] != spare["name"]]
        if near:
            inverter = min(near, key=lambda item: item[:2])[2]
            found.append((max(reach(x, y, spare), reach(x, y, inverter)), 1, spare["name"], spare, inverter))
    return found


queue = []
for name, master, x, y in eco_cells:
    kind_standins = standins[kind_of(master)]
    candidates = [(spare, kind_standins[spare["master"]]) for spare in free_spares if spare["master"] in kind_standins]
    nearest = min((option[0] for option in options(x, y, candidates, set())), default=math.inf)
    queue.append((len(candidates), nearest, name, master, x, y, candidates))
used = set()
assigned = []
uncovered = []
for count, nearest, name, master, x, y, candidates in sorted(queue, key=lambda item: item[:3]):
    found = options(x, y, candidates, used)
    if not found:
        uncovered.append((name, kind_of(master)))
        continue
    distance, complement, spare_name, spare, inverter = min(found, key=lambda item: item[:3])
    used.add(spare_name)
    if inverter:
        used.add(inverter["name"])
    assigned.append((name, kind_of(master), x, y, spare_name, inverter["name"] if inverter else "", distance))
if uncovered:
    kinds_left = {}
    for name, kind in uncovered:
        kinds_left[kind] = kinds_left.get(kind, 0) + 1
    failures.append(f"{len(uncovered)} of {len(eco_cells)} ECO 1 cells have no free spare left ("
                    + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds_left.items())) + ")")
complemented = [item for item in assigned if item[5]]
complement_needed = [item for item in complemented if item[1] in complement_only]
print(f"spare report: {len(assigned)} of {len(eco_cells)} ECO 1 cells assigned a spare, "
      f"{len(complemented)} of them a complement and its inverter")

# Sum the distances overall and by kind
# Median and 90th percentile are nearest-rank values.
say("Distance from each ECO 1 cell at its release 1.1 place to its assigned spare (Manhattan, um)")
say("Cells are taken in order of fewest free candidates, then nearest candidate, and each takes its nearest unused candidate.")
say("A complement takes the free inverter nearest to its spare and counts at the longer of the cell's two distances.")
say()
say(f"{'kind':8} {'cells':>6} {'compl':>6} {'worst':>8} {'median':>8} {'p90':>8}")
by_kind = {}
for item in assigned:
    by_kind.setdefault(item[1], []).append(item)
for kind in sorted(by_kind):
    values = [item[6] for item in by_kind[kind]]
    inverted = sum(bool(item[5]) for item in by_kind[kind])
    say(f"{kind:8} {len(values):6} {inverted:6} {max(values):8.1f} {rank(values, 0.5):8.1f} {rank(values, 0.9):8.1f}")
distances = [item[6] for item in assigned]
if distances:
    summary = f"{max(distances):8.1f} {rank(distances, 0.5):8.1f} {rank(distances, 0.9):8.1f}"
    say(f"{'all':8} {len(distances):6} {len(complemented):6} {summary}")
    print(f"spare report: distance worst {max(distances):.1f} um, median {rank(distances, 0.5):.1f} um, "
          f"90th percentile {rank(distances, 0.9):.1f} um")
say()
say(f"{len(complemented)} of {len(eco_cells)} cells take a complement and a spare inverter "
    f"({len(complement_needed)} of a kind with no single-cell stand-in: {', '.join(complement_only) or 'none'}).")
say()
for name, kind, x, y, spare_name, inverter_name, distance in sorted(complemented, key=lambda item: item[0]):
    say(f"  {name:38} {kind:8} {spare_name:22} with {inverter_name}")
say()
say(f"{'cell':38} {'kind':8} {'x':>8} {'y':>8}  {'spare':22} {'inverter':18} {'distance':>8}")
for name, kind, x, y, spare_name, inverter_name, distance in sorted(assigned, key=lambda item: -item[6]):
    say(f"{name:38} {kind:8} {x:8.2f} {y:8.2f}  {spare_name:22} {inverter_name or '-':18} {distance:8.1f}")
for name, kind in uncovered:
    say(f"{name:38} {kind:8} no free spare left")
say()

# Check the metal revision ties
# Exactly one tie of each pair drives the read logic, straight and without a buffer or other
# single-input cell on the way, and the other tie's output stays open, so that a metal-only
# change steps the bit by moving the loads from one tie to the other.
say(f"Metal revision ties (cell centres, Manhattan, um; pair at most {REVISION_PAIR_LIMIT:.1f} um apart)")
say()
revision = 0
revision_clean = True
for bit in range(REVISION_BITS):
    pair = {value: f"u_cfg.u_metal_revision.g_bit\\[{bit}\\].u_{value}" for value in ("low", "high")}
    missing = [name for name in pair.values() if name not in components]
    if missing:
        failures.append(f"metal revision bit {bit}: no tie cell {' '.join(missing)} in the layout")
        say(f"bit {bit}  missing {' '.join(missing)}")
        revision_clean = False
        continue
    problems = []
    loads = {}
    for value, name in pair.items():
        master = components[name][0]
        if not master.startswith("TIELO" if value == "low" else "TIEHI") or master not in library:
            problems.append(f"{name} is a {master}")
            loads[value] = []
            continue
        outputs = [pin for pin, data in library[master]["pins"].items() if data["direction"] == "output"]
        net = pin_nets.get((name, outputs[0])) if len(outputs) == 1 else None
        loads[value] = [load for load in net_pins[net] if load != (name, outputs[0])] if net else []
    driving = [value for value in ("low", "high") if loads[value]]
    pair_distance = sum(abs(a - b) for a, b in zip(centre(pair["low"]), centre(pair["high"])))
    if pair_distance > REVISION_PAIR_LIMIT:
        problems.append(f"the ties stand {pair_distance:.2f} um apart")
    if len(driving) != 1:
        problems.append(f"{len(driving)} ties of the pair drive loads")
        say(f"bit {bit}  value ?  {len(driving)} ties drive loads, pair {pair_distance:.2f} um apart")
        print(f"spare report: metal revision bit {bit} driven by {len(driving)} ties")
        failures += [f"metal revision bit {bit}: {problem}" for problem in problems]
        revision_clean = False
        continue
    value = driving[0]
    revision |= (value == "high") << bit
    for inst, pin in loads[value]:
        master = components.get(inst, ("PIN",))[0]
        cell = library.get(master)
        if inst == "PIN" or cell is None:
            problems.append(f"the {value} tie drives {inst} {pin}, which is no library cell input")
        elif cell["pins"].get(pin, {}).get("direction") != "input":
            problems.append(f"the {value} tie drives {inst} {pin}, which is no input")
        elif BUFFER.match(master):
            problems.append(f"{kind_of(master)} {inst} buffers the {value} tie's net ahead of the read logic")
    far = [(sum(abs(a - b) for a, b in zip(centre(pair[value]), centre(inst))), inst)
           for inst, pin in loads[value] if inst in components]
    farthest, far_load = max(far, default=(0.0, "-"))
    load_list = " ".join(f"{inst} {pin}" for inst, pin in loads[value])
    say(f"bit {bit}  value {int(value == 'high')}  u_{value} drives {load_list}, farthest load {farthest:.2f} um ({far_load}), "
        f"u_{'high' if value == 'low' else 'low'} open, pair {pair_distance:.2f} um apart")
    print(f"spare report: metal revision bit {bit} from u_{value}, farthest load {farthest:.2f} um, pair {pair_distance:.2f} um"
          + (f", {'; '.join(problems)}" if problems else ""))
    failures += [f"metal revision bit {bit}: {problem}" for problem in problems]
say(f"Metal revision from the ties: {revision:#x}" if revision_clean else "Metal revision from the ties: not read, see the failures")
say()
for failure in failures:
    say(f"FAIL {failure}")

# Write the report
os.makedirs(os.path.dirname(report_file) or ".", exist_ok=True)
with open(report_file, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"spare report: report written to {report_file}")
for failure in failures:
    print(f"FAIL spare report: {failure}")
if failures:
    sys.exit(1)
print(f"PASS spare report: all {len(eco_cells)} ECO 1 cells have a free stand-in spare, worst {max(distances):.1f} um, "
      f"{len(complemented)} with a complement and its inverter; metal revision ties of {REVISION_BITS} bits in order")
