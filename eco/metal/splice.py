#!/usr/bin/env python3
# Wire splice of the metal-only ECO

import argparse
import re
import sys

from changed_nets import read_changed_nets


def progress(text):
    print(f"splice: {text}", flush=True)


def fail(text):
    print(f"splice: FAIL: {text}", flush=True)
    sys.exit(1)


# A DEF file held as lines, with the place of each section and net statement
class Def:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.sections = {}
        self.nets = {}
        section = None
        start = None
        for index, line in enumerate(self.lines):
            if section is None:
                match = re.match(r"(VIAS|NETS) (\d+) ;", line)
                if match:
                    section = match.group(1)
                    self.sections[section] = [index, None]
                continue
            if line.startswith("END " + section):
                self.sections[section][1] = index
                section = None
                continue
            if section != "NETS":
                continue
            if start is None and line.lstrip().startswith("- "):
                start = index
            if start is not None and line.rstrip().endswith(";"):
                self.nets[self.lines[start].split()[1]] = (start, index)
                start = None
        if self.sections.get("NETS", [0, None])[1] is None:
            fail(f"{path} has no complete NETS section")

    def statement(self, name):
        first, last = self.nets[name]
        return "\n".join(self.lines[first:last + 1])

    def via_entries(self):
        entries = {}
        current = None
        if "VIAS" in self.sections:
            first, last = self.sections["VIAS"]
            for line in self.lines[first + 1:last]:
                if line.lstrip().startswith("- "):
                    current = line.split()[1]
                    entries[current] = []
                if current:
                    entries[current].append(line)
        return entries


# Split a net statement into its head (name, pins, properties) and its wiring text
def split_statement(text):
    body = text.rstrip()
    if not body.endswith(";"):
        fail(f"statement without end: {body[:80]}")
    body = body[:-1].rstrip()
    match = re.search(r"\s+\+ (ROUTED|FIXED|COVER|NOSHIELD)\s", body)
    if not match:
        return body, ""
    if match.group(1) != "ROUTED":
        fail(f"{match.group(1)} wiring is not handled: {body.split()[1]}")
    wiring = body[match.start():]
    if re.search(r"\s\+ (?!ROUTED)", wiring):
        fail(f"properties after the wiring are not handled: {body.split()[1]}")
    return body[:match.start()], wiring



def main():
    parser = argparse.ArgumentParser(description="Splice the wiring of the changed nets into the edited DEF")
    parser.add_argument("--edited", required=True, help="DEF after the connectivity edit")
    parser.add_argument("--list", required=True, help="changed nets, one 'NET reroute' or 'NET branch' a line")
    parser.add_argument("--scratch", required=True, help="DEF written by the routing session")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    edited = Def(arguments.edited)
    scratch = Def(arguments.scratch)
    kinds = read_changed_nets(arguments.list, "splice")
    progress(f"{len(kinds)} changed nets, {len(edited.nets)} nets in {arguments.edited}")

    # Check that the router left every other net as it was
    if set(edited.nets) != set(scratch.nets):
        fail("the scratch layout has other nets than the edited one")
    moved = [name for name in edited.nets if name not in kinds and edited.statement(name) != scratch.statement(name)]
    if moved:
        fail(f"{len(moved)} held nets differ in the scratch layout, first {moved[0]}")

    # Join the head of each changed net in the edited DEF to its wiring from the router
    statements = {}
    used = set()
    for name in kinds:
        if name not in edited.nets:
            fail(f"changed net {name} is not in {arguments.edited}")
        head = split_statement(edited.statement(name))[0]
        wiring = split_statement(scratch.statement(name))[1]
        if not wiring and len(re.findall(r"\(", head)) > 1:
            fail(f"changed net {name} has pins but no wiring in the scratch layout")
        used.update(re.findall(r"\)\s+(\S+)", wiring))
        statements[name] = (head + wiring + " ;").split("\n")

    # Refuse vias that the router made and the edited DEF lacks, since the splice keeps its VIAS
    known = edited.via_entries()
    defined = scratch.via_entries()
    made = [via for via in sorted(used) if via in defined and via not in known]
    if made:
        fail(f"the router made vias that the edited DEF lacks: {' '.join(made)}")

    # Write the edited DEF with the new statements
    lines = []
    starts = {edited.nets[name][0]: name for name in statements}
    index = 0
    while index < len(edited.lines):
        if index in starts:
            name = starts[index]
            lines += statements[name]
            index = edited.nets[name][1] + 1
            continue
        lines.append(edited.lines[index])
        index += 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    progress(f"{len(statements)} nets spliced, wrote {arguments.out}")


if __name__ == "__main__":
    main()
