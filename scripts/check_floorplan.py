#!/usr/bin/env python3
"""Floorplan and scan check of a placed level.

Run it in OpenROAD's Python (openroad -python), which provides odb:

    CHECK_ODB=build/flow/dmc_port/.../3_place.odb DESIGN_NAME=dmc_port \\
        openroad -exit -python scripts/check_floorplan.py

CHECK_FAULT=macro_orientation (or pin_side, plain_flop, channel, chain_cut, output_gate, crowded, slvt_flop) spoils the
loaded design in memory first, so that you can see the check fail.
"""

import os
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import floorplan  # noqa: E402

# Utilisation over the core (cells, taps and macros) as planned, and how far a
# level may stray from it: the band of the specification's outline goals.
UTILISATION = {**{level: 100 * share for level, share in floorplan.UTILISATION.items()}, "dmc_top": None}
UTILISATION_BAND = 2.5

# occupancy taken larger by the fault 'crowded', as if the outline had been
# sized for a tenth less logic than the level holds
CROWDED = 1.1
crowding = 1.0
TOP_LAYER = {"dmc_port": "M6", "dmc_sched": "M6", "dmc_top": "M7"}
TOP_SUPPLY_LAYER = {"dmc_port": "M6", "dmc_sched": "M6", "dmc_top": "M9"}
SLVT_SHARE = 35.0

misses = []


def miss(text):
    misses.append(text)
    print(f"check_floorplan: MISS {text}")


def note(text):
    print(f"check_floorplan: {text}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def spoil(block, fault):
    """Make the named fault in the loaded design, to show the check failing."""
    if fault == "macro_orientation":
        macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
        macro.setPlacementStatus("PLACED")
        macro.setOrient("R0" if macro.getOrient() != "R0" else "MY")
    elif fault == "pin_side":
        bterm = next(term for term in block.getBTerms() if term.getName().startswith(("axi", "req_")))
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                box_height = box.yMax() - box.yMin()
                odb.dbBox_create(pin, box.getTechLayer(), box.xMin(), 0, box.xMax(), box_height)
                odb.dbBox_destroy(box)
    elif fault == "channel":
        sched = block.findInst("u_sched")
        x, y = sched.getLocation()
        sched.setPlacementStatus("PLACED")
        sched.setLocation(x + 2 * block.getDbUnitsPerMicron(), y)
    elif fault == "plain_flop":
        plain = block.getDataBase().findMaster("DFFHQNx1_ASAP7_75t_L")
        odb.dbInst_create(block, plain, "plain_flop_on_purpose")
    elif fault == "chain_cut":
        flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
        victim = flops[len(flops) // 2]
        si = victim.findITerm("SI")
        si.disconnect()
        si.connect(victim.findITerm("QN").getNet())
    elif fault == "output_gate":
        gate = block.findInst("scan_out_gate_0")
        if gate is None:
            sys.exit("check_floorplan: no scan_out_gate_0 to spoil")
        enable = gate.findITerm("B")
        enable.disconnect()
        enable.connect(block.findBTerm("scan_en").getNet())
    elif fault == "slvt_flop":
        flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF"))
        fast = block.getDataBase().findMaster(flop.getMaster().getName().replace("_L", "_SL"))
        flop.swapMaster(fast)
    elif fault == "crowded":
        global crowding
        crowding = CROWDED
    else:
        sys.exit(f"check_floorplan: unknown fault {fault}")
    note(f"fault made on purpose: {fault}")


def check_outline(block, level):
    die = block.getDieArea()
    core = block.getCoreArea()
    want_die = floorplan.die(level)
    want_core = floorplan.core(level)
    got_die = tuple(round(microns(block, value), 3) for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    got_core = tuple(round(microns(block, value), 3) for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
    if any(abs(a - b) > 0.06 for a, b in zip(got_die, want_die)):
        miss(f"die {got_die} is not the plan's {want_die}")
    if any(abs(a - b) > 0.06 for a, b in zip(got_core, want_core)):
        miss(f"core {got_core} is not the plan's {want_core}")
    note(f"die {got_die}, core {got_core}")


def check_utilisation(block, level):
    """Routed, the level's own occupancy is judged. Before routing, the clock
    tree, repair and hold buffers are still to come, so the outline is judged
    by the routed occupancy that the floorplan expects, and the placed figure
    is reported."""
    core = block.getCoreArea()
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += master.getWidth() * master.getHeight()
    units = block.getDbUnitsPerMicron() ** 2
    core_area = core.dx() * core.dy() / units
    percent = 100.0 * crowding * area / units / core_area
    target = UTILISATION[level]
    if target is None:
        note(f"utilisation {percent:.1f}% (no target at this level)")
        return
    stage = os.path.basename(os.environ.get("CHECK_ODB", ""))
    if not stage.startswith(("5_", "6_")):
        size = floorplan.sizing(level)
        note(f"utilisation {percent:.1f}% placed, before the clock tree and repair")
        percent = 100.0 * crowding * (size["routed"] + size["macros"] * floorplan.MACRO_AREA) / core_area
        what = "expected once routed"
    else:
        what = "routed"
    if abs(percent - target) > UTILISATION_BAND:
        miss(f"utilisation {percent:.1f}% {what}, planned {target:g}% +- {UTILISATION_BAND:g}")
    else:
        note(f"utilisation {percent:.1f}% {what} (planned {target:g}% +- {UTILISATION_BAND:g})")


def check_pins(block, level):
    ports = [term.getName() for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
    planned = {name: (layer, x, y) for name, layer, x, y in floorplan.pins_of(level, ports)}
    die = block.getDieArea()
    wrong_side, wrong_layer, off_track = [], [], []
    for term in block.getBTerms():
        name = term.getName()
        if name not in planned:
            continue
        layer, x, y = planned[name]
        edge = ("south" if y == microns(block, die.yMin()) else "north" if y == microns(block, die.yMax())
                else "west" if x == microns(block, die.xMin()) else "east")
        for pin in term.getBPins():
            for box in pin.getBoxes():
                touches = {
                    "south": box.yMin() == die.yMin(),
                    "north": box.yMax() == die.yMax(),
                    "west": box.xMin() == die.xMin(),
                    "east": box.xMax() == die.xMax(),
                }
                if not touches[edge]:
                    wrong_side.append(name)
                if box.getTechLayer().getName() != layer:
                    wrong_layer.append(name)
                offset, pitch = floorplan.TRACKS[layer]
                along = microns(block, (box.xMin() + box.xMax()) / 2 if edge in ("north", "south")
                                else (box.yMin() + box.yMax()) / 2)
                if abs((along - offset) / pitch - round((along - offset) / pitch)) > 0.01:
                    off_track.append(name)
    for words, names in (("off their planned edge", wrong_side), ("on another layer than planned", wrong_layer),
                         ("off their layer's tracks", off_track)):
        if names:
            miss(f"{len(names)} pins {words}: {', '.join(sorted(set(names))[:6])}")
    note(f"{len(planned)} pins held to the pin order")


def check_macros(block, level):
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        count += 1
        name = inst.getName()
        if level == "dmc_top":
            if inst.getOrient() != "R0":
                miss(f"partition {name} is placed {inst.getOrient()}, not R0")
            continue
        # signal pins must face the middle of the partition
        box = inst.getBBox()
        pins = [iterm.getBBox() for iterm in inst.getITerms()
                if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getMPins()]
        pin_x = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / len(pins)
        centre = (box.xMin() + box.xMax()) / 2
        if abs(pin_x - middle) >= abs(centre - middle):
            miss(f"macro {name} ({inst.getOrient()}) has its pins facing outward")
        if "write" in name and centre > middle or "read" in name and centre < middle:
            miss(f"macro {name} stands in the other buffer's column")
    if level == "dmc_port" and count != 10:
        miss(f"{count} macros, the plan has ten")
    if level == "dmc_top" and count != 5:
        miss(f"{count} partitions, the plan has five")
    note(f"{count} macros checked for orientation")


def check_keep_out(block, level):
    if level != "dmc_top":
        return
    dbu = block.getDbUnitsPerMicron()
    x0, y0, x1, y1 = (round(value * dbu) for value in floorplan.KEEP_OUT)

    def inside(box):
        return box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0

    cells = [inst.getName() for inst in block.getInsts() if inside(inst.getBBox())]
    if cells:
        miss(f"{len(cells)} cells in the keep-out: {', '.join(cells[:5])}")
    blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
               if obstruction.getBBox().xMin() <= x0 and obstruction.getBBox().xMax() >= x1
               and obstruction.getBBox().yMin() <= y0 and obstruction.getBBox().yMax() >= y1}
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
        if layer not in blocked:
            miss(f"the keep-out has no routing obstruction on {layer}")
    wires = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if inside(box) and box.getTechLayer() and box.getTechLayer().getRoutingLevel() <= 7:
                    wires += 1
    if wires:
        miss(f"{wires} supply shapes below M8 in the keep-out")
    note("keep-out checked")


def check_channels(block, level):
    if level != "dmc_top":
        return
    placed = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            placed[inst.getName()] = tuple(round(microns(block, value), 3)
                                           for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for name, want in floorplan.rectangles().items():
        got = placed.get(name)
        if got is None or any(abs(a - b) > 0.002 for a, b in zip(got, want)):
            miss(f"partition {name} at {got}, the floorplan has {want}")
    for first, second, gap in floorplan.channels(placed):
        if gap <= 0 or gap > floorplan.CHANNEL_MAX + 0.001:
            miss(f"channel between {first} and {second} is {gap:g} um (at most {floorplan.CHANNEL_MAX:g})")
        else:
            note(f"channel between {first} and {second}: {gap:g} um")


def check_scan(block, level):
    flops, plain = 0, []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith(("DFF", "SDF")):
            flops += 1
            if not name.startswith("SDF"):
                plain.append(inst.getName())
    if not flops:
        miss("no flops at all")
    if plain:
        miss(f"{len(plain)} flops without scan: {', '.join(plain[:5])}")
    note(f"{flops} flops, {flops - len(plain)} of them scan flops")


def passes(inst, iterm):
    """A buffer or delay cell that the chain may pass through, or the AND that
    holds a chain's output at 0 outside scan mode, with scan_mode on its other
    input (timing repair may swap its two inputs)."""
    name = inst.getMaster().getName()
    if name.startswith(("BUF", "HB")):
        return True
    if name.startswith("AND2") and iterm.getMTerm().getName() in ("A", "B"):
        other = inst.findITerm("B" if iterm.getMTerm().getName() == "A" else "A")
        return reaches_port(other.getNet(), "scan_mode")
    return False


def reaches_port(net, port):
    """Whether a net is driven from an input port through buffers alone."""
    while net is not None:
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None or not driver.getInst().getMaster().getName().startswith("BUF"):
            return False
        net = driver.getInst().findITerm("A").getNet()
    return False


def chain_loads(net, seen=None):
    """Scan inputs and scan output ports that a net reaches through buffers."""
    found = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(("port", bterm.getName()))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("SDF") and iterm.getMTerm().getName() == "SI":
            found.append(("flop", inst))
        elif passes(inst, iterm):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found.extend(chain_loads(output.getNet()))
    return found


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        source = driver.getInst()
        name = source.getMaster().getName()
        pin = "CLK" if name.startswith("ICG") else "A" if name.startswith(("BUF", "HB")) else None
        if pin is None:
            return None
        net = source.findITerm(pin).getNet()
    return None


def check_chains(block, level):
    """Walk every chain of the chain report through the database."""
    reports = os.environ.get("REPORTS_DIR", "")
    path = os.path.join(reports, "scan_chains.rpt")
    if not os.path.isfile(path):
        miss(f"no chain report {path}")
        return
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    on_chains = set()
    chains = 0
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] != "chain" or len(words) < 6:
            miss(f"chain report line not understood: {line.strip()}")
            continue
        index, scan_in, scan_out, length = words[1], words[2], words[3], int(words[4])
        chains += 1
        if length == 0:
            continue
        bterm = block.findBTerm(scan_in)
        net = bterm.getNet() if bterm else None
        walked, domains, end = [], set(), None
        while net is not None:
            loads = chain_loads(net)
            if len(loads) != 1:
                miss(f"chain {index}: {len(loads)} scan loads after {walked[-1].getName() if walked else scan_in}")
                break
            kind, load = loads[0]
            if kind == "port":
                end = load
                break
            if load.getName() in on_chains or len(walked) > len(scan_flops):
                miss(f"chain {index} comes back to {load.getName()}")
                break
            walked.append(load)
            on_chains.add(load.getName())
            domains.add(clock_port(load))
            net = load.findITerm("QN").getNet()
        if end != scan_out:
            miss(f"chain {index} ends at {end}, not {scan_out}")
        if len(walked) != length:
            miss(f"chain {index} holds {len(walked)} flops, the report says {length}")
        if len(domains) != 1 or None in domains:
            miss(f"chain {index} crosses clock domains {sorted(str(domain) for domain in domains)}")
        if walked and ".stage1" in walked[-1].getName():
            miss(f"chain {index} ends on synchronizer stage {walked[-1].getName()}")
    left = scan_flops - on_chains
    if left:
        miss(f"{len(left)} scan flops on no chain: {', '.join(sorted(left)[:5])}")
    note(f"{chains} chains, {len(on_chains)} of {len(scan_flops)} scan flops walked from scan_in to scan_out")


def check_vt(block, level):
    """SLVT share, and no flop or clock gate in SLVT. A clock buffer may be
    SLVT: the routed ECO moves clock drivers there for the clock-pin slew
    and the port registers' skew (flow/scripts/eco.tcl), and they are
    counted here."""
    cells, slvt, fast_flops, fast_clock_buffers = 0, 0, [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        cells += 1
        if master.getName().endswith("_SL"):
            slvt += 1
            clock_driver = any(iterm.isOutputSignal() and iterm.getNet() is not None
                               and iterm.getNet().getSigType() == "CLOCK" for iterm in inst.getITerms())
            if master.getName().startswith(("DFF", "SDF", "ICG")):
                fast_flops.append(inst.getName())
            elif clock_driver:
                fast_clock_buffers.append(inst.getName())
    share = 100.0 * slvt / max(cells, 1)
    if share > SLVT_SHARE:
        miss(f"SLVT is {share:.1f}% of cells (at most {SLVT_SHARE:g}%)")
    if fast_flops:
        miss(f"{len(fast_flops)} flops or clock gates are SLVT: {', '.join(fast_flops[:5])}")
    note(f"SLVT {share:.1f}% of {cells} cells, {len(fast_clock_buffers)} of them clock buffers"
         + (f" ({', '.join(fast_clock_buffers[:3])})" if fast_clock_buffers else ""))


def check_layers(block, level):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(TOP_LAYER[level]).getRoutingLevel()
    supply = tech.findLayer(TOP_SUPPLY_LAYER[level]).getRoutingLevel()
    setting = os.environ.get("MAX_ROUTING_LAYER")
    if setting and setting != TOP_LAYER[level]:
        miss(f"MAX_ROUTING_LAYER is {setting}, the plan's top layer is {TOP_LAYER[level]}")
    high_pins = [term.getName() for term in block.getBTerms() for pin in term.getBPins() for box in pin.getBoxes()
                 if term.getSigType() not in ("POWER", "GROUND") and box.getTechLayer().getRoutingLevel() > top]
    if high_pins:
        miss(f"{len(high_pins)} signal pins above {TOP_LAYER[level]}")
    high_wires = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    layer = box.getTechLayer()
                    if layer and layer.getRoutingLevel() > supply:
                        high_wires += 1
            continue
        wire = net.getWire()
        if wire:
            for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
                layer = shape.getTechLayer()
                if layer and layer.getRoutingLevel() > top:
                    high_wires += 1
    if high_wires:
        miss(f"{high_wires} shapes above the level's layers")
    note(f"layers: signals up to {TOP_LAYER[level]}, supply up to {TOP_SUPPLY_LAYER[level]}")


def main():
    path = os.environ.get("CHECK_ODB") or (sys.argv[1] if len(sys.argv) > 1 else "")
    level = os.environ.get("DESIGN_NAME")
    if not path or not os.path.exists(path) or level not in UTILISATION:
        print(f"check_floorplan: FAIL, no database to check ({path or 'CHECK_ODB unset'}, level {level})")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    note(f"checking {level} in {path}")
    if os.environ.get("CHECK_FAULT"):
        spoil(block, os.environ["CHECK_FAULT"])

    for step in (check_outline, check_utilisation, check_pins, check_macros, check_keep_out, check_channels,
                 check_scan, check_chains, check_vt, check_layers):
        step(block, level)

    if misses:
        print(f"check_floorplan: FAIL, {len(misses)} misses in {level}")
        sys.exit(1)
    print(f"check_floorplan: PASS {level}")


if __name__ == "__main__":
    main()
