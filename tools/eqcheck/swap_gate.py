#!/usr/bin/env python3
"""Swap the cell type of one instance in a gate netlist."""
import re
import sys

old_type, new_type = sys.argv[1], sys.argv[2]
wanted = sys.argv[3] if len(sys.argv) > 3 else None
text = sys.stdin.read()

# Take the named instance, or else the first of the old type
pattern = r"^(\s*)" + re.escape(old_type) + r"(\s+)(\\\S+|\w+)(?=\s*\()"
for match in re.finditer(pattern, text, re.M):
    if wanted is None or match.group(3) == wanted:
        break
else:
    sys.exit(f"swap_gate: no {old_type} instance {wanted or ''} found")
start, end = match.span()
text = text[:start] + match.group(1) + new_type + match.group(2) + match.group(3) + text[end:]
sys.stdout.write(text)
print(f"swap_gate: {match.group(3)} is now {new_type} in place of {old_type}", file=sys.stderr)
