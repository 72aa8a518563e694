import re
from pathlib import Path


class NetlistError(Exception):
    pass


def plain(name):
    """A Verilog identifier without its escape."""
    name = name.strip()
    return name[1:].rstrip() if name.startswith("\\") else name


def bits(declaration):
    match = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", declaration.strip()) if declaration else None
    if not declaration:
        return None
    if not match:
        raise NetlistError(f"unparsed range {declaration}")
    return int(match[1]), int(match[2])


def split_top(text, separator):
    """Split at separators outside escaped names, parentheses and braces."""
    parts, depth, start, index = [], 0, 0, 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append((start, index))
            start = index + 1
        index += 1
    parts.append((start, len(text)))
    return parts


class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins          # pin bit -> net bit
        self.span = span          # offsets of the statement in the file


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}           # port -> (direction, range or None)
        self.instances = {}
        self.assigns = {}         # net bit -> net bit that drives it

    def port_bits(self, name):
        direction, span = self.ports[name]
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def expand(expression, width_of):
    """The net bits of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise NetlistError(f"unparsed concatenation {expression}")
        found = []
        for start, end in split_top(expression[1:-1], ","):
            found += expand(expression[1:-1][start:end], width_of)
        return found
    constant = re.fullmatch(r"(\d+)'b([01xz]+)", expression)
    if constant:
        return [f"1'b{digit}" for digit in constant[2]]
    if expression.startswith("\\"):
        return [plain(expression)]
    selected = re.fullmatch(r"(\w+)\s*\[\s*(\d+)\s*\]", expression)
    if selected:
        return [f"{selected[1]}[{selected[2]}]"]
    ranged = re.fullmatch(r"(\w+)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", expression)
    if ranged:
        high, low = int(ranged[2]), int(ranged[3])
        step = -1 if high >= low else 1
        return [f"{ranged[1]}[{index}]" for index in range(high, low + step, step)]
    if re.fullmatch(r"\w+", expression):
        return width_of(expression)
    raise NetlistError(f"unparsed connection {expression}")


def read(path):
    """The modules of a netlist that OpenROAD's write_verilog gives."""
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"netlist {path} is missing")
    text = path.read_text()
    modules = {}
    for found in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        module = Module(found[1])
        body_start = found.start(3)
        body = found[3]
        wires = {}
        statements = []
        for start, end in split_top(body, ";"):
            statement = body[start:end].strip()
            if statement:
                statements.append((statement, body_start + start, body_start + end))
        for statement, start, end in statements:
            declared = re.fullmatch(r"(input|output|inout|wire)\s*(\[[^\]]*\])?\s*(.+)", statement, re.S)
            if declared:
                for name in declared[3].split(","):
                    name = plain(name)
                    if declared[1] == "wire":
                        wires[name] = bits(declared[2])
                    else:
                        module.ports[name] = (declared[1], bits(declared[2]))
                continue

        def width_of(name):
            if name in module.ports:
                return module.port_bits(name)
            span = wires.get(name)
            if span is None:
                return [name]
            high, low = span
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]

        for statement, start, end in statements:
            if re.match(r"(input|output|inout|wire)\b", statement):
                continue
            assigned = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            if assigned:
                left, right = expand(assigned[1], width_of), expand(assigned[2], width_of)
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of unequal widths: {statement}")
                module.assigns.update(zip(left, right))
                continue
            instance = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
            if not instance:
                raise NetlistError(f"{path}: unparsed statement: {statement[:120]}")
            pins = {}
            connections = instance[3]
            for piece_start, piece_end in split_top(connections, ","):
                piece = connections[piece_start:piece_end].strip()
                if not piece:
                    continue
                pin = re.fullmatch(r"\.(\\\S+|\w+)\s*\((.*)\)", piece, re.S)
                if not pin:
                    raise NetlistError(f"{path}: unparsed connection in {instance[2]}: {piece}")
                pins[plain(pin[1])] = pin[2].strip()
            name = plain(instance[2])
            module.instances[name] = Instance(instance[1], name, pins, (start, end))
        module.width_of = width_of
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path} holds no module")
    return text, modules


def connect_bits(module, instance, definitions):
    """Pin bit -> net bit of an instance, with buses of a defined module laid out bit by bit."""
    connected = {}
    for pin, expression in instance.pins.items():
        nets = expand(expression, module.width_of)
        definition = definitions.get(instance.cell)
        if definition is not None and pin in definition.ports:
            names = definition.port_bits(pin)
        elif len(nets) == 1 and not expression.startswith("{"):
            names = [pin]
        else:
            # A cell's bus is taken as [width-1:0], as Liberty declares the kit's.
            names = [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
        if len(names) != len(nets):
            raise NetlistError(f"{instance.name}: pin {pin} has {len(names)} bits and {len(nets)} nets")
        connected.update(zip(names, nets))
    return connected


class Connectivity:
    """Drivers and loads of one module's nets, with the cells' pin directions from Liberty."""

    def __init__(self, module, definitions, cells):
        import cell_models

        self.module = module
        self.cells = cells
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        self.followers = {name: cell_models.follower(cell) for name, cell in cells.items()}
        self.directions = {name: cell_models.directions(cell) for name, cell in cells.items()}
        for name, definition in definitions.items():
            if name not in self.directions:
                self.directions[name] = {bit: definition.ports[port][0] for port in definition.ports
                                         for bit in definition.port_bits(port)}
        for name, instance in module.instances.items():
            connected = connect_bits(module, instance, definitions)
            self.pins[name] = connected
            directions = self.directions.get(instance.cell, {})
            for pin, net in connected.items():
                if directions.get(pin) == "output":
                    self.drivers[net] = (name, pin)
                elif directions.get(pin) == "input":
                    self.loads.setdefault(net, []).append((name, pin))
        self.inputs = {bit for port, (direction, _) in module.ports.items() if direction == "input"
                       for bit in module.port_bits(port)}
        self.outputs = {bit for port, (direction, _) in module.ports.items() if direction == "output"
                        for bit in module.port_bits(port)}
        for net, source in module.assigns.items():
            self.loads.setdefault(source, []).append((None, net))

    def resolve(self, net):
        for _ in range(64):
            if net not in self.module.assigns:
                return net
            net = self.module.assigns[net]
        raise NetlistError(f"{self.module.name}: assigns around {net} form a loop")

    def trace_back(self, net):
        """The pin or port behind a net through buffers and inverters, and the inversions on the way."""
        inversions = 0
        for _ in range(256):
            net = self.resolve(net)
            if net in self.inputs:
                return ("port", net), inversions
            if net.startswith("1'b"):
                return ("constant", net), inversions
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net), inversions
            follows = self.followers.get(self.module.instances[driver[0]].cell)
            if follows is None:
                return ("pin", driver[0], driver[1]), inversions
            net = self.pins[driver[0]][follows[0]]
            inversions += follows[2]
        raise NetlistError(f"{self.module.name}: tracing back from {net} found a loop of buffers")
