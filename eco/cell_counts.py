#!/usr/bin/env python3
"""Compares two flat netlists of the design by register name and by cells per module.

    python3 eco/cell_counts.py FROZEN.v PATCHED.v

Registers are paired by instance name, and a register of the frozen netlist that
the patched one lacks, or holds in another cell, is listed. A logic cell counts
under the module of the registers, clock gates and macros that it feeds, or under
"several" when they lie in more than one module. The script exits with 1 when a
register of the frozen netlist is missing from the patched one.
"""
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "rd_out", "rdata_out", "H", "L"}
STATE_CELLS = re.compile(r"^(DFF|SDF|ICG|fakeram|fakeregfile)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\((.*)\)\s*,?\s*$")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;")
BIT = re.compile(r"\[\d+\]")


class Cell:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name.lstrip("\\")
        self.state = bool(STATE_CELLS.match(kind))
        self.register = kind.startswith(("DFF", "SDF"))
        self.inputs = []
        self.outputs = []


def nets_of(text):
    text = text.strip()
    if text.startswith("{"):
        return [net.strip() for net in text[1:-1].split(",") if net.strip()]
    return [text] if text else []


class Netlist:
    def __init__(self, path):
        self.cells = []
        aliases = {}
        current = None
        with open(path) as netlist:
            for line in netlist:
                if current is None:
                    match = INSTANCE.match(line)
                    if match and match.group(1) not in ("module", "input", "output", "wire"):
                        current = Cell(match.group(1), match.group(2))
                        continue
                    match = ASSIGN.match(line)
                    if match:
                        aliases[match.group(2)] = match.group(1)
                    continue
                if line.strip().startswith(");"):
                    self.cells.append(current)
                    current = None
                    continue
                match = PIN.search(line)
                if match:
                    pin, text = match.groups()
                    side = current.outputs if pin in OUTPUT_PINS else current.inputs
                    side.extend(nets_of(text))

        self.readers = collections.defaultdict(list)
        for cell in self.cells:
            for net in cell.inputs:
                self.readers[net].append(cell)
        for source, target in aliases.items():
            self.readers[source].extend(self.readers.get(target, []))
        self.modules = {}

    # iterative, since logic cones run deeper than Python's recursion limit
    def module(self, top):
        if top.state:
            return top.name.split(".")[0]
        stack = [top]
        while stack:
            cell = stack[-1]
            if id(cell) in self.modules:
                stack.pop()
                continue
            found = set()
            waiting = []
            for net in cell.outputs:
                for reader in self.readers.get(net, []):
                    if reader.state:
                        found.add(reader.name.split(".")[0])
                    elif id(reader) in self.modules:
                        found.add(self.modules[id(reader)])
                    else:
                        waiting.append(reader)
            if waiting:
                stack.extend(waiting)
                continue
            found = found or {"top"}
            self.modules[id(cell)] = found.pop() if len(found) == 1 else "several"
            stack.pop()
        return self.modules[id(top)]

    def registers(self):
        return {cell.name: cell.kind for cell in self.cells if cell.register}


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        return 2
    frozen = Netlist(sys.argv[1])
    patched = Netlist(sys.argv[2])

    old = frozen.registers()
    new = patched.registers()
    missing = sorted(set(old) - set(new))
    added = sorted(set(new) - set(old))
    recelled = sorted(name for name in set(old) & set(new) if old[name] != new[name])
    print("registers: %d frozen, %d patched, %d added, %d missing, %d in another cell"
          % (len(old), len(new), len(added), len(missing), len(recelled)))
    for label, names in (("added", added), ("missing", missing)):
        groups = collections.Counter(BIT.sub("[]", name.split("$")[0]) for name in names)
        for group, number in sorted(groups.items()):
            print("  %-8s %4d  %s" % (label, number, group))

    counts = {}
    for label, netlist in (("frozen", frozen), ("patched", patched)):
        counts[label] = collections.Counter(netlist.module(cell) for cell in netlist.cells)
    print("%-20s %8s %8s %7s" % ("module", "frozen", "patched", "change"))
    for module in sorted(set(counts["frozen"]) | set(counts["patched"])):
        before = counts["frozen"][module]
        after = counts["patched"][module]
        print("%-20s %8d %8d %+7d" % (module, before, after, after - before))
    print("%-20s %8d %8d %+7d" % ("all", len(frozen.cells), len(patched.cells),
                                  len(patched.cells) - len(frozen.cells)))
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
