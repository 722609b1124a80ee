"""Gate-level netlists and cell functions for the functional ECO.

Reads the flat Verilog that Yosys and OpenROAD write, and the Liberty
functions of the cells, and simulates a netlist bit-parallel on random
values of its registers, macro outputs and input ports.
"""

import gzip
import re

import numpy


# netlist

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<const>\d*'[bhd][0-9a-fA-FxXzZ]+)
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.VERBOSE)


def tokens(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise ValueError(f"netlist: cannot read {gap.strip()[:40]!r}")
        position = match.end()
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value
    if text[position:].strip():
        raise ValueError("netlist: cannot read the end of the file")


class Netlist:
    """One flat module: ports, instances and the nets on their pins.

    A net is named as odb names it: a bus bit is name[3], and brackets inside
    an escaped name are escaped (\\[3\\]).
    """

    def __init__(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            stream = list(tokens(handle.read()))
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.parse(stream)

    @staticmethod
    def odb_name(kind, value):
        if kind == "escaped":
            return value.replace("[", "\\[").replace("]", "\\]")
        return value

    def parse(self, stream):
        index = 0
        buses = {}

        def take():
            nonlocal index
            index += 1
            return stream[index - 1]

        def expect(value):
            kind, got = take()
            if got != value:
                raise ValueError(f"netlist: expected {value!r}, found {got!r}")

        def net_reference():
            kind, value = take()
            if kind == "const":
                digits = value.split("'")[1][1:]
                if set(digits) <= {"0"}:
                    return "1'b0"
                if digits in ("1",):
                    return "1'b1"
                raise ValueError(f"netlist: constant {value} is not one bit")
            if kind not in ("ident", "escaped"):
                raise ValueError(f"netlist: net expected, found {value!r}")
            name = self.odb_name(kind, value)
            if stream[index][1] == "[":
                take()
                _, bit = take()
                expect("]")
                if kind == "escaped":
                    raise ValueError(f"netlist: bit select on escaped {value}")
                return f"{name}[{bit}]"
            if name in buses:
                raise ValueError(f"netlist: whole bus {name} on a pin")
            return name

        expect("module")
        take()
        expect("(")
        while take()[1] != ")":
            pass
        expect(";")
        while True:
            kind, value = take()
            if value == "endmodule":
                break
            if value in ("input", "output", "wire", "inout"):
                width = None
                if stream[index][1] == "[":
                    take()
                    high = int(take()[1])
                    expect(":")
                    low = int(take()[1])
                    expect("]")
                    width = (high, low)
                names = []
                while True:
                    name_kind, name = take()
                    names.append(self.odb_name(name_kind, name))
                    separator = take()[1]
                    if separator == ";":
                        break
                for name in names:
                    if width:
                        buses[name] = width
                        high, low = width
                        step = -1 if high >= low else 1
                        bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    else:
                        bits = [name]
                    if value == "input":
                        self.inputs.extend(bits)
                    elif value == "output":
                        self.outputs.extend(bits)
                    elif value == "inout":
                        raise ValueError(f"netlist: inout {name}")
                continue
            if value == "assign":
                raise ValueError("netlist: assign statements are not handled")
            cell = value
            name_kind, name = take()
            instance = self.odb_name(name_kind, name)
            expect("(")
            pins = {}
            while True:
                _, symbol = take()
                if symbol == ")":
                    break
                if symbol == ",":
                    continue
                if symbol != ".":
                    raise ValueError(f"netlist: pin expected in {instance}")
                _, pin = take()
                expect("(")
                if stream[index][1] == ")":
                    take()
                    continue
                if stream[index][1] == "{":
                    take()
                    bits = []
                    while True:
                        bits.append(net_reference())
                        if take()[1] == "}":
                            break
                    for position, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = net
                else:
                    pins[pin] = net_reference()
                expect(")")
            expect(";")
            self.instances[instance] = (cell, pins)


# cells

class Library:
    """Pin directions and output functions of the cells, from Liberty."""

    def __init__(self, paths):
        self.outputs = {}
        self.inputs = {}
        self.functions = {}
        self.sequential = set()
        self.buses = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.read(handle.read())

    def read(self, text):
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            cell = cell_match.group(1)
            start = cell_match.end()
            body = text[start:self.block_end(text, start)]
            if re.search(r"\b(ff|latch|clock_gating_integrated_cell|statetable)\b\s*[\(:]", body):
                self.sequential.add(cell)
            outputs = {}
            inputs = []
            for bus_match in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = body[bus_match.end():self.block_end(body, bus_match.end())]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                if direction:
                    self.buses[(cell, bus_match.group(1))] = direction.group(1)
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin = pin_match.group(1)
                pin_end = self.block_end(body, pin_match.end())
                pin_body = body[pin_match.end():pin_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "output":
                    outputs[pin] = function.group(1) if function else None
                elif direction and direction.group(1) == "input":
                    inputs.append(pin)
            self.outputs[cell] = outputs
            self.inputs[cell] = inputs

    @staticmethod
    def block_end(text, position):
        depth = 1
        while depth:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_open != -1 and next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        return position - 1

    def direction(self, cell, pin):
        if pin in self.outputs[cell]:
            return "output"
        if pin in self.inputs[cell]:
            return "input"
        bus = pin.split("[")[0]
        return self.buses.get((cell, bus))

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            text = self.outputs[cell][pin]
            if text is None:
                raise ValueError(f"library: {cell}/{pin} has no function")
            self.functions[key] = parse_function(text)
        return self.functions[key]


def parse_function(text):
    """Liberty boolean function to a callable over a dict of bit vectors."""
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == "!":
            inner = primary()
            return lambda values: ~inner(values)
        if item == "(":
            inner = alternation()
            if take() != ")":
                raise ValueError(f"function {text}: unbalanced")
            result = inner
        elif item in ("0", "1"):
            constant = item
            result = lambda values: values["1'b" + constant]
        else:
            name = item
            result = lambda values: values[name]
        while peek() == "'":
            take()
            inner_result = result
            result = lambda values, inner=inner_result: ~inner(values)
        return result

    def conjunction():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        if len(terms) == 1:
            return terms[0]

        def both(values, terms=terms):
            result = terms[0](values)
            for term in terms[1:]:
                result = result & term(values)
            return result
        return both

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        if len(terms) == 1:
            return terms[0]

        def differ(values, terms=terms):
            result = terms[0](values)
            for term in terms[1:]:
                result = result ^ term(values)
            return result
        return differ

    def alternation():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        if len(terms) == 1:
            return terms[0]

        def either(values, terms=terms):
            result = terms[0](values)
            for term in terms[1:]:
                result = result | term(values)
            return result
        return either

    function = alternation()
    if position != len(items):
        raise ValueError(f"function {text}: cannot read {items[position:]}")
    return function


# simulation

def register_key(instance):
    """A register's name without the cell type that Yosys appends ($_DFFE_PP_)."""
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", instance)


def random_words(key, words, seed):
    """The same random bits for the same boundary name in every netlist."""
    digest = numpy.frombuffer(
        __import__("hashlib").sha256(f"{seed}:{key}".encode()).digest()[:8], dtype=numpy.uint64)[0]
    generator = numpy.random.default_rng(int(digest))
    return generator.integers(0, 2**64, size=words, dtype=numpy.uint64, endpoint=False)


class Simulation:
    """Bit-parallel values of every net of a netlist.

    Boundaries (input ports, outputs of sequential cells and macros) take
    random words named after the port or instance pin, so two netlists with
    the same register names see the same values.
    """

    def __init__(self, netlist, library, words=1024, seed=1):
        self.netlist = netlist
        self.library = library
        self.words = words
        self.seed = seed
        self.values = {}
        self.drivers = {}
        self.loads = {}
        self.boundary_of = {}
        ones = numpy.full(words, numpy.uint64(2**64 - 1))
        zeros = numpy.zeros(words, dtype=numpy.uint64)
        self.values["1'b0"] = zeros
        self.values["1'b1"] = ones
        for port in netlist.inputs:
            self.values[port] = random_words("port:" + port, words, seed)
            self.boundary_of[port] = "port:" + port
        for instance, (cell, pins) in list(netlist.instances.items()):
            outputs = library.outputs.get(cell)
            if outputs is None and not pins:
                continue
            if outputs is None:
                raise ValueError(f"simulation: no Liberty cell {cell} ({instance})")
            for pin, net in pins.items():
                direction = library.direction(cell, pin)
                if direction == "output":
                    self.drivers[net] = (instance, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((instance, pin))
                else:
                    raise ValueError(f"simulation: {cell}/{pin} has no direction")
        for instance, (cell, pins) in netlist.instances.items():
            if cell in library.outputs and self.is_boundary(cell):
                for pin, net in pins.items():
                    if library.direction(cell, pin) == "output":
                        key = f"reg:{self.register_key(instance)}/{pin}"
                        self.values[net] = random_words(key, words, seed)
                        self.boundary_of[net] = key
        self.evaluate()

    def is_boundary(self, cell):
        outputs = self.library.outputs[cell]
        if cell in self.library.sequential or not outputs:
            return True
        return any(function is None for function in outputs.values())

    @staticmethod
    def register_key(instance):
        return register_key(instance)

    def evaluate(self):
        order = []
        state = {}
        for start in self.drivers:
            if start in self.values or state.get(start) == 2:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in self.values or state.get(net) == 2:
                    continue
                if expanded:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net) == 1:
                    raise ValueError(f"simulation: combinational loop through {net}")
                state[net] = 1
                stack.append((net, True))
                instance, _ = self.drivers[net]
                cell, pins = self.netlist.instances[instance]
                for pin in self.library.inputs[cell]:
                    source = pins.get(pin)
                    if source is None:
                        raise ValueError(f"simulation: {instance}/{pin} is open")
                    if source not in self.values and state.get(source) != 2:
                        if source not in self.drivers:
                            raise ValueError(f"simulation: {source} has no driver")
                        stack.append((source, False))
        for net in order:
            instance, pin = self.drivers[net]
            cell, pins = self.netlist.instances[instance]
            inputs = {name: self.values[pins[name]] for name in self.library.inputs[cell]}
            inputs["1'b0"] = self.values["1'b0"]
            inputs["1'b1"] = self.values["1'b1"]
            self.values[net] = self.library.function(cell, pin)(inputs)

    def signature(self, net):
        return self.values[net].tobytes()


def structure(netlist, library, simulation):
    """A structural hash of every net: buffers pass through, and a gate is its
    Liberty function over the hashes of its inputs."""
    hashes = {"1'b0": "0", "1'b1": "1"}
    for net, key in simulation.boundary_of.items():
        hashes[net] = key
    import hashlib
    order = [net for net in simulation.values if net not in hashes]
    # simulation.values holds nets in evaluation order after the boundaries
    for net in order:
        instance, pin = simulation.drivers[net]
        cell, pins = netlist.instances[instance]
        text = library.outputs[cell][pin]
        inputs = library.inputs[cell]
        if len(inputs) == 1 and text.replace("(", "").replace(")", "").strip() == inputs[0]:
            hashes[net] = hashes[pins[inputs[0]]]
            continue
        parts = [text] + [f"{name}={hashes[pins[name]]}" for name in inputs]
        hashes[net] = hashlib.sha1("|".join(parts).encode()).hexdigest()
    return hashes
