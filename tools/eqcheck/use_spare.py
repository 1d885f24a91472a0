#!/usr/bin/env python3
"""Put a spare gate's output on the data input of the first plain register of a gate netlist."""
import re
import sys

spare = sys.argv[1]
text = sys.stdin.read()
gate = re.search(r"^\s*\w+\s+" + re.escape(spare) + r"\s*\((.*?)\);", text, re.M | re.S)
if not gate:
    sys.exit(f"use_spare: {spare} not found")
output = re.search(r"\.Y\s*\(\s*([^\s()]*)\s*\)", gate.group(1))
net = output.group(1) if output and output.group(1) else f"{spare}_used"
if not (output and output.group(1)):
    body = re.sub(r"\.Y\s*\(\s*\)", f".Y({net})", gate.group(0))
    if body == gate.group(0):
        body = gate.group(0).rstrip(");") + f", .Y({net}));"
    text = text.replace(gate.group(0), body)
    text = re.sub(r"(\n\s*wire\s)", f"\n  wire {net};\\1", text, count=1)
register = re.search(r"^\s*SDFH\w+\s+(?!spare_)(\\?\S+)\s*\((.*?)\);", text, re.M | re.S)
if not register:
    sys.exit("use_spare: no register found")
body = re.sub(r"\.D\s*\(\s*[^()]*?\s*\)", f".D({net})", register.group(0), count=1)
sys.stdout.write(text.replace(register.group(0), body))
print(f"use_spare: {spare} now drives {register.group(1)}/D", file=sys.stderr)
