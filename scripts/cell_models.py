import argparse
import gzip
import os
import re
import sys
from pathlib import Path

# Flops and latches update this long after their edge, so that a zero-delay clock tree
# cannot let a register see its neighbour's new value on the same edge.
CLOCK_TO_OUTPUT_NS = 0.1

KIT_LIBERTY = "$FLOW_HOME/platforms/asap7/lib/NLDM"
KIT_FAMILIES = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
KIT_FLAVORS = ("RVT", "LVT", "SLVT")


class ModelError(Exception):
    pass


def kit_libraries(root):
    root = Path(root)
    found = []
    for family in KIT_FAMILIES:
        for flavor in KIT_FLAVORS:
            matches = sorted(root.glob(f"asap7sc7p5t_{family}_{flavor}_TT_nldm_*.lib*"))
            if not matches:
                raise ModelError(f"no typical Liberty for {family} {flavor} under {root}")
            found.append(matches[0])
    return found


# LIBERTY
def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise ModelError(f"Liberty file {path} is missing")
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def read_cells(paths, wanted):
    """The pins and storage groups of each wanted cell, read from Liberty."""
    cells = {}
    for path in paths:
        with open_text(path) as text:
            depth = 0
            cell = group = pin = None
            cell_depth = group_depth = pin_depth = 0
            types = {}
            bus_type = None
            for line in text:
                stripped = line.strip()
                opened = re.match(r"(\w+)\s*\(\s*\"?([^\"\)]*)\"?\s*\)\s*\{", stripped)
                if opened:
                    kind, name = opened.groups()
                    if kind == "type" and depth == 1:
                        bus_type = types.setdefault(name, {})
                    elif kind == "cell" and depth == 1:
                        cell = {"name": name, "pins": {}, "storage": None, "gating": None,
                                "statetable": False} if name in wanted and name not in cells else None
                        cell_depth = depth + 1
                    elif cell is not None and depth == cell_depth:
                        if kind in ("pin", "bus"):
                            pin = {"direction": None, "function": None, "state_function": None, "role": None,
                                   "bits": None}
                            cell["pins"][name] = pin
                            pin_depth = depth + 1
                        elif kind in ("ff", "latch"):
                            group = {"kind": kind, "variables": [part.strip() for part in name.split(",")]}
                            cell["storage"] = group
                            group_depth = depth + 1
                        elif kind == "statetable":
                            cell["statetable"] = True
                        elif kind == "bundle":
                            raise ModelError(f"{path}: cell {cell['name']} has a bundle, which is not modelled")
                elif bus_type is not None and depth == 2:
                    attribute = re.match(r"(bit_from|bit_to)\s*:\s*(\d+)\s*;", stripped)
                    if attribute:
                        bus_type[attribute[1]] = int(attribute[2])
                elif cell is not None:
                    attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                    if attribute:
                        key, value = attribute[1], attribute[2].strip()
                        if depth == cell_depth and key == "clock_gating_integrated_cell":
                            cell["gating"] = value
                        elif pin is not None and depth == pin_depth:
                            if key in ("direction", "function", "state_function"):
                                pin[key] = value
                            elif key == "bus_type":
                                span = types.get(value)
                                if not span or set(span) != {"bit_from", "bit_to"}:
                                    raise ModelError(f"{path}: bus type {value} of {cell['name']} is not defined")
                                pin["bits"] = (span["bit_from"], span["bit_to"])
                            elif key.startswith("clock_gate_") and key.endswith("_pin") and value == "true":
                                pin["role"] = key[len("clock_gate_"):-len("_pin")]
                        elif group is not None and depth == group_depth:
                            group[key] = value
                depth += stripped.count("{") - stripped.count("}")
                if depth < 2:
                    bus_type = None
                if cell is not None:
                    if pin is not None and depth < pin_depth:
                        pin = None
                    if group is not None and depth < group_depth:
                        group = None
                    if depth < cell_depth:
                        cells[cell["name"]] = cell
                        cell = None
            if depth != 0:
                raise ModelError(f"{path}: unbalanced braces at the end")
    return cells


# FUNCTIONS
def parse(text):
    """A Liberty function as a tree of (operator, operands...)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]|\s+", text)
    if "".join(tokens) != text:
        raise ModelError(f"unparsed function: {text}")
    tokens = [token for token in tokens if not token.isspace()]
    # An operand followed by an operand is an AND.
    joined = []
    for index, token in enumerate(tokens):
        joined.append(token)
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if (token in (")", "'") or re.fullmatch(r"\w+", token)) and \
                following is not None and (following in ("(", "!") or re.fullmatch(r"\w+", following)):
            joined.append("*")
    tokens = joined + [None]
    position = 0

    def peek():
        return tokens[position]

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def alternatives():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = ("or", result, exclusive())
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = ("xor", result, conjunction())
        return result

    def conjunction():
        result = negation()
        while peek() in ("*", "&"):
            take()
            result = ("and", result, negation())
        return result

    def negation():
        if peek() == "!":
            take()
            return ("not", negation())
        result = operand()
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def operand():
        token = take()
        if token == "(":
            result = alternatives()
            if take() != ")":
                raise ModelError(f"unbalanced parentheses in {text}")
            return result
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.fullmatch(r"\w+", token):
            raise ModelError(f"unparsed function: {text}")
        return ("pin", token)

    result = alternatives()
    if peek() is not None:
        raise ModelError(f"unparsed function: {text}")
    return result


def verilog(tree):
    kind = tree[0]
    if kind == "pin":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog(tree[1])}"
    symbol = {"or": "|", "xor": "^", "and": "&"}[kind]
    return f"({verilog(tree[1])} {symbol} {verilog(tree[2])})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        if tree[1] not in values:
            raise ModelError(f"no value for {tree[1]}")
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    first, second = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"or": first | second, "xor": first ^ second, "and": first & second}[kind]


def expression(text):
    return verilog(parse(text))


def edge(text, name):
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", text)
    if not match:
        raise ModelError(f"{name}: clock {text} is not one pin")
    return ("negedge " if match[1] else "posedge ") + match[2]


# MODELS
def model(cell):
    name = cell["name"]
    pins = cell["pins"]
    if any(data.get("bits") for data in pins.values()):
        raise ModelError(f"{name} has buses; give it a model of its own")
    inputs = [pin for pin, data in pins.items() if data["direction"] == "input"]
    outputs = [pin for pin, data in pins.items() if data["direction"] == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs] + [f"  output {pin};" for pin in outputs]
    delay = f"#{CLOCK_TO_OUTPUT_NS}"

    storage = cell["storage"]
    if cell["gating"] is not None:
        if cell["gating"] != "latch_posedge_precontrol":
            raise ModelError(f"{name}: clock gate of kind {cell['gating']} is not modelled")
        roles = {data["role"]: pin for pin, data in pins.items() if data["role"]}
        if set(roles) != {"clock", "enable", "test", "out"}:
            raise ModelError(f"{name}: clock gate pins {roles} are not clock, enable, test and out")
        lines += ["  reg IQ;",
                  f"  always @(*) if (!{roles['clock']}) IQ = {roles['enable']} | {roles['test']};",
                  f"  assign {roles['out']} = {roles['clock']} & IQ;"]
        outputs = []
    elif cell["statetable"]:
        raise ModelError(f"{name} has a state table, which is modelled for clock gates only")
    elif storage is not None:
        first, second = storage["variables"]
        lines.append(f"  reg {first}, {second};")
        if storage["kind"] == "ff":
            if "next_state" not in storage or "clocked_on" not in storage:
                raise ModelError(f"{name}: flop without next_state or clocked_on")
            events = [edge(storage["clocked_on"], name)]
            body = f"{first} <= {delay} {expression(storage['next_state'])};"
            for key, value in (("preset", "1'b1"), ("clear", "1'b0")):
                if key in storage:
                    lines.append(f"  wire {key} = {expression(storage[key])};")
                    events.append(f"posedge {key}")
                    body = f"if ({key}) {first} <= {delay} {value}; else {body}"
            lines.append(f"  always @({' or '.join(events)}) {body}")
        else:
            if "enable" not in storage or "data_in" not in storage:
                raise ModelError(f"{name}: latch without enable or data_in")
            lines.append(f"  always @(*) if ({expression(storage['enable'])}) "
                         f"{first} <= {delay} {expression(storage['data_in'])};")
        lines.append(f"  always @(*) {second} = ~{first};")

    for pin in outputs:
        function = pins[pin]["function"]
        if function is None:
            raise ModelError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


# PIN ROLES
def directions(cell):
    """Direction of each pin bit."""
    found = {}
    for pin, data in cell["pins"].items():
        bits = data.get("bits")
        if isinstance(bits, tuple):
            high, low = bits
            step = -1 if high >= low else 1
            found.update({f"{pin}[{index}]": data["direction"] for index in range(high, low + step, step)})
        else:
            found[pin] = data["direction"]
    return found


def follower(cell):
    """(input, output, inverts) of a buffer or inverter, else None."""
    inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
    outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or cell["storage"] or cell["gating"]:
        return None
    function = cell["pins"][outputs[0]]["function"]
    if function is None:
        return None
    tree = parse(function)
    values = [evaluate(tree, {inputs[0]: value}) for value in (0, 1)]
    if values == [0, 1]:
        return inputs[0], outputs[0], False
    if values == [1, 0]:
        return inputs[0], outputs[0], True
    return None


def shift_inverts(cell, output, scan_enable="SE", scan_input="SI"):
    """Whether a scan flop's output shows its scan input inverted while it shifts."""
    storage = cell["storage"]
    if storage is None or storage["kind"] != "ff":
        raise ModelError(f"{cell['name']} is no flop")
    first, second = storage["variables"]
    values = {pin: 0 for pin, data in cell["pins"].items() if data["direction"] == "input"}
    if scan_enable not in values or scan_input not in values:
        raise ModelError(f"{cell['name']} has no {scan_enable} or {scan_input}")
    shown = []
    for value in (0, 1):
        values.update({scan_enable: 1, scan_input: value})
        state = evaluate(parse(storage["next_state"]), values)
        shown.append(evaluate(parse(cell["pins"][output]["function"]), {first: state, second: 1 - state}))
    if shown not in ([0, 1], [1, 0]):
        raise ModelError(f"{cell['name']}: {output} does not follow {scan_input} while {scan_enable} is high")
    return shown == [1, 0]


# NETLIST CELLS
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.?)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def instantiated(netlists):
    """Each module that the netlists instantiate, and whether some instance connects a pin."""
    used = {}
    for path in netlists:
        text = Path(path).read_text()
        for match in INSTANCE.finditer(text):
            if match[1] in KEYWORDS:
                continue
            used[match[1]] = used.get(match[1], False) or match[3] == "."
    return used


def write_models(netlists, libraries, output, defined=()):
    used = instantiated(netlists)
    defined = set(defined)
    for path in netlists:
        defined.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    wanted = {name for name in used if name not in defined}
    cells = read_cells(libraries, wanted)
    text = ["`timescale 1ns/1ps"]
    for name in sorted(wanted):
        if name in cells:
            text.append(model(cells[name]))
        elif not used[name]:
            # Taps, fill and decap have no Liberty view and no pins in the netlist.
            text.append(f"module {name} ();\nendmodule")
        else:
            raise ModelError(f"no Liberty model and no source for {name}")
    Path(output).write_text("\n\n".join(text) + "\n")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Verilog models of the kit's cells that netlists use.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--output", required=True)
    parser.add_argument("--liberty", default=KIT_LIBERTY)
    parser.add_argument("--defined", nargs="*", default=[], help="modules that have sources of their own")
    args = parser.parse_args()
    try:
        libraries = kit_libraries(os.path.expandvars(args.liberty))
        cells = write_models(args.netlists, libraries, args.output, set(args.defined))
    except (ModelError, OSError) as error:
        print(f"cell models: {error}", file=sys.stderr)
        sys.exit(1)
    print(f"cell models: {len(cells)} cells written to {args.output}")


if __name__ == "__main__":
    main()
