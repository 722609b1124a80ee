#!/usr/bin/env python3
"""Functional ECO: the cells and connections that turn a routed block's
netlist into a resynthesised one, as a Tcl script for odb.

    eco_patch.py --layout LAYOUT.v --places PLACES.tsv --patched PATCHED.v
                 --lib LIB ... --prefix eco_clip --tcl OUT.tcl --report OUT.txt
    eco_patch.py --check --layout ECO.v --patched PATCHED.v --lib LIB ...

Registers match by name, without the cell type that Yosys appends. An
endpoint (a register or macro input, or an output port) has changed when its
function over the registers and ports differs between the layout and the
patched netlist: random simulation finds the candidates and ABC's cec proves
that the rest are equal. The logic of each changed endpoint is copied from the
patched netlist, gate by gate, down to nets that the layout already has
(the same structure, or the same simulated function over old registers
only). New flops become scan flops on the nearest leaf of their clock and go
into the chain of their nearest flop of that clock. Layout cells that then
drive nothing are removed.
"""

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import Library, Netlist, Simulation, register_key, structure  # noqa: E402

SCAN_PINS = ("SE", "SI")
SCAN_PORTS = re.compile(r"^scan_(in|out)\[\d+\]$")


def fail(message):
    print(f"FAIL eco patch: {message}")
    sys.exit(1)


# endpoints and boundaries

def endpoints(netlist, library, simulation):
    """(register, pin) or ('port', name) -> net, for every compared input."""
    points = {}
    for instance, (cell, pins) in netlist.instances.items():
        if cell not in library.outputs or not simulation.is_boundary(cell):
            continue
        for pin, net in pins.items():
            if library.direction(cell, pin) == "input" and pin not in SCAN_PINS:
                points[(register_key(instance), pin)] = net
    for port in netlist.outputs:
        if not SCAN_PORTS.match(port):
            points[("port", port)] = port
    return points


# equivalence with ABC

def truth_rows(library, cell, pin):
    import numpy
    inputs = library.inputs[cell]
    count = len(inputs)
    rows = 1 << count
    words = max(1, (rows + 63) // 64)
    values = {}
    for bit, name in enumerate(inputs):
        pattern = numpy.zeros(words, dtype=numpy.uint64)
        for row in range(rows):
            if (row >> bit) & 1:
                pattern[row // 64] |= numpy.uint64(1) << numpy.uint64(row % 64)
        values[name] = pattern
    values["1'b0"] = numpy.zeros(words, dtype=numpy.uint64)
    values["1'b1"] = numpy.full(words, numpy.uint64(2**64 - 1))
    result = library.function(cell, pin)(values)
    on = []
    for row in range(rows):
        if (int(result[row // 64]) >> (row % 64)) & 1:
            on.append("".join(str((row >> bit) & 1) for bit in range(count)))
    return inputs, on


def write_blif(path, netlist, library, simulation, outputs, inputs_order):
    """The combinational logic between boundaries, with the named outputs."""
    boundary_index = {key: number for number, key in enumerate(inputs_order)}
    names = {"1'b0": "c0", "1'b1": "c1"}
    for net, key in simulation.boundary_of.items():
        names[net] = f"b{boundary_index[key]}"

    def signal(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    lines = [".model logic",
             ".inputs " + " ".join(f"b{number}" for number in range(len(inputs_order))),
             ".outputs " + " ".join(f"e{number}" for number in range(len(outputs))),
             ".names c0", ".names c1", "1"]
    needed = set()
    stack = list(outputs)
    while stack:
        net = stack.pop()
        if net in needed or net in simulation.boundary_of or net in ("1'b0", "1'b1"):
            continue
        needed.add(net)
        instance, pin = simulation.drivers[net]
        cell, pins = netlist.instances[instance]
        stack.extend(pins[name] for name in library.inputs[cell])
    cache = {}
    for net in sorted(needed):
        instance, pin = simulation.drivers[net]
        cell, pins = netlist.instances[instance]
        if (cell, pin) not in cache:
            cache[(cell, pin)] = truth_rows(library, cell, pin)
        inputs, on = cache[(cell, pin)]
        lines.append(".names " + " ".join(signal(pins[name]) for name in inputs) + " " + signal(net))
        lines.extend(f"{row} 1" if row else "1" for row in on)
    for number, net in enumerate(outputs):
        lines.append(f".names {signal(net)} e{number}")
        lines.append("1 1")
    lines.append(".end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def prove_equal(first, second, keys, boundary_keys, work):
    """ABC cec over the endpoint keys; returns the keys that differ."""
    netlist_a, library, simulation_a, points_a = first
    netlist_b, _, simulation_b, points_b = second
    different = []
    remaining = list(keys)
    while remaining:
        path_a = os.path.join(work, "a.blif")
        path_b = os.path.join(work, "b.blif")
        write_blif(path_a, netlist_a, library, simulation_a, [points_a[key] for key in remaining], boundary_keys)
        write_blif(path_b, netlist_b, library, simulation_b, [points_b[key] for key in remaining], boundary_keys)
        result = subprocess.run(["yosys-abc", "-c", f"cec {path_a} {path_b}"],
                                capture_output=True, text=True, timeout=3600)
        text = result.stdout + result.stderr
        if "Networks are equivalent" in text:
            return different
        failed = re.search(r"Verification failed for at least \d+ outputs?:\s*(.*)", text)
        if "NOT EQUIVALENT" not in text or not failed:
            fail("ABC cec gave no verdict:\n" + text[-2000:])
        names = failed.group(1).split()
        found = [remaining[int(name[1:])] for name in names if re.fullmatch(r"e\d+", name)]
        if not found:
            fail("ABC cec named no output:\n" + text[-2000:])
        different.extend(found)
        remaining = [key for key in remaining if key not in found]
    return different


# the patch

class Patch:
    def __init__(self, layout, patched, library, places, prefix, functional_reuse=True):
        self.layout = layout
        self.patched = patched
        self.library = library
        self.places = places
        self.prefix = prefix
        self.functional_reuse = functional_reuse
        self.new_cells = {}        # name -> [master, {pin: net}, role]
        self.new_nets = []
        self.reconnect = []        # (instance, pin, old net, new net)
        self.net_of = {}           # patched net -> layout net
        self.reused = collections.Counter()
        self.inverted = {}
        self.gates = {}
        self.copy_only = set()
        self.no_function = set()

    def setup(self, words):
        self.words = words
        self.simulation_layout = Simulation(self.layout, self.library, words=words)
        self.simulation_patched = Simulation(self.patched, self.library, words=words)
        self.hash_layout = structure(self.layout, self.library, self.simulation_layout)
        self.hash_patched = structure(self.patched, self.library, self.simulation_patched)
        self.points_layout = endpoints(self.layout, self.library, self.simulation_layout)
        self.points_patched = endpoints(self.patched, self.library, self.simulation_patched)

        # layout nets by hash and by simulated value; clock nets are never reused
        self.clock_nets = set()
        for instance, (cell, pins) in self.layout.instances.items():
            if cell in self.library.outputs and self.simulation_layout.is_boundary(cell):
                for pin, net in pins.items():
                    if pin in ("CLK", "rclk", "wclk"):
                        self.clock_nets.add(net)
        self.by_hash = {}
        self.by_value = {}
        for net in self.simulation_layout.values:
            if net in self.clock_nets or net.startswith("1'b"):
                continue
            self.by_hash.setdefault(self.hash_layout[net], []).append(net)
            self.by_value.setdefault(self.simulation_layout.signature(net), []).append(net)

        # registers, macros and ports that only the patched netlist has
        old_keys = set(self.simulation_layout.boundary_of.values())
        self.new_boundaries = {net for net, key in self.simulation_patched.boundary_of.items()
                               if key not in old_keys}
        for net in self.new_boundaries:
            key = self.simulation_patched.boundary_of[net]
            if key.startswith("port:"):
                fail(f"the patched netlist has a new input port {key[5:]}")

    def changed_endpoints(self, work):
        common = [key for key in self.points_patched if key in self.points_layout]
        new = [key for key in self.points_patched if key not in self.points_layout]
        gone = [key for key in self.points_layout if key not in self.points_patched]
        for key in gone:
            if key[0] == "port":
                fail(f"output port {key[1]} is gone")
        candidates = [key for key in common
                      if self.simulation_patched.signature(self.points_patched[key])
                      != self.simulation_layout.signature(self.points_layout[key])]
        rest = [key for key in common if key not in set(candidates)]
        boundary_keys = sorted(set(self.simulation_layout.boundary_of.values())
                               | set(self.simulation_patched.boundary_of.values()))
        proved_different = prove_equal(
            (self.patched, self.library, self.simulation_patched, self.points_patched),
            (self.layout, self.library, self.simulation_layout, self.points_layout),
            rest, boundary_keys, work)
        self.rest_proved = len(rest) - len(proved_different)
        self.changed = candidates + proved_different
        self.new_points = new
        self.gone_points = gone
        return self.changed, new, gone

    def support_is_old(self, net, memo={}):
        if net in memo:
            return memo[net]
        stack = [net]
        seen = set()
        result = True
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.new_boundaries:
                result = False
                break
            if current in self.simulation_patched.boundary_of or current.startswith("1'b"):
                continue
            instance, _ = self.simulation_patched.drivers[current]
            cell, pins = self.patched.instances[instance]
            stack.extend(pins[name] for name in self.library.inputs[cell])
        memo[net] = result
        return result

    def pick(self, nets):
        """Of layout nets with one function, a driven one rather than a port."""
        driven = [net for net in nets if net in self.simulation_layout.drivers]
        return sorted(driven or nets, key=lambda net: (len(self.simulation_layout.loads.get(net, [])), net))[0]

    def resolve(self, net):
        """The layout net that carries a patched net, building it if needed."""
        if net in self.net_of:
            return self.net_of[net]
        if net in ("1'b0", "1'b1"):
            result = self.tie(net)
        elif net in self.new_boundaries:
            result = self.new_net(net)
        elif self.hash_patched[net] in self.by_hash:
            result = self.pick(self.by_hash[self.hash_patched[net]])
            self.reused["structure"] += 1
        elif (self.functional_reuse and net not in self.no_function and self.support_is_old(net)
              and self.simulation_patched.signature(net) in self.by_value):
            result = self.pick(self.by_value[self.simulation_patched.signature(net)])
            self.reused["function"] += 1
        else:
            if net in self.simulation_patched.boundary_of:
                fail(f"boundary {self.simulation_patched.boundary_of[net]} has no layout net")
            instance, pin = self.simulation_patched.drivers[net]
            cell, pins = self.patched.instances[instance]
            result = self.new_net(net)
            self.net_of[net] = result
            connections = {pin: result}
            for name in self.library.inputs[cell]:
                connections[name] = self.resolve(pins[name])
            self.new_cells[f"{self.prefix}_cell_{len(self.new_cells)}"] = [cell, connections, "logic"]
        self.net_of[net] = result
        return result

    # selectors

    def needed(self, net, memo):
        """The patched gates that resolve() would copy for a net."""
        if net in memo:
            return memo[net]
        if (net in self.net_of or net.startswith("1'b") or net in self.new_boundaries
                or self.hash_patched[net] in self.by_hash
                or (self.functional_reuse and net not in self.no_function and self.support_is_old(net)
                    and self.simulation_patched.signature(net) in self.by_value)):
            result = frozenset()
        else:
            instance, _ = self.simulation_patched.drivers[net]
            cell, pins = self.patched.instances[instance]
            result = frozenset([instance])
            for name in self.library.inputs[cell]:
                result = result | self.needed(pins[name], memo)
        memo[net] = result
        return result

    def cone(self, net, depth):
        nets = []
        frontier = [net]
        seen = {net}
        for level in range(depth):
            following = []
            for current in frontier:
                if current in self.simulation_patched.boundary_of or current.startswith("1'b"):
                    continue
                instance, _ = self.simulation_patched.drivers[current]
                cell, pins = self.patched.instances[instance]
                for name in self.library.inputs[cell]:
                    source = pins[name]
                    if source not in seen:
                        seen.add(source)
                        following.append(source)
            nets.extend(following)
            frontier = following
        return nets

    def polar(self, net, positive):
        """A layout net for a patched net or its complement."""
        target = self.resolve(net)
        if positive:
            return target
        return self.gate("INVx1_ASAP7_75t_R", {"A": target})

    def gate(self, cell, inputs, output_pin="Y"):
        """A new gate on layout nets, shared when the same gate is asked again."""
        key = (cell, tuple(sorted(inputs.items())))
        if key not in self.gates:
            name = f"{self.prefix}_net_{len(self.new_nets)}"
            self.new_nets.append(name)
            connections = dict(inputs)
            connections[output_pin] = name
            self.new_cells[f"{self.prefix}_cell_{len(self.new_cells)}"] = [cell, connections, "logic"]
            self.gates[key] = name
        return self.gates[key]

    def rectify(self, net, old, label):
        """new = s ? X : old, where s is one net of the patched cone or the AND
        of two, if that is cheaper than a copy of the cone."""
        values = self.simulation_patched.values
        full = numpy.full(len(values[net]), numpy.uint64(2**64 - 1))
        new_value = values[net]
        difference = new_value ^ self.simulation_layout.values[old]
        memo = {}
        copy_cost = len(self.needed(net, memo))
        candidates = [candidate for candidate in self.cone(net, 10) + sorted(self.new_boundaries)
                      if candidate not in self.no_function]
        data_options = []
        for data in candidates + ["1'b0", "1'b1"]:
            if data.startswith("1'b"):
                data_value = full if data == "1'b1" else full ^ full
                data_options.append((data, True, data_value, frozenset()))
                continue
            for positive in (True, False):
                data_options.append((data, positive, values[data] if positive else values[data] ^ full,
                                     self.needed(data, memo)))

        def popcount(value):
            return int(numpy.unpackbits(value.view(numpy.uint8)).sum())

        covering = []
        for select in candidates:
            for positive in (True, False):
                inside = values[select] if positive else values[select] ^ full
                if not numpy.any(difference & ~inside) and numpy.any(~inside):
                    covering.append((popcount(inside), select, positive, inside))
        covering.sort(key=lambda item: (item[0], item[1], item[2]))
        covering = covering[:40]
        options = []
        for count, select, positive, inside in covering:
            options.append((((select, positive),), inside, self.needed(select, memo)))
        for first in range(len(covering)):
            for second in range(first + 1, len(covering)):
                _, select_a, positive_a, inside_a = covering[first]
                _, select_b, positive_b, inside_b = covering[second]
                options.append((((select_a, positive_a), (select_b, positive_b)), inside_a & inside_b,
                                self.needed(select_a, memo) | self.needed(select_b, memo)))
        best = None
        for terms, inside, select_needed in options:
            select_cost = len(select_needed) + len(terms) + sum(0 if positive else 1 for _, positive in terms)
            if best is not None and select_cost + 2 >= best[0]:
                continue
            for data, data_positive, taken, data_needed in data_options:
                if numpy.any((taken ^ new_value) & inside):
                    continue
                cost = 2 + len(terms) + len(select_needed | data_needed) \
                    + sum(0 if positive else 1 for _, positive in terms) + (0 if data_positive else 1)
                if best is None or cost < best[0]:
                    best = (cost, terms, data, data_positive)
        if best is None or best[0] >= copy_cost:
            self.rectified[label] = f"copy of {copy_cost} gates"
            return self.resolve(net)
        cost, terms, data, data_positive = best
        term_nets = [self.polar(select, positive) for select, positive in terms]
        if len(term_nets) == 1:
            select_net = term_nets[0]
        else:
            select_net = self.gate("AND2x2_ASAP7_75t_R", {"A": term_nets[0], "B": term_nets[1]})
        # The present net is the late one (a readback word comes out of a
        # deep select), so it passes one AND-OR gate and the rest is
        # formed ahead of it.
        other_net = self.gate("INVx1_ASAP7_75t_R", {"A": select_net})
        data_net = self.polar(data, data_positive) if not data.startswith("1'b") else self.resolve(data)
        taken_net = self.gate("AND2x2_ASAP7_75t_R", {"A": select_net, "B": data_net})
        name = self.gate("AO21x1_ASAP7_75t_R", {"A1": other_net, "A2": old, "B": taken_net})
        self.rectified[label] = f"selector of {cost} gates in place of a copy of {copy_cost}"
        return name

    def new_net(self, net):
        if net in self.net_of:
            return self.net_of[net]
        name = f"{self.prefix}_net_{len(self.new_nets)}"
        self.new_nets.append(name)
        self.net_of[net] = name
        return name

    def tie(self, constant):
        cell = "TIELOx1_ASAP7_75t_L" if constant == "1'b0" else "TIEHIx1_ASAP7_75t_L"
        pin = "L" if constant == "1'b0" else "H"
        name = f"{self.prefix}_net_{len(self.new_nets)}"
        self.new_nets.append(name)
        self.new_cells[f"{self.prefix}_tie_{len(self.new_cells)}"] = [cell, {pin: name}, "tie"]
        return name

    def ban_functional_reuse(self, keys):
        """No net in the patched cones of these endpoints is matched by simulation."""
        for instance, (cell, pins) in self.patched.instances.items():
            for pin, net in pins.items():
                if (register_key(instance), pin) in keys:
                    self.no_function.add(net)
                    self.no_function.update(self.cone(net, 10000))
        for key, pin in keys:
            if key == "port":
                self.no_function.add(pin)
                self.no_function.update(self.cone(pin, 10000))

    def reset(self):
        self.new_cells = {}
        self.new_nets = []
        self.reconnect = []
        self.net_of = {}
        self.reused = collections.Counter()
        self.inverted = {}
        self.gates = {}

    def verify(self, work):
        """The patched layout against the patched netlist: the endpoints that differ."""
        netlist = Netlist.__new__(Netlist)
        netlist.inputs = self.layout.inputs
        netlist.outputs = self.layout.outputs
        netlist.instances = dict(self.layout.instances)
        for name, (cell, connections, role) in self.new_cells.items():
            netlist.instances[name] = (cell, dict(connections))
        for instance, pin, old, new in self.reconnect:
            cell, pins = netlist.instances[instance]
            pins = dict(pins)
            pins[pin] = new
            netlist.instances[instance] = (cell, pins)
        for instance in self.dead:
            del netlist.instances[instance]
        simulation = Simulation(netlist, self.library, words=self.words)
        points = endpoints(netlist, self.library, simulation)
        missing = [key for key in self.points_patched if key not in points]
        if missing:
            fail(f"the patched layout lacks {len(missing)} endpoints: {missing[:5]}")
        keys = sorted(self.points_patched)
        boundary_keys = sorted(set(simulation.boundary_of.values())
                               | set(self.simulation_patched.boundary_of.values()))
        different = prove_equal((self.patched, self.library, self.simulation_patched, self.points_patched),
                                (netlist, self.library, simulation, points), keys, boundary_keys, work)
        self.verified = len(keys) - len(different)
        return set(different)

    def build(self):
        patched_instances = {}
        for instance, (cell, pins) in self.patched.instances.items():
            patched_instances.setdefault(register_key(instance), []).append(instance)
        layout_instances = {}
        for instance, (cell, pins) in self.layout.instances.items():
            layout_instances.setdefault(register_key(instance), []).append(instance)

        # new registers: the layout's scan flop of the same drive and Vt
        self.new_flops = {}
        for key in sorted({key for key, pin in self.new_points if key != "port"}):
            instance = patched_instances[key][0]
            cell, pins = self.patched.instances[instance]
            match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_([A-Z]+)", cell)
            if not match:
                fail(f"new register {instance} is a {cell}, which has no scan flop here")
            connections = {}
            for pin, net in pins.items():
                if self.library.direction(cell, pin) == "output":
                    connections[pin] = self.new_net(net)
            self.new_cells[instance] = [f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}", connections, "flop"]
            self.new_flops[instance] = pins["CLK"]

        # new inputs take the patched logic, and changed inputs a selector
        # in front of their present net where one is cheaper than a copy
        self.rectified = {}
        for key, pin in self.new_points + self.changed:
            if pin == "CLK":
                continue
            if key == "port":
                fail(f"output port {pin} changed, which this ECO does not handle")
            instance = patched_instances[key][0]
            net = self.patched.instances[instance][1][pin]
            if instance in self.new_cells or (key, pin) in self.copy_only:
                target = self.resolve(net)
            else:
                old = self.layout.instances[layout_instances[key][0]][1].get(pin)
                target = self.rectify(net, old, f"{key}/{pin}")
            if instance in self.new_cells:
                self.new_cells[instance][1][pin] = target
            else:
                layout_instance = layout_instances[key]
                if len(layout_instance) != 1:
                    fail(f"{key} is {len(layout_instance)} instances in the layout")
                old = self.layout.instances[layout_instance[0]][1].get(pin)
                self.reconnect.append((layout_instance[0], pin, old, target))

    def isolate(self, limit=3):
        """A layout net that would feed more than a few new gates feeds one
        new buffer, which feeds them, so its own paths keep their timing."""
        new = set(self.new_nets)
        uses = collections.defaultdict(list)
        for name, (cell, connections, role) in self.new_cells.items():
            if role != "logic":
                continue
            for pin, net in connections.items():
                if (self.library.direction(cell, pin) == "input" and net not in new
                        and net not in self.clock_nets and not net.startswith("1'b")):
                    uses[net].append((name, pin))
        self.isolated = {}
        for net, users in sorted(uses.items()):
            if len(users) <= limit:
                continue
            buffer_net = self.gate("BUFx2_ASAP7_75t_R", {"A": net})
            for name, pin in users:
                self.new_cells[name][1][pin] = buffer_net
            self.isolated[net] = len(users)

    def locate(self):
        """A place for each new cell: the mean of what it connects to."""
        positions = {}
        pins_of_net = collections.defaultdict(list)
        for instance, (cell, pins) in self.layout.instances.items():
            for pin, net in pins.items():
                pins_of_net[net].append(instance)
        for instance, pin, old, new in self.reconnect:
            pins_of_net[new].append(instance)
        for name, (cell, connections, role) in self.new_cells.items():
            positions[name] = None
        for sweep in range(8):
            for name, (cell, connections, role) in self.new_cells.items():
                xs = []
                ys = []
                for pin, net in connections.items():
                    for other in pins_of_net.get(net, []):
                        if other in self.places:
                            xs.append(self.places[other][0])
                            ys.append(self.places[other][1])
                    for other_name, (_, other_connections, _) in self.new_cells.items():
                        if other_name != name and positions.get(other_name) and net in other_connections.values():
                            xs.append(positions[other_name][0])
                            ys.append(positions[other_name][1])
                if xs:
                    positions[name] = (sum(xs) / len(xs), sum(ys) / len(ys))
        for name, position in positions.items():
            if position is None:
                fail(f"{name} connects to nothing placed")
        self.positions = positions

    def clock_and_scan(self):
        """Leaf clock net and scan chain place of every new flop."""
        flops_by_root = collections.defaultdict(list)
        for instance, (cell, pins) in self.layout.instances.items():
            # spare flops stand outside the chains
            if cell.startswith("SDFH") and "CLK" in pins and not instance.startswith("spare_"):
                flops_by_root[self.hash_layout[pins["CLK"]]].append(instance)
        self.scan_before = {}
        si_net = {}
        for flop, clock_net in sorted(self.new_flops.items()):
            root = self.hash_patched[clock_net]
            candidates = flops_by_root.get(root)
            if not candidates:
                fail(f"no layout flop shares the clock of {flop}")
            x, y = self.positions[flop]
            nearest = min(candidates, key=lambda other: (abs(self.places[other][0] - x)
                                                       + abs(self.places[other][1] - y), other))
            cell, pins = self.layout.instances[nearest]
            connections = self.new_cells[flop][1]
            connections["CLK"] = pins["CLK"]
            connections["SE"] = pins["SE"]
            connections["SI"] = si_net.get(nearest, pins["SI"])
            si_net[nearest] = connections["QN"]
            self.scan_before[flop] = nearest
        for nearest, net in si_net.items():
            self.reconnect.append((nearest, "SI", self.layout.instances[nearest][1]["SI"], net))

    def sweep(self):
        """Layout cells whose outputs drive nothing once the patch is in."""
        loads = collections.Counter()
        for net, pins in self.simulation_layout.loads.items():
            loads[net] = len(pins)
        for net in self.layout.outputs:
            loads[net] += 1
        for instance, pin, old, new in self.reconnect:
            if old is not None and old != new:
                loads[old] -= 1
        for name, (cell, connections, role) in self.new_cells.items():
            for pin, net in connections.items():
                if cell in self.library.outputs and self.library.direction(cell, pin) == "input":
                    loads[net] += 1
        dead = []
        queue = [old for _, _, old, new in self.reconnect if old is not None and old != new]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen or loads[net] > 0 or net not in self.simulation_layout.drivers:
                continue
            seen.add(net)
            instance, pin = self.simulation_layout.drivers[net]
            cell, pins = self.layout.instances[instance]
            if self.simulation_layout.is_boundary(cell) or cell.startswith(("TIE",)):
                continue
            outputs = [other for other in pins if self.library.direction(cell, other) == "output"]
            if any(loads[pins[other]] > 0 for other in outputs):
                continue
            dead.append(instance)
            for name in self.library.inputs[cell]:
                loads[pins[name]] -= 1
                queue.append(pins[name])
        self.dead = dead


def read_places(path):
    places = {}
    with open(path) as handle:
        for line in handle:
            name, x, y = line.rstrip("\n").split("\t")
            places[name] = (float(x), float(y))
    return places


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        fail(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def write_tcl(patch, path):
    lines = ["# generated by scripts/eco_patch.py: the functional patch of the routed block",
             "set block [ord::get_db_block]", "set db [ord::get_db]", "",
             "proc eco_net {name} {",
             "  set net [[ord::get_db_block] findNet $name]",
             "  if {$net eq \"NULL\"} {",
             "    set net [odb::dbNet_create [ord::get_db_block] $name]",
             "  }",
             "  return $net",
             "}", "",
             "proc eco_connect {inst pin name} {",
             "  set iterm [$inst findITerm $pin]",
             "  if {$iterm eq \"NULL\"} {",
             "    error \"ECO: [$inst getName] has no pin $pin\"",
             "  }",
             "  if {[$iterm getNet] ne \"NULL\"} {",
             "    $iterm disconnect",
             "  }",
             "  $iterm connect [eco_net $name]",
             "}", ""]
    changed = set()
    for instance, pin, old, new in patch.reconnect:
        changed.update(net for net in (old, new) if net is not None)
    for instance in patch.dead:
        changed.update(net for net in patch.layout.instances[instance][1].values() if not net.startswith("1'b"))
    for cell, connections, role in patch.new_cells.values():
        changed.update(connections.values())
    lines.append("# nets whose pins change")
    lines.append("set eco_changed_nets {")
    lines.extend(f"  {tcl_word(net)}" for net in sorted(changed))
    lines.append("}")
    lines.append("")
    lines.append("# new cells at their targets, in microns")
    lines.append("set eco_new_cells {}")
    for name, (cell, connections, role) in patch.new_cells.items():
        x, y = patch.positions[name]
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {cell}] {tcl_word(name)}]")
        lines.append(f"lappend eco_new_cells $inst")
        lines.append(f"set eco_target([$inst getName]) [list {x:.3f} {y:.3f}]")
        for pin, net in sorted(connections.items()):
            lines.append(f"eco_connect $inst {pin} {tcl_word(net)}")
    lines.append("")
    lines.append("# changed inputs of cells already placed")
    for instance, pin, old, new in patch.reconnect:
        lines.append(f"eco_connect [$block findInst {tcl_word(instance)}] {pin} {tcl_word(new)}")
    lines.append("")
    lines.append("# cells that drive nothing any more")
    lines.append("set eco_removed {}")
    for instance in patch.dead:
        lines.append(f"set inst [$block findInst {tcl_word(instance)}]")
        lines.append("lappend eco_removed [$inst getName]")
        lines.append("odb::dbInst_destroy $inst")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def libraries(paths):
    return Library(paths)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--places")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl")
    parser.add_argument("--report")
    parser.add_argument("--words", type=int, default=256)
    parser.add_argument("--no-functional-reuse", action="store_true")
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()

    library = libraries(arguments.lib)
    layout = Netlist(arguments.layout)
    patched = Netlist(arguments.patched)

    if arguments.check:
        # the patched layout against the resynthesised netlist, every endpoint
        simulation_layout = Simulation(layout, library, words=arguments.words)
        simulation_patched = Simulation(patched, library, words=arguments.words)
        points_layout = endpoints(layout, library, simulation_layout)
        points_patched = endpoints(patched, library, simulation_patched)
        missing = [key for key in points_patched if key not in points_layout]
        if missing:
            fail(f"{len(missing)} endpoints of the patched netlist are not in the layout: {missing[:5]}")
        keys = sorted(points_patched)
        boundary_keys = sorted(set(simulation_layout.boundary_of.values())
                               | set(simulation_patched.boundary_of.values()))
        with tempfile.TemporaryDirectory() as work:
            different = prove_equal((patched, library, simulation_patched, points_patched),
                                    (layout, library, simulation_layout, points_layout),
                                    keys, boundary_keys, work)
        if different:
            fail(f"{len(different)} endpoints differ: {different[:10]}")
        print(f"eco check: {len(keys)} endpoints of the patched netlist proved equal in the layout (ABC cec)")
        return

    patch = Patch(layout, patched, library, read_places(arguments.places), arguments.prefix,
                  functional_reuse=not arguments.no_functional_reuse)
    patch.setup(arguments.words)
    with tempfile.TemporaryDirectory() as work:
        changed, new, gone = patch.changed_endpoints(work)
    if gone:
        fail(f"{len(gone)} endpoints of the layout are not in the patched netlist: {gone[:5]}")
    for attempt in range(3):
        patch.reset()
        patch.build()
        patch.isolate()
        patch.locate()
        patch.clock_and_scan()
        patch.sweep()
        with tempfile.TemporaryDirectory() as work:
            different = patch.verify(work)
        if not different:
            break
        print(f"eco patch: {len(different)} endpoints differ after attempt {attempt + 1}, "
              "copied without functional reuse next")
        patch.copy_only |= different
        patch.ban_functional_reuse(different)
    else:
        fail(f"the patched layout still differs at {sorted(different)[:5]}")
    write_tcl(patch, arguments.tcl)

    roles = collections.Counter(role for _, _, role in patch.new_cells.values())
    lines = [
        f"endpoints changed: {len(changed)}",
        f"endpoints new: {len(new)}",
        f"endpoints proved unchanged (ABC cec): {patch.rest_proved}",
        f"cells added: {len(patch.new_cells)} ({', '.join(f'{count} {role}' for role, count in sorted(roles.items()))})",
        f"nets reused: {patch.reused['structure']} by structure, {patch.reused['function']} by function",
        f"cells removed: {len(patch.dead)}",
        f"endpoints of the patched netlist proved equal in the patched layout (ABC cec): {patch.verified}",
        f"inputs reconnected: {len(patch.reconnect)}",
    ]
    lines += [f"changed {key}/{pin}" for key, pin in sorted(changed)]
    lines += [f"new {key}/{pin}" for key, pin in sorted(new)]
    lines += [f"inputs {label}: {how}" for label, how in sorted(patch.rectified.items())]
    lines += [f"buffered {net}: {count} new loads behind one buffer" for net, count in sorted(patch.isolated.items())]
    lines += [f"scan {flop} before {other}" for flop, other in sorted(patch.scan_before.items())]
    lines += [f"removed {name}" for name in patch.dead]
    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
