#!/usr/bin/env python3
# Layout pictures

import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("ingress", "u_ingress", 0x1F77B4),
    ("bank 0", "g_bank[0]", 0xFF7F0E),
    ("bank 1", "g_bank[1]", 0x2CA02C),
    ("bank 2", "g_bank[2]", 0xD62728),
    ("bank 3", "g_bank[3]", 0x9467BD),
    ("miss", "u_miss u_gate_miss", 0x17BECF),
    ("cmd", "u_cmd u_gate_cmd", 0xE377C2),
    ("egress", "u_egress", 0xBCBD22),
    ("regs", "u_regs", 0x8C564B),
    ("reset sync", "u_reset_sync", 0x000000),
]
CLOCK_CELL = re.compile(r"^(BUF|INV|ICG)")
REPAIR_NAME = re.compile(r"^(rebuffer|hold|input|output|load_slew)\d+$")
SCAN_NAME = re.compile(r"^scan_(out_gate_\d+|lockup_mgmt)$")
NET_FANOUT_LIMIT = 32
TITLE_TEXT = 5.0
MACRO_TEXT = 3.8
LEGEND_TEXT = 3.2
NOTE_TEXT = 3.0
LABEL_TEXT = 2.6
WIRE_LAYERS = [
    ("M1", 0x7F7F7F),
    ("M2", 0x1F77B4),
    ("M3", 0x2CA02C),
    ("M4", 0xFF7F0E),
    ("M5", 0x9467BD),
    ("M6", 0x8C564B),
    ("M7", 0x17BECF),
]


def say(message):
    print(f"pictures: {message}", flush=True)


def tint(colour, share):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    mixed = [round(value + (255 - value) * share) for value in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


def unit_of(name):
    for index, (_, prefixes, _) in enumerate(UNITS):
        for prefix in prefixes.split():
            if name.startswith(prefix + ".") or name.startswith(prefix + "["):
                return index
    return None


def macro_label(name):
    way = re.match(r"g_bank\[(\d)\]\.u_bank\.g_way\[(\d+)\]", name)
    if way:
        return [f"bank {way.group(1)}", f"way {way.group(2)}"]
    plru = re.match(r"g_bank\[(\d)\]\.u_bank\.u_plru", name)
    if plru:
        return [f"PLRU {plru.group(1)}"]
    raise SystemExit(f"pictures: macro {name} belongs to no bank: FAIL")


class Dump:
    """Cells, nets and clock wires written by layout_dump.tcl, and the wires of listed nets"""

    def __init__(self, path):
        self.cells = []
        self.nets = {}
        self.wires = collections.defaultdict(list)
        self.routes = collections.defaultdict(list)
        self.ports = {}
        for line in open(path):
            fields = line.split()
            kind = fields[0]
            if kind == "dbu":
                self.dbu = float(fields[1])
            elif kind == "die":
                self.die = [int(value) / self.dbu for value in fields[1:5]]
            elif kind == "inst":
                box = [int(value) / self.dbu for value in fields[5:9]]
                self.cells.append((fields[2].replace("\\", ""), fields[3], fields[4], box))
            elif kind == "net":
                pins = [pin.split(":") for pin in fields[3:]]
                self.nets[fields[1]] = (fields[2], pins)
            elif kind == "wire":
                box = [int(value) / self.dbu for value in fields[3:7]]
                self.wires[fields[1]].append((fields[2], box))
            elif kind == "route":
                box = [int(value) / self.dbu for value in fields[3:7]]
                self.routes[fields[1]].append((fields[2], box))
            elif kind == "port":
                self.ports[fields[1]] = [int(value) / self.dbu for value in fields[2:6]]
            else:
                raise SystemExit(f"pictures: {path}: unknown line '{kind}': FAIL")
        if not self.cells or not self.nets:
            raise SystemExit(f"pictures: {path} lists no cells or nets: FAIL")
        self.macros = [(name, box) for name, _, kind, box in self.cells if kind == "BLOCK"]
        self.driven = {}
        for net, (_, pins) in self.nets.items():
            for cell, _, direction in pins:
                if cell != "port" and direction == "OUTPUT":
                    self.driven[int(cell)] = net

    def clock_tree(self, root):
        """Nets, buffers and sinks below a clock port, each with the clock gates above it"""
        if root not in self.nets:
            raise SystemExit(f"pictures: no clock net {root}: FAIL")
        nets, buffers, sinks = {}, {}, {}
        pending = [(root, ())]
        while pending:
            net, gates = pending.pop()
            nets[net] = gates
            for cell, pin, direction in self.nets[net][1]:
                if cell == "port" or direction != "INPUT":
                    continue
                cell = int(cell)
                master = self.cells[cell][1]
                if CLOCK_CELL.match(master) and pin in ("A", "CLK") and cell in self.driven:
                    buffers[cell] = gates
                    pending.append((self.driven[cell], gates + (cell,) if master.startswith("ICG") else gates))
                else:
                    sinks[cell] = gates
        return nets, buffers, sinks


class Canvas:
    """A layout of coloured boxes and text that is saved as an image"""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.font = db.TextGenerator.default_generator()

    def style(self, fill, frame=None, width=1, hollow=False):
        layer = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((layer, fill, fill if frame is None else frame, width, hollow))
        return layer

    def box(self, layer, box):
        self.top.shapes(layer).insert(db.DBox(*box))

    def text(self, layer, string, x, y, size, align="left", rotate=False, backing=None):
        region = self.font.text(string, self.layout.dbu, size)
        if rotate:
            region = region.transformed(db.Trans(db.Trans.R90))
        bounds = region.bbox()
        target = db.Point(round(x / self.layout.dbu), round(y / self.layout.dbu))
        if align == "centre":
            shift = target - bounds.center()
        else:
            shift = target - db.Point(bounds.left, bounds.bottom)
        self.top.shapes(layer).insert(region.moved(shift))
        if backing is not None:
            margin = round(0.3 * size / self.layout.dbu)
            self.top.shapes(backing).insert(bounds.moved(shift).enlarged(margin, margin))

    def save(self, path, area, width):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.max_hier()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.clear_layers()
        for layer, fill, frame, width_px, hollow in self.styles:
            info = self.layout.get_info(layer)
            node = lay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = fill
            node.frame_color = frame
            node.width = width_px
            node.dither_pattern = 1 if hollow else 0
            view.insert_layer(view.end_layers(), node)
        height = round(width * area.height() / area.width())
        view.save_image_with_options(path, width, height, 0, 1, 0, area, False)
        say(f"wrote {path} ({width} x {height} pixels)")


def frame(canvas, die, title):
    black = canvas.style(0x000000)
    outline = canvas.style(0x000000, width=2, hollow=True)
    canvas.box(outline, die)
    canvas.text(black, title, die[0], die[3] + 4, TITLE_TEXT)
    return black


def draw_macros(canvas, macros, colour, filled):
    outline = canvas.style(0xF2F2F2, frame=colour, width=2, hollow=not filled)
    backing = None if filled else canvas.style(0xFFFFFF)
    text = canvas.style(colour)
    for name, box in macros:
        canvas.box(outline, box)
        label = macro_label(name)
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        if len(label) == 1:
            canvas.text(text, label[0], centre_x, centre_y, MACRO_TEXT, "centre", True, backing)
        else:
            canvas.text(text, label[0], centre_x, centre_y + MACRO_TEXT * 0.8, MACRO_TEXT, "centre", False, backing)
            canvas.text(text, label[1], centre_x, centre_y - MACRO_TEXT * 0.8, MACRO_TEXT, "centre", False, backing)


def gate_label(name):
    for pattern, label in (
        (r"g_bank\[(\d)\]\.u_gate", "B{}"),
        (r"u_egress\.g_group\[(\d)\]\.u_gate", "E{}"),
        (r"u_gate_(miss|cmd)\.", "{}"),
        (r"u_regs\.u_gate_(\w+)\.", "{}"),
    ):
        match = re.match(pattern, name)
        if match:
            return label.format(match.group(1))
    return name


def legend_entry(canvas, text_layer, swatches, label, x, y):
    for offset, layer in enumerate(swatches):
        canvas.box(layer, [x + offset * 5, y, x + offset * 5 + 5, y + 4])
    canvas.text(text_layer, label, x + 12, y + 0.5, LEGEND_TEXT)


def label_logic(dump, clock_cells):
    """Give each unnamed cell the unit of its nearest named cells, hop by hop"""
    neighbours = collections.defaultdict(set)
    for kind, pins in dump.nets.values():
        cells = {int(cell) for cell, _, _ in pins if cell != "port"}
        if kind != "SIGNAL" or len(cells) > NET_FANOUT_LIMIT:
            continue
        for cell in cells:
            neighbours[cell].update(cells - {cell})
    units = {}
    for index, (name, _, kind, _) in enumerate(dump.cells):
        unit = unit_of(name)
        if unit is not None and index not in clock_cells:
            units[index] = unit
    frontier = set(units)
    hops = 0
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for cell in frontier:
            for other in neighbours[cell]:
                if other not in units and other not in clock_cells and dump.cells[other][2] == "CORE":
                    votes[other][units[cell]] += 1
        for cell, count in votes.items():
            units[cell] = count.most_common(1)[0][0]
        frontier = set(votes)
        hops += 1
    say(f"{len(units)} cells given a unit within {hops} hops")
    return units


def placement(dump_path, png_path, run):
    dump = Dump(dump_path)
    clock_cells = set()
    for root in ("clk", "clk_mgmt"):
        _, buffers, _ = dump.clock_tree(root)
        clock_cells.update(buffers)
    units = label_logic(dump, clock_cells)

    canvas = Canvas()
    die = dump.die
    black = frame(canvas, die, f"itc placement, {run}")

    # Draw the cells, named registers over the logic
    logic = [canvas.style(tint(colour, 0.55)) for _, _, colour in UNITS]
    named = [canvas.style(colour) for _, _, colour in UNITS]
    clock = canvas.style(0x404040)
    repair = canvas.style(0xA0A0A0)
    physical = canvas.style(0xD0D0D0)
    counts = collections.Counter()
    for index, (name, master, kind, box) in enumerate(dump.cells):
        if kind == "BLOCK":
            continue
        if index in clock_cells:
            group = "clock"
            layer = clock
        elif kind != "CORE":
            group = "physical"
            layer = physical
        elif REPAIR_NAME.match(name) or SCAN_NAME.match(name):
            group = "repair"
            layer = repair
        elif index in units and unit_of(name) is not None:
            group = units[index]
            layer = named[group]
        elif index in units:
            group = units[index]
            layer = logic[group]
        else:
            group = "repair" if master.startswith(("BUF", "HB")) else "unassigned"
            layer = repair
        counts[group] += 1
        canvas.box(layer, box)
    draw_macros(canvas, dump.macros, 0x000000, True)

    # Write the legend beside the die
    x = die[2] + 8
    y = die[3] - 6
    canvas.text(black, "units (cells)", x, y, LEGEND_TEXT)
    for index, (label, _, _) in enumerate(UNITS):
        y -= 7
        legend_entry(canvas, black, [named[index], logic[index]], f"{label} ({counts[index]})", x, y)
    for label, layer, group in (
        ("clock tree", clock, "clock"),
        ("repair, port, scan", repair, "repair"),
        ("taps and ties", physical, "physical"),
    ):
        y -= 7
        legend_entry(canvas, black, [layer, layer], f"{label} ({counts[group]})", x, y)
    y -= 10
    for line in ("dark: named registers", "light: logic given", "the unit of its", "nearest registers"):
        canvas.text(black, line, x, y, NOTE_TEXT)
        y -= 5
    if counts["unassigned"]:
        say(f"{counts['unassigned']} cells reach no named register and are drawn grey")
    canvas.save(png_path, db.DBox(die[0] - 4, die[1] - 4, die[2] + 80, die[3] + 14), 1400)


def clock_picture(dump_path, png_path, run):
    dump = Dump(dump_path)
    canvas = Canvas()
    die = dump.die
    black = frame(canvas, die, f"itc clock tree, {run}")
    trees = {root: dump.clock_tree(root) for root in ("clk", "clk_mgmt")}

    # Give each gate the unit of its name, or else of the registers behind it
    votes = collections.defaultdict(collections.Counter)
    for cell, gates in trees["clk"][2].items():
        unit = unit_of(dump.cells[cell][0])
        for gate in gates:
            if unit is not None:
                votes[gate][unit] += 1
    gate_units = {}
    for cell, gates in trees["clk"][1].items():
        if dump.cells[cell][1].startswith("ICG"):
            unit = unit_of(dump.cells[cell][0])
            if unit is None and votes[cell]:
                unit = votes[cell].most_common(1)[0][0]
            if unit is None:
                raise SystemExit(f"pictures: clock gate {dump.cells[cell][0]} drives no named register: FAIL")
            gate_units[cell] = unit

    # Colour a gated branch by the unit of its first gate, the ungated trunk dark grey
    def branch(root, gates):
        if root == "clk_mgmt":
            return "clk_mgmt"
        return gate_units[gates[0]] if gates else None

    colours = {None: 0x404040}
    legend = [("clk, ungated", None)]
    for unit in sorted(set(gate_units.values())):
        colours[unit] = UNITS[unit][2]
        legend.append((f"{UNITS[unit][0]}, gated", unit))
    colours["clk_mgmt"] = 0xFF00FF
    legend.append(("clk_mgmt", "clk_mgmt"))
    sink_styles = {key: canvas.style(tint(colour, 0.6)) for key, colour in colours.items()}
    wire_styles = {key: canvas.style(colour) for key, colour in colours.items()}
    buffer_styles = {key: canvas.style(colour, frame=0x000000, width=1) for key, colour in colours.items()}
    added_gate = canvas.style(0xFFFFFF, frame=0x000000, width=1, hollow=True)
    rtl_gate = canvas.style(0xFFFFFF, frame=0x000000, width=2, hollow=True)
    backing = canvas.style(0xFFFFFF)
    labels = canvas.style(0x000000)

    # Draw sinks, wires, buffers and gates
    unrouted = []
    counts = collections.Counter()
    for root, (nets, buffers, sinks) in trees.items():
        for cell, gates in sinks.items():
            canvas.box(sink_styles[branch(root, gates)], dump.cells[cell][3])
        for net, gates in nets.items():
            if net not in dump.wires:
                unrouted.append(net)
            for _, box in dump.wires[net]:
                canvas.box(wire_styles[branch(root, gates)], box)
        for cell, gates in buffers.items():
            name, master, _, box = dump.cells[cell]
            middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            if not master.startswith("ICG"):
                grown = [box[0] - 0.4, box[1] - 0.4, box[2] + 0.4, box[3] + 0.4]
                canvas.box(buffer_styles[branch(root, gates)], grown)
                counts["buffers"] += 1
            elif unit_of(name) is None:
                canvas.box(added_gate, [middle_x - 1, middle_y - 1, middle_x + 1, middle_y + 1])
                counts["added gates"] += 1
            else:
                canvas.box(rtl_gate, [middle_x - 2, middle_y - 2, middle_x + 2, middle_y + 2])
                canvas.text(labels, gate_label(name), middle_x + 3.2, middle_y - 1.2, NOTE_TEXT, backing=backing)
                counts["RTL gates"] += 1
        say(f"{root}: {len(nets)} nets, {len(buffers)} buffers and gates, {len(sinks)} sinks")
    if unrouted:
        raise SystemExit(f"pictures: clock nets without wires: {' '.join(unrouted[:5])}: FAIL")
    say(f"{counts['RTL gates']} RTL clock gates, {counts['added gates']} added by synthesis, {counts['buffers']} buffers")
    draw_macros(canvas, dump.macros, 0x707070, False)

    # Mark the clock ports
    for root in trees:
        box = dump.ports[root]
        middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        canvas.box(labels, [middle_x - 1.2, middle_y - 1.2, middle_x + 1.2, middle_y + 1.2])
        above = middle_y < (die[1] + die[3]) / 2
        canvas.text(labels, root, middle_x + 1.8, middle_y + (1.6 if above else -1.6 - NOTE_TEXT), NOTE_TEXT)

    # Write the legend beside the die
    x = die[2] + 8
    y = die[3] - 6
    canvas.text(black, "clock branches", x, y, LEGEND_TEXT)
    for label, key in legend:
        y -= 7
        legend_entry(canvas, black, [wire_styles[key], sink_styles[key]], label, x, y)
    y -= 7
    canvas.box(rtl_gate, [x + 3, y, x + 7, y + 4])
    canvas.text(black, f"RTL gate ({counts['RTL gates']})", x + 12, y + 0.5, LEGEND_TEXT)
    y -= 7
    canvas.box(added_gate, [x + 4, y + 1, x + 6, y + 3])
    canvas.text(black, f"synthesis gate ({counts['added gates']})", x + 12, y + 0.5, LEGEND_TEXT)
    y -= 10
    for line in ("dark: wires and", f"buffers ({counts['buffers']})", "light: sinks", "a branch takes the",
                 "unit of its first gate"):
        canvas.text(black, line, x, y, NOTE_TEXT)
        y -= 5
    canvas.save(png_path, db.DBox(die[0] - 4, die[1] - 4, die[2] + 80, die[3] + 14), 1400)


def eco_picture(dump_path, png_path, run, start_path):
    dump = Dump(dump_path)
    start = {name for name, _, _, _ in Dump(start_path).cells}
    canvas = Canvas()
    die = dump.die
    black = frame(canvas, die, f"itc release 1.1 ECO, {run}")
    grey = canvas.style(0xD0D0D0)
    marks = {
        "eco": canvas.style(0xD62728, frame=0x7F0000, width=1),
        "spare": canvas.style(0x1F77B4, frame=0x08306B, width=1),
        "tie": canvas.style(0x08306B, frame=0x000000, width=1),
    }

    # Sort the cells by the start database, then by prefix
    groups = collections.defaultdict(list)
    for name, _, kind, box in dump.cells:
        if kind == "BLOCK":
            continue
        if name in start:
            group = "start"
        elif name.startswith("spare_tie_"):
            group = "tie"
        elif name.startswith("spare_"):
            group = "spare"
        elif name.startswith("eco_"):
            group = "eco"
        else:
            group = "unnamed"
        groups[group].append((name, box))
    if groups["unnamed"]:
        names = " ".join(name for name, _ in groups["unnamed"][:5])
        raise SystemExit(f"pictures: {len(groups['unnamed'])} added cells lack the prefix eco_ or spare_ ({names}): FAIL")
    if not groups["eco"] or not groups["spare"]:
        raise SystemExit(f"pictures: {dump_path} adds no eco_ or no spare_ cells to the start: FAIL")
    removed = len(start) - len(dump.macros) - len(groups["start"])
    older = sum(1 for name, _ in groups["start"] if name.startswith(("eco_", "spare_")))
    say(f"{len(groups['start'])} start cells kept and {removed} removed")
    if older:
        say(f"{older} start cells carry the prefix eco_ or spare_ from release 1.0 and are drawn grey")
    say(f"{len(groups['eco'])} eco_ cells, {len(groups['spare'])} spare_ cells and {len(groups['tie'])} spare_ ties")

    # Draw the start cells, then the added cells grown so that they show at this scale
    for _, box in groups["start"]:
        canvas.box(grey, box)
    draw_macros(canvas, dump.macros, 0x000000, True)
    for group in ("spare", "tie", "eco"):
        for _, box in groups[group]:
            canvas.box(marks[group], [box[0] - 0.5, box[1] - 0.5, box[2] + 0.5, box[3] + 0.5])

    # Write the legend beside the die
    x = die[2] + 8
    y = die[3] - 6
    canvas.text(black, "cells", x, y, LEGEND_TEXT)
    for label, layer in (
        (f"start ({len(groups['start'])})", grey),
        (f"eco_ ({len(groups['eco'])})", marks["eco"]),
        (f"spare_ ({len(groups['spare'])})", marks["spare"]),
        (f"spare_ tie ({len(groups['tie'])})", marks["tie"]),
    ):
        y -= 7
        legend_entry(canvas, black, [layer, layer], label, x, y)
    y -= 10
    notes = ["start: in release 1.0", f"{removed} start cells were", "removed by the patch",
             "added cells are drawn", "0.5 um larger"]
    if older:
        notes += [f"{older} start cells keep", "their eco_ name", "from release 1.0"]
    for line in notes:
        canvas.text(black, line, x, y, NOTE_TEXT)
        y -= 5
    canvas.save(png_path, db.DBox(die[0] - 4, die[1] - 4, die[2] + 80, die[3] + 14), 1400)


def read_rows(path, what):
    """Rows of a text table up to its first blank line"""
    if not os.path.isfile(path):
        raise SystemExit(f"pictures: {what} {path} is missing: FAIL")
    rows = []
    for line in open(path):
        if not line.strip():
            break
        rows.append(line.split())
    return rows


class Panel:
    """A window of the die, drawn at its own scale and place on the canvas"""

    def __init__(self, window, scale, x, y):
        self.window = window
        self.scale = scale
        self.x = x
        self.y = y
        self.width = (window[2] - window[0]) * scale
        self.height = (window[3] - window[1]) * scale

    def place(self, box):
        left, bottom = max(box[0], self.window[0]), max(box[1], self.window[1])
        right, top = min(box[2], self.window[2]), min(box[3], self.window[3])
        if left >= right or bottom >= top:
            return None
        return [self.x + (left - self.window[0]) * self.scale, self.y + (bottom - self.window[1]) * self.scale,
                self.x + (right - self.window[0]) * self.scale, self.y + (top - self.window[1]) * self.scale]

    def draw(self, canvas, layer, box):
        placed = self.place(box)
        if placed:
            canvas.box(layer, placed)


def widened(box, width):
    """Grow the narrow side of a wire to at least width so that it shows"""
    grow_x = max(0, width - (box[2] - box[0])) / 2
    grow_y = max(0, width - (box[3] - box[1])) / 2
    return [box[0] - grow_x, box[1] - grow_y, box[2] + grow_x, box[3] + grow_y]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def metal_picture(dump_path, png_path, run, spares_path, nets_path, wires_path):
    for path, what in ((dump_path, "dump"), (wires_path, "wire check log")):
        if not os.path.isfile(path):
            raise SystemExit(f"pictures: {what} {path} is missing: FAIL")
    changed_layers = set()
    for line in open(wires_path):
        if "layers changed:" in line:
            changed_layers = set(line.split("layers changed:")[1].split())
    if not changed_layers:
        raise SystemExit(f"pictures: {wires_path} names no changed layers: FAIL")
    spares = read_rows(spares_path, "spare list")[1:]
    changed = read_rows(nets_path, "changed net list")
    if not spares:
        raise SystemExit(f"pictures: {spares_path} lists no spares: FAIL")
    if not changed:
        raise SystemExit(f"pictures: {nets_path} lists no nets: FAIL")
    dump = Dump(dump_path)

    # Find the used spares and the changed nets in the dump
    numbers = {name: number for number, (name, _, _, _) in enumerate(dump.cells)}
    used = {}
    for name, kind, *_ in spares:
        if name not in numbers:
            raise SystemExit(f"pictures: spare {name} is not in {dump_path}: FAIL")
        master = dump.cells[numbers[name]][1]
        if master != kind:
            raise SystemExit(f"pictures: spare {name} is {master} in {dump_path}, not {kind}: FAIL")
        used[numbers[name]] = master.split("_")[0]
    nets = [fields[0] for fields in changed]
    missing = [net for net in nets if net not in dump.nets]
    if missing:
        raise SystemExit(f"pictures: changed nets not in {dump_path}: {' '.join(missing[:5])}: FAIL")
    if not any(net in dump.routes for net in nets):
        raise SystemExit(f"pictures: {dump_path} holds no wires of the changed nets: FAIL")
    clocks = [net for net in nets if dump.nets[net][0] == "CLOCK"]
    if not clocks:
        raise SystemExit(f"pictures: {nets_path} lists no clock net: FAIL")
    sinks = {int(cell) for net in clocks for cell, _, _ in dump.nets[net][1] if cell != "port"} & set(used)
    drivers = {int(cell) for net in clocks for cell, _, direction in dump.nets[net][1]
               if cell != "port" and direction == "OUTPUT"}
    unrouted = [net for net in nets if net not in dump.routes]
    kinds = collections.Counter(fields[1] if len(fields) > 1 else "unknown" for fields in changed)
    say(f"{len(used)} spares used, {len(nets)} nets changed: "
        + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    say(f"clock nets changed: {' '.join(clocks)}, driven by "
        + " ".join(dump.cells[cell][0] for cell in sorted(drivers))
        + ", with the new sinks " + " ".join(dump.cells[cell][0] for cell in sorted(sinks)))
    if unrouted:
        say(f"{len(unrouted)} changed nets keep no wire: {' '.join(unrouted)}")

    # Take the used spares and the pins of the changed nets, with a margin, as the zoomed window
    boxes = [dump.cells[cell][3] for cell in used]
    for net in nets:
        for cell, pin, _ in dump.nets[net][1]:
            boxes.append(dump.ports[pin] if cell == "port" else dump.cells[int(cell)][3])
    margin = 2.0
    window = [min(box[0] for box in boxes) - margin, min(box[1] for box in boxes) - margin,
              max(box[2] for box in boxes) + margin, max(box[3] for box in boxes) + margin]
    say(f"zoomed window ({window[0]:.1f}, {window[1]:.1f}) to ({window[2]:.1f}, {window[3]:.1f}) um")

    # Place the die at the upper left and the zoomed window at the right, both 190 units high or less
    die = dump.die
    size = 190.0
    zoom_scale = min(size / (window[3] - window[1]), size / (window[2] - window[0]))
    overview_scale = 0.55
    overview_width = (die[2] - die[0]) * overview_scale
    zoom_height = (window[3] - window[1]) * zoom_scale
    overview = Panel(die, overview_scale, 0, zoom_height - (die[3] - die[1]) * overview_scale)
    zoom = Panel(window, zoom_scale, overview_width + 12, 0)
    say(f"die drawn at {overview_scale} and the window at {zoom_scale:.2f} units per um")

    canvas = Canvas()
    black = canvas.style(0x000000)
    canvas.text(black, f"itc release 1.2 metal-only ECO, {run}", 0, zoom_height + 5, TITLE_TEXT)

    # Draw the whole die with the window marked
    grey = canvas.style(0xC8C8C8)
    for _, _, kind, box in dump.cells:
        overview.draw(canvas, black if kind == "BLOCK" else grey, box)
    outline = canvas.style(0x000000, width=1, hollow=True)
    canvas.box(outline, overview.place(die))
    marker = canvas.style(0xE41A1C, width=2, hollow=True)
    canvas.box(marker, overview.place(window))

    # Draw the cells of the window, faint spares and ties, then the wires by layer over a clock halo
    cells = canvas.style(0xEDEDED, frame=0xD4D4D4, width=1)
    macros = canvas.style(0x000000)
    ties = canvas.style(0xBDBDBD, frame=0x969696, width=1)
    spare = canvas.style(0xC6DBEF, frame=0x9ECAE1, width=1)
    counts = collections.Counter()
    for index, (name, _, kind, box) in enumerate(dump.cells):
        if index in used or index in drivers:
            continue
        if kind == "BLOCK":
            layer, group = macros, "macro"
        elif name.startswith("spare_tie_"):
            layer, group = ties, "tie"
        elif name.startswith("spare_"):
            layer, group = spare, "spare"
        else:
            layer, group = cells, "cell"
        if zoom.place(box):
            counts[group] += 1
            zoom.draw(canvas, layer, box)
    wire_width = 0.08
    halo = canvas.style(0xFFD92F)
    for net in clocks:
        for _, box in dump.routes[net]:
            grown = [box[0] - 0.12, box[1] - 0.12, box[2] + 0.12, box[3] + 0.12]
            zoom.draw(canvas, halo, widened(grown, wire_width + 0.24))
    present = {layer for net in nets for layer, _ in dump.routes[net]}
    unknown = present - {layer for layer, _ in WIRE_LAYERS}
    if unknown:
        raise SystemExit(f"pictures: wires on layers without a colour: {' '.join(sorted(unknown))}: FAIL")
    layers = {name: canvas.style(colour) for name, colour in WIRE_LAYERS if name in present}
    wires = collections.Counter()
    for name, layer in layers.items():
        for net in nets:
            for wire_layer, box in dump.routes[net]:
                if wire_layer == name:
                    zoom.draw(canvas, layer, widened(box, wire_width))
                    wires[name] += 1
    say("wires by layer: " + ", ".join(f"{name} {wires[name]}" for name in layers))

    # Mark the used spares and the clock leaf buffer, and label each beside it where there is room
    rewired = canvas.style(0xE41A1C, frame=0x000000, width=2)
    buffer = canvas.style(0xFFD92F, frame=0x000000, width=2)
    leader = canvas.style(0x000000)
    backing = canvas.style(0xFFFFFF, frame=0x000000, width=1)
    labels = canvas.style(0x000000)
    tags = []
    for cell in list(used) + sorted(drivers):
        box = dump.cells[cell][3]
        mark = zoom.place([box[0] - 0.12, box[1] - 0.12, box[2] + 0.12, box[3] + 0.12])
        if mark is None:
            continue
        if cell in used:
            canvas.box(rewired, mark)
            tags.append((cell, mark, used[cell] + (", new clock sink" if cell in sinks else "")))
        else:
            canvas.box(buffer, mark)
            tags.append((cell, mark, "clock leaf buffer"))
    taken = [mark for _, mark, _ in tags]
    gap = 0.3 * LABEL_TEXT
    for cell, mark, label in sorted(tags, key=lambda tag: (-tag[1][3], tag[1][0])):
        bounds = canvas.font.text(label, canvas.layout.dbu, LABEL_TEXT).bbox()
        width = bounds.width() * canvas.layout.dbu
        height = bounds.height() * canvas.layout.dbu
        middle_x, middle_y = (mark[0] + mark[2]) / 2, (mark[1] + mark[3]) / 2
        for distance in (1.5, 5, 9, 13, 17):
            spots = [
                (mark[2] + distance, middle_y - height / 2),
                (mark[0] - distance - width, middle_y - height / 2),
                (middle_x - width / 2, mark[3] + distance),
                (middle_x - width / 2, mark[1] - distance - height),
            ]
            free = []
            for x, y in spots:
                area = [x - gap, y - gap, x + width + gap, y + height + gap]
                inside = area[0] > zoom.x and area[2] < zoom.x + zoom.width
                inside = inside and area[1] > zoom.y and area[3] < zoom.y + zoom.height
                if inside and not any(overlaps(area, other) for other in taken):
                    free.append((x, y))
            if free:
                break
        else:
            raise SystemExit(f"pictures: no room for the label of {dump.cells[cell][0]}: FAIL")
        x, y = free[0]
        if distance > 1.5:
            end_x = min(max(middle_x, x), x + width)
            end_y = min(max(middle_y, y), y + height)
            line = db.DPath([db.DPoint(middle_x, middle_y), db.DPoint(end_x, end_y)], 0.25)
            canvas.top.shapes(leader).insert(line)
        canvas.text(labels, label, x, y, LABEL_TEXT, backing=backing)
        taken.append([x - gap, y - gap, x + width + gap, y + height + gap])
    zoom_frame = canvas.style(0x000000, width=2, hollow=True)
    canvas.box(zoom_frame, [zoom.x, zoom.y, zoom.x + zoom.width, zoom.y + zoom.height])

    # Draw a 5 um scale under the window
    canvas.box(black, [zoom.x, -4, zoom.x + 5 * zoom_scale, -3.4])
    canvas.text(black, "5 um", zoom.x + 5 * zoom_scale + 2, -5, NOTE_TEXT)

    # Write the legend under the die
    top = overview.y - 8
    x, y = 0, top
    canvas.text(black, "changed nets by layer", x, y, LEGEND_TEXT)
    for name, layer in layers.items():
        y -= 7
        label = name if name in changed_layers else f"{name}, not changed"
        legend_entry(canvas, black, [layer, layer], label, x, y)
    y -= 7
    canvas.box(halo, [x, y, x + 10, y + 4])
    canvas.box(layers[min(layers)], [x, y + 1.4, x + 10, y + 2.6])
    canvas.text(black, "clock leaf", x + 12, y + 0.5, LEGEND_TEXT)
    x, y = 72, top
    canvas.text(black, "cells in the window", x, y, LEGEND_TEXT)
    entries = [
        (f"rewired spare ({len(used)})", rewired),
        ("clock leaf buffer", buffer),
        (f"other spare ({counts['spare']})", spare),
        (f"spare tie ({counts['tie']})", ties),
        (f"other cell ({counts['cell']})", cells),
    ]
    if counts["macro"]:
        entries.append((f"macro ({counts['macro']})", macros))
    for label, layer in entries:
        y -= 7
        legend_entry(canvas, black, [layer, layer], label, x, y)
    y = min(y, top - 7 * (len(layers) + 1)) - 10
    notes = [f"{len(nets)} nets changed, {kinds['reroute']} of them new",
             f"clock leaf: {', '.join(clocks)}"]
    if unrouted:
        notes.append(f"{len(unrouted)} trimmed nets keep no wire")
    if "M1" not in layers:
        notes.append("no M1 wires: V1 vias reach the pins")
    notes += [f"wires drawn at least {wire_width} um wide", "vias are not drawn"]
    for line in notes:
        canvas.text(black, line, 0, y, NOTE_TEXT)
        y -= 5
    canvas.save(png_path, db.DBox(-4, min(y, -8), zoom.x + zoom.width + 4, zoom_height + 14), 1400)


CONGESTION_STEPS = [
    (0.5, 0xFFF7BC),
    (0.6, 0xFEE391),
    (0.7, 0xFEC44F),
    (0.8, 0xFE9929),
    (0.9, 0xEC7014),
    (1.0, 0xB30000),
]


def congestion(dump_path, png_path, run):
    columns, rows, macros, directions, usage = [], [], [], {}, {}
    for line in open(dump_path):
        fields = line.split()
        if fields[0] == "dbu":
            dbu = float(fields[1])
        elif fields[0] == "die":
            die = [int(value) / dbu for value in fields[1:5]]
        elif fields[0] == "columns":
            columns = [int(value) / dbu for value in fields[1:]]
        elif fields[0] == "rows":
            rows = [int(value) / dbu for value in fields[1:]]
        elif fields[0] == "macro":
            box = [int(value) / dbu for value in fields[2:6]]
            macros.append((fields[1].replace("\\", ""), box, set(fields[6:])))
        elif fields[0] == "layer":
            directions[fields[1]] = fields[2]
        elif fields[0] == "row":
            values = [int(value) for value in fields[3:]]
            usage[(fields[1], int(fields[2]))] = list(zip(values[0::2], values[1::2]))
        else:
            raise SystemExit(f"pictures: {dump_path}: unknown line '{fields[0]}': FAIL")
    if not directions or len(usage) != len(directions) * len(rows):
        raise SystemExit(f"pictures: {dump_path} is incomplete: FAIL")
    edges_x = columns + [die[2]]
    edges_y = rows + [die[3]]

    # Find the gcells that lie inside a macro
    covered = {}
    for _, box, blocked in macros:
        for x in range(len(columns)):
            for y in range(len(rows)):
                inside_x = edges_x[x] >= box[0] and edges_x[x + 1] <= box[2]
                if inside_x and edges_y[y] >= box[1] and edges_y[y + 1] <= box[3]:
                    covered[(x, y)] = blocked

    # Sum the tracks of each direction, leaving out the layers that a macro blocks over it
    totals = collections.defaultdict(lambda: [0, 0, 0, 0])
    overflows = []
    for (layer, y), cells in usage.items():
        slot = 0 if directions[layer] == "HORIZONTAL" else 2
        for x, (capacity, used) in enumerate(cells):
            if used > capacity:
                overflows.append((layer, x, y, used, capacity))
            if capacity <= 0 or layer in covered.get((x, y), ()):
                continue
            totals[(x, y)][slot] += capacity
            totals[(x, y)][slot + 1] += used
    shares = {}
    for cell, (across_capacity, across_used, up_capacity, up_used) in totals.items():
        shares[cell] = max(across_used / across_capacity if across_capacity else 0,
                           up_used / up_capacity if up_capacity else 0)

    canvas = Canvas()
    black = frame(canvas, die, f"itc global route congestion, {run}")
    steps = [canvas.style(colour) for _, colour in CONGESTION_STEPS]
    for (x, y), share in shares.items():
        if share < CONGESTION_STEPS[0][0]:
            continue
        step = max(index for index, (low, _) in enumerate(CONGESTION_STEPS) if share >= low)
        canvas.box(steps[step], [edges_x[x], edges_y[y], edges_x[x + 1], edges_y[y + 1]])

    draw_macros(canvas, [(name, box) for name, box, _ in macros], 0x303030, False)

    # Ring each overflow and name its layers
    ring = canvas.style(0x000000, width=2, hollow=True)
    backing = canvas.style(0xFFFFFF)
    labels = canvas.style(0x000000)
    clusters = []
    for layer, x, y, used, capacity in sorted(overflows, key=lambda item: (item[1], item[2])):
        middle = ((edges_x[x] + edges_x[x + 1]) / 2, (edges_y[y] + edges_y[y + 1]) / 2)
        canvas.box(ring, [middle[0] - 1.5, middle[1] - 1.5, middle[0] + 1.5, middle[1] + 1.5])
        for cluster in clusters:
            if abs(cluster["x"] - middle[0]) < 12 and abs(cluster["y"] - middle[1]) < 12:
                cluster["layers"][layer] += 1
                break
        else:
            clusters.append({"x": middle[0], "y": middle[1], "layers": collections.Counter({layer: 1})})
    for cluster in clusters:
        layers = sorted(cluster["layers"].items())
        label = " ".join(f"{layer} ({count})" if count > 1 else layer for layer, count in layers)
        canvas.text(labels, label, cluster["x"] + 2.5, cluster["y"] + 1.5, NOTE_TEXT, backing=backing)

    # Report each overflow with its nearest macro
    say(f"{len(overflows)} gcell layers over capacity")
    for layer, x, y, used, capacity in sorted(overflows):
        middle = ((edges_x[x] + edges_x[x + 1]) / 2, (edges_y[y] + edges_y[y + 1]) / 2)
        nearest = min(
            macros,
            key=lambda macro: max(macro[1][0] - middle[0], middle[0] - macro[1][2], 0) ** 2
            + max(macro[1][1] - middle[1], middle[1] - macro[1][3], 0) ** 2,
        )
        say(
            f"overflow {layer} at ({middle[0]:.1f}, {middle[1]:.1f}) um: {used} of {capacity} tracks, "
            f"nearest macro {' '.join(macro_label(nearest[0]))}"
        )

    # Draw the colour scale
    x = die[2] + 8
    y = die[3] - 6
    canvas.text(black, "busier direction", x, y, LEGEND_TEXT)
    y -= 5
    canvas.text(black, "used / all tracks", x, y, NOTE_TEXT)
    bounds = [low for low, _ in CONGESTION_STEPS]
    for index in reversed(range(len(steps))):
        label = f"{round(bounds[index] * 100)}%"
        label += f" to {round(bounds[index + 1] * 100)}%" if index + 1 < len(bounds) else " and more"
        y -= 7
        legend_entry(canvas, black, [steps[index], steps[index]], label, x, y)
    y -= 7
    canvas.box(ring, [x + 3, y, x + 7, y + 4])
    canvas.text(black, f"overflow ({len(overflows)})", x + 12, y + 0.6, LEGEND_TEXT)
    y -= 10
    for line in ("white: under 50%", "blockages and reserved", "tracks count as used", "over macros only the",
                 "layers above them count"):
        canvas.text(black, line, x, y, NOTE_TEXT)
        y -= 5
    canvas.save(png_path, db.DBox(die[0] - 4, die[1] - 4, die[2] + 80, die[3] + 14), 1400)


# Called by make pictures (scripts/pictures.mk) for the pictures in doc/
if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "eco":
        eco_picture(*sys.argv[2:])
    elif len(sys.argv) == 8 and sys.argv[1] == "metal":
        metal_picture(*sys.argv[2:])
    elif len(sys.argv) == 5:
        picture, dump_path, png_path, run = sys.argv[1:]
        {"placement": placement, "clock": clock_picture, "congestion": congestion}[picture](dump_path, png_path, run)
    else:
        raise SystemExit(
            "usage: pictures.py placement|clock|congestion DUMP PNG RUN, or eco DUMP PNG RUN START_DUMP, "
            "or metal DUMP PNG RUN SPARES CHANGED_NETS WIRE_LOG"
        )
