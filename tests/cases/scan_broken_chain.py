#!/usr/bin/env python3
# tests/cases/scan_broken_chain.py NETLIST CHAINS OUT
# A known fault for scripts/scan_shift: the last flop of chain 3 reads a constant at SI, so chain 3 stops shifting
# there and every other chain stays whole.
import re
import sys

netlist, chains, out = sys.argv[1:4]
last = None
for line in open(chains):
    match = re.match(r"chain 3 .* last (\S+)$", line.strip())
    if match:
        last = match.group(1).replace("\\", "")
if last is None:
    sys.exit("scan_broken_chain: chain 3 not listed")
text = open(netlist).read()
start = text.index("\\" + last + " ")
end = text.index(";", start)
cell, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"scan_broken_chain: no single SI pin on {last}")
open(out, "w").write(text[:start] + cell + text[end:])
