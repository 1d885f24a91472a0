# Lane report against a recorded one
import re
import sys

FIGURES = ["ss_rise", "ss_fall", "ff_rise", "ff_fall"]
RANGE = re.compile(r"^(-?\d+(?:\.\d+)?) to (-?\d+(?:\.\d+)?) \((-?\d+(?:\.\d+)?)\)$")


def fail(message):
    print(f"FAIL lane compare: {message}")
    sys.exit(1)


def read_document(path):
    try:
        lines = open(path).read().splitlines()
    except OSError:
        fail(f"missing recorded report {path}")
    lanes = {}
    index = 0
    while index < len(lines):
        match = re.match(r"^   \* - ``([a-z0-9_\[\]]+)``$", lines[index])
        if not match:
            index += 1
            continue
        cells = [re.sub(r"^     - ", "", line) for line in lines[index + 1:index + 8]]
        if len(cells) != 7 or not all(line.startswith("     - ") for line in lines[index + 1:index + 8]):
            fail(f"unparsed row of {match.group(1)} in {path}")
        lane = {"margin": float(cells[5])}
        for name, text in zip(FIGURES, cells[:4]):
            figure = RANGE.match(text)
            if not figure:
                fail(f"unparsed figure '{text}' of {match.group(1)} in {path}")
            lane[name] = [float(value) for value in figure.groups()]
        lanes[match.group(1)] = lane
        index += 8
    if not lanes:
        fail(f"no lane rows in {path}")
    return lanes


def read_table(path):
    try:
        rows = [line.split("\t") for line in open(path).read().splitlines() if not line.startswith("#")]
    except OSError:
        fail(f"missing lane report {path}")
    if not rows:
        fail(f"empty lane report {path}")
    columns = rows[0]
    lanes = {}
    for row in rows[1:]:
        if len(row) != len(columns):
            fail(f"unparsed line in {path}: {chr(9).join(row)}")
        values = dict(zip(columns, row))
        lane = {"margin": float(values["margin_ps"]), "direction": values["direction"], "verdict": values["verdict"]}
        for name in FIGURES:
            lane[name] = [float(values[f"{name}_{part}"]) for part in ("min", "max", "centre")]
        lanes[values["lane"]] = lane
    return lanes


# Read both reports and pair the lanes
recorded_path, current_path, report_path = sys.argv[1:4]
recorded = read_document(recorded_path)
current = read_table(current_path)
print(f"lane compare: {len(recorded)} lanes recorded, {len(current)} in the new report")
if set(recorded) != set(current):
    fail(f"the reports hold other lanes: {sorted(set(recorded) ^ set(current))[:5]}")

# Difference of every bound and centre, new less recorded
out = ["lane\tdirection\t" + "\t".join(f"{name}_{part}" for name in FIGURES for part in ("min", "max", "centre"))
       + "\tmargin_recorded\tmargin_new\tverdict_new"]
largest = {}
for lane in sorted(current, key=lambda name: (current[name]["direction"], name)):
    new, old = current[lane], recorded[lane]
    deltas = [new[name][part] - old[name][part] for name in FIGURES for part in range(3)]
    out.append(f"{lane}\t{new['direction']}\t" + "\t".join(f"{value:+.1f}" for value in deltas)
               + f"\t{old['margin']:.1f}\t{new['margin']:.1f}\t{new['verdict']}")
    direction = new["direction"]
    worst = max(deltas, key=abs)
    if direction not in largest or abs(worst) > abs(largest[direction][1]):
        largest[direction] = (lane, worst)
with open(report_path, "w") as handle:
    handle.write(f"# Lane report {current_path} less the recorded report {recorded_path}, in ps\n")
    handle.write("\n".join(out) + "\n")

# Summarize by direction
failed = False
for direction in sorted(largest):
    lanes = [lane for lane in current if current[lane]["direction"] == direction]
    old_margin = min(recorded[lane]["margin"] for lane in lanes)
    new_margin = min(current[lane]["margin"] for lane in lanes)
    centres = [current[lane][name][2] - recorded[lane][name][2] for lane in lanes for name in FIGURES]
    outside = sum(current[lane]["verdict"] != "pass" for lane in lanes)
    failed |= outside > 0
    lane, worst = largest[direction]
    print(f"lane compare: {direction} {len(lanes)} lanes, centres moved {min(centres):+.1f} to {max(centres):+.1f}, "
          f"largest bound change {worst:+.1f} ({lane}), least margin {old_margin:.1f} recorded and {new_margin:.1f} now, "
          f"{outside} outside")
print(f"lane compare: table written to {report_path}")
if failed:
    fail("lanes outside their limits in the new report")
print("PASS lane compare: every lane within its limit, differences in the table")
