#!/usr/bin/env python3
"""Put a spare cell of a gate netlist to use: a gate drives a register, a flop takes a register's data."""
import re
import sys

spare = sys.argv[1]
text = sys.stdin.read()
cell = re.search(r"^\s*(\w+)\s+" + re.escape(spare) + r"\s*\((.*?)\);", text, re.M | re.S)
if not cell:
    sys.exit(f"use_spare: {spare} not found")
register = re.search(r"^\s*SDFH\w+\s+(?!spare_)(\\?\S+)\s*\((.*?)\);", text, re.M | re.S)
if not register:
    sys.exit("use_spare: no register found")

# Give a spare flop the data of the first register
if cell.group(1).startswith("SDF"):
    data = re.search(r"\.D\s*\(\s*([^\s()]+)\s*\)", register.group(2))
    if not data:
        sys.exit(f"use_spare: {register.group(1)} has no data net")
    body = re.sub(r"\.D\s*\(\s*[^()]*?\s*\)", f".D({data.group(1)})", cell.group(0), count=1)
    sys.stdout.write(text.replace(cell.group(0), body))
    print(f"use_spare: {spare} now takes the data of {register.group(1)}", file=sys.stderr)
    sys.exit(0)

# Put a spare gate's output on the data input of the first register
output = re.search(r"\.Y\s*\(\s*([^\s()]*)\s*\)", cell.group(2))
net = output.group(1) if output and output.group(1) else f"{spare}_used"
if not (output and output.group(1)):
    body = re.sub(r"\.Y\s*\(\s*\)", f".Y({net})", cell.group(0))
    if body == cell.group(0):
        body = cell.group(0).rstrip(");") + f", .Y({net}));"
    text = text.replace(cell.group(0), body)
    text = re.sub(r"(\n\s*wire\s)", f"\n  wire {net};\\1", text, count=1)
    register = re.search(r"^\s*SDFH\w+\s+(?!spare_)(\\?\S+)\s*\((.*?)\);", text, re.M | re.S)
body = re.sub(r"\.D\s*\(\s*[^()]*?\s*\)", f".D({net})", register.group(0), count=1)
sys.stdout.write(text.replace(register.group(0), body))
print(f"use_spare: {spare} now drives {register.group(1)}/D", file=sys.stderr)
