#!/usr/bin/env python3
"""Remove output ports from the top module of a gate netlist."""
import re
import sys

top, names = sys.argv[1], sys.argv[2:]
text = sys.stdin.read()
start = re.search(r"^\s*module\s+\\?" + re.escape(top) + r"\b", text, re.M)
if not start:
    sys.exit(f"strip_ports: module {top} not found")
end = text.index("endmodule", start.end())
body = text[start.start():end]
header_end = body.index(";") + 1
header, rest = body[:header_end], body[header_end:]
found = []
for name in names:
    pattern = r"\\?" + re.escape(name) + r"\b\s*"
    if not re.search(r"output\s+(\[[^\]]*\]\s*)?" + pattern + ";", rest):
        sys.exit(f"strip_ports: output {name} not found in {top}")
    rest = re.sub(r"output(\s+\[[^\]]*\])?\s+(" + pattern + ";)", r"wire\1 \2", rest)
    header = re.sub(r",\s*" + pattern + r"(?=[,)])", "", header)
    header = re.sub(r"\(\s*" + pattern + r",\s*", "(", header)
    found.append(name)
sys.stdout.write(text[:start.start()] + header + rest + text[end:])
print(f"strip_ports: removed {', '.join(found)} from {top}", file=sys.stderr)
