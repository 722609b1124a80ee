"""Metal-only ECO, wiring part.

ECO_PHASE=hold: every net that the ECO left alone becomes a special net
whose shapes stand as special wires, so the detailed router can neither rip
nor move them, and the block is written as DEF (ECO_DEF).
ECO_PHASE=route: the nets in ECO_NETS are routed on M2 to M5 alone in that
DEF, read with the LEFs in ECO_LEFS.
ECO_PHASE=splice: the wires of those nets are copied from the routed DEF
into the edited block, whose other wires were never touched. The Python
wire decoder can't return a patch rectangle, so the copy reads the DEF.

openroad -exit -no_init -python scripts/eco_route.py, with ECO_PHASE, ECO_IN
(edited block), ECO_NETS, ECO_ROUTED_DEF, ECO_OUT,
ECO_THREADS and, for routing, ECO_DRC (router report) and ECO_TOP_LAYER.
"""

import os
import re
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print(f"FAIL eco route: {message}")
    sys.exit(1)


def wire_shapes(wire):
    """Rectangles and vias of a routed net, as its wire encodes them."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    result = []
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                result.append(("via", via, shape.point.x(), shape.point.y()))
            else:
                result.append(("rect", shape.layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return result


def wire_patches(path):
    """Patch rectangles of every routed net in a DEF, which the wire path
    iterator leaves out, as (layer, x1, y1, x2, y2) by net name."""
    with open(path) as handle:
        text = handle.read()
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    patches = {}
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    for entry in re.split(r"\n(?=\s*- )", section)[1:]:
        if "RECT" not in entry:
            continue
        name = entry.split()[1]
        routing = entry[entry.index("+ ROUTED") + len("+ ROUTED"):]
        for segment in re.split(r"\bNEW\b", routing):
            if "RECT" not in segment:
                continue
            layer = segment.split()[0]
            x = y = None
            for match in re.finditer(r"\(\s*[^()]*\)|RECT\s*\(([^()]*)\)", segment):
                if match.group(1) is not None:
                    dx1, dy1, dx2, dy2 = (int(value) for value in match.group(1).split())
                    patches.setdefault(name, []).append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                    continue
                values = match.group(0).strip("()").split()
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
    return patches


def hold_as_special(block, routed, patches):
    tech = block.getDb().getTech()
    held = 0
    shapes = 0
    for net in block.getNets():
        # old guides reach M6 and up, where the router may not go now
        net.clearGuides()
        net.clearTracks()
        if net.getName() in routed or net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        items = wire_shapes(wire)
        for layer, x1, y1, x2, y2 in patches.get(net.getName(), []):
            items.append(("rect", tech.findLayer(layer), x1, y1, x2, y2))
        odb.dbWire.destroy(wire)
        net.setSpecial()
        special = odb.dbSWire.create(net, "ROUTED")
        for item in items:
            if item[0] == "via":
                _, via, x, y = item
                odb.dbSBox.create(special, via, x, y, "NONE")
            else:
                _, layer, x1, y1, x2, y2 = item
                odb.dbSBox.create(special, layer, x1, y1, x2, y2, "NONE")
        held += 1
        shapes += len(items)
    count = sum(len(items) for items in patches.values())
    print(f"eco route: {held} nets held as special wires ({shapes} shapes, {count} of them patches)")


def hold(design):
    block = design.getBlock()
    routed = read_nets(block)
    design.evalTclString(f"write_def {os.environ['ECO_DEF']}")
    patches = wire_patches(os.environ["ECO_DEF"])
    hold_as_special(block, routed, patches)
    design.evalTclString(f"write_def {os.environ['ECO_DEF']}")


def route(design):
    top = os.environ.get("ECO_TOP_LAYER", "M5")
    threads = os.environ["ECO_THREADS"]
    # The router keeps the plain spacing to special wires but not their corner
    # and end-of-line rules. Where sign-off found one of those broken, a
    # small obstruction on that layer keeps the routed nets away.
    block = design.getBlock()
    tech = design.getDb().getTech()
    units = block.getDbUnitsPerMicron()
    half = int(0.03 * units)
    keepouts = 0
    with open(os.environ["ECO_KEEPOUTS"]) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            layer_name, x, y = line.split("\t")[:3]
            layer = tech.findLayer(layer_name)
            if layer is None:
                fail(f"keep-out on unknown layer {layer_name}")
            x = int(round(float(x) * units))
            y = int(round(float(y) * units))
            odb.dbObstruction.create(block, layer, x - half, y - half, x + half, y + half)
            keepouts += 1
    print(f"eco route: {keepouts} keep-outs")
    commands = [
        f"set_thread_count {threads}",
        f"set_routing_layers -signal M2-{top}",
        "global_route -verbose",
        f"detailed_route -output_drc {os.environ['ECO_DRC']} -droute_end_iter 64 -verbose 1",
    ]
    for command in commands:
        print(f"eco route: {command}")
        design.evalTclString(command)
    if design.evalTclString("design_is_routed") != "1":
        design.evalTclString("design_is_routed -verbose")
        fail("nets left unrouted")
    with open(os.environ["ECO_DRC"]) as report:
        violations = report.read().count("violation type")
    if violations:
        fail(f"{violations} router violations")
    design.evalTclString(f"write_def {os.environ['ECO_ROUTED_DEF']}")


def read_nets(block):
    names = set()
    with open(os.environ["ECO_NETS"]) as handle:
        for line in handle:
            name = line.strip()
            if not name:
                continue
            if block.findNet(name) is None:
                fail(f"no net {name}")
            names.add(name)
    return names


def routed_entries(path, names):
    """NETS entries of the routed DEF, by net name as odb gives it."""
    with open(path) as handle:
        text = handle.read()
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    entries = {}
    for entry in re.split(r"\n(?=\s*- )", section)[1:]:
        name = entry.split()[1]
        if name in names:
            entries[name] = entry
    return entries


def encode_wire(net, entry, tech):
    """Writes a DEF net's regular wiring into the net, as the DEF reader does."""
    if "+ ROUTED" not in entry:
        return 0
    routing = entry[entry.index("+ ROUTED") + len("+ ROUTED"):]
    routing = re.split(r"\s\+\s", routing.rstrip().rstrip(";"))[0]
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    segments = re.split(r"\bNEW\b", routing)
    for segment in segments:
        tokens = re.findall(r"\(|\)|[^\s()]+", segment)
        layer = tech.findLayer(tokens[0])
        if layer is None:
            fail(f"net {net.getName()}: no layer {tokens[0]}")
        encoder.newPath(layer, "ROUTED")
        position = 1
        x = y = None
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                if len(values) == 3:
                    encoder.addPoint(x, y, int(values[2]))
                else:
                    encoder.addPoint(x, y)
                position = close + 1
            elif token == "RECT":
                values = [int(value) for value in tokens[position + 2:position + 6]]
                encoder.addRect(*values)
                position += 7
            elif token in ("MASK", "STYLE", "TAPERRULE", "TAPER", "VIRTUAL"):
                fail(f"net {net.getName()}: {token} in its wiring is not handled")
            else:
                via = tech.findVia(token)
                if via is None:
                    fail(f"net {net.getName()}: no technology via {token}")
                encoder.addTechVia(via)
                position += 1
    encoder.end()
    return 1


def splice(design):
    block = design.getBlock()
    tech = design.getDb().getTech()
    routed = read_nets(block)
    entries = routed_entries(os.environ["ECO_ROUTED_DEF"], routed)
    copied = 0
    for name in sorted(routed):
        net = block.findNet(name)
        if net.getWire() is not None:
            fail(f"net {name} still has wires in the edited block")
        pins = len(net.getITerms()) + len(net.getBTerms())
        if name not in entries:
            fail(f"net {name} is not in the routed DEF")
        if not encode_wire(net, entries[name], tech) and pins > 1:
            fail(f"net {name} was not routed")
        copied += 1
    print(f"eco route: wires of {copied} nets copied into the block")
    odb.write_db(design.getDb(), os.environ["ECO_OUT"])


def main():
    tech = Tech()
    design = Design(tech)
    phase = os.environ["ECO_PHASE"]
    if phase == "route":
        # The router crashed while writing pin access back into a database
        # that the flow had routed, so it works on one read from DEF.
        for lef in os.environ["ECO_LEFS"].split():
            tech.readLef(lef)
        design.readDef(os.environ["ECO_DEF"])
        route(design)
        return
    design.readDb(os.environ["ECO_IN"])
    if phase == "hold":
        hold(design)
    elif phase == "splice":
        splice(design)
    else:
        fail(f"unknown phase {phase}")


main()
