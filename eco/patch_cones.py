#!/usr/bin/env python3
# Functional patch of a routed netlist

import argparse
import glob
import gzip
import os
import random
import re
import sys
from collections import defaultdict

REGISTER_ADDRESSES = list(range(0x000, 0x06C, 4))
COUNTER_NAMES = ["lookups", "hits", "misses", "corrected", "uncorrectable", "dropped", "faults", "axi_errors"]


def fnmatch_pattern(text):
    return "^" + re.escape(text).replace("\\*", ".*") + "$"


def progress(text):
    print(f"patch-cones: {text}", flush=True)


def fail(text):
    print(f"patch-cones: FAIL: {text}", flush=True)
    sys.exit(1)


# Liberty: pin directions and functions of every cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            body = group_body(text, match.end() - 1)
            cells[name] = read_cell(body)
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    fail("unbalanced braces in Liberty")


def read_cell(body):
    cell = {"inputs": [], "outputs": {}, "buses": {}, "sequential": False}
    if re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body):
        cell["sequential"] = True
    for match in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin_body = group_body(body, match.end() - 1)
        if match.group(1) == "bus":
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            if direction:
                cell["buses"][match.group(2)] = direction.group(1)
                cell["sequential"] = True
            continue
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
        if not direction:
            continue
        function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
        if direction.group(1) == "input":
            cell["inputs"].append(match.group(2))
        elif direction.group(1) == "output":
            cell["outputs"][match.group(2)] = function.group(1) if function else None
    return cell


def compile_function(text, pins):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()']|\S", text)
    out = []
    for token in tokens:
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token in ("^", "(", ")"):
            out.append(token)
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("mask")
        elif token in pins:
            out.append(f"v[{pins.index(token)}]")
        else:
            fail(f"Liberty function '{text}' has token '{token}'")
    return eval(f"lambda v, mask: ({' '.join(out)}) & mask")


def pin_direction(cell, pin):
    if pin in cell["outputs"]:
        return "output"
    if pin in cell["inputs"]:
        return "input"
    return cell["buses"].get(pin.split("[")[0], "input")


# Structural Verilog of one flat module
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    netlist = {"inputs": [], "outputs": [], "cells": {}, "assigns": []}
    for kind, width, names in re.findall(r"\b(input|output)\b\s*(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = clean(name)
            if width:
                high, low = [int(x) for x in width[1:-1].split(":")]
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            netlist[kind + "s"].extend(bits)
    body = text[text.index(";") + 1:]
    for left, right in re.findall(r"\bassign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*([^;]+);", body):
        netlist["assigns"].append((clean(left.replace(" ", "")), clean(right)))
    for statement in body.split(";\n"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "wire", "assign", "module", "endmodule"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
            if net.startswith("{"):
                bits = [clean(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = clean(net)
        netlist["cells"][clean(match.group(2))] = (match.group(1), pins)
    return netlist


# Bit-parallel simulation of one netlist from named start values
class Simulation:
    def __init__(self, netlist, library, width, leaf_value):
        self.netlist = netlist
        self.library = library
        self.mask = (1 << width) - 1
        self.value = {}
        self.driver = {}
        self.loads = defaultdict(list)
        mask = self.mask
        functions = {}
        waiting = {}
        for name, (master, pins) in netlist["cells"].items():
            cell = library.get(master)
            if cell is None:
                if any(pin for pin in pins):
                    fail(f"cell {master} of {name} is not in the libraries")
                continue
            for pin, net in pins.items():
                if pin_direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in netlist["inputs"]:
            self.value[port] = leaf_value("port", port, None)
        self.value["1'b0"] = 0
        self.value["1'b1"] = mask
        for name, (master, pins) in netlist["cells"].items():
            cell = library.get(master)
            if cell is None:
                continue
            if cell["sequential"] or not all(cell["outputs"].values()):
                for pin, net in pins.items():
                    if pin_direction(cell, pin) == "output":
                        self.value[net] = leaf_value("cell", name, pin) & mask
                continue
            inputs = [pins.get(pin) for pin in cell["inputs"]]
            waiting[name] = sum(1 for net in inputs if net is not None)
        pending = dict(waiting)
        fed = defaultdict(list)
        for name in waiting:
            master, pins = netlist["cells"][name]
            for pin in library[master]["inputs"]:
                net = pins.get(pin)
                if net is not None:
                    fed[net].append(name)
        known = set(self.value)
        for net in known:
            for name in fed.get(net, []):
                pending[name] -= 1
        ready = [name for name, count in pending.items() if count == 0]
        while ready:
            name = ready.pop()
            master, pins = netlist["cells"][name]
            cell = library[master]
            key = master
            if key not in functions:
                functions[key] = {pin: compile_function(text, cell["inputs"]) for pin, text in cell["outputs"].items()}
            values = [self.value.get(pins.get(pin), 0) for pin in cell["inputs"]]
            for pin, function in functions[key].items():
                net = pins.get(pin)
                if net is None:
                    continue
                self.value[net] = function(values, mask)
                for reader in fed.get(net, []):
                    pending[reader] -= 1
                    if pending[reader] == 0:
                        ready.append(reader)
        stuck = [name for name, count in pending.items() if count > 0]
        if stuck:
            fail(f"{len(stuck)} cells never evaluated (loop or undriven input), first {stuck[0]}")
        for left, right in netlist["assigns"]:
            if right in self.value:
                self.value[left] = self.value[right]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("out_dir")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=6, help="most rounds of fresh start states for the matches")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"])
    parser.add_argument("--quiet", nargs="*", default=[],
                        help="register=value held in the quiet start states, where other bits are rarely 1")
    parser.add_argument("--targets", nargs="+", default=[],
                        help="patterns of the registers and clock gates that the patch may change")
    parser.add_argument("--verify", action="store_true",
                        help="check that no register or clock gate of the two netlists differs, and patch nothing")
    args = parser.parse_args()

    os.makedirs(args.out_dir, exist_ok=True)
    paths = []
    for pattern in args.libs:
        paths.extend(sorted(glob.glob(pattern)))
    library = read_liberty(paths)
    progress(f"{len(library)} cells read from {len(paths)} Liberty files")

    old = read_netlist(args.old)
    new = read_netlist(args.new)
    progress(f"old netlist {len(old['cells'])} cells, new netlist {len(new['cells'])} cells")

    # Draw start values, weighted so that register writes and full counters occur, one set for each seed
    width = args.patterns
    held = dict(item.split("=") for item in args.hold)
    quiet = dict(item.split("=") for item in args.quiet)

    def start_states(seed):
        generator = random.Random(seed)
        columns = {}

        def word_column(base, bits, choose):
            values = [choose() for _ in range(width)]
            for bit in range(bits):
                column = 0
                for index, value in enumerate(values):
                    if (value >> bit) & 1:
                        column |= 1 << index
                columns[f"{base}[{bit}]"] = column

        word_column("u_regs.held_address", 12,
                    lambda: generator.choice(REGISTER_ADDRESSES) if generator.random() < 0.75 else generator.getrandbits(12))
        # Counters are drawn near the top, with ones up to each bit (so that each carry of their adders is seen to
        # reach each place and stop there), with ones down to each bit, and with runs of ones anywhere. Uniform words
        # almost never carry far, and the carry nets of the cones would then look alike.
        def counter_value():
            draw = generator.random()
            place = generator.randrange(33)
            if draw < 0.2:
                return 0xFFFFFFFF - generator.randrange(16)
            if draw < 0.45:
                above = generator.getrandbits(32) & ~((1 << (place + 1)) - 1)
                return (above | ((1 << place) - 1)) & 0xFFFFFFFF
            if draw < 0.65:
                return (0xFFFFFFFF & ~((1 << place) - 1)) | generator.getrandbits(place)
            if draw < 0.75:
                return generator.getrandbits(32)
            start = generator.randrange(32)
            length = generator.randrange(1, 33 - start)
            ones = ((1 << length) - 1) << start
            below = generator.getrandbits(start) if start else 0
            above = generator.getrandbits(32) & ~((1 << (start + length + 1)) - 1)
            return (above | ones | below) & 0xFFFFFFFF

        for counter in COUNTER_NAMES:
            word_column(f"u_regs.{counter}", 32, counter_value)
        drawn = {}

        # Blocks of start states: even bits, sparse bits, dense bits, and quiet states with the listed registers held
        def block_mask(first, last):
            return ((1 << int(last * width)) - 1) ^ ((1 << int(first * width)) - 1)

        even_block = block_mask(0.0, 0.4)
        sparse_block = block_mask(0.4, 0.5)
        dense_block = block_mask(0.5, 0.6)
        quiet_block = block_mask(0.6, 1.0)

        def draw(base):
            bits = [generator.getrandbits(width) for _ in range(6)]
            value = bits[0] & even_block
            value |= bits[0] & bits[1] & bits[2] & sparse_block
            value |= (bits[0] | bits[1] | bits[2]) & dense_block
            if base in quiet:
                value |= quiet_block if quiet[base] == "1" else 0
            else:
                value |= bits[0] & bits[1] & bits[2] & bits[3] & bits[4] & bits[5] & quiet_block
            return value

        def leaf_value(kind, name, pin):
            if kind == "port":
                if name in held:
                    return (1 << width) - 1 if held[name] == "1" else 0
                key = ("port", name)
                base = name
            else:
                base = name.split("$")[0]
                key = ("cell", base, pin)
                if base in columns:
                    value = columns[base]
                    return value if pin == "Q" else ~value
            if key not in drawn:
                drawn[key] = draw(base)
            value = drawn[key]
            if kind == "cell" and pin == "QN":
                return ~value
            return value

        return leaf_value

    # Flop states are drawn by register name, so both netlists start from one state
    leaves = start_states(args.seed)
    old_sim = Simulation(old, library, width, leaves)
    new_sim = Simulation(new, library, width, leaves)
    mask = old_sim.mask
    progress(f"simulated {width} start states")

    # Targets: registers and clock-gate enables whose next value or enable changed
    def data_pin(master):
        return "ENA" if master.startswith("ICG") else "D"

    targets = []
    for name, (master, pins) in sorted(new["cells"].items()):
        cell = library.get(master)
        if cell is None or not cell["sequential"]:
            continue
        if name not in old["cells"]:
            fail(f"register {name} is not in the old netlist")
        pin = data_pin(master)
        old_master, old_pins = old["cells"][name]
        new_value = new_sim.value.get(pins.get(pin), 0) & mask
        old_value = old_sim.value.get(old_pins.get(pin), 0) & mask
        if new_value != old_value:
            targets.append((name, pin))
    progress(f"{len(targets)} register and clock-gate pins change their function")
    if args.verify:
        if targets:
            fail(f"{len(targets)} register and clock-gate pins differ, first {targets[0][0]}/{targets[0][1]}")
        progress("verify: every register and clock gate has the same next state in both netlists")
        return
    if not args.targets:
        fail("no target patterns given")
    allowed = [re.compile(fnmatch_pattern(pattern)) for pattern in args.targets]
    for name, pin in targets:
        if not any(pattern.match(name) for pattern in allowed):
            fail(f"{name}/{pin} changed but no target pattern names it")
    for pattern, text in zip(allowed, args.targets):
        if not any(pattern.match(name) for name, pin in targets):
            fail(f"target {text} names no changed register or clock gate")

    # Old nets by their values, leaves first, then gates that are not buffers
    buffer_like = {master for master, cell in library.items()
                   if len(cell["inputs"]) == 1 and list(cell["outputs"].values()) == [cell["inputs"][0]]}
    by_value = {}
    ranked = []
    for net, value in old_sim.value.items():
        if net in ("1'b0", "1'b1"):
            continue
        value &= mask
        if value in (0, mask):
            continue
        driver = old_sim.driver.get(net)
        rank = 1 if driver and old["cells"][driver[0]][0] in buffer_like else 0
        ranked.append((rank, net, value))
    for rank, net, value in sorted(ranked):
        by_value.setdefault(value, net)

    # Copy the new cones down to nets that the old netlist already has. A net whose match fails on fresh start
    # states is copied instead, and the cones are built again, until two rounds of fresh states find no false match.
    def build_patch(no_match):
        copied = {}
        new_nets = {}
        matched = {}
        inverted = {}

        def resolve(net):
            if net in new_nets:
                return new_nets[net]
            value = new_sim.value.get(net, 0) & mask
            driver = new_sim.driver.get(net)
            if driver is None:
                if net in new["inputs"]:
                    new_nets[net] = ("old", net)
                    return new_nets[net]
                fail(f"net {net} of the new netlist has no driver")
            cell_name, pin = driver
            master, pins = new["cells"][cell_name]
            cell = library[master]
            if cell["sequential"]:
                old_master, old_pins = old["cells"].get(cell_name, (None, {}))
                if pin not in old_pins:
                    fail(f"register output {cell_name}/{pin} has no twin in the old netlist")
                new_nets[net] = ("old", old_pins[pin])
                return new_nets[net]
            usable = net not in no_match and not master.startswith("TIE")
            if usable and value in by_value:
                new_nets[net] = ("old", by_value[value])
                matched[net] = (by_value[value], False)
                return new_nets[net]
            if usable and (~value & mask) in by_value:
                source = by_value[~value & mask]
                name = f"{args.prefix}inv_{len(inverted)}"
                inverted[name] = source
                matched[net] = (source, True)
                new_nets[net] = ("new", f"{name}_y")
                copied[name] = ("INVx1_ASAP7_75t_R", {"A": ("old", source), "Y": ("new", f"{name}_y")})
                return new_nets[net]
            index = len(copied)
            name = f"{args.prefix}{index}"
            new_nets[net] = ("new", f"{name}_{pin}")
            connections = {pin: ("new", f"{name}_{pin}")}
            copied[name] = (master, connections)
            for output, output_net in pins.items():
                if output in cell["outputs"] and output != pin:
                    if output_net in new_nets:
                        continue
                    new_nets[output_net] = ("new", f"{name}_{output}")
                    connections[output] = ("new", f"{name}_{output}")
            for input_pin in cell["inputs"]:
                if input_pin in pins:
                    connections[input_pin] = resolve(pins[input_pin])
            return new_nets[net]

        rewired = []
        for name, pin in targets:
            master, pins = new["cells"][name]
            rewired.append((name, pin, resolve(pins[pin])))
        return copied, matched, inverted, rewired

    sys.setrecursionlimit(100000)
    no_match = set()
    clean_rounds = 0
    for check_round in range(1, args.rounds + 1):
        copied, matched, inverted, rewired = build_patch(no_match)
        progress(f"round {check_round}: {len(copied)} cells copied, {len(matched)} nets matched, "
                 f"{len(inverted)} of them through an inverter")
        check_leaves = start_states(args.seed + 1000 * check_round)
        check_old = Simulation(old, library, width, check_leaves)
        check_new = Simulation(new, library, width, check_leaves)
        false_matches = set()
        for net, (source, invert) in matched.items():
            expected = check_old.value.get(source, 0)
            if invert:
                expected = ~expected
            if (check_new.value.get(net, 0) ^ expected) & mask:
                false_matches.add(net)
        progress(f"round {check_round}: {len(false_matches)} matches fail on fresh start states")
        clean_rounds = 0 if false_matches else clean_rounds + 1
        if clean_rounds == 2:
            break
        no_match |= false_matches
    else:
        fail(f"matches still fail after {args.rounds} rounds of fresh start states")

    # Sweep old cells that only fed the rewired pins
    loads = defaultdict(set)
    for name, (master, pins) in old["cells"].items():
        cell = library.get(master)
        if cell is None:
            continue
        for pin, net in pins.items():
            if pin_direction(cell, pin) == "input":
                loads[net].add((name, pin))
    outputs = set(old["outputs"]) | {right for left, right in old["assigns"]} | {left for left, right in old["assigns"]}
    for name, pin, source in rewired:
        loads[old["cells"][name][1][pin]].discard((name, pin))
    for name, (master, connections) in copied.items():
        for pin, (kind, net) in connections.items():
            if kind == "old":
                loads[net].add((name, pin))
    removed = []
    candidates = [old["cells"][name][1][pin] for name, pin, source in rewired]
    while candidates:
        net = candidates.pop()
        if loads[net] or net in outputs:
            continue
        driver = old_sim.driver.get(net)
        if driver is None:
            continue
        cell_name = driver[0]
        master, pins = old["cells"][cell_name]
        cell = library[master]
        if cell["sequential"] or cell_name in removed:
            continue
        if any(loads[pins[pin]] or pins[pin] in outputs for pin in cell["outputs"] if pin in pins):
            continue
        removed.append(cell_name)
        for pin in cell["inputs"]:
            if pin in pins:
                loads[pins[pin]].discard((cell_name, pin))
                candidates.append(pins[pin])
    progress(f"{len(removed)} old cells swept")

    # Patch script for the database
    def tcl_net(reference):
        kind, net = reference
        return f"[eco_net {{{net}}}]" if kind == "old" else f"[eco_new_net {{{net}}}]"

    with open(os.path.join(args.out_dir, "patch.tcl"), "w") as script:
        script.write("# Generated by eco/patch_cones.py: the cells, nets and connections of the functional patch\n\n")
        for name, (master, connections) in sorted(copied.items(), key=lambda item: int(re.sub(r"\D", "", item[0]) or 0)):
            script.write(f"eco_cell {name} {master}\n")
            for pin, reference in sorted(connections.items()):
                script.write(f"eco_connect {name} {pin} {tcl_net(reference)}\n")
        for name, pin, source in rewired:
            script.write(f"eco_rewire {{{name}}} {pin} {tcl_net(source)}\n")
        for name in removed:
            script.write(f"eco_remove {{{name}}}\n")
    with open(os.path.join(args.out_dir, "targets.txt"), "w") as handle:
        handle.writelines(f"{name} {pin}\n" for name, pin, source in rewired)
    with open(os.path.join(args.out_dir, "added.txt"), "w") as handle:
        handle.writelines(f"{name} {master}\n" for name, (master, connections) in sorted(copied.items()))
    with open(os.path.join(args.out_dir, "removed.txt"), "w") as handle:
        handle.writelines(f"{name} {old['cells'][name][0]}\n" for name in sorted(removed))
    kinds = defaultdict(int)
    for master, connections in copied.values():
        kinds[master] += 1
    progress("copied kinds: " + ", ".join(f"{master} {count}" for master, count in sorted(kinds.items())))
    progress(f"patch: {len(targets)} pins rewired, {len(copied)} cells added, {len(removed)} removed")


if __name__ == "__main__":
    main()
