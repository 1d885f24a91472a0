#!/usr/bin/env python3
"""Write a copy of a routed DEF that keeps only the listed nets' wiring, for a picture of a change."""
import sys

if len(sys.argv) != 4:
    sys.exit("usage: eco_area_def.py ROUTED_DEF NET_LIST OUTPUT_DEF")
routed_def, net_list, output_def = sys.argv[1:]
with open(net_list) as handle:
    wanted = {line.strip() for line in handle if line.strip()}
if not wanted:
    sys.exit(f"eco_area_def: no nets listed in {net_list}")

# Copy every section but the supply wiring, and of the nets only the listed ones
kept = 0
section = None
keep_net = False
with open(routed_def) as source, open(output_def, "w") as target:
    for line in source:
        words = line.split()
        if words[:1] in (["NETS"], ["SPECIALNETS"]):
            section = words[0]
            target.write(f"NETS {len(wanted)} ;\n" if section == "NETS" else "SPECIALNETS 0 ;\n")
            continue
        if words[:2] in (["END", "NETS"], ["END", "SPECIALNETS"]):
            section = None
            target.write(line)
            continue
        if section == "SPECIALNETS":
            continue
        if section == "NETS":
            if words[:1] == ["-"]:
                keep_net = words[1].replace("\\", "") in wanted
                kept += keep_net
            if keep_net:
                target.write(line)
            continue
        target.write(line)
if kept != len(wanted):
    sys.exit(f"eco_area_def: found {kept} of the {len(wanted)} listed nets in {routed_def}")
print(f"eco_area_def: {kept} nets kept in {output_def}")
