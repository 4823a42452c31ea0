#!/usr/bin/env python3
# Induction obligation of one lemma

import argparse
import json
import sys


def read_number(data, position):
    value = 0
    shift = 0
    while True:
        byte = data[position]
        position += 1
        value |= (byte & 0x7F) << shift
        shift += 7
        if byte < 0x80:
            return value, position


def write_number(value):
    out = bytearray()
    while value >= 0x80:
        out.append((value & 0x7F) | 0x80)
        value >>= 7
    out.append(value)
    return bytes(out)


def indices(text):
    return [int(item) for item in text.split(",") if item.strip()]


parser = argparse.ArgumentParser()
parser.add_argument("model")
parser.add_argument("order")
parser.add_argument("lemma", type=int)
parser.add_argument("earlier")
parser.add_argument("now")
parser.add_argument("output")
args = parser.parse_args()

# Split the binary model into its header, latches, bad states and gates
data = open(args.model, "rb").read()
end = data.index(b"\n")
header = data[:end].split()
if header[0] != b"aig" or any(int(field) != 0 for field in header[7:]):
    sys.exit("invariant_obligation: %s is not a model with bad states only" % args.model)
variables, inputs, latches, outputs, gates, bads = (int(field) for field in header[1:7])
position = end + 1
lines = []
for _ in range(latches + outputs + bads):
    end = data.index(b"\n", position)
    lines.append(data[position:end])
    position = end + 1
start = position
for _ in range(2 * gates):
    _, position = read_number(data, position)
gate_bytes = data[start:position]

# Take the lemma's bad state now and the held state of each support
order = json.load(open(args.order))
if not 0 <= args.lemma < len(order["now"]):
    sys.exit("invariant_obligation: lemma %d is not in the model" % args.lemma)
bad_states = [int(line) for line in lines[latches + outputs:]]
terms = [bad_states[order["now"][args.lemma]]]
terms += [bad_states[order["earlier"][lemma]] ^ 1 for lemma in indices(args.earlier)]
terms += [bad_states[order["now"][lemma]] ^ 1 for lemma in indices(args.now)]

# Join the terms into one bad state with new gates
extra = b""
result = terms[0]
for term in terms[1:]:
    variables += 1
    left = 2 * variables
    high, low = max(result, term), min(result, term)
    extra += write_number(left - high) + write_number(high - low)
    result = left
    gates += 1

kept = lines[:latches + outputs] + [str(result).encode()]
with open(args.output, "wb") as stream:
    stream.write(b"aig %d %d %d %d %d 1\n" % (variables, inputs, latches, outputs, gates))
    stream.write(b"\n".join(kept) + b"\n")
    stream.write(gate_bytes + extra)
