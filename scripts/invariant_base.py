#!/usr/bin/env python3
# Base case of the lemmas

import json
import sys

model, order_file, output = sys.argv[1], sys.argv[2], sys.argv[3]

# Split the binary model into its header, latches, bad states and gates
data = open(model, "rb").read()
end = data.index(b"\n")
header = data[:end].split()
if header[0] != b"aig" or any(int(field) != 0 for field in header[7:]):
    sys.exit("invariant_base: %s is not a model with bad states only" % model)
variables, inputs, latches, outputs, gates, bads = (int(field) for field in header[1:7])
position = end + 1
lines = []
for _ in range(latches + outputs + bads):
    end = data.index(b"\n", position)
    lines.append(data[position:end])
    position = end + 1

# Keep the bad state of every lemma now, in lemma order, and drop the held copies, which start at any value
order = json.load(open(order_file))
bad_states = lines[latches + outputs:]
kept = lines[:latches + outputs] + [bad_states[index] for index in order["now"]]
with open(output, "wb") as stream:
    stream.write(b"aig %d %d %d %d %d %d\n" % (variables, inputs, latches, outputs, gates, len(order["now"])))
    stream.write(b"\n".join(kept) + b"\n")
    stream.write(data[position:])
