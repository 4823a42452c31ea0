#!/usr/bin/env python3
# Bad states of each lemma in a model

import json
import re
import sys

witness_map, asserts, count, output = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

# Find the wire that each assertion checks
checked = {}
cell = None
for line in open(asserts):
    words = line.split()
    if words[:2] == ["cell", "$assert"]:
        cell = words[2]
    elif cell and words[:2] == ["connect", "\\A"]:
        checked[cell] = words[2]
        cell = None

# Number the bad states of every lemma, now and one step earlier
slots = {"now": [None] * count, "earlier": [None] * count}
for position, path in enumerate(json.load(open(witness_map))["asserts"]):
    wire = checked.get("\\" + ".".join(part.lstrip("\\") for part in path), "")
    match = re.fullmatch(r"\\g_lemma\[(\d+)\]\.(now|earlier)", wire)
    if not match or int(match.group(1)) >= count:
        sys.exit("invariant_order: bad state %d checks %s, which is no lemma" % (position, wire or "nothing"))
    slots[match.group(2)][int(match.group(1))] = position
if None in slots["now"] or None in slots["earlier"]:
    sys.exit("invariant_order: some lemma has no bad state")
json.dump(slots, open(output, "w"))
