import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402
import flat  # noqa: E402
import netlist  # noqa: E402

PARTITIONS = ("zrop_bank", "zrop_ingress")
CLOCKS = ("clk_core", "clk_ring")
SRAM = "fakeregfile_128x64"
SRAM_MODEL = Path("rtl/sim/fakeregfile_128x64.sv")
BENCH = Path("tests/scan_shift_tb.sv")
ECO_CHAINS = "build/eco-top/build/zrop/scan_chains_cts.tsv"
SIMULATION_SECONDS = 3600


Failed = flat.Failed


# DATABASES AND NETLISTS
def write_netlist(level, stage, folder):
    source = flat.database(level, stage)
    if not source.is_file():
        raise Failed(f"database {source} is missing")
    output = folder / f"{level}.v"
    output.unlink(missing_ok=True)
    flat.run(["openroad", "-no_splash", "-exit", "scripts/write_netlist.tcl"], folder / f"{level}.write.log",
             {"DATABASE": str(source), "NETLIST": str(output)}, 600)
    if not output.is_file():
        raise Failed(f"openroad wrote no netlist from {source}")
    print(f"netlist  {level} from {source}")
    return output


def read_chains(path):
    path = Path(path)
    if not path.is_file():
        raise Failed(f"chain file {path} is missing")
    lines = path.read_text().rstrip("\n").split("\n")
    if lines[0].split("\t") != ["chain", "clock", "scan_in", "scan_out", "position", "instance"]:
        raise Failed(f"{path}:1: unparsed header")
    chains = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6 or not fields[0].isdigit() or not fields[4].isdigit():
            raise Failed(f"{path}:{number}: unparsed line: {line}")
        chain = chains.setdefault(int(fields[0]), {"ports": set(), "flops": []})
        chain["ports"].add((fields[2], fields[3]))
        chain["flops"].append((int(fields[4]), fields[5].replace("\\", "")))
    if not chains:
        raise Failed(f"{path} lists no chain")
    for index, chain in chains.items():
        if len(chain["ports"]) != 1:
            raise Failed(f"{path}: chain {index} names {len(chain['ports'])} port pairs")
        chain["scan_in"], chain["scan_out"] = chain["ports"].pop()
        chain["flops"].sort()
        if [position for position, _ in chain["flops"]] != list(range(len(chain["flops"]))):
            raise Failed(f"{path}: chain {index} has gaps in its positions")
        chain["flops"] = [name for _, name in chain["flops"]]
    return chains


def chain_file(level, stage):
    """The chain table that the level's database at this stage follows: the clock-tree
    stage orders every level's chains again by clock leaf."""
    if level == flat.ECO_TOP:
        return ECO_CHAINS
    if stage == "final":
        return f"build/{level}/scan_chains_cts.tsv"
    return f"build/{level}/scan_chains.tsv"


# CONNECTIVITY
class Level(netlist.Connectivity):
    def chain_inversions(self, chain):
        """How often a correct shift through the chain's flops and wires inverts."""
        total = 0
        for name in chain["flops"]:
            if name not in self.pins:
                raise Failed(f"chain flop {name} is not in the netlist of {self.module.name}")
            _, inversions = self.trace_back(self.pins[name]["SI"])
            total += inversions
            cell = self.cells[self.module.instances[name].cell]
            outputs = [pin for pin, direction in self.directions[cell["name"]].items() if direction == "output"]
            total += cell_models.shift_inverts(cell, outputs[0])
        _, inversions = self.trace_back(chain["scan_out"])
        return total + inversions


def port_index(bit):
    return int(bit[bit.index("[") + 1:-1])


def chain_table(level, levels, chains):
    """(scan port, flops, inversions, what it passes) for every chain that the level's scan ports reach."""
    top = levels[level]
    table = {}
    for index, chain in sorted(chains[level].items()):
        table[port_index(chain["scan_in"])] = (len(chain["flops"]), top.chain_inversions(chain),
                                               f"{level} chain {index}")
    for name, instance in sorted(top.module.instances.items()):
        if instance.cell not in PARTITIONS:
            continue
        inner = levels[instance.cell]
        for index, chain in sorted(chains[instance.cell].items()):
            origin, inward = top.trace_back(top.pins[name][chain["scan_in"]])
            if origin[0] != "port" or not origin[1].startswith("scan_in["):
                raise Failed(f"{name}/{chain['scan_in']} is driven by {origin}, not by a scan_in port")
            bit = port_index(origin[1])
            _, outward = top.trace_back(f"scan_out[{bit}]")
            if bit in table:
                raise Failed(f"scan_in[{bit}] feeds both {table[bit][2]} and {name} ({instance.cell} chain {index})")
            table[bit] = (len(chain["flops"]), inward + inner.chain_inversions(chain) + outward,
                          f"{name} ({instance.cell} chain {index})")
    width = len(top.module.port_bits("scan_in"))
    if missing := sorted(set(range(width)) - set(table)):
        raise Failed(f"scan_in bits {missing} of {level} reach no chain")
    return table


# BROKEN CHAIN
def swap_scan_inputs(text, module, chain, first, second):
    """The netlist with the SI nets of two flops of a chain exchanged."""
    flops = chain["flops"]
    if max(first, second) >= len(flops):
        raise Failed(f"the chain has {len(flops)} flops, fewer than position {max(first, second)}")
    names = (flops[first], flops[second])
    nets = [module.instances[name].pins["SI"] for name in names]
    edits = []
    for name, net in zip(names, reversed(nets)):
        start, end = module.instances[name].span
        statement = text[start:end]
        pattern = r"\.SI\s*\(\s*" + re.escape(module.instances[name].pins["SI"]) + r"\s*\)"
        replacement = f".SI({net} )" if net.startswith("\\") else f".SI({net})"
        edited, count = re.subn(pattern, lambda _: replacement, statement)
        if count != 1:
            raise Failed(f"no SI connection found in {name}")
        edits.append((start, end, edited))
    for start, end, edited in sorted(edits, reverse=True):
        text = text[:start] + edited + text[end:]
    print(f"broken   SI of {names[0]} (position {first}) and {names[1]} (position {second}) exchanged")
    return text


# SIMULATION
def wrapper(module, width):
    connections = [f"    .scan_in  (scan_in)", f"    .scan_out (scan_out)"]
    for port, (direction, span) in sorted(module.ports.items()):
        if port in ("scan_in", "scan_out"):
            continue
        if port in CLOCKS:
            connections.append(f"    .{port} (clk)")
        elif port in ("scan_en", "scan_mode"):
            connections.append(f"    .{port} (1'b1)")
        elif direction == "input":
            connections.append(f"    .{port} ('0)")
    return "\n".join([
        "module scan_shift_dut (",
        "  input  clk,",
        f"  input  [{width - 1}:0] scan_in,",
        f"  output [{width - 1}:0] scan_out",
        ");",
        f"  {module.name} dut (",
        ",\n".join(connections),
        "  );",
        "endmodule",
        ""])


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a level's netlist.")
    parser.add_argument("level", choices=PARTITIONS + ("zrop", flat.ECO_TOP))
    parser.add_argument("--stage", choices=("placed", "final"), help="default: final, else placed")
    parser.add_argument("--out", default=None)
    parser.add_argument("--swap", help="a case that exchanges the SI nets of two flops of one chain")
    args = parser.parse_args()
    folder = Path(args.out or f"build/own-checks/scan/{args.level}")
    folder.mkdir(parents=True, exist_ok=True)

    # Every level of the run comes from the same stage as the level under test.
    stage = args.stage or flat.latest_stage(args.level)
    module = flat.module_of(args.level)

    try:
        # NETLISTS
        levels_used = [args.level] + (list(PARTITIONS) if module == "zrop" else [])
        files = {level: write_netlist(level, stage, folder) for level in levels_used}
        chains = {level: read_chains(chain_file(level, stage)) for level in levels_used}
        parsed = {}
        texts = {}
        for level, path in files.items():
            texts[level], modules = netlist.read(path)
            parsed.update(modules)
        models = folder / "cells.v"
        extra = []
        if any(instance.cell == SRAM for module in parsed.values() for instance in module.instances.values()):
            if not SRAM_MODEL.is_file():
                raise Failed(f"the SRAM model {SRAM_MODEL} is missing")
            extra.append(SRAM_MODEL)
        libraries = cell_models.kit_libraries(os.path.expandvars(cell_models.KIT_LIBERTY))
        cells = cell_models.write_models(list(files.values()), libraries, models, {SRAM} if extra else set())
        if extra:
            cells.update(cell_models.read_cells([flat.SRAM_LIBERTY], {SRAM}))

        # CHAINS
        levels = {level: Level(parsed[flat.module_of(level)], parsed, cells) for level in levels_used}
        if args.swap:
            case = Path(args.swap)
            if not case.is_file():
                raise Failed(f"case {case} is missing")
            rows = [line.split() for line in case.read_text().split("\n") if line.strip() and not line.startswith("#")]
            if len(rows) != 1 or len(rows[0]) != 3 or not all(field.isdigit() for field in rows[0]):
                raise Failed(f"{case}: one line 'chain first second' expected")
            index, first, second = map(int, rows[0])
            if index not in chains[args.level]:
                raise Failed(f"{args.level} has no chain {index}")
            texts[args.level] = swap_scan_inputs(texts[args.level], parsed[module], chains[args.level][index],
                                                 first, second)
            files[args.level] = folder / f"{args.level}.broken.v"
            files[args.level].write_text(texts[args.level])
        table = chain_table(args.level, levels, chains)
        width = len(parsed[module].port_bits("scan_in"))
        table_file = folder / "chains.txt"
        table_file.write_text("".join(f"{bit} {length} {inversions % 2}\n"
                                      for bit, (length, inversions, _) in sorted(table.items())))
        for bit, (length, inversions, what) in sorted(table.items()):
            print(f"chain    scan_in[{bit}]: {what}, {length} flops, {'inverting' if inversions % 2 else 'not inverting'}")
        (folder / "dut.v").write_text(wrapper(parsed[module], width))

        # SIMULATION
        simulation = folder / "sim.vvp"
        longest = max(length for length, _, _ in table.values())
        flat.run(["iverilog", "-g2012", f"-DSCAN_WIDTH={width}", f"-DSCAN_LONGEST={longest}", "-o", str(simulation), "-s", "scan_shift_tb",
             str(BENCH), str(folder / "dut.v"), *map(str, files.values()), str(models), *map(str, extra)],
            folder / "compile.log", None, 1800)
        log = folder / "sim.log"
        flat.run(["vvp", "-n", str(simulation), f"+chains={table_file}"], log, None, SIMULATION_SECONDS)
        lines = log.read_text().split("\n")
    except (Failed, netlist.NetlistError, cell_models.ModelError, OSError) as error:
        print(f"SCAN-SHIFT FAIL {args.level}: {error}")
        sys.exit(1)

    # VERDICT
    results = [line for line in lines if line.startswith(("PASS ", "FAIL "))]
    for line in results:
        print(line)
    passed = [line for line in results if line.startswith("PASS ")]
    verdict = [line for line in lines if line.startswith("SCAN-SHIFT ")]
    if len(results) != len(table) or len(verdict) != 1:
        print(f"SCAN-SHIFT FAIL {args.level}: the bench reported {len(results)} of {len(table)} chains (log {log})")
        sys.exit(1)
    flops = sum(length for length, _, _ in table.values())
    if len(passed) == len(table) and verdict[0].startswith("SCAN-SHIFT PASS"):
        print(f"SCAN-SHIFT PASS {args.level}: {len(table)} chains, {flops} flops")
        return
    print(f"SCAN-SHIFT FAIL {args.level}: {len(table) - len(passed)} of {len(table)} chains broken")
    sys.exit(1)


if __name__ == "__main__":
    main()
