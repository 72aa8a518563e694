#!/usr/bin/env python3
"""Finds the state flop of the register crossing that loads the response words."""
import argparse
import os
import random
import re
import sys

import cell_models
import netlist

REG_ID = 0x00
REG_READOUT_STALLS = 0x1E
TRIALS = 64


class Failed(Exception):
    pass


def release_id(package):
    found = re.search(r"ZROP_ID\s*=\s*32'h([0-9a-fA-F_]+)", open(package).read())
    if not found:
        raise Failed(f"{package} gives no ZROP_ID")
    return int(found[1].replace("_", ""), 16)


class Cones(netlist.Connectivity):
    def __init__(self, path):
        modules = netlist.read(path)[1]
        module = modules["zrop"]
        used = {instance.cell for instance in module.instances.values()}
        libraries = cell_models.kit_libraries(os.path.expandvars(cell_models.KIT_LIBERTY))
        super().__init__(module, modules, cell_models.read_cells(libraries, used - set(modules)))
        self.functions = {}
        for name, cell in self.cells.items():
            for pin, data in cell["pins"].items():
                if data["direction"] == "output" and data.get("function") and cell["storage"] is None \
                        and cell["gating"] is None:
                    self.functions[name, pin] = cell_models.parse(data["function"])

    def flops(self, pattern):
        found = {}
        for name, instance in self.module.instances.items():
            match = re.fullmatch(pattern, name)
            if match:
                found[int(match[1]) if match.groups() and match[1] else 0] = name
        return found

    def value(self, net, leaves, memo):
        """The net's value, with flop outputs and ports taken from leaves or drawn at random."""
        net = self.resolve(net)
        if net in memo:
            return memo[net]
        if net.startswith("1'b"):
            result = int(net[-1])
        elif net in self.inputs:
            result = random.getrandbits(1)
        else:
            # Partition outputs have no Liberty here, so they are drawn like ports.
            instance, pin = self.drivers.get(net, (None, None))
            cell = self.module.instances[instance].cell if instance else None
            function = self.functions.get((cell, pin))
            if (instance, pin) in leaves:
                result = leaves[instance, pin]
            elif function is None:
                result = random.getrandbits(1)
            else:
                inputs = {}
                for input_pin, input_net in self.pins[instance].items():
                    if input_pin != pin:
                        inputs[input_pin] = self.value(input_net, leaves, memo)
                result = cell_models.evaluate(function, inputs)
        memo[net] = result
        return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("package")
    parser.add_argument("output")
    args = parser.parse_args()
    random.seed(1)
    try:
        identity = release_id(args.package)
        cones = Cones(args.netlist)
        states = cones.flops(r"u_cdc\.side_state\[(\d+)\]\$\S*")
        address = cones.flops(r"u_cdc\.access_address\[(\d+)\]\$\S*")
        data = cones.flops(r"u_cdc\.response_data\[(\d+)\]\$\S*")
        error = cones.flops(r"u_cdc\.response_error()\$\S*")
        if len(address) != 8 or len(data) != 32 or len(error) != 1 or len(states) < 2:
            raise Failed(f"found {len(states)} state, {len(address)} address, {len(data)} data and "
                         f"{len(error)} error flops in {args.netlist}")

        # With one state bit set and the ID's address held, the flop that loads the response
        # words gives the release's ID on every data bit, whatever the other inputs. A write
        # to the ID sets the error flag, so that flag is compared at 0x1E alone.
        def loads(bit, word, expected, error_expected):
            for _ in range(TRIALS):
                leaves = {(states[other], "QN"): int(other != bit) for other in states}
                leaves.update({(address[index], "QN"): 1 - ((word >> index) & 1) for index in address})
                memo = {}
                for index, name in data.items():
                    if cones.value(cones.pins[name]["D"], leaves, memo) != (expected >> index) & 1:
                        return False
                if error_expected is not None and \
                        cones.value(cones.pins[error[0]]["D"], leaves, memo) != error_expected:
                    return False
            return True

        found = [bit for bit in states if loads(bit, REG_ID, identity, None)]
        if len(found) != 1:
            raise Failed(f"{len(found)} state flops load the ID into the response words: "
                         f"{[states[bit] for bit in found]}")
        if not loads(found[0], REG_READOUT_STALLS, 0, 1):
            raise Failed(f"{states[found[0]]} does not answer 0x1E with zero data and the error flag")
    except (Failed, netlist.NetlistError, cell_models.ModelError, OSError) as problem:
        print(f"ECO ACCESS STATE FAIL: {problem}")
        return 1

    name = states[found[0]]
    with open(args.output, "w") as output:
        output.write(f"set eco_access_state {{{name}}}\n")
    print(f"ECO ACCESS STATE: {name}, out of {len(states)} state flops, loads the response words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
