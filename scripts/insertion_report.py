import argparse
import math
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402
import flat  # noqa: E402
import netlist  # noqa: E402

CLOCK = "clk_core"
INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0
SRAM = "fakeregfile_128x64"
SRAM_CLOCKS = ("rclk", "wclk")
UNTRACED_INPUTS = ("clk_core", "clk_ring", "scan_en", "scan_mode")
WORST_PINS = 3
# The plan's internal latency of a partition, from its clock pin to its registers, at SS without OCV.
LATENCY_PS = 200.0
LATENCY_TOLERANCE_PS = 10.0
EXCERPT_HEADS = (f"{CLOCK} flat", "insertion at the interfaces", "partition latency", "INSERTION")


class Failed(Exception):
    pass


# FLAT DESIGN
class Design:
    """The top and the partitions it instantiates, walked by flat pin names."""

    def __init__(self, top, netlists, instances):
        modules = {}
        for path in netlists:
            modules.update(netlist.read(path)[1])
        used = {instance.cell for module in modules.values() for instance in module.instances.values()}
        libraries = cell_models.kit_libraries(os.path.expandvars(cell_models.KIT_LIBERTY))
        self.cells = cell_models.read_cells(libraries, used - set(modules))
        if SRAM in used:
            self.cells[SRAM] = sram_view()
        self.levels = {name: netlist.Connectivity(module, modules, self.cells) for name, module in modules.items()
                       if name == top or name in flat.PARTITIONS}
        self.top = top
        self.instances = dict(instances)          # partition instance -> level

    def flat_name(self, prefix, instance, pin):
        return f"{prefix}{instance}/{pin}"

    def clock_path(self, prefix, level, net, memo):
        """(root port, [(flat pin, inverts, buffers, scope)]) from the clock port to a net, through the tree."""
        key = (prefix, net)
        if key in memo:
            return memo[key]
        connectivity = self.levels[level]
        net = connectivity.resolve(net)
        if net in connectivity.inputs:
            if level == self.top:
                result = (net, [])
            else:
                instance = prefix.rstrip("/")
                outer = self.levels[self.top].pins[instance][net]
                result = self.clock_path("", self.top, outer, memo)
        else:
            driver = connectivity.drivers.get(net)
            if driver is None:
                raise Failed(f"clock net {prefix}{net} has no driver")
            name, pin = driver
            cell = self.cells.get(connectivity.module.instances[name].cell)
            follows = connectivity.followers.get(cell["name"]) if cell else None
            if follows is not None:
                source, inverts, buffers = follows[0], follows[2], True
            elif cell is not None and cell["gating"]:
                source, inverts, buffers = next(p for p, data in cell["pins"].items() if data["role"] == "clock"), False, False
            else:
                raise Failed(f"the clock reaches {prefix}{name}/{pin} through a {connectivity.module.instances[name].cell}, "
                             "which is no buffer, inverter or clock gate")
            root, path = self.clock_path(prefix, level, connectivity.pins[name][source], memo)
            result = (root, path + [(self.flat_name(prefix, name, pin), inverts, buffers, prefix)])
        memo[key] = result
        return result

    def sinks(self):
        """{flat clock pin: (owner, kind, root, path)} of every register and SRAM clock pin."""
        found = {}
        memo = {}
        scopes = [("", self.top, "top")] + [(f"{instance}/", level, instance) for instance, level in self.instances.items()]
        for prefix, level, owner in scopes:
            connectivity = self.levels[level]
            for name, instance in connectivity.module.instances.items():
                cell = self.cells.get(instance.cell)
                if cell is None:
                    continue
                if instance.cell == SRAM:
                    pins, kind = SRAM_CLOCKS, "sram"
                elif cell["storage"] is not None and not cell["gating"]:
                    storage = cell["storage"]
                    clock = storage.get("clocked_on") or storage.get("enable")
                    pins, kind = [clock.replace("!", "").strip()], "register"
                else:
                    continue
                for pin in pins:
                    net = connectivity.pins[name].get(pin)
                    if net is None:
                        raise Failed(f"{prefix}{name}/{pin} is not connected")
                    root, path = self.clock_path(prefix, level, net, memo)
                    found[self.flat_name(prefix, name, pin)] = (owner, kind, root, path)
        return found

    def registers_beside(self, level, prefix, starts, forward):
        """Flat clock pins of the registers that the nets reach through logic, forward or back."""
        connectivity = self.levels[level]
        found, seen, queue = set(), set(), list(starts)
        while queue:
            net = connectivity.resolve(queue.pop())
            if net in seen:
                continue
            seen.add(net)
            if forward:
                steps = connectivity.loads.get(net, [])
            else:
                steps = [connectivity.drivers[net]] if net in connectivity.drivers else []
            for name, pin in steps:
                if name is None:
                    queue.append(pin)
                    continue
                cell_name = connectivity.module.instances[name].cell
                cell = self.cells.get(cell_name)
                if cell is None or cell["gating"]:
                    continue
                if cell["storage"] is not None or cell_name == SRAM:
                    if cell_name == SRAM:
                        found.update(self.flat_name(prefix, name, clock) for clock in SRAM_CLOCKS)
                    else:
                        clock = (cell["storage"].get("clocked_on") or cell["storage"].get("enable")).replace("!", "").strip()
                        found.add(self.flat_name(prefix, name, clock))
                    continue
                directions = connectivity.directions[cell_name]
                wanted = "output" if forward else "input"
                queue += [net for other, net in connectivity.pins[name].items() if directions.get(other) == wanted]
        return found

    def port_registers(self):
        """{owner: {group: flat clock pins}} of the registers on every partition port and the top's."""
        groups = {}
        for instance, level in self.instances.items():
            inner = self.levels[level]
            inputs = [bit for bit in inner.inputs if not bit.startswith(UNTRACED_INPUTS) and not bit.startswith("scan_in")]
            outputs = [bit for bit in inner.outputs if not bit.startswith("scan_out")]
            groups[instance] = {
                "port registers": self.registers_beside(level, f"{instance}/", inputs, True)
                | self.registers_beside(level, f"{instance}/", outputs, False)}
        top = self.levels[self.top]
        facing_in, facing_out = [], []
        for instance in self.instances:
            pins = top.pins[instance]
            directions = top.directions[top.module.instances[instance].cell]
            for pin, net in pins.items():
                if pin.startswith(UNTRACED_INPUTS) or pin.startswith(("scan_in", "scan_out")):
                    continue
                (facing_out if directions.get(pin) == "output" else facing_in).append(net)
        inputs = [bit for bit in top.inputs if not bit.startswith(UNTRACED_INPUTS) and not bit.startswith("scan_in")]
        outputs = [bit for bit in top.outputs if not bit.startswith("scan_out")]
        groups["top"] = {
            "registers facing partitions": self.registers_beside(self.top, "", facing_out, True)
            | self.registers_beside(self.top, "", facing_in, False),
            "registers at the top's ports": self.registers_beside(self.top, "", inputs, True)
            | self.registers_beside(self.top, "", outputs, False)}
        return groups


def sram_view():
    cells = cell_models.read_cells([flat.SRAM_LIBERTY], {SRAM})
    if SRAM not in cells or not all(clock in cells[SRAM]["pins"] for clock in SRAM_CLOCKS):
        raise Failed(f"{flat.SRAM_LIBERTY} has no {SRAM} with pins {' and '.join(SRAM_CLOCKS)}")
    return cells[SRAM]


def scope_of(owner):
    return "" if owner == "top" else f"{owner}/"


# ARRIVALS
def read_arrivals(text, wanted):
    arrivals = {}
    missing = []
    done = False
    for line in text.split("\n"):
        fields = line.split()
        if fields[:2] == ["ARRIVAL", "done"]:
            done = True
        elif fields[:2] == ["ARRIVAL", "missing"]:
            missing.append(fields[2])
        elif fields[:1] == ["ARRIVAL"] and len(fields) == 6:
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Failed(f"unparsed arrival line: {line}")
            if not all(math.isfinite(value) for value in values):
                raise Failed(f"{fields[1]} has no clock arrival: {line}")
            arrivals[fields[1]] = values        # early rise, late rise, early fall, late fall
    if not done:
        raise Failed("the session ended before listing every arrival")
    if missing:
        raise Failed(f"{len(missing)} pins not found in the flat design, such as {missing[0]}")
    if absent := [pin for pin in wanted if pin not in arrivals]:
        raise Failed(f"{len(absent)} pins have no arrival, such as {absent[0]}")
    return arrivals


def edge_times(arrivals, pin, falling):
    early_rise, late_rise, early_fall, late_fall = arrivals[pin]
    return (early_fall, late_fall) if falling else (early_rise, late_rise)


def falling_edges(path):
    """For each node of a clock path, in order, whether its falling edge becomes the sink's rising edge."""
    flags = []
    inverted = False
    for _, inverts, _, _ in reversed(path):
        flags.append(inverted)
        inverted ^= inverts
    return flags[::-1]


# PARTITION LATENCY
def partition_latency(core, arrivals, instances):
    """{instance: (mean, registers, entry)}: the mean arrival at an instance's register clock pins less the
    arrival at the last top-level pin of their clock path, the trunk's last output, both without OCV (the
    mean of the early and late arrival)."""
    found = {}
    for instance in sorted(instances):
        latencies = []
        entries = set()
        for pin, (owner, kind, _, path) in core.items():
            if owner != instance or kind != "register":
                continue
            outside = [(node, flag) for (node, _, _, scope), flag in zip(path, falling_edges(path)) if scope == ""]
            if not outside:
                raise Failed(f"the clock path of {pin} has no top-level pin ahead of {instance}")
            node, flag = outside[-1]
            early, late = edge_times(arrivals, node, flag)
            latencies.append((arrivals[pin][0] + arrivals[pin][1]) / 2 - (early + late) / 2)
            entries.add(node)
        if not latencies:
            raise Failed(f"{instance} has no register clocked by {CLOCK}")
        found[instance] = (sum(latencies) / len(latencies), len(latencies), ", ".join(sorted(entries)))
    return found


# SKEW
def worst_skew(sinks, arrivals):
    """The largest late arrival at one sink less the early arrival at another, less the early-to-late
    spread of the clock path that both share. Returns (skew, late pin, early pin, common pin)."""
    children = {}
    falling = {}
    root = "<root>"
    for pin, (_, _, _, path) in sinks.items():
        parent = root
        for node, _, _, _ in path:
            children.setdefault(parent, set()).add(node)
            parent = node
        children.setdefault(parent, set()).add(pin)
        # The edge at each node that becomes the sink's rising edge.
        for (node, _, _, _), flag in zip(path, falling_edges(path)):
            falling.setdefault(node, flag)

    best = [-math.inf, None, None, None]

    def visit(node):
        if node in sinks:
            early, late = edge_times(arrivals, node, False)
            return (late, node), (early, node)
        results = [visit(child) for child in children[node]]
        credit = 0.0
        if node != root:
            early, late = edge_times(arrivals, node, falling[node])
            credit = late - early
        if len(results) > 1:
            lates = sorted(((result[0], index) for index, result in enumerate(results)), reverse=True)[:2]
            earlies = sorted((result[1], index) for index, result in enumerate(results))[:2]
            for late, late_index in lates:
                for early, early_index in earlies:
                    if late_index != early_index and late[0] - early[0] - credit > best[0]:
                        best[:] = [late[0] - early[0] - credit, late[1], early[1], node]
        return max(result[0] for result in results), min(result[1] for result in results)

    sys.setrecursionlimit(100000)
    visit(root)
    if best[1] is None:
        raise Failed("fewer than two clock sinks")
    return tuple(best)


# TABLES
def table(say, title, rows):
    say()
    say(title)
    say(f"  {'group':32} {'pins':>6} {'min':>8} {'mean':>8} {'max':>8}  latest and earliest pins")
    for group, pins, arrivals in rows:
        if not pins:
            say(f"  {group:32} {0:6}   none found")
            continue
        earliest = sorted(pins, key=lambda pin: arrivals[pin][0])
        latest = sorted(pins, key=lambda pin: -arrivals[pin][1])
        mean = sum((arrivals[pin][0] + arrivals[pin][1]) / 2 for pin in pins) / len(pins)
        say(f"  {group:32} {len(pins):6} {arrivals[earliest[0]][0]:8.1f} {mean:8.1f} {arrivals[latest[0]][1]:8.1f}  "
            f"late {latest[0]} {arrivals[latest[0]][1]:.1f}")
        for pin in latest[1:WORST_PINS]:
            say(f"  {'':32} {'':6} {'':8} {'':8} {'':8}  late {pin} {arrivals[pin][1]:.1f}")
        for pin in earliest[:WORST_PINS]:
            say(f"  {'':32} {'':6} {'':8} {'':8} {'':8}  early {pin} {arrivals[pin][0]:.1f}")


def interfaces(say, rows, core, arrivals):
    """One line a group of port registers or SRAM clock pins, then the insertion and skew over all of them."""
    say()
    say(f"insertion at the interfaces, {CLOCK} at SS with 5% OCV (ps; limits {INSERTION_LIMIT_PS:g} ps insertion, "
        f"{SKEW_LIMIT_PS:g} ps skew)")
    say(f"  {'instance':10} {'group':28} {'pins':>6} {'earliest':>9} {'mean':>9} {'latest':>9}")
    every = set()
    for owner, group, pins in rows:
        if not pins:
            say(f"  {owner:10} {group:28} {0:6}  none found")
            continue
        every.update(pins)
        mean = sum((arrivals[pin][0] + arrivals[pin][1]) / 2 for pin in pins) / len(pins)
        say(f"  {owner:10} {group:28} {len(pins):6} {min(arrivals[pin][0] for pin in pins):9.1f} {mean:9.1f} "
            f"{max(arrivals[pin][1] for pin in pins):9.1f}")
    if len(every) < 2:
        say("  fewer than two pins, so no skew")
        return
    late_pin = max(every, key=lambda pin: arrivals[pin][1])
    skew, skew_late, skew_early, common = worst_skew({pin: core[pin] for pin in every}, arrivals)
    side = {True: "within", False: "over"}
    say(f"  over these {len(every)} pins: latest {arrivals[late_pin][1]:.1f} ps at {late_pin}, "
        f"{side[arrivals[late_pin][1] <= INSERTION_LIMIT_PS]} the {INSERTION_LIMIT_PS:g} ps limit")
    say(f"  over these {len(every)} pins: skew {skew:.1f} ps, {skew_late} late against {skew_early} early, "
        f"common path to {common}, {side[skew <= SKEW_LIMIT_PS]} the {SKEW_LIMIT_PS:g} ps limit")


def main():
    parser = argparse.ArgumentParser(description="Clock arrival at port registers and SRAM clock pins, flat at SS.")
    parser.add_argument("--top", default="zrop")
    parser.add_argument("--stage", choices=("placed", "final"), help="default: final once the top has one, else placed")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", default=None)
    parser.add_argument("--case", help="Tcl read after the constraints, for a bad case")
    parser.add_argument("--excerpt", help="write this file from the summary in --out of an earlier run, and run nothing")
    args = parser.parse_args()
    folder = Path(args.out or f"build/own-checks/insertion/{args.top}")

    # EXCERPT
    if args.excerpt:
        try:
            target = flat.make_target("insertion-report", args.top)
            text = flat.excerpt(folder / "summary.txt", target, EXCERPT_HEADS,
                                f"python3 scripts/insertion_report.py --excerpt {args.excerpt}")
        except flat.Failed as error:
            print(f"INSERTION FAIL excerpt: {error}")
            sys.exit(1)
        Path(args.excerpt).parent.mkdir(parents=True, exist_ok=True)
        Path(args.excerpt).write_text(text)
        print(f"wrote {args.excerpt} from {folder / 'summary.txt'}")
        return

    stage = args.stage or flat.latest_stage(args.top)
    folder.mkdir(parents=True, exist_ok=True)
    run = flat.run_line("insertion-report", args.case, args.top)
    lines = []

    def say(line=""):
        print(line)
        lines.append(line)

    def finish(code):
        (folder / "summary.txt").write_text(f"run: {run}\n\n" + "\n".join(lines) + "\n")
        sys.exit(code)

    try:
        # The ECO's top fails here for a placed stage, which it does not have.
        flat.database(args.top, stage)
        if stage != "final":
            reason = "the placed stage was asked for" if args.stage else f"{flat.database(args.top, 'final')} is missing"
            raise Failed(f"no clock tree: {reason}, and placed databases have ideal clocks, so there is no "
                         "insertion delay to measure; the report needs every level's routed database and sign-off run")
        design_inputs = flat.inputs(args.top, stage, folder, args.threads)
        design = Design(flat.module_of(args.top), design_inputs["netlists"], design_inputs["instances"])

        # SINKS
        sinks = design.sinks()
        core = {pin: sink for pin, sink in sinks.items() if sink[2] == CLOCK}
        if not core:
            raise Failed(f"no register or SRAM clock pin is clocked by {CLOCK}")
        # Each level builds its own tree, so every sink needs a buffer or inverter at its own level.
        untreed = [pin for pin, sink in core.items()
                   if not any(buffers and scope == scope_of(sink[0]) for _, _, buffers, scope in sink[3])]
        if untreed:
            raise Failed(f"no clock tree: {len(untreed)} of {len(core)} {CLOCK} sinks reach their level's clock port "
                         f"through no buffer or inverter, such as {untreed[0]}")
        groups = design.port_registers()

        # ARRIVALS
        wanted = sorted(set(core) | {pin for sink in core.values() for pin, _, _, _ in sink[3]})
        pin_file = folder / "pins.txt"
        pin_file.write_text("".join(f"{pin}\n" for pin in wanted))
        os.environ["FLAT_PINS"] = str(pin_file)
        text = flat.session("scripts/insertion_delay.tcl", args.top, "func", "SS", design_inputs, folder, "arrivals",
                            args.case)
        arrivals = read_arrivals(text, wanted)
        # The limits are at SS; the same tree at FF shows whether its balance holds across corners.
        text = flat.session("scripts/insertion_delay.tcl", args.top, "func", "FF", design_inputs, folder,
                            "arrivals_ff", args.case)
        arrivals_ff = read_arrivals(text, wanted)
        latencies = partition_latency(core, arrivals, design.instances)
    except (Failed, flat.Failed, netlist.NetlistError, cell_models.ModelError) as error:
        say(f"INSERTION FAIL {args.top}: {error}")
        finish(1)

    # FIGURES
    late_pin = max(core, key=lambda pin: arrivals[pin][1])
    insertion = arrivals[late_pin][1]
    skew, skew_late, skew_early, common = worst_skew(core, arrivals)
    middle = {pin: (arrivals[pin][0] + arrivals[pin][1]) / 2 for pin in core}
    registers = sum(1 for sink in core.values() if sink[1] == "register")
    say(f"{CLOCK} flat at SS with 5% OCV ({design_inputs['note']}): {registers} register clock pins and "
        f"{len(core) - registers} SRAM clock pins")
    say(f"  insertion delay {insertion:.1f} ps at {late_pin}, limit {INSERTION_LIMIT_PS:g} ps")
    say(f"  skew {skew:.1f} ps, {skew_late} late against {skew_early} early, common path to {common}; "
        f"limit {SKEW_LIMIT_PS:g} ps")
    say(f"  skew without OCV {max(middle.values()) - min(middle.values()):.1f} ps")
    late_ff = max(core, key=lambda pin: arrivals_ff[pin][1])
    skew_ff = worst_skew(core, arrivals_ff)[0]
    middle_ff = {pin: (arrivals_ff[pin][0] + arrivals_ff[pin][1]) / 2 for pin in core}
    say(f"  at FF, for the record (the limits are at SS): insertion {arrivals_ff[late_ff][1]:.1f} ps, skew "
        f"{skew_ff:.1f} ps, {max(middle_ff.values()) - min(middle_ff.values()):.1f} ps without OCV")

    # INTERFACES
    owners = sorted(design.instances) + ["top"]
    rows = []
    for owner in owners:
        for group, pins in groups[owner].items():
            rows.append((owner, group, sorted(pin for pin in pins if pin in core)))
        srams = [pin for pin, sink in core.items() if sink[0] == owner and sink[1] == "sram"]
        if srams:
            for clock in SRAM_CLOCKS:
                rows.append((owner, f"SRAM {clock}", sorted(pin for pin in srams if pin.endswith(f"/{clock}"))))
    interfaces(say, rows, core, arrivals)

    # PARTITION LATENCY
    say()
    say(f"partition latency, from the trunk's last output to the registers, at SS without OCV (plan: "
        f"{LATENCY_PS:g} ps within {LATENCY_TOLERANCE_PS:g} ps)")
    latency_failed = []
    for instance, (mean, count, entry) in latencies.items():
        within = abs(mean - LATENCY_PS) <= LATENCY_TOLERANCE_PS
        if not within:
            latency_failed.append(instance)
        say(f"  {instance:10} {count:6} registers, mean {mean:6.1f} ps, {'within' if within else 'outside'} the "
            f"bound, from {entry}")

    # TABLES
    for owner in owners:
        mine = [pin for pin, sink in core.items() if sink[0] == owner]
        rows = [(group, sorted(pin for pin in pins if pin in core), arrivals) for group, pins in groups[owner].items()]
        srams = sorted(pin for pin in mine if core[pin][1] == "sram")
        if srams:
            rows.append(("SRAM clock pins", srams, arrivals))
        rows.append(("every sink", mine, arrivals))
        table(say, f"{owner} (ps, earliest early, mean, latest late arrival)", rows)

    say()
    verdicts = [("insertion", insertion <= INSERTION_LIMIT_PS), ("skew", skew <= SKEW_LIMIT_PS),
                ("partition latency", not latency_failed)]
    failed = [name for name, passed in verdicts if not passed]
    if failed:
        named = failed[0] if len(failed) == 1 else f"{', '.join(failed[:-1])} and {failed[-1]}"
        say(f"INSERTION FAIL {args.top}: {named} over the limit")
        finish(1)
    say(f"INSERTION PASS {args.top}: insertion {insertion:.1f} ps, skew {skew:.1f} ps, partition latency "
        f"{min(mean for mean, _, _ in latencies.values()):.1f} to {max(mean for mean, _, _ in latencies.values()):.1f} ps")
    finish(0)


if __name__ == "__main__":
    main()
