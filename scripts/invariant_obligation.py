#!/usr/bin/env python3
# Proof obligations of the lemmas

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


def read_model(path):
    # Split the binary model into its header, latches and outputs, bad states and gates
    data = open(path, "rb").read()
    end = data.index(b"\n")
    header = data[:end].split()
    if header[0] != b"aig" or any(int(field) != 0 for field in header[7:]):
        sys.exit("invariant_obligation: %s is not a model with bad states only" % path)
    sizes = dict(zip(("variables", "inputs", "latches", "outputs", "gates", "bads"),
                     (int(field) for field in header[1:7])))
    position = end + 1
    lines = []
    for _ in range(sizes["latches"] + sizes["outputs"] + sizes["bads"]):
        end = data.index(b"\n", position)
        lines.append(data[position:end])
        position = end + 1
    start = position
    for _ in range(2 * sizes["gates"]):
        _, position = read_number(data, position)
    kept = sizes["latches"] + sizes["outputs"]
    return sizes, lines[:kept], lines[kept:], data[start:position], data[position:]


def write_model(path, sizes, kept, bad_states, gate_bytes):
    with open(path, "wb") as stream:
        stream.write(b"aig %d %d %d %d %d %d\n" % (sizes["variables"], sizes["inputs"], sizes["latches"],
                                                  sizes["outputs"], sizes["gates"], len(bad_states)))
        stream.write(b"\n".join(kept + bad_states) + b"\n")
        stream.write(gate_bytes)


parser = argparse.ArgumentParser()
parser.add_argument("model")
parser.add_argument("order")
commands = parser.add_subparsers(dest="command", required=True)
base_command = commands.add_parser("base")
base_command.add_argument("output")
lemma_command = commands.add_parser("lemma")
lemma_command.add_argument("lemma", type=int)
lemma_command.add_argument("earlier")
lemma_command.add_argument("now")
lemma_command.add_argument("output")
args = parser.parse_args()
sizes, kept, bad_states, gate_bytes, comments = read_model(args.model)
order = json.load(open(args.order))

# Keep the bad state of every lemma now, in lemma order, and drop the held copies, which start at any value
if args.command == "base":
    write_model(args.output, sizes, kept, [bad_states[index] for index in order["now"]], gate_bytes + comments)
    sys.exit(0)

# Take the lemma's bad state now and the held state of each support
if not 0 <= args.lemma < len(order["now"]):
    sys.exit("invariant_obligation: lemma %d is not in the model" % args.lemma)
literals = [int(line) for line in bad_states]
terms = [literals[order["now"][args.lemma]]]
terms += [literals[order["earlier"][lemma]] ^ 1 for lemma in indices(args.earlier)]
terms += [literals[order["now"][lemma]] ^ 1 for lemma in indices(args.now)]

# Join the terms into one bad state with new gates
result = terms[0]
for term in terms[1:]:
    sizes["variables"] += 1
    left = 2 * sizes["variables"]
    high, low = max(result, term), min(result, term)
    gate_bytes += write_number(left - high) + write_number(high - low)
    result = left
    sizes["gates"] += 1
write_model(args.output, sizes, kept, [str(result).encode()], gate_bytes)
