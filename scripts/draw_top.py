#!/usr/bin/env python3
# Floorplan picture of the routed top

# Run it in OpenROAD's Python, which provides odb and KLayout's modules:
#   openroad -exit -no_init -python scripts/draw_top.py DATABASE PICTURE [--caption TEXT]

import argparse
import collections
import fnmatch
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay
import odb

PARTITIONS = ("u_port0", "u_port1", "u_port2", "u_port3", "u_sched")

# Units of the top's own cells: legend, colour and instance names in
# rtl/top/dmc_top.sv. The netlist is flat, so only flops keep these names.
UNITS = [
    ("write data merges", 0xf0a040, ("u_wr_pair_low", "u_wr_pair_high")),
    ("write data station", 0xd62728, ("u_wr_station",)),
    ("read data station", 0x1f4fb4, ("u_rd_station",)),
    ("read return FIFO", 0x5fb4e8, ("u_rd_fifo",)),
    ("DFI control and command station", 0x2ca02c, ("u_dfi_ctrl", "u_cmd_station")),
    ("register port", 0x9467bd, ("u_cfg_front", "u_csr_access")),
    ("configuration registers", 0xe377c2, ("u_csr_regs", "u_sched_csr", "u_port_csr*")),
    ("reset and AXI ready gates", 0x8c564b, ("u_reset", "u_ready_gate*")),
]

# cells that the flow added, by their names
HOLD = "hold delay cells"
PIN_BUFFERS = "pin buffers"
BUFFERS = "repair buffers and clock tree"
UNTRACED = "traced to no unit"
ADDED = [
    (HOLD, 0xc8c81e, r"hold\d+"),
    (PIN_BUFFERS, 0x707070, r"(input|output)\d+"),
    (BUFFERS, 0xb8b8b8, None),
    (UNTRACED, 0x17becf, None),
]
ANONYMOUS = r"_\d+_"

# Synthesis names its gates by number, so each of them takes the unit of
# the nearest named cell in the netlist. Clock nets and nets of a larger
# fanout (resets, enables) would join units that only share a control.
FANOUT_MAX = 32
TRACE_ROUNDS = 40

# pin groups: legend, colour, name pattern, and label of a run of many buses
PIN_GROUPS = [
    ("AXI write pins: W, AW, B", 0xd65f00, r"axi\d_(aw|w|b)\w*", "axi_"),
    ("AXI read pins: AR, R", 0x0060b0, r"axi\d_(ar|r)\w*", "axi_"),
    ("DFI write data pins", 0xd62728, r"dfi_wrdata\w*", "dfi_wrdata"),
    ("DFI read data pins", 0x1f4fb4, r"dfi_rddata\w*", "dfi_rddata"),
    ("DFI command, init and update pins", 0x2ca02c, r"dfi_\w+", "dfi_ command, init, update"),
    ("clock and reset pins", 0x000000, r"(core|cfg)_(clk|rst_n)", "clocks, resets"),
    ("register port pins", 0x9467bd, r"cfg_\w+", "cfg_ register port"),
    ("scan pins", 0x8c564b, r"scan_\w+", "scan_"),
]

# picture geometry (um)
TEXT = 3.6
TEXT_LARGE = 5.0
CHAR = 0.85
PIN_TICK = 2.5
PIN_WIDTH_MIN = 0.5
LABEL_GAP = 1.2
LABEL_ROW = 5.0
LEADER_GAP = 0.3
LEADER = 0.25
CLUSTER = 20.0
LINE = 2
OVERSAMPLING = 3
MARGIN = 6.0
SWATCH = 3.0
LEGEND_ROW = 5.2


def say(text):
    print(f"draw_top: {text}", flush=True)


def fail(text):
    print(f"draw_top: FAIL, {text}", flush=True)
    sys.exit(1)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def corners(shape, dbu):
    return f"{shape.left * dbu:g} {shape.bottom * dbu:g} to {shape.right * dbu:g} {shape.top * dbu:g}"


def unit_of(name):
    top = name.split(".", 1)[0]
    if top == name:
        return None
    for label, _, patterns in UNITS:
        if any(fnmatch.fnmatchcase(top, pattern) for pattern in patterns):
            return label
    return None


def classify(block):
    """Category of each of the top's cells, from its name or its netlist."""
    cells = [inst for inst in block.getInsts() if inst.getMaster().getType() in ("CORE", "CORE_TIELOW")]
    category, unit, open_cells = {}, {}, set()
    for inst in cells:
        name = inst.getName()
        found = unit_of(name)
        if found:
            category[name] = unit[name] = found
            continue
        added = next((label for label, _, pattern in ADDED if pattern and re.fullmatch(pattern, name)), None)
        if added:
            category[name] = added
        elif re.fullmatch(ANONYMOUS, name):
            open_cells.add(name)
        else:
            category[name] = BUFFERS

    # nets that a flat netlist still names by unit
    neighbours = collections.defaultdict(list)
    votes = collections.defaultdict(collections.Counter)
    for net in block.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        names = [term.getInst().getName() for term in net.getITerms()]
        named = unit_of(net.getName())
        if named:
            for name in names:
                if name in open_cells:
                    votes[name][named] += 1
        if len(names) > FANOUT_MAX:
            continue
        for name in names:
            neighbours[name].extend(other for other in names if other != name)
    say(f"{len(unit)} cells named by unit, {len(votes)} gates on nets named by unit")
    for name, counter in votes.items():
        unit[name] = counter.most_common(1)[0][0]

    # spread each unit over the gates and buffers nearest to it
    order = {label: index for index, (label, _, _) in enumerate(UNITS)}
    frontier = set(unit)
    rounds = 0
    while frontier and rounds < TRACE_ROUNDS:
        reached = collections.defaultdict(collections.Counter)
        for name in frontier:
            for other in neighbours[name]:
                if other not in unit:
                    reached[other][unit[name]] += 1
        for name, counter in reached.items():
            unit[name] = min(counter, key=lambda label: (-counter[label], order[label]))
        frontier = set(reached)
        rounds += bool(reached)
    traced = sum(1 for name in open_cells if name in unit)
    say(f"{traced} of {len(open_cells)} numbered gates traced to a unit, at most {rounds} cells away")
    for name in open_cells:
        category[name] = unit.get(name, UNTRACED)
    return cells, category


def pin_group(name):
    for index, (_, _, pattern, _) in enumerate(PIN_GROUPS):
        if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name)):
            return index
    fail(f"pin {name} belongs to no pin group")


def pin_runs(block, die):
    """Pins of each edge in runs of one group, along the edge."""
    pins = collections.defaultdict(list)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        group = pin_group(bterm.getName())
        for bpin in bterm.getBPins():
            for rect in bpin.getBoxes():
                if rect.yMax() >= die.yMax():
                    edge, along = "north", (rect.xMin() + rect.xMax()) / 2
                elif rect.yMin() <= die.yMin():
                    edge, along = "south", (rect.xMin() + rect.xMax()) / 2
                elif rect.xMin() <= die.xMin():
                    edge, along = "west", (rect.yMin() + rect.yMax()) / 2
                elif rect.xMax() >= die.xMax():
                    edge, along = "east", (rect.yMin() + rect.yMax()) / 2
                else:
                    fail(f"pin {bterm.getName()} is not on the die edge")
                pins[edge].append((microns(block, along), group, bterm.getName()))
    runs = []
    for edge, found in pins.items():
        found.sort()
        current = None
        for along, group, name in found:
            if current and current["group"] == group and along - current["end"] < 3.0:
                current["end"] = along
                current["names"].append(name)
                continue
            current = {"edge": edge, "group": group, "start": along, "end": along, "names": [name]}
            runs.append(current)
    return runs


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def label_of(names, group):
    """Label of a run of pins: its buses, shortened where they share a root."""
    buses = list(dict.fromkeys(bus_of(name) for name in names))
    if len(buses) > 4:
        return PIN_GROUPS[group][3]
    if len(buses) <= 2:
        return ", ".join(buses)
    root = min(buses, key=len)
    common = os.path.commonprefix(buses)
    parts = [root]
    for bus in buses:
        if bus != root:
            rest = bus[len(root):] if bus.startswith(root) else bus[len(common):]
            parts.append(rest if rest.startswith("_") else "_" + rest)
    return ", ".join(parts)


def label_items(runs):
    """One label for each run, and one for the AXI pins of each port."""
    items = collections.OrderedDict()
    for run in runs:
        axi = re.match(r"axi\d_", run["names"][0])
        key = (run["edge"], axi[0]) if axi else (run["edge"], run["start"], run["group"])
        if key not in items:
            items[key] = {"edge": run["edge"], "start": run["start"], "end": run["end"], "count": 0,
                          "text": axi[0] + " W AW B | AR R" if axi else label_of(run["names"], run["group"])}
        item = items[key]
        item["start"] = min(item["start"], run["start"])
        item["end"] = max(item["end"], run["end"])
        item["count"] += len(run["names"])
    return list(items.values())


def place_labels(items):
    """Label rows along one edge. A label goes beside the edge, centred on
    its pins or turned away from its nearest neighbour, unless it would
    cover another label or the middle of another label's pins, where that
    one's leader would run. The others are stacked further out with leader
    lines, in clusters, the first along the edge outermost, so that no
    leader crosses a label."""
    placed, crowded = [], []
    centres = [(item["start"] + item["end"]) / 2 for item in items]
    for index in sorted(range(len(items)), key=lambda index: -items[index]["count"]):
        item = items[index]
        width = text_width(item["text"])
        centre = centres[index]
        others = [other for number, other in enumerate(centres) if number != index]
        nearest = min(others, key=lambda other: abs(other - centre)) if others else centre
        if nearest > centre:
            outward = (item["end"] - width, item["end"])
        else:
            outward = (item["start"] + LEADER_GAP, item["start"] + LEADER_GAP + width)
        for low, high in ((centre - width / 2, centre + width / 2), outward):
            clear = all(high + LABEL_GAP <= other_low or low - LABEL_GAP >= other_high
                        for _, other_low, other_high in placed)
            if clear and not any(low - LEADER_GAP < other < high + LEADER_GAP for other in others):
                placed.append((index, low, high))
                break
        else:
            crowded.append(index)
    rows = {index: (low, 0) for index, low, _ in placed}

    # stacks of the crowded labels
    crowded.sort(key=lambda index: centres[index])
    clusters = []
    for index in crowded:
        if clusters and centres[index] - centres[clusters[-1][-1]] < CLUSTER:
            clusters[-1].append(index)
        else:
            clusters.append([index])
    for cluster in clusters:
        start = centres[cluster[-1]] + LABEL_GAP
        for depth, index in enumerate(cluster):
            rows[index] = (start, len(cluster) - depth)
    return [(items[index], centres[index]) + rows[index] for index in range(len(items))]


class Picture:
    """Shapes on numbered layers, drawn in the order of their layers."""

    def __init__(self):
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("dmc_top_floorplan")
        self.styles = []

    def layer(self, color, dither=0, width=1, frame=None):
        number = len(self.styles) + 1
        self.styles.append((number, color, dither, width, frame if frame is not None else color))
        return self.layout.layer(number, 0)

    def box(self, layer, x0, y0, x1, y1):
        self.cell.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))

    def text(self, layer, string, x, y, size=TEXT, halign=0, valign=0, rotate=False):
        trans = kdb.DTrans(kdb.DTrans.R90 if rotate else kdb.DTrans.R0, kdb.DVector(x, y))
        text = kdb.DText(string, trans)
        text.size = size
        text.font = 2
        text.halign = halign
        text.valign = valign
        self.cell.shapes(layer).insert(text)

    def save(self, path, frame, width):
        view = klay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-color", "#000000")
        view.set_config("text-lazy-rendering", "false")
        view.set_config("apply-text-trans", "true")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for number, color, dither, line, frame_color in self.styles:
            properties = klay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = color
            properties.frame_color = frame_color
            properties.dither_pattern = dither
            properties.width = line
            view.insert_layer(view.end_layers(), properties)
        height = round(width * frame.height() / frame.width())
        view.save_image_with_options(path, width, height, LINE, OVERSAMPLING, 0, frame, False)
        return height


def text_width(string, size=TEXT):
    return CHAR * size * len(string)


class Edges:
    """Drawing beside the die edges, in the coordinates of each edge: along
    it (west to east, south to north) and out from it."""

    def __init__(self, picture, die):
        self.picture = picture
        self.die = die
        self.box_all = kdb.DBox(die)

    def point(self, edge, along, out):
        if edge == "north":
            return along, self.die.top + out
        if edge == "south":
            return along, self.die.bottom - out
        if edge == "west":
            return self.die.left - out, along
        return self.die.right + out, along

    def box(self, edge, layer, along_low, along_high, out_low, out_high):
        x0, y0 = self.point(edge, along_low, out_low)
        x1, y1 = self.point(edge, along_high, out_high)
        shape = kdb.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        self.picture.box(layer, shape.left, shape.bottom, shape.right, shape.top)
        self.box_all += shape

    def text(self, edge, layer, string, along_low, out):
        """A label that starts at along_low, its near side at out."""
        x, y = self.point(edge, along_low, out)
        near = {"north": 2, "south": 0, "west": 2, "east": 0}[edge]
        self.picture.text(layer, string, x, y, TEXT, 0, near, rotate=edge in ("west", "east"))
        x1, y1 = self.point(edge, along_low + text_width(string), out + TEXT)
        self.box_all += kdb.DBox(min(x, x1), min(y, y1), max(x, x1), max(y, y1))

    def extent(self):
        return self.box_all


def main():
    parser = argparse.ArgumentParser(description="Floorplan picture of the routed dmc_top.")
    parser.add_argument("database", help="routed database of dmc_top (.odb)")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--caption", default=None, help="line under the picture, naming the run")
    parser.add_argument("--width", type=int, default=1500, help="picture width in pixels")
    args = parser.parse_args()

    # database
    if not os.path.isfile(args.database):
        fail(f"no database {args.database}")
    say(f"reading {args.database}")
    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None or block.getName() != "dmc_top":
        fail(f"{args.database} holds no dmc_top block")
    die_rect = block.getDieArea()
    die = kdb.DBox(microns(block, die_rect.xMin()), microns(block, die_rect.yMin()),
                   microns(block, die_rect.xMax()), microns(block, die_rect.yMax()))
    say(f"die {die.width():g} x {die.height():g} um")
    picture = Picture()
    dbu = picture.layout.dbu
    scale = 1.0 / (block.getDbUnitsPerMicron() * dbu)

    def to_picture(rect):
        return box_of(rect) * scale

    # layers, from the bottom up
    die_fill = picture.layer(0xffffff, 0, 1, 0x000000)
    halo_layer = picture.layer(0xd2b48c)
    strip_layer = picture.layer(0x808080, 5, 1)
    partition_fill = picture.layer(0xececec, 0, 1, 0xececec)
    cell_layers = {}
    for label, color, _ in UNITS:
        cell_layers[label] = picture.layer(color)
    for label, color, _ in ADDED:
        cell_layers[label] = picture.layer(color)
    keepout_layer = picture.layer(0xf4c8c8, 0, 2, 0xa03030)
    partition_frame = picture.layer(0x000000, 1, 2)
    pin_layers = [picture.layer(color) for _, color, *_ in PIN_GROUPS]
    leader_layer = picture.layer(0x606060)
    swatch_frame = picture.layer(0x000000, 1, 1)
    text_layer = picture.layer(0x000000)
    picture.box(die_fill, die.left, die.bottom, die.right, die.top)

    # partitions, outlined and named
    blocks = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    if sorted(blocks) != sorted(PARTITIONS):
        fail(f"the partition instances are {sorted(blocks)}, not {list(PARTITIONS)}")
    partitions = kdb.Region()
    for name in PARTITIONS:
        inst = blocks[name]
        shape = to_picture(inst.getBBox())
        partitions.insert(shape)
        for layer in (partition_fill, partition_frame):
            picture.cell.shapes(layer).insert(shape)
        centre = shape.center() * dbu
        size = f"{shape.width() * dbu:g} x {shape.height() * dbu:g} um, {inst.getOrient()}"
        picture.text(text_layer, name, centre.x, centre.y + 4.0, TEXT_LARGE, 1, 1)
        picture.text(text_layer, f"{inst.getMaster().getName()}", centre.x, centre.y - 2.5, TEXT, 1, 1)
        picture.text(text_layer, size, centre.x, centre.y - 7.5, TEXT, 1, 1)
        say(f"{name} ({inst.getMaster().getName()}) {size} at {shape.left * dbu:g} {shape.bottom * dbu:g}")

    # Keep-out: a placement blockage with routing obstructions on the same
    # box. Other placement blockages are drawn as such, and the rows cut
    # around the partitions as their halo.
    obstructed = collections.defaultdict(list)
    for obstruction in block.getObstructions():
        rect = obstruction.getBBox()
        obstructed[(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())].append(rect.getTechLayer().getName())
    keepouts, blocked = [], kdb.Region()
    for blockage in block.getBlockages():
        rect = blockage.getBBox()
        key = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
        shape = to_picture(rect)
        blocked.insert(shape)
        if key in obstructed:
            keepouts.append((shape, obstructed.pop(key)))
            picture.cell.shapes(keepout_layer).insert(shape)
        else:
            picture.cell.shapes(strip_layer).insert(shape)
            say(f"placement blockage {corners(shape, dbu)}")
    if not keepouts:
        fail("no keep-out: no placement blockage with routing obstructions on its box")
    for shape, layers in keepouts:
        layers = sorted(layers, key=lambda name: int(re.sub(r"\D", "", name) or 0))
        span = f"{layers[0]} to {layers[-1]}" if len(layers) > 1 else layers[0]
        picture.text(text_layer, "keep-out", shape.center().x * dbu, shape.center().y * dbu + 2.5, TEXT, 1, 1)
        picture.text(text_layer, f"{shape.width() * dbu:g} x {shape.height() * dbu:g}", shape.center().x * dbu,
                     shape.center().y * dbu - 2.5, TEXT, 1, 1)
        say(f"keep-out {corners(shape, dbu)}, no rows or cells, routing obstructed on {span}")
    for key, layers in obstructed.items():
        say(f"routing obstruction on {', '.join(layers)} without a placement blockage, not drawn: {key}")
    rows = kdb.Region([box_of(row.getBBox()) * scale for row in block.getRows()])
    core = to_picture(block.getCoreArea())
    halo = (kdb.Region(core) - rows - partitions - blocked).merged()
    halo = halo.select_interacting(partitions.sized(int(0.01 / dbu)))
    for name in PARTITIONS:
        margins = blocks[name].getHalo()
        if margins is not None:
            shape = to_picture(blocks[name].getBBox())
            ring = kdb.Box(shape.left - round(margins.xMin() * scale), shape.bottom - round(margins.yMin() * scale),
                           shape.right + round(margins.xMax() * scale), shape.top + round(margins.yMax() * scale))
            halo += kdb.Region(ring) - kdb.Region(shape)
            say(f"{name} has a placement halo of {microns(block, margins.xMin()):g} um")
    picture.cell.shapes(halo_layer).insert(halo.merged())
    say(f"rows cut around the partitions: {halo.area() * dbu * dbu:.0f} um2")

    # the top's own cells by unit
    cells, category = classify(block)
    unplaced = [inst.getName() for inst in cells if not inst.isPlaced()]
    if unplaced:
        fail(f"{len(unplaced)} cells are not placed, {unplaced[0]} first")
    counts = collections.Counter()
    for inst in cells:
        label = category[inst.getName()]
        counts[label] += 1
        picture.cell.shapes(cell_layers[label]).insert(to_picture(inst.getBBox()))
    for label, _, _ in UNITS + ADDED:
        say(f"{label}: {counts[label]} cells")
    for label, _, _ in UNITS:
        if counts[label] == 0:
            fail(f"no cell of the unit '{label}': the instance names no longer match rtl/top")
    if counts[HOLD] == 0:
        fail("no hold delay cell: a routed top has them, so their names no longer match")
    hold_masters = collections.Counter(inst.getMaster().getName() for inst in cells if category[inst.getName()] == HOLD)
    say("hold delay cells by master: " + ", ".join(f"{name} {count}" for name, count in hold_masters.most_common()))
    hold_masters = dict.fromkeys(re.sub(r"_ASAP7_75t_\w+$", "", name) for name, _ in hold_masters.most_common())

    # pins: a tick outside the die edge at each pin, and labels beside them
    runs = pin_runs(block, die_rect)
    for run in runs:
        say(f"pins {run['edge']} {run['start']:.1f} to {run['end']:.1f} um:"
            f" {PIN_GROUPS[run['group']][0]}, {label_of(run['names'], run['group'])} ({len(run['names'])})")
    groups_seen = {run["group"] for run in runs}
    for index, (label, *_) in enumerate(PIN_GROUPS):
        if index not in groups_seen:
            fail(f"no {label}")
    edges = Edges(picture, die)
    for run in runs:
        middle = (run["start"] + run["end"]) / 2
        low = min(run["start"], middle - PIN_WIDTH_MIN / 2)
        high = max(run["end"], middle + PIN_WIDTH_MIN / 2)
        edges.box(run["edge"], pin_layers[run["group"]], low, high, 0.0, PIN_TICK)
    for edge in ("north", "south", "west", "east"):
        items = [item for item in label_items(runs) if item["edge"] == edge]
        for item, centre, low, row in place_labels(items):
            out = PIN_TICK + LABEL_GAP + row * LABEL_ROW
            if row == 0:
                edges.text(edge, text_layer, item["text"], low, out)
                continue
            edges.box(edge, leader_layer, centre - LEADER / 2, centre + LEADER / 2, PIN_TICK, out + TEXT / 2)
            edges.box(edge, leader_layer, centre - LEADER / 2, low - 0.5, out + TEXT / 2 - LEADER / 2,
                      out + TEXT / 2 + LEADER / 2)
            edges.text(edge, text_layer, item["text"], low, out)

    # legend under the die, in columns as wide as their entries
    frame = edges.extent().enlarged(MARGIN / 2, MARGIN / 2)
    legend = {label: f"{label} ({counts[label]:,})" for label in counts}
    legend[HOLD] = f"{HOLD}, hold* ({counts[HOLD]:,}: {', '.join(hold_masters)})"
    entries = [(cell_layers[label], legend[label]) for label, *_ in UNITS + ADDED if counts[label]]
    entries += [(keepout_layer, f"keep-out: no cells, no routing on {span}"),
                (strip_layer, "placement blockage"), (halo_layer, "halo: rows cut around the partitions")]
    entries += [(pin_layers[index], label) for index, (label, *_) in enumerate(PIN_GROUPS)]
    for per_column in range(1, len(entries) + 1):
        columns = [entries[start:start + per_column] for start in range(0, len(entries), per_column)]
        widths = [SWATCH + 1.5 + max(text_width(label) for _, label in column) + MARGIN for column in columns]
        if sum(widths) <= frame.width():
            break
    x = frame.left + MARGIN / 2
    top = frame.bottom - MARGIN / 2
    for column, width in zip(columns, widths):
        for row, (layer, label) in enumerate(column):
            y = top - row * LEGEND_ROW
            picture.box(layer, x, y - SWATCH, x + SWATCH, y)
            picture.box(swatch_frame, x, y - SWATCH, x + SWATCH, y)
            picture.text(text_layer, label, x + SWATCH + 1.5, y - SWATCH / 2, TEXT, 0, 1)
        x += width
    bottom = top - per_column * LEGEND_ROW - 2.5

    # scale bar and caption
    x = frame.left + MARGIN / 2
    picture.box(text_layer, x, bottom - 1.6, x + 50.0, bottom - 1.0)
    picture.box(text_layer, x, bottom - 2.4, x + 0.5, bottom - 0.2)
    picture.box(text_layer, x + 49.5, bottom - 2.4, x + 50.0, bottom - 0.2)
    picture.text(text_layer, "50 um", x + 53.0, bottom - 1.3, TEXT, 0, 1)
    caption = f"dmc_top, die {die.width():g} x {die.height():g} um, from {args.caption or args.database}"
    picture.text(text_layer, caption, x, bottom - 1.3 - LEGEND_ROW, TEXT, 0, 1)
    right = max(frame.right, x + text_width(caption) + MARGIN / 2)
    frame = kdb.DBox(frame.left, bottom - 1.3 - LEGEND_ROW - TEXT / 2 - MARGIN / 2, right, frame.top)

    height = picture.save(args.picture, frame, args.width)
    say(f"wrote {args.picture} ({args.width} x {height} pixels)")


if __name__ == "__main__":
    main()
