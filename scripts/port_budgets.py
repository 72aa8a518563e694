import argparse
import datetime
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat  # noqa: E402
import netlist  # noqa: E402

TOP = "zrop"
CLOCK = "clk_core"
CORNERS = ("SS", "FF")

# PORT GROUPS
# Ports are grouped by interface as in the budget tables. The ingress's hit ports and bank
# channels are split by lane, bit b of a bus of width w being in lane b // (w / 4).
INTERFACES = {
    "zrop_bank": {
        "hit channel": ("hit_valid", "hit_drain", "hit_index", "hit_key", "hit_ready"),
        "reset and tile control": ("rst_n", "clear", "drain_done"),
        "readout slice": ("read_valid", "read_index", "read_data_valid", "read_data"),
        "counters": ("event_queued", "event_merged"),
        "scan": ("scan_out",),
    },
    "zrop_ingress": {
        "hit port": ("hit_valid", "hit_ready", "hit_data"),
        "reset and tile control": ("rst_n", "tile_tag", "tile_open", "force_close", "port_ended", "drain_start"),
        "bank channel": ("bank_valid", "bank_ready", "bank_drain", "bank_index", "bank_key"),
        "counters": ("event_accepted", "event_stale", "event_reserved", "event_merged"),
        "scan": ("scan_out",),
    },
}
LANES = {("zrop_ingress", "hit port"): 4, ("zrop_ingress", "bank channel"): 4}

# The top reads drain_start only in an assertion, so the net has no load there and the top's
# side has nothing to time. The session must find it without a load, or the check fails.
UNLOADED = {("zrop_ingress", "drain_start")}


class Failed(Exception):
    pass


def base_name(bit):
    return re.sub(r"\[\d+\]$", "", bit)


def glob_match(pattern, name):
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, name) is not None


# BUDGETS FROM THE PARTITION SDC
def sdc_budgets(path, bits):
    """Period, clock ports, constant ports and {bit: {max, min}} port delays of one partition SDC."""
    text = Path(path).read_text().replace("\\\n", " ")
    variables, delays, clocks, constants = {}, {}, set(), set()
    period = None

    def ports_of(target):
        if target.startswith("$"):
            if target[1:] not in variables:
                raise Failed(f"{path}: ${target[1:]} is used before it is set")
            return variables[target[1:]]
        match = re.fullmatch(r"\[get_ports\s+(?:\{([^}]*)\}|(\S+))\]", target)
        if not match:
            raise Failed(f"{path}: unparsed port list {target}")
        found = []
        for pattern in (match[1] or match[2]).split():
            matched = [bit for bit in bits if glob_match(pattern, bit)]
            if not matched:
                raise Failed(f"{path}: {pattern} matches no port")
            found += matched
        return found

    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split(None, 1)
        if words[0] == "create_clock":
            match = re.search(r"-period\s+(\S+).*?(\[get_ports.*\])$", line)
            if not match:
                raise Failed(f"{path}: unparsed clock {line}")
            period = float(match[1])
            clocks.update(ports_of(match[2]))
        elif words[0] == "set" and "[get_ports" in line:
            match = re.fullmatch(r"set\s+(\w+)\s+(\[get_ports.*\])", line)
            if not match:
                raise Failed(f"{path}: unparsed line {line}")
            variables[match[1]] = ports_of(match[2])
        elif words[0] in ("set_input_delay", "set_output_delay"):
            match = re.fullmatch(r"set_(input|output)_delay\s+\{\*\}\$\w+\s+-(max|min)\s+(\S+)\s+(.+)", line)
            if not match:
                raise Failed(f"{path}: unparsed delay {line}")
            for bit in ports_of(match[4]):
                delays.setdefault(bit, {})[match[2]] = (match[1], float(match[3]))
        elif words[0] == "set_case_analysis":
            match = re.fullmatch(r"set_case_analysis\s+[01]\s+(.+)", line)
            if not match:
                raise Failed(f"{path}: unparsed case analysis {line}")
            constants.update(ports_of(match[1]))
    if period is None:
        raise Failed(f"{path}: no clock period")
    return period, clocks, constants, delays


# GROUPS
def level_groups(level, sdc, netlist_path, extra):
    """{group key: [bits]}, the budgets, the period and the untimed ports of one partition."""
    module = netlist.read(netlist_path)[1].get(level)
    if module is None:
        raise Failed(f"{netlist_path} holds no module {level}")
    directions, bits = {}, []
    for port, (direction, _) in module.ports.items():
        for bit in module.port_bits(port):
            directions[bit] = direction
            bits.append(bit)
    period, clocks, constants, delays = sdc_budgets(sdc, bits)

    interfaces = {name: list(ports) for name, ports in INTERFACES[level].items()}
    for item in extra:
        extra_level, interface, port = item.split(":")
        if extra_level == level:
            interfaces.setdefault(interface, []).append(port)

    widths = {}
    for bit in bits:
        widths[base_name(bit)] = widths.get(base_name(bit), 0) + 1
    interface_of = {}
    for interface, ports in interfaces.items():
        for port in ports:
            if port not in widths:
                raise Failed(f"group {interface} of {level} names {port}, which matches no port of {netlist_path}")
            interface_of[port] = interface

    groups, untimed = {}, {}
    for bit in bits:
        if bit in clocks:
            untimed[bit] = "clock"
            continue
        if bit in constants:
            untimed[bit] = "constant in function mode"
            continue
        port = base_name(bit)
        if port not in interface_of:
            raise Failed(f"port {bit} of {level} is in no group")
        if bit not in delays or set(delays[bit]) != {"max", "min"}:
            raise Failed(f"port {bit} of {level} has no maximum and minimum delay in {sdc}")
        interface = interface_of[port]
        lanes = LANES.get((level, interface), 1)
        index = re.search(r"\[(\d+)\]$", bit)
        lane = int(index[1]) // (widths[port] // lanes) if lanes > 1 and index else None
        delay = delays[bit]["max"][1]
        key = (interface, lane, directions[bit], delay)
        groups.setdefault(key, []).append(bit)

    def order(key):
        interface, lane, direction, delay = key
        return list(interfaces).index(interface), lane or 0, direction != "input", delay
    ranks = {port: index for ports in interfaces.values() for index, port in enumerate(ports)}
    groups = {key: sorted(groups[key], key=lambda bit: ranks[base_name(bit)]) for key in sorted(groups, key=order)}
    return groups, period, untimed, directions


def ports_label(bits):
    found = {}
    for bit in bits:
        index = re.search(r"\[(\d+)\]$", bit)
        found.setdefault(base_name(bit), []).append(int(index[1]) if index else None)
    labels = []
    for port, indices in found.items():
        if indices == [None]:
            labels.append(port)
        elif len(indices) == 1:
            labels.append(f"{port}[{indices[0]}]")
        else:
            labels.append(f"{port}[{max(indices)}:{min(indices)}]")
    return ", ".join(labels)


# ONE SESSION
def number(text, label):
    try:
        value = float(text)
    except ValueError:
        raise Failed(f"{label}: unparsed figure {text}")
    if not math.isfinite(value) or abs(value) > 1e6:
        raise Failed(f"{label}: no timed path ({text})")
    return value


def measure(corner, design, instances, bits, unloaded, folder):
    """{instance: mean clock arrival} and {flat pin: [figures of each boundary leaf pin]} at one corner."""
    pins = folder / f"{corner}.pins"
    pins.write_text("".join(f"{{{name}}} {direction}\n" for name, direction in bits))
    os.environ["BUDGET_PINS"] = str(pins)
    os.environ["BUDGET_INSTANCES"] = " ".join(instances)
    text = flat.session("scripts/port_budgets.tcl", TOP, "func", corner, design, folder, corner)
    if not re.search(r"^BUDGET done$", text, re.M):
        raise Failed(f"{corner}: the session did not finish its pins (log {folder}/{corner}.log)")

    means = {}
    for instance, count, value in re.findall(r"^BUDGET mean (\S+) (\d+) (\S+)$", text, re.M):
        if int(count) == 0:
            raise Failed(f"{corner}: no {CLOCK} register found in {instance}")
        means[instance] = number(value, f"{corner} mean arrival of {instance}")
    for instance in instances:
        if instance not in means:
            raise Failed(f"{corner}: no mean arrival for {instance}")

    problems = re.findall(r"^BUDGET (missing|unconnected) (\S+)$", text, re.M)
    if problems:
        shown = ", ".join(f"{name} {kind}" for kind, name in problems[:5])
        raise Failed(f"{corner}: {len(problems)} pins could not be read: {shown}")
    far = {name: int(count) for name, count in re.findall(r"^BUDGET far (\S+) (\d+)$", text, re.M)}
    leaves = {}
    for line in re.findall(r"^BUDGET pin (.*)$", text, re.M):
        fields = line.split()
        if len(fields) != 10:
            raise Failed(f"{corner}: unparsed line BUDGET pin {line}")
        values = fields[2:]
        if fields[0] in unloaded:
            if far.get(fields[0]) != 0 or any(values[index] != "INF" for index in (2, 3, 6, 7)):
                raise Failed(f"{corner}: {fields[0]} is listed as unloaded at the top, but the top times it")
        leaves.setdefault(fields[0], []).append([None if fields[0] in unloaded and index in (2, 3, 6, 7)
                                                 else number(value, f"{corner} {fields[1]}")
                                                 for index, value in enumerate(values)])
    for name, _ in bits:
        if name not in leaves or name not in far:
            raise Failed(f"{corner}: no figures for {name}")
    return means, leaves


def figures(leaves, direction, period, mean):
    """Setup and hold split at the edge for one port bit (ps).

    The driving side is the top for a partition input and the partition for an output. Setup:
    driving = latest arrival at the edge less the mean clock arrival, receiving = period plus the
    mean less the required time there, so driving + receiving + slack = period. Hold: driving =
    earliest arrival less the mean, receiving = the mean less the hold required time, so their sum
    is the hold slack. A port without a load at the top has no receiving side.
    """
    found = {}

    def keep(key, value, pick):
        if value is not None:
            found[key] = value if key not in found else pick(found[key], value)

    for a_rise, a_fall, s_rise, s_fall, e_rise, e_fall, h_rise, h_fall in leaves:
        for arrival, slack, early, hold in ((a_rise, s_rise, e_rise, h_rise), (a_fall, s_fall, e_fall, h_fall)):
            keep("late_drive", arrival - mean, max)
            keep("early_drive", early - mean, min)
            if slack is not None:
                keep("late_receive", period + mean - (arrival + slack), max)
                keep("early_receive", mean - (early - hold), min)
                keep("setup_slack", slack, min)
                keep("hold_slack", hold, min)
    top, partition = ("drive", "receive") if direction == "input" else ("receive", "drive")
    return {"setup_top": found.get(f"late_{top}"), "setup_partition": found.get(f"late_{partition}"),
            "hold_top": found.get(f"early_{top}"), "hold_partition": found.get(f"early_{partition}"),
            "setup_slack": found.get("setup_slack"), "hold_slack": found.get("hold_slack")}


# GROUP TABLE
def group_rows(instances, plan, corner_results):
    rows = []
    for instance, level in instances:
        groups, period, _, directions = plan[level]
        for (interface, lane, direction, delay), bits in groups.items():
            row = {"instance": instance, "level": level, "interface": interface, "lane": lane,
                   "direction": direction, "ports": ports_label(bits), "bits": len(bits),
                   "budget_top": delay, "budget_partition": period - delay}
            for corner, (means, leaves) in corner_results.items():
                worst = {}
                for bit in bits:
                    found = figures(leaves[f"{instance}/{bit}"], direction, period, means[instance])
                    for key, value in found.items():
                        pick = max if key.startswith("setup_") and not key.endswith("slack") else min
                        if value is not None:
                            worst[key] = value if worst.get(key) is None else pick(worst[key], value)
                        else:
                            worst.setdefault(key, None)
                row[corner] = worst
            rows.append(row)
    return rows


def ps(value, width=0, digits=1):
    return f"{'-':>{width}}" if value is None else f"{value:{width}.{digits}f}"


def interface_label(row):
    label = row["interface"]
    return f"{label} {row['lane']}" if row["lane"] is not None else label


def print_corner(rows, corner):
    print(f"\n{corner}: ps; budget and setup are top / partition, hold is top / partition margin")
    print(f"{'instance':10} {'group':26} {'dir':4} {'bits':>4} {'budget':>11} {'setup used':>15} {'setup slack':>11} "
          f"{'hold':>15} {'hold slack':>10}")
    for row in rows:
        found = row[corner]
        print(f"{row['instance']:10} {interface_label(row):26} {row['direction'][:3]:4} {row['bits']:4d} "
              f"{row['budget_top']:5.0f} / {row['budget_partition']:3.0f} "
              f"{ps(found['setup_top'], 6)} / {ps(found['setup_partition'], 6)} {ps(found['setup_slack'], 11)} "
              f"{ps(found['hold_top'], 6)} / {ps(found['hold_partition'], 6)} {ps(found['hold_slack'], 10)}")


def write_tsv(rows, corner, path):
    keys = ("setup_top", "setup_partition", "setup_slack", "hold_top", "hold_partition", "hold_slack")
    lines = ["\t".join(("instance", "group", "direction", "ports", "budget_top", "budget_partition") + keys)]
    for row in rows:
        lines.append("\t".join([row["instance"], interface_label(row), row["direction"], row["ports"],
                                f"{row['budget_top']:.0f}", f"{row['budget_partition']:.0f}"]
                               + [ps(row[corner][key]) for key in keys]))
    Path(path).write_text("\n".join(lines) + "\n")


def write_rst(rows, path, runs):
    revision = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                             text=True).stdout.strip()
    state = f"{revision or 'unknown'}{' with uncommitted changes' if changed else ''}"
    today = datetime.date.today().isoformat()
    lines = [f".. Generated by make port-budgets (scripts/port_budgets.py), commit {state}, {today}. Do not edit.",
             "",
             f"Flat function mode on the netlists and parasitics of the sign-off runs {runs}. Times in ps, top / "
             "partition. Bold marks "
             "a side over its setup budget or below zero for hold.",
             "",
             ".. list-table::",
             "   :header-rows: 1",
             "",
             "   * - Instance",
             "     - Group",
             "     - Ports",
             "     - Dir.",
             "     - Budget",
             "     - Setup used at SS",
             "     - Hold margin at FF",
             "     - Slack at SS / FF"]

    def mark(value, over, digits=0):
        text = ps(value, digits=digits)
        return f"**{text}**" if value is not None and over(value) else text

    for row in rows:
        setup, hold = row["SS"], row["FF"]
        lines += [f"   * - ``{row['instance']}``",
                  f"     - {interface_label(row)}",
                  f"     - ``{row['ports']}``",
                  f"     - {'in' if row['direction'] == 'input' else 'out'}",
                  f"     - {row['budget_top']:.0f} / {row['budget_partition']:.0f}",
                  f"     - {mark(setup['setup_top'], lambda value: value > row['budget_top'])} / "
                  f"{mark(setup['setup_partition'], lambda value: value > row['budget_partition'])}",
                  f"     - {mark(hold['hold_top'], lambda value: value < 0, 1)} / "
                  f"{mark(hold['hold_partition'], lambda value: value < 0, 1)}",
                  f"     - {ps(setup['setup_slack'], digits=0)} / {ps(hold['hold_slack'], digits=0)}"]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Port budgets of the partitions against the time each side uses in flat timing.")
    parser.add_argument("--corner", action="append", choices=CORNERS, help="default: both, one session each")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", default="build/budgets")
    parser.add_argument("--add", action="append", default=[], metavar="LEVEL:GROUP:PORT",
                        help="one more port name in a group, for a bad case")
    args = parser.parse_args()
    corners = args.corner or list(CORNERS)
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)

    try:
        if flat.latest_stage(TOP) != "final":
            raise Failed(f"the top has no routed database build/{TOP}/final.odb")
        design = flat.inputs(TOP, "final", folder, 1)
        instances = design["instances"]
        plan = {}
        for level in sorted({level for _, level in instances}):
            netlist_path = next(path for path in design["netlists"] if f"/{level}-final/" in path)
            plan[level] = level_groups(level, f"constraints/{level}.func.sdc", netlist_path, args.add)
        print(f"budgets  {TOP}: {design['note']}")
        for level, (groups, period, untimed, _) in plan.items():
            print(f"budgets  {level}: {len(groups)} groups, period {period:.0f} ps, not timed: "
                  + ", ".join(sorted({f'{base_name(bit)} ({reason})' for bit, reason in untimed.items()})))

        bits, unloaded = [], set()
        for instance, level in instances:
            groups, _, _, directions = plan[level]
            for group_bits in groups.values():
                bits += [(f"{instance}/{bit}", directions[bit]) for bit in group_bits]
                unloaded |= {f"{instance}/{bit}" for bit in group_bits if (level, base_name(bit)) in UNLOADED}
        names = [instance for instance, _ in instances]
        with ThreadPoolExecutor(max_workers=max(1, min(args.threads, len(corners)))) as pool:
            results = dict(zip(corners, pool.map(lambda corner: measure(corner, design, names, bits, unloaded, folder), corners)))
        rows = group_rows(instances, plan, results)
    except (Failed, flat.Failed) as error:
        print(f"PORT-BUDGETS FAIL: {error}")
        sys.exit(1)

    for corner in corners:
        means = results[corner][0]
        print(f"\n{corner}: mean {CLOCK} arrival " + ", ".join(f"{name} {means[name]:.1f} ps" for name in names))
        print_corner(rows, corner)
        write_tsv(rows, corner, folder / f"{corner}.tsv")
        print(f"table    {folder / f'{corner}.tsv'}")
    if set(corners) == set(CORNERS):
        runs = sorted({Path(path).parts[-3] for path in design["netlists"]})
        named = [f"``{run}``" for run in runs]
        write_rst(rows, folder / "port_budgets_flat.rst", ", ".join(named[:-1]) + " and " + named[-1])
        print(f"table    {folder / 'port_budgets_flat.rst'}")
    print(f"\nPORT-BUDGETS PASS: {len(rows)} groups read at {', '.join(corners)}")


if __name__ == "__main__":
    main()
