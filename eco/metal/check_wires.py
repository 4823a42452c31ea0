#!/usr/bin/env python3
# Wire check of the metal-only ECO

import argparse
import re
import sys
from collections import Counter
from functools import lru_cache

from changed_nets import read_changed_nets

UPPER = "M6..M9, V5..V9"
KEYWORDS = {"RECT", "TAPER", "VIRTUAL", "MASK", "STYLE", "N", "S", "E", "W", "FN", "FS", "FE", "FW"}


REPORT = []


def progress(text):
    print(f"check-wires: {text}", flush=True)
    REPORT.append(text)


@lru_cache(maxsize=None)
def layer_rank(name):
    # Metal n ranks 2n and via n ranks 2n + 1, so that V4 lies between M4 and M5
    match = re.fullmatch(r"([MV])(\d+)", name)
    if not match:
        return 99
    return 2 * int(match.group(2)) + (1 if match.group(1) == "V" else 0)


def is_upper(name):
    return layer_rank(name) >= layer_rank("V5")


def read_via_layers(path):
    layers = {}
    via = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                via = words[1]
                layers[via] = set()
            elif via and words and words[0] == "LAYER":
                layers[via].add(words[1].rstrip(";"))
            elif via and words[:2] == ["END", via]:
                via = None
    return layers


# One DEF: the text outside the nets, by section, and each net as its head and wiring elements
class Def:
    def __init__(self, path):
        self.path = path
        self.sections = {}
        self.nets = {}
        self.heads = {}
        self.texts = {}
        section = "HEADER"
        lines = []
        statement = []
        with open(path) as handle:
            for line in handle:
                if section == "NETS" and not line.startswith("END NETS"):
                    statement.append(line)
                    if line.rstrip().endswith(";"):
                        self.add_net("".join(statement))
                        statement = []
                    continue
                match = re.match(r"(VIAS|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS|NONDEFAULTRULES) ", line)
                if match:
                    self.sections[section] = lines
                    section = match.group(1)
                    lines = []
                lines.append(line)
                if line.startswith("END ") and line.split()[1] == section:
                    self.sections[section] = lines
                    section = "BETWEEN_" + section
                    lines = []
        self.sections[section] = lines
        if "NETS" not in self.sections or statement:
            raise SystemExit(f"check-wires: FAIL: {path} has no complete NETS section")

    def add_net(self, text):
        name = text.split()[1]
        body = text.rstrip().rstrip(";")
        match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\s", body)
        head = body[:match.start()] if match else body
        wiring = body[match.start():] if match else ""
        self.texts[name] = text
        self.heads[name] = " ".join(head.split())
        parts = re.split(r"\bNEW\b|\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", wiring)
        self.nets[name] = [" ".join(part.split()) for part in parts if part.split()]

    def via_layers(self):
        layers = {}
        text = " ".join(line.strip() for line in self.sections.get("VIAS", [])[1:-1])
        for entry in text.split(" - ")[1:]:
            name = entry.split()[0]
            found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            layers[name] = set(found.groups()) if found else set(re.findall(r"\+ RECT (\S+)", entry))
        return layers


def element_layers(element, via_layers):
    words = element.split()
    layers = {words[0]}
    for word in words[1:]:
        if not word[0].isalpha() or word in KEYWORDS:
            continue
        if word not in via_layers:
            raise SystemExit(f"check-wires: FAIL: unknown via {word} in '{element}'")
        layers |= via_layers[word]
    return layers



def layer_text(layers):
    return " ".join(sorted(layers, key=layer_rank)) or "none"


def main():
    parser = argparse.ArgumentParser(description="Compare the routed DEF of the metal-only ECO with its inputs")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--start", required=True, help="DEF of the release before the edit")
    parser.add_argument("--edited", required=True, help="DEF after the connectivity edit")
    parser.add_argument("--routed", required=True, help="DEF after routing")
    parser.add_argument("--list", required=True, help="changed nets, one 'NET reroute' or 'NET branch' a line")
    parser.add_argument("--report", help="file that also gets the lines printed")
    arguments = parser.parse_args()

    failures = []
    try:
        kinds = read_changed_nets(arguments.list, "check-wires")
        layouts = {}
        for role in ("start", "edited", "routed"):
            layouts[role] = Def(getattr(arguments, role))
            progress(f"read {role} {layouts[role].path}: {len(layouts[role].nets)} nets")
        via_layers = read_via_layers(arguments.tech_lef)
    except OSError as error:
        raise SystemExit(f"check-wires: FAIL: {error}")
    start, edited, routed = layouts["start"], layouts["edited"], layouts["routed"]
    for layout in (start, edited, routed):
        via_layers.update(layout.via_layers())

    # Compare everything outside the nets. The routed DEF may only add vias at the end of VIAS.
    for role, other in (("edited", edited), ("start", start)):
        for section in sorted(set(routed.sections) | set(other.sections)):
            mine = routed.sections.get(section, [])
            theirs = other.sections.get(section, [])
            if section == "VIAS":
                ok = len(mine) >= len(theirs) and mine[1:len(theirs) - 1] == theirs[1:-1] and mine[-1:] == theirs[-1:]
            elif section == "NETS":
                ok = role == "start" or mine == theirs
            elif section == "HEADER":
                ok = [line for line in mine if not line.startswith("#")] == \
                     [line for line in theirs if not line.startswith("#")]
            else:
                ok = mine == theirs
            if not ok:
                failures.append(f"{section.lower()} differ from the {role} DEF")

    # Every net outside the list keeps its pins and wiring
    if set(routed.nets) != set(edited.nets):
        failures.append(f"net names differ from the edited DEF ({len(set(routed.nets) ^ set(edited.nets))} nets)")
    for name in kinds:
        if name not in edited.nets:
            failures.append(f"listed net {name} is not in the edited DEF")
    held_changed = [name for name in edited.nets if name not in kinds and edited.texts[name] != routed.texts.get(name)]
    if held_changed:
        failures.append(f"{len(held_changed)} nets outside the list changed, first {held_changed[0]}")
    progress(f"{len(edited.nets) - len(kinds)} nets outside the list, {len(held_changed)} changed")

    # Upper layers: every wire and via there as in the start DEF, net by net
    def upper_shapes(layout):
        shapes = Counter()
        for name, elements in layout.nets.items():
            for element in elements:
                if any(is_upper(layer) for layer in element_layers(element, via_layers)):
                    shapes[(name, element)] += 1
        return shapes

    start_upper = upper_shapes(start)
    routed_upper = upper_shapes(routed)
    upper_changes = (start_upper - routed_upper) + (routed_upper - start_upper)
    if upper_changes:
        nets = sorted({name for name, element in upper_changes})
        failures.append(f"{sum(upper_changes.values())} wires or vias on {UPPER} differ from the start DEF, "
                        f"on nets {' '.join(nets[:5])}")
    progress(f"{sum(routed_upper.values())} wires and vias on {UPPER}, {sum(upper_changes.values())} changed")

    # The changed nets
    changed_layers = set()
    above = []
    rows = []
    for name, kind in sorted(kinds.items()):
        if name not in edited.nets or name not in routed.nets:
            continue
        if routed.heads[name] != edited.heads[name]:
            failures.append(f"pins or properties of {name} changed")
        old = Counter(edited.nets[name])
        new = Counter(routed.nets[name])
        added = new - old
        removed = old - new
        added_layers = set()
        for element in added.elements():
            added_layers |= element_layers(element, via_layers)
        removed_layers = set()
        for element in removed.elements():
            removed_layers |= element_layers(element, via_layers)
        changed_layers |= added_layers | removed_layers
        top = max(added_layers, key=layer_rank) if added_layers else None
        if top and layer_rank(top) > layer_rank("M5"):
            failures.append(f"{name} has new wiring on {top}")
        if top and layer_rank(top) >= layer_rank("V4"):
            above.append((name, "CLOCK" in edited.heads[name].split(), top))
        kept = sum((old & new).values())
        rows.append((name, kind, len(edited.nets[name]), kept, sum(removed.values()), sum(added.values()),
                     layer_text(added_layers)))

    # Report
    progress(f"layers changed: {layer_text(changed_layers)}")
    progress("net, kind, old elements, kept, removed, added, layers of the new wiring:")
    for row in rows:
        progress("  " + ", ".join(str(value) for value in row))
    for name, clock, top in above:
        progress(f"needs {top}: {name} ({'clock' if clock else 'signal'} net)")
    if not above:
        progress("no changed net needs V4 or M5")
    progress(f"{sum(1 for kind in kinds.values() if kind == 'reroute')} nets rerouted, "
             f"{sum(1 for kind in kinds.values() if kind == 'branch')} branch nets extended")
    for failure in failures:
        progress(f"FAIL {failure}")
    progress("FAIL" if failures else "PASS")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(REPORT) + "\n")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
