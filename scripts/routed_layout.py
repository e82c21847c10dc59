#!/usr/bin/env python3
import argparse
import json
import re
import sys

PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST")
SLVT_SUFFIX = "_ASAP7_75t_SL"
SUPPLY_TYPES = ("POWER", "GROUND")


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def box_of(shape, block):
    return [um(shape.xMin(), block), um(shape.yMin(), block), um(shape.xMax(), block), um(shape.yMax(), block)]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# CELLS
def is_physical(master):
    return master.getType() in PHYSICAL_TYPES or master.getName().startswith("TAPCELL")


def cell_census(block):
    """Standard cells by kind. Fill and decap cells are CORE SPACER in the kit."""
    census = {"cells": 0, "logic": 0, "slvt": 0, "physical": 0, "fill": 0,
              "cell_area": 0.0, "fill_area": 0.0, "macro_area": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(master.getWidth(), block) * um(master.getHeight(), block)
        if master.isBlock():
            census["macro_area"] += area
            continue
        census["cells"] += 1
        census["cell_area"] += area
        if master.getType() == "CORE_SPACER":
            census["fill"] += 1
            census["fill_area"] += area
        if is_physical(master):
            census["physical"] += 1
            continue
        census["logic"] += 1
        if master.getName().endswith(SLVT_SUFFIX):
            census["slvt"] += 1
    return census


# SIGNAL ROUTING
def shape_layers(shape):
    if not shape.isVia():
        return [shape.getTechLayer().getName()]
    via = shape.getTechVia() or shape.getVia()
    return [via.getBottomLayer().getName(), via.getTopLayer().getName()]


def signal_routing(odb, block, region=None):
    """Layers of the signal nets' detailed wires, and the shapes over a region."""
    found = {"nets": 0, "wired": 0, "open": [], "layers": {}, "examples": {}, "over": 0, "over_layers": {}, "over_nets": []}
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    for net in block.getNets():
        if net.getSigType() in SUPPLY_TYPES:
            continue
        found["nets"] += 1
        wire = net.getWire()
        if wire is None:
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                found["open"].append(net.getName())
            continue
        found["wired"] += 1
        walker = odb.dbWirePathItr()
        walker.begin(wire)
        while walker.getNextPath(path):
            while walker.getNextShape(step):
                shape = step.shape
                for layer in shape_layers(shape):
                    found["layers"][layer] = found["layers"].get(layer, 0) + 1
                    found["examples"].setdefault(layer, net.getName())
                if region is not None and overlap(box_of(shape, block), region):
                    found["over"] += 1
                    for layer in shape_layers(shape):
                        found["over_layers"][layer] = found["over_layers"].get(layer, 0) + 1
                    if net.getName() not in found["over_nets"]:
                        found["over_nets"].append(net.getName())
    return found


def guide_layers(block):
    """Layers of the global-route guides, where no detailed wire exists yet."""
    layers = {}
    for net in block.getNets():
        if net.getSigType() in SUPPLY_TYPES:
            continue
        for guide in net.getGuides():
            name = guide.getLayer().getName()
            layers[name] = layers.get(name, 0) + 1
    return layers


def nets_over(block, region, layers):
    """Nets with wiring of any kind on the given layers over a region."""
    found = {}
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() not in layers:
                    continue
                if overlap(box_of(box, block), region):
                    found.setdefault(net.getName(), set()).add(box.getTechLayer().getName())
    return {name: sorted(names) for name, names in found.items()}


# SCAN CHAINS
def scan_sinks(net):
    """Scan inputs and output ports reached from a net through buffers."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop(0)
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for term in current.getBTerms():
            if term.getIoType() == "OUTPUT":
                found.append(("port", term.getName()))
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            if term.getMTerm().getName() == "SI":
                found.append(("flop", inst))
            elif re.match(r"^(BUFx|HB)", inst.getMaster().getName()):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        pending.append(output.getNet())
    return found


def trace_chain(block, index):
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None:
        return {"input": f"scan_in[{index}]", "output": "", "length": 0, "last": "", "problem": "no such port"}
    members = []
    names = set()
    end, problem = "", ""
    sinks = scan_sinks(port.getNet())
    while True:
        if len(sinks) != 1:
            problem = f"{len(sinks)} scan sinks after {members[-1].getName() if members else 'the input'}"
            break
        kind, item = sinks[0]
        if kind == "port":
            end = item
            break
        if item.getName() in names:
            problem = f"loop at {item.getName()}"
            break
        members.append(item)
        names.add(item.getName())
        output = item.findITerm("QN")
        sinks = scan_sinks(output.getNet() if output else None)
    return {"input": port.getName(), "output": end, "length": len(members),
            "last": members[-1].getName() if members else "", "problem": problem, "members": names}


# CLOCK REPORT
def parse_clock_report(text):
    """Setup skew and latency by clock from report_clock_skew and report_clock_latency."""
    skew, latency = {}, {}
    clock, transition = None, None
    number = r"(-?\d+(?:\.\d+)?)"
    for line in text.splitlines():
        heading = re.match(r"^Clock (\S+)\s*$", line)
        if heading:
            clock, transition = heading.group(1), None
            continue
        edge = re.match(r"^(rise|fall) -> (rise|fall)\s*$", line)
        if edge and clock:
            transition = f"{edge.group(1)}-{edge.group(2)}"
            continue
        found = re.match(rf"^\s*{number}\s+setup skew\s*$", line)
        if found and clock:
            skew[clock] = float(found.group(1))
            continue
        found = re.match(rf"^\s*{number}\s+{number}\s+latency\s*$", line)
        if found and clock and transition:
            latency.setdefault(clock, {})[transition] = [float(found.group(1)), float(found.group(2))]
            continue
        found = re.match(rf"^\s*{number}\s+skew\s*$", line)
        if found and clock and transition in latency.get(clock, {}):
            latency[clock][transition].append(float(found.group(1)))
    return {"skew": skew, "latency": latency}


# NEGATIVE TEST INPUT
def lift_wire(odb, block, layer_name):
    """Moves one path of one signal net to another layer, for a negative test.

    Only a path without vias is taken, so the rest of the net keeps its routed
    layers."""
    tech = block.getDb().getTech()
    target = tech.findLayer(layer_name)
    if target is None:
        raise ValueError(f"no layer {layer_name}")
    codes = odb.dbWireDecoder
    for net in block.getNets():
        if net.getSigType() in SUPPLY_TYPES or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        steps = []
        while True:
            code = decoder.next()
            if code == codes.END_DECODE:
                break
            if code in (codes.PATH, codes.SHORT, codes.VWIRE):
                steps.append([code, decoder.getLayer(), decoder.getWireType(), decoder.getJunctionValue() if code != codes.PATH else None])
            elif code == codes.JUNCTION:
                steps.append([code, decoder.getJunctionValue(), decoder.getWireType()])
            elif code == codes.POINT:
                steps.append([code, decoder.getPoint(), decoder.getJunctionId()])
            elif code == codes.POINT_EXT:
                steps.append([code, decoder.getPoint_ext(), decoder.getJunctionId()])
            elif code == codes.VIA:
                steps.append([code, decoder.getVia(), decoder.getJunctionId()])
            elif code == codes.TECH_VIA:
                steps.append([code, decoder.getTechVia(), decoder.getJunctionId()])
            elif code == codes.ITERM:
                steps.append([code, decoder.getITerm()])
            elif code == codes.BTERM:
                steps.append([code, decoder.getBTerm()])
            else:
                steps = None
                break
        if not steps:
            continue
        chosen = None
        for start, step in enumerate(steps):
            if step[0] != codes.PATH or step[1].getName() == layer_name:
                continue
            run = start + 1
            while run < len(steps) and steps[run][0] in (codes.POINT, codes.POINT_EXT, codes.ITERM, codes.BTERM):
                run += 1
            points = [s for s in steps[start + 1:run] if s[0] in (codes.POINT, codes.POINT_EXT)]
            # A path that a later branch leaves from keeps its layer.
            later = {s[1] for s in steps[run:] if s[0] == codes.JUNCTION}
            later |= {s[3] for s in steps[run:] if s[0] in (codes.SHORT, codes.VWIRE)}
            if len(points) >= 2 and (run == len(steps) or steps[run][0] in (codes.PATH, codes.JUNCTION)) \
                    and not any(s[2] in later for s in points):
                chosen = start
                break
        if chosen is None:
            continue
        original = steps[chosen][1].getName()
        encoder = odb.dbWireEncoder()
        encoder.begin(net.getWire())
        junctions = {}
        for index, step in enumerate(steps):
            code = step[0]
            if code == codes.PATH:
                encoder.newPath(target if index == chosen else step[1], step[2])
            elif code == codes.JUNCTION:
                encoder.newPath(junctions[step[1]], step[2])
            elif code == codes.SHORT:
                encoder.newPathShort(junctions[step[3]], step[1], step[2])
            elif code == codes.VWIRE:
                encoder.newPathVirtualWire(junctions[step[3]], step[1], step[2])
            elif code == codes.POINT:
                junctions[step[2]] = encoder.addPoint(*step[1][:2])
            elif code == codes.POINT_EXT:
                junctions[step[2]] = encoder.addPoint(*step[1][:3])
            elif code == codes.VIA:
                junctions[step[2]] = encoder.addVia(step[1])
            elif code == codes.TECH_VIA:
                junctions[step[2]] = encoder.addTechVia(step[1])
            elif code == codes.ITERM:
                encoder.addITerm(step[1])
            elif code == codes.BTERM:
                encoder.addBTerm(step[1])
        encoder.end()
        return net.getName(), original
    raise ValueError("no signal path without a via was found")


def main():
    parser = argparse.ArgumentParser(description="Routed-layout figures of a database, under openroad -python.")
    commands = parser.add_subparsers(dest="command", required=True)
    summary = commands.add_parser("summary", help="cells, signal wire and guide layers as JSON")
    summary.add_argument("odb")
    summary.add_argument("json")
    lift = commands.add_parser("lift", help="a copy of the database with one signal path moved to a layer")
    lift.add_argument("odb")
    lift.add_argument("output")
    lift.add_argument("--layer", default="M7")
    arguments = parser.parse_args()
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    if arguments.command == "summary":
        data = {"census": cell_census(block), "routing": signal_routing(odb, block), "guides": guide_layers(block)}
        with open(arguments.json, "w") as handle:
            json.dump(data, handle)
        return 0
    net, original = lift_wire(odb, block, arguments.layer)
    odb.write_db(db, arguments.output)
    print(f"moved one {original} path of {net} to {arguments.layer} in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
