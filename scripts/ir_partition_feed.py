#!/usr/bin/env python3
# Supply drop at the partition feeds of dmc_top

# Run it in OpenROAD's Python, which provides odb:
#   openroad -python -exit -no_init scripts/ir_partition_feed.py [--feed centre] [--scale 10]

import argparse
import re
import sys
import tomllib
from pathlib import Path

import numpy as np
import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checklib import ROOT, CannotRun, cannot_run, finish, say  # noqa: E402

CHECK = "ir_partition_feed"
NETS = ("VDD", "VSS")
LAYERS = ("M6", "M7", "M8", "M9")
STEP = 1.0  # um between the nodes along a partition strap


def tcl_setting(text, name):
    """The quoted words of one `set ::so::NAME` line, unescaped."""
    line = re.search(rf"^set ::so::{name} (.*)$", text, re.M)
    if not line:
        raise CannotRun(f"no ::so::{name} in the sign-off IR script")
    return [re.sub(r"\\(.)", r"\1", word) for word in re.findall(r'"((?:[^"\\]|\\.)*)"', line[1])]


def lef_straps(path, master):
    """Size and M6 supply rectangles (um) of one macro of a LEF."""
    if not path.is_file():
        raise CannotRun(f"no LEF {path}")
    macro = re.search(rf"^MACRO {master}\s(.*?)^END {master}\s", path.read_text(), re.M | re.S)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro[1]) if macro else None
    if not size:
        raise CannotRun(f"{path} has no MACRO {master} with a SIZE")
    straps = {}
    for net in NETS:
        pin = re.search(rf"^\s*PIN {net}\s(.*?)^\s*END {net}\s", macro[1], re.M | re.S)
        layer, rectangles = None, []
        for line in pin[1].splitlines() if pin else []:
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "M6":
                rectangles.append(tuple(float(word) for word in words[1:5]))
        if not rectangles:
            raise CannotRun(f"{path}: {master} has no M6 shape on {net}")
        straps[net] = rectangles
    return float(size[1]), float(size[2]), straps


def partition_straps(inst, lef, dbu):
    """M6 supply straps of a placed partition in the top's units, checked against the database's master."""
    master = inst.getMaster()
    width, height, straps = lef_straps(lef, master.getName())
    orient = inst.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        raise CannotRun(f"{inst.getName()} is placed {orient}")
    box = inst.getBBox()
    placed = {}
    for net, rectangles in straps.items():
        stored = sorted((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                        for term in master.getMTerms() if term.getName() == net
                        for pin in term.getMPins() for shape in pin.getGeometry()
                        if shape.getTechLayer().getName() == "M6")
        if stored != sorted(tuple(round(value * dbu) for value in rectangle) for rectangle in rectangles):
            raise CannotRun(f"{lef} differs from the database's {master.getName()} on {net}")
        placed[net] = []
        for x0, y0, x1, y1 in rectangles:
            if orient in ("MX", "R180"):
                y0, y1 = height - y1, height - y0
            if orient in ("MY", "R180"):
                x0, x1 = width - x1, width - x0
            placed[net].append((box.xMin() + round(x0 * dbu), box.yMin() + round(y0 * dbu),
                                box.xMin() + round(x1 * dbu), box.yMin() + round(y1 * dbu)))
    return placed


def special_wiring(block, net):
    """Shapes on M6 to M9 and vias above M6 of one supply net."""
    found = block.findNet(net)
    if found is None:
        raise CannotRun(f"the database has no net {net}")
    shapes, vias = [], []
    for wire in found.getSWires():
        for shape in wire.getWires():
            if not shape.isVia():
                if shape.getTechLayer().getName() in LAYERS:
                    shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                continue
            via = shape.getBlockVia() or shape.getTechVia()
            bottom = via.getBottomLayer().getName()
            if bottom in LAYERS[:-1]:
                cuts = sum(box.getTechLayer().getType() == "CUT" for box in via.getBoxes())
                vias.append((bottom, via.getTopLayer().getName(), cuts, *shape.getViaXY()))
    if not shapes or not vias:
        raise CannotRun(f"{net} has no special wiring on {LAYERS[0]} to {LAYERS[-1]}")
    return shapes, vias


def strap_points(shape, step, centre):
    """Points every step along a strap's long axis, the last one nearest the partition's centre."""
    x0, y0, x1, y1 = shape
    count = int(max(x1 - x0, y1 - y0) / step) + 2
    if x1 - x0 >= y1 - y0:
        points = [(round(x), (y0 + y1) // 2) for x in np.linspace(x0, x1, count)]
        return points + [(min(max(centre[0], x0), x1), (y0 + y1) // 2)]
    points = [((x0 + x1) // 2, round(y)) for y in np.linspace(y0, y1, count)]
    return points + [((x0 + x1) // 2, min(max(centre[1], y0), y1))]


def solve(count, first, second, conductance, load, fixed):
    """Drop at every node, by conjugate gradients with a diagonal preconditioner."""
    # scipy is not installed with the tools, so the sparse solve is written out in numpy.
    free = np.ones(count)
    free[fixed] = 0.0
    diagonal = np.bincount(first, conductance, count) + np.bincount(second, conductance, count)
    inverse = free / np.where(diagonal > 0, diagonal, 1.0)

    def product(x):
        x = free * x
        return free * (diagonal * x - np.bincount(first, conductance * x[second], count)
                       - np.bincount(second, conductance * x[first], count))

    drop = np.zeros(count)
    residual = free * load
    target = 1e-10 * np.linalg.norm(residual)
    direction = inverse * residual
    scaled = residual @ direction
    for step in range(1, 200001):
        image = product(direction)
        alpha = scaled / (direction @ image)
        drop += alpha * direction
        residual -= alpha * image
        if np.linalg.norm(residual) <= target:
            return drop, step
        previous, scaled = scaled, residual @ (inverse * residual)
        direction = inverse * residual + (scaled / previous) * direction
    raise CannotRun("the solver did not converge; part of the grid may be floating")


def analyse(net, block, partitions, cells, setting, arguments, misses):
    """Build one net's grid, load it, solve it and print one row a partition."""
    dbu = block.getDbUnitsPerMicron()
    ohms, volts = setting["ohms"], setting["volts"]
    shapes, vias = special_wiring(block, net)
    index = {}

    def node(layer, x, y):
        return index.setdefault((layer, x, y), len(index))

    # vias, each through all of its cuts
    via_edges = [(node(bottom, x, y), node(top, x, y), ohms["V" + bottom[1:]] / cuts) for bottom, top, cuts, x, y in vias]
    stack_bottoms = {edge[0] for edge, via in zip(via_edges, vias) if via[0] == "M6"}

    # feed points and partition straps
    sources = [node(layer, round(x * dbu), round(y * dbu)) for layer, x, y in setting["feeds"][net]]
    strap_shapes = [("M6", *shape) for straps in partitions.values() for shape in straps[net]]
    nearest_centre = {}
    for name, straps in partitions.items():
        box = block.findInst(name).getBBox()
        for shape in straps[net]:
            points = strap_points(shape, STEP * dbu, ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
            nearest_centre[shape] = [node("M6", x, y) for x, y in points][-1]

    # wires along every shape
    keys = list(index)
    layer_of = np.array([key[0] for key in keys])
    x_of = np.array([key[1] for key in keys])
    y_of = np.array([key[2] for key in keys])
    by_layer = {layer: np.flatnonzero(layer_of == layer) for layer in LAYERS}
    by_layer = {layer: found[np.argsort(x_of[found])] for layer, found in by_layer.items()}
    on_shape = {}
    wire_edges = []
    for shape in shapes + strap_shapes:
        layer, x0, y0, x1, y1 = shape
        candidates = by_layer[layer]
        low, high = np.searchsorted(x_of[candidates], [x0, x1 + 1])
        inside = candidates[low:high][(y_of[candidates[low:high]] >= y0) & (y_of[candidates[low:high]] <= y1)]
        horizontal = x1 - x0 >= y1 - y0
        inside = inside[np.argsort(x_of[inside] if horizontal else y_of[inside])]
        on_shape[shape] = inside
        lengths = np.hypot(np.diff(x_of[inside]), np.diff(y_of[inside]))
        width = (y1 - y0) if horizontal else (x1 - x0)
        wire_edges += zip(inside[:-1], inside[1:], ohms[layer] * lengths / width)
    wired = {point for edge in wire_edges for point in edge[:2]}
    for (layer, x, y), source in zip(setting["feeds"][net], sources):
        if source not in wired:
            raise CannotRun(f"the {net} feed point {layer} ({x}, {y}) lies on no {net} shape")

    # partition currents
    count = len(index)
    load = np.zeros(count)
    alias = np.arange(count)
    rows = []
    for name, straps in partitions.items():
        current = setting["watts"][name] * arguments.scale / volts
        reached = [shape for shape in straps[net] if stack_bottoms & set(on_shape[("M6", *shape)])]
        rows.append((name, current, reached, len(straps[net])))
        if not reached:
            continue
        if arguments.feed == "centre":
            # Sign-off's placement: one node joins the point nearest the partition's centre on each reached strap.
            terminals = [nearest_centre[shape] for shape in reached]
            alias[terminals] = terminals[0]
            load[terminals[0]] += current
            continue
        # A strap that no stack reaches hands its share to the nearest strap that one does.
        middles = np.array([[(x0 + x1) / 2, (y0 + y1) / 2] for x0, y0, x1, y1 in reached])
        share = np.zeros(len(reached))
        for x0, y0, x1, y1 in straps[net]:
            nearest = np.argmin(np.hypot(*(middles - [(x0 + x1) / 2, (y0 + y1) / 2]).T))
            share[nearest] += max(x1 - x0, y1 - y0)
        share *= current / share.sum()
        for shape, amps in zip(reached, share):
            inside = on_shape[("M6", *shape)]
            along = x_of[inside] if shape[2] - shape[0] >= shape[3] - shape[1] else y_of[inside]
            bounds = np.concatenate(([along[0]], (along[:-1] + along[1:]) / 2, [along[-1]]))
            load[inside] += amps * np.diff(bounds) / (along[-1] - along[0])

    # top cells at their nearest rail stack
    on_straps = {point for shape in strap_shapes for point in on_shape[shape]}
    rails = np.array(sorted(stack_bottoms - on_straps))
    if len(cells) and not len(rails):
        raise CannotRun(f"{net} has top cells with power and no rail stack")
    for start in range(0, len(cells), 2000):
        chunk = cells[start:start + 2000]
        distance = np.abs(chunk[:, :1] - x_of[rails]) + np.abs(chunk[:, 1:2] - y_of[rails])
        np.add.at(load, rails[np.argmin(distance, axis=1)], chunk[:, 2] / volts)

    # solve
    edges = np.array(via_edges + wire_edges)
    first, second = alias[edges[:, 0].astype(int)], alias[edges[:, 1].astype(int)]
    kept = first != second
    drop, steps = solve(count, first[kept], second[kept], 1.0 / edges[kept, 2], load, sources)
    say(CHECK, f"{net}: {count} nodes, {int(kept.sum())} resistors, {len(sources)} feed points, "
               f"solved in {steps} steps; top cells {cells[:, 2].sum() / volts * 1e3:.1f} mA")

    # drop and stack currents by partition
    def place(point):
        return f"{x_of[point] / dbu:.3f}, {y_of[point] / dbu:.3f}"

    print(f"{'net':<4} {'partition':<9} {'mA':>6} {'straps':>7} {'stacks':>6} {'sum mA':>8} {'drop %':>6} "
          f"{'at x, y um':>17} {'at stacks %':>11} {'worst stack mA':>14} {'at x, y um':>17}")
    for name, current, reached, total in rows:
        if not reached:
            print(f"{net:<4} {name:<9} {current * 1e3:>6.2f} {0:>3}/{total:<3}   no via stack reaches its straps")
            misses.append(f"{net} {name}: no via stack reaches its M6 straps")
            continue
        nodes = np.concatenate([on_shape[("M6", *shape)] for shape in reached])
        members = set(nodes.tolist())
        stacks = [edge for edge in via_edges if edge[0] in members]
        flows = [abs(drop[alias[a]] - drop[alias[b]]) / resistance for a, b, resistance in stacks]
        worst = int(np.argmax(flows))
        lowest = nodes[np.argmax(drop[alias[nodes]])]
        percent = 100.0 * drop[alias[lowest]] / volts
        landing = 100.0 * max(drop[alias[stack[0]]] for stack in stacks) / volts
        print(f"{net:<4} {name:<9} {current * 1e3:>6.2f} {len(reached):>3}/{total:<3} {len(stacks):>6} "
              f"{sum(flows) * 1e3:>8.2f} {percent:>6.2f} {place(lowest):>17} {landing:>11.2f} "
              f"{flows[worst] * 1e3:>14.2f} {place(stacks[worst][0]):>17}")
        if percent > setting["limit"]:
            misses.append(f"{net} {name}: {percent:.2f}% drop at its M6 straps, the limit is {setting['limit']:g}%")
    print()


def main():
    parser = argparse.ArgumentParser(description="Static drop of dmc_top's grid at the partitions' M6 supply straps.")
    parser.add_argument("--odb", type=Path, default=ROOT / "build/signoff/dmc_top/layout/final.odb",
                        help="the top's routed database (the flow's is its 6_final.odb)")
    parser.add_argument("--ir-script", type=Path, default=ROOT / "build/signoff/dmc_top/ir/VDD.tcl",
                        help="sign-off's IR script, for its power a cell, voltage and resistances")
    parser.add_argument("--sources", type=Path, default=ROOT / "signoff/dmc_top.power.toml")
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff/dmc_top.limits.toml")
    parser.add_argument("--lef", type=Path, nargs="+", help="partition LEFs; the flow's views by default")
    parser.add_argument("--feed", choices=("spread", "centre"), default="spread",
                        help="spread: over each partition's area; centre: sign-off's placement, for comparison")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on every partition's power, for a what-if run")
    arguments = parser.parse_args()
    misses = []

    try:
        # inputs
        for path in (arguments.odb, arguments.ir_script, arguments.sources, arguments.limits):
            if not path.is_file():
                raise CannotRun(f"no file {path}")
        text = arguments.ir_script.read_text()
        words = tcl_setting(text, "watts")
        setting = {"watts": {name: float(value) for name, value in zip(words[::2], words[1::2])},
                   "ohms": {name: float(value) for name, value in zip(*[iter(tcl_setting(text, "ohms"))] * 2)},
                   "volts": float(tcl_setting(text, "volts")[0]),
                   "feeds": tomllib.loads(arguments.sources.read_text())["power"]["sources"],
                   "limit": float(tomllib.loads(arguments.limits.read_text())["limits"]["ir_drop_pct"])}
        if any(not setting["feeds"].get(net) for net in NETS):
            raise CannotRun(f"{arguments.sources} lacks feed points of {' or '.join(NETS)}")
        say(CHECK, f"reading {arguments.odb}")
        database = odb.dbDatabase.create()
        odb.read_db(database, str(arguments.odb))
        block = database.getChip().getBlock()
        dbu = block.getDbUnitsPerMicron()

        # partitions and top cells
        lefs = {path.stem: path for path in arguments.lef or []}
        partitions = {}
        cells = []
        for inst in block.getInsts():
            name = inst.getName().replace("\\", "")
            if inst.getMaster().isBlock():
                master = inst.getMaster().getName()
                lef = lefs.get(master, ROOT / f"build/flow/{master}/results/asap7/{master}/base/views/{master}.lef")
                if name not in setting["watts"]:
                    raise CannotRun(f"the sign-off IR script gives no power for {name}")
                partitions[name] = partition_straps(inst, lef, dbu)
            elif name in setting["watts"]:
                box = inst.getBBox()
                cells.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2, setting["watts"][name]))
        if not partitions:
            raise CannotRun("the database has no partition")
        cells = np.array(cells).reshape(-1, 3)
        say(CHECK, f"{len(partitions)} partitions, {len(cells)} top cells with power; partition power "
                   f"x {arguments.scale:g}, {setting['volts']:g} V, limit {setting['limit']:g}%")
        if arguments.feed == "spread":
            say(CHECK, "each partition's current is spread over its area: along its M6 straps in proportion to "
                       f"length, a node every {STEP:g} um; a strap with no via stack hands its share to the nearest "
                       "one with a stack, over the partition's own grid")
        else:
            say(CHECK, "each partition's current is at one node, which joins the points nearest the partition's "
                       "centre on its straps that a stack reaches, as sign-off's analyser places it")
        say(CHECK, "the top cells' current enters at the M6 end of their nearest rail stack; the drop in the "
                   "top's rails below M6 is left to sign-off's own run")
        for net in NETS:
            analyse(net, block, partitions, cells, setting, arguments, misses)
    except (CannotRun, KeyError, ValueError, IndexError) as error:
        cannot_run(CHECK, str(error) if isinstance(error, CannotRun) else f"an input did not parse ({error!r})")

    finish(CHECK, misses, f"every partition's straps within {setting['limit']:g}% on {' and '.join(NETS)}")


if __name__ == "__main__":
    main()
