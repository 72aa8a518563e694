import argparse
import os
import re
import sys
from pathlib import Path

import odb

# TARGETS
UTILIZATION_PCT = {"zrop_bank": 54.0, "zrop_ingress": 52.0}
UTILIZATION_BAND = 2.0
TOP_LAYER = {"zrop_bank": "M6", "zrop_ingress": "M6", "zrop": "M7"}
SUPPLY_LAYERS = {"zrop_bank": ["M6"], "zrop_ingress": ["M6"], "zrop": ["M8", "M9"]}
PARTITIONS = {"zrop_bank": 4, "zrop_ingress": 1}
BANKS = 4
NORTH_ROW_BANKS = (0, 1)                        # west to east, their lanes leave the ingress north
KEY_BITS = 64                                   # readout slice of a bank
CHAINS_IN_ALL = 16
CHAIN_FLOPS_MOST = 1350                         # 13.5 us a load at 100 MHz
CHAIN_SPREAD_MOST = 1                           # flops between the chains of one clock at one level
RING_CHAIN = ("scan_in[15]", "scan_out[15]")    # the top's shift constraints assume it
PLAIN_CHANNEL_UM = 12.0
SOUTH_STREET_UM = 20.0
MID_STREET_UM = 12.0
STREET_PLAY_UM = 1.0                            # the flow snaps the streets to the track grid
ROW_MATCH_UM = 1.0                              # partitions whose south edges are this close share a row
HUB_LEAST_UM = 40.0                             # the top's own cells, about 3,900 um2, at 72% beside a bank
EDGE_GAP_UM = 2.16
PLACE_STEP_UM = 0.432                           # partition origins, so an edge gap may grow by one step
WEST_ROWS_LEAST_UM = 1.0
SRAM = "fakeregfile_128x64"
SRAMS_PER_BANK = 8
UNCHAINED = ("sync_stage1", "release_stage")     # synchronizer first stages and reset synchronizers

PLATFORM = Path(os.path.expandvars("$FLOW_HOME/platforms/asap7"))


class Failed(Exception):
    pass


class Report:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.results = []

    def add(self, item, passed, text):
        key = f"floorplan/{self.level}/{item}"
        if not passed and key in self.pending:
            verdict = "OPEN"
            text += f" [open: {self.pending[key]}]"
        elif passed and key in self.pending:
            verdict = "FAIL"
            text += " [the pending row for it covers nothing and must be removed]"
        else:
            verdict = "PASS" if passed else "FAIL"
        self.results.append(verdict)
        print(f"{verdict:5} {item:12} {text}")

    def guarded(self, item, check, *args):
        """A check that cannot run fails."""
        try:
            passed, text = check(*args)
        except Failed as error:
            passed, text = False, str(error)
        self.add(item, passed, text)


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def area_um2(rect, block):
    return um(rect.dx(), block) * um(rect.dy(), block)


# SETTINGS
def read_settings(path, found=None):
    """Make assignments of the flow's settings, following include. Any other line is an error."""
    found = {} if found is None else found
    path = Path(path)
    if not path.is_file():
        raise Failed(f"settings file {path} is missing")
    for number, line in enumerate(path.read_text().replace("\\\n", " ").split("\n"), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        included = re.fullmatch(r"include\s+(\S+)", text)
        if included:
            read_settings(included[1], found)
            continue
        assigned = re.fullmatch(r"(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)", text)
        if not assigned:
            raise Failed(f"{path}:{number}: unparsed line: {line.strip()}")
        name, operator, value = assigned.groups()
        value = re.sub(r"\$\((\w+)\)", lambda match: found.get(match[1], match[0]), value)
        if operator == "+=":
            found[name] = f"{found.get(name, '')} {value}".strip()
        elif operator != "?=" or name not in found:
            found[name] = value
    return found


def platform_default(name):
    config = PLATFORM / "config.mk"
    if not config.is_file():
        raise Failed(f"the platform's {config} is missing")
    for line in config.read_text().split("\n"):
        match = re.fullmatch(rf"\s*export\s+{name}\s*\?=\s*(\S+)\s*", line)
        if match:
            return match[1]
    raise Failed(f"the platform sets no default for {name}")


def chain_counts(settings, where):
    value = settings.get("FLOW_SCAN_CHAINS")
    if value is None:
        raise Failed(f"{where} sets no FLOW_SCAN_CHAINS")
    counts = {}
    for entry in value.split():
        match = re.fullmatch(r"(\w+):(\d+)", entry)
        if not match:
            raise Failed(f"{where}: unparsed FLOW_SCAN_CHAINS entry {entry}")
        counts[match[1]] = counts.get(match[1], 0) + int(match[2])
    return counts


# DATABASE
def read_database(args):
    db = odb.dbDatabase.create()
    if args.odb:
        if not Path(args.odb).is_file():
            raise Failed(f"database {args.odb} is missing")
        odb.read_db(db, args.odb)
    else:
        lefs = [PLATFORM / "lef/asap7_tech_1x_201209.lef", PLATFORM / "lef/asap7sc7p5t_28_R_1x_220121a.lef",
                PLATFORM / f"lef/{SRAM}.lef"] + [Path(lef) for lef in args.lef]
        for lef in lefs:
            if not lef.is_file():
                raise Failed(f"LEF {lef} is missing")
        odb.read_lef(db, str(lefs[0]))
        for lef in lefs[1:]:
            odb.read_lef(db, str(lef))
        if not Path(args.def_file).is_file():
            raise Failed(f"DEF {args.def_file} is missing")
        odb.read_def(db.getTech(), str(args.def_file))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise Failed("the database holds no design")
    return db, chip.getBlock()


def is_routed(block):
    return any(net.getWire() is not None for net in block.getNets() if not net.isSpecial())


# UTILIZATION
def utilization(block, level, settings, routed):
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock():
            macros += um(master.getWidth(), block) * um(master.getHeight(), block)
        elif kind.startswith("CORE") and kind not in ("CORE_SPACER", "CORE_WELLTAP") and not kind.startswith("ENDCAP"):
            cells += um(master.getWidth(), block) * um(master.getHeight(), block)
    core = area_um2(block.getCoreArea(), block)
    if core <= 0:
        raise Failed("the core area is empty")
    figure = 100.0 * (cells + macros) / core
    measured = f"{figure:.1f}% ({cells:.0f} um2 of cells and {macros:.0f} um2 of macros in {core:.0f} um2 of core)"
    target = UTILIZATION_PCT.get(level)
    if target is None:
        return True, f"{measured}, no target at this level"
    setting = settings.get("FLOW_UTILIZATION")
    if setting is None or abs(float(setting) * 100 - target) > 0.05:
        return False, f"{measured}; FLOW_UTILIZATION is {setting}, the target {target:g}%"
    if routed:
        return abs(figure - target) <= UTILIZATION_BAND, f"{measured}, target {target:g} +- {UTILIZATION_BAND:g}"
    # Clock tree and repair only add cells, so before routing only a figure above the band is a miss.
    return figure <= target + UTILIZATION_BAND, \
        f"{measured} at placement, target {target:g} +- {UTILIZATION_BAND:g}; the lower bound is judged after routing"


# KEEP-OUT
def keepout(block, tech):
    die = block.getDieArea()
    quarter = odb.Rect(die.xMin() + die.dx() // 2, die.yMin() + die.dy() // 2, die.xMax(), die.yMax())
    faults = []

    def covers(box):
        return box.xMin() <= quarter.xMin() and box.yMin() <= quarter.yMin() and \
            box.xMax() >= quarter.xMax() and box.yMax() >= quarter.yMax()

    def enters(x0, y0, x1, y1):
        return x0 < quarter.xMax() and x1 > quarter.xMin() and y0 < quarter.yMax() and y1 > quarter.yMin()

    if not any(covers(blockage.getBBox()) and not blockage.isSoft() for blockage in block.getBlockages()):
        faults.append("no hard placement blockage covers it")
    blocked = {box.getTechLayer().getName() for obstruction in block.getObstructions()
               for box in [obstruction.getBBox()] if box.getTechLayer() is not None and covers(box)}
    highest = max(tech.findLayer(name).getRoutingLevel() for name in SUPPLY_LAYERS["zrop"])
    layers = [layer.getName() for layer in tech.getLayers()
              if layer.getType() == "ROUTING" and layer.getRoutingLevel() <= highest]
    if missing := [name for name in layers if name not in blocked]:
        faults.append(f"no routing obstruction covers it on {', '.join(missing)}")
    for inst in block.getInsts():
        box = inst.getBBox()
        if enters(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            faults.append(f"instance {inst.getName()} lies in it")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if enters(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
                    faults.append(f"pin {bterm.getName()} lies in it")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if enters(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
                    faults.append(f"supply wire of {net.getName()} enters it")
                    break
    text = f"northeast quarter x > {um(quarter.xMin(), block):g}, y > {um(quarter.yMin(), block):g} um"
    return not faults, f"{text}: {'; '.join(faults[:6])}" if faults else f"{text} is blocked on every layer and empty"


# PIN SIDES
def edge_of(box, die, tolerance):
    edges = []
    if box.xMin() - die.xMin() <= tolerance:
        edges.append("west")
    if die.xMax() - box.xMax() <= tolerance:
        edges.append("east")
    if box.yMin() - die.yMin() <= tolerance:
        edges.append("south")
    if die.yMax() - box.yMax() <= tolerance:
        edges.append("north")
    return edges


def lane_bank(name, widths):
    """The bank that an ingress lane bit serves, or None for another port."""
    match = re.fullmatch(r"(bank_(?:valid|ready|drain|index|key))\[(\d+)\]", name)
    if not match:
        return None
    width = widths[match[1]]
    if width % BANKS:
        raise Failed(f"{match[1]} has {width} bits, not a multiple of {BANKS} banks")
    return int(match[2]) // (width // BANKS)


def bus_widths(names):
    widths = {}
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            widths[match[1]] = max(widths.get(match[1], 0), int(match[2]) + 1)
    return widths


def spine(block):
    """The x span between the bank's two SRAM columns."""
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
    west = [box.xMax() for box in boxes if box.xMin() + box.xMax() < 2 * middle]
    east = [box.xMin() for box in boxes if box.xMin() + box.xMax() >= 2 * middle]
    if not west or not east:
        raise Failed("the bank has no two SRAM columns, so its spine cannot be found")
    return um(max(west), block), um(min(east), block)


def pin_rules(block, level):
    """A function from a port's name to its edge and, where the rule gives one, the span along it."""
    if level == "zrop_bank":
        low, high = spine(block)
        return lambda name: ("south", (low, high, "below the spine"))
    if level == "zrop_ingress":
        widths = bus_widths(bterm.getName() for bterm in block.getBTerms())

        die = block.getDieArea()
        corner = (um(die.xMax(), block) - 8.0, um(die.xMax(), block), "at the east corner")

        def ingress_rule(name):
            if name.startswith("hit_"):
                return "west", None
            if name == "clk_core":
                return "south", corner
            if lane_bank(name, widths) in NORTH_ROW_BANKS:
                return "north", None
            return "east", None
        return ingress_rule
    layout = Layout(block)
    if layout.ingress is None:
        raise Failed("no ingress is placed, so the hit pins have no span")
    if layout.hub is None:
        raise Failed("the south row holds no bank, so the hub cannot be found")
    beside = (layout.ingress.y0, layout.ingress.y1, "beside the ingress")
    below_hub = (*layout.hub, "below the hub")

    def top_rule(name):
        if re.match(r"hit[0-3]_", name):
            return "west", beside
        bit = re.fullmatch(r"readout_data\[(\d+)\]", name)
        if bit:
            bank = layout.bank(int(bit[1]) // KEY_BITS)
            if bank in layout.south:
                return "south", (bank.x0, bank.x1, f"below {bank.name}")
        return "south", below_hub
    return top_rule


def pin_sides(block, level, settings):
    die = block.getDieArea()
    tolerance = block.getDbUnitsPerMicron() // 2
    rule_of = pin_rules(block, level)
    faults, judged, misplaced, strays = [], 0, {}, 0
    north = settings.get("FLOW_NORTH_BANKS")
    if level == "zrop_ingress" and north is not None and north.split() != [str(bank) for bank in NORTH_ROW_BANKS]:
        faults.append(f"FLOW_NORTH_BANKS is {north}, not {' '.join(map(str, NORTH_ROW_BANKS))}")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge, span = rule_of(name)
        judged += 1
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            faults.append(f"{name} is not placed")
            strays += 1
            continue
        edges = "/".join(sorted({found for box in boxes for found in edge_of(box, die, tolerance)})) or "no edge"
        if edge not in edges.split("/"):
            misplaced.setdefault((re.sub(r"\[\d+\]$", "", name), edges, edge), []).append(name)
            strays += 1
            continue
        if span is None:
            continue
        low, high, where = span
        axis = "y" if edge in ("west", "east") else "x"
        first = min(um(box.yMin() if axis == "y" else box.xMin(), block) for box in boxes)
        last = max(um(box.yMax() if axis == "y" else box.xMax(), block) for box in boxes)
        if first < low - 1e-3 or last > high + 1e-3:
            faults.append(f"{name} at {axis} = {first:.2f} um, not {where} ({low:.2f} to {high:.2f} um)")
            strays += 1
    if judged == 0:
        raise Failed("the level has no signal port")

    # Misplaced bits of one bus are reported together.
    for (bus, found, wanted), ports in sorted(misplaced.items(), key=lambda item: -len(item[1])):
        what = ports[0] if len(ports) == 1 else f"{len(ports)} bits of {bus}"
        faults.append(f"{what} on {found}, not {wanted}")
    return not faults, f"{judged} ports judged" + \
        (f"; {strays} misplaced: {'; '.join(faults[:8])}" if faults else ", all on their edges and spans")


# MACROS
def bank_srams(block):
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
    faults = []
    if len(srams) != SRAMS_PER_BANK:
        faults.append(f"{len(srams)} SRAMs, not {SRAMS_PER_BANK}")
    columns = {"west": 0, "east": 0}
    for inst in srams:
        box = inst.getBBox()
        side = "west" if (box.xMin() + box.xMax()) / 2 < middle else "east"
        columns[side] += 1
        flush = box.xMin() == die.xMin() if side == "west" else box.xMax() == die.xMax()
        if not flush:
            faults.append(f"{inst.getName()} is not flush with the {side} edge")
        pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
        if not pins:
            faults.append(f"{inst.getName()} shows no signal pins")
            continue
        pin_x = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / len(pins)
        facing = pin_x > (box.xMin() + box.xMax()) / 2 if side == "west" else pin_x < (box.xMin() + box.xMax()) / 2
        if not facing:
            faults.append(f"{inst.getName()} ({inst.getOrient()}) turns its pins away from the spine")
    if columns["west"] != columns["east"]:
        faults.append(f"columns hold {columns['west']} and {columns['east']} SRAMs")
    return not faults, "; ".join(faults[:6]) if faults else \
        f"{len(srams)} SRAMs in two columns flush with the west and east edges, pins facing the spine"


def top_partitions(block):
    faults, found = [], {}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name in PARTITIONS:
            found.setdefault(name, []).append(inst)
            if inst.getOrient() != "R0":
                faults.append(f"{inst.getName()} is {inst.getOrient()}, not R0")
    for name, count in PARTITIONS.items():
        if len(found.get(name, [])) != count:
            faults.append(f"{len(found.get(name, []))} instances of {name}, not {count}")
    return not faults, "; ".join(faults) if faults else "four banks and the ingress, all in R0"


# TOP ARRANGEMENT
class Partition:
    def __init__(self, inst, block):
        self.inst = inst
        self.name = inst.getName()
        self.kind = "bank" if inst.getMaster().getName() == "zrop_bank" else "ingress"
        box = inst.getBBox()
        self.x0, self.y0, self.x1, self.y1 = (um(value, block) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


class Layout:
    """The top's partitions in rows by their south edges, with the hub and the streets between them."""

    def __init__(self, block):
        die = block.getDieArea()
        self.die = tuple(um(value, block) for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
        self.quarter = ((self.die[0] + self.die[2]) / 2, (self.die[1] + self.die[3]) / 2)
        partitions = [Partition(inst, block) for inst in block.getInsts() if inst.getMaster().getName() in PARTITIONS]
        if not partitions:
            raise Failed("no partition is placed")
        self.rows = []
        for partition in sorted(partitions, key=lambda partition: partition.y0):
            if self.rows and partition.y0 - self.rows[-1][0].y0 < ROW_MATCH_UM:
                self.rows[-1].append(partition)
            else:
                self.rows.append([partition])
        for row in self.rows:
            row.sort(key=lambda partition: partition.x0)
        self.south = self.rows[0]
        self.north = self.rows[1] if len(self.rows) > 1 else []
        ingresses = [partition for partition in partitions if partition.kind == "ingress"]
        self.ingress = ingresses[0] if len(ingresses) == 1 else None
        self.banks = [partition for partition in partitions if partition.kind == "bank"]

        # The hub is the south row's span without a partition, from the ingress or the die's west edge
        # to the first bank.
        self.hub = self.hub_sides = None
        first = next((index for index, partition in enumerate(self.south) if partition.kind == "bank"), None)
        if first is not None:
            west = self.south[first - 1] if first > 0 else None
            self.hub = (west.x1 if west else self.die[0], self.south[first].x0)
            self.hub_sides = (west, self.south[first])
        self.south_street = self.south[0].y0 - self.die[1]
        self.mid_street = min(partition.y0 for partition in self.north) - max(partition.y1 for partition in self.south) \
            if self.north else None

    def bank(self, index):
        for partition in self.banks:
            if bank_index(partition) == index:
                return partition
        raise Failed(f"no bank instance ends in the index {index}")


# Only which bank an instance is comes from its name. Rows, hub, streets and channels come from
# the positions alone, because banks change rows between releases.
def bank_index(partition):
    match = re.search(r"(\d+)$", partition.name)
    if not match:
        raise Failed(f"bank instance {partition.name} ends in no index")
    return int(match[1])


def names(row):
    return ", ".join(partition.name for partition in row) or "nothing"


def lane_edges(ingress):
    """The edge of the ingress master by which each bank's lanes leave it."""
    master = ingress.inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    widths = bus_widths(mterm.getName() for mterm in master.getMTerms())
    edges = {}
    for mterm in master.getMTerms():
        bank = lane_bank(mterm.getName(), widths)
        if bank is None:
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.yMax() >= height:
                    side = "north"
                elif box.yMin() <= 0:
                    side = "south"
                elif box.xMin() <= 0:
                    side = "west"
                elif box.xMax() >= width:
                    side = "east"
                else:
                    side = "no"
                edges.setdefault(bank, set()).add(side)
    if not edges:
        raise Failed(f"the {master.getName()} master shows no lane pins")
    return edges


def arrangement(block):
    layout = Layout(block)
    faults = []
    if len(layout.rows) != 2:
        faults.append(f"the partitions stand in {len(layout.rows)} row{'s' * (len(layout.rows) > 1)}, not two")
    if [partition.kind for partition in layout.south] != ["ingress", "bank", "bank"]:
        faults.append(f"the south row holds {names(layout.south)} from west to east, not the ingress and two banks")
    if [partition.kind for partition in layout.north] != ["bank", "bank"]:
        faults.append(f"the north row holds {names(layout.north)}, not two banks")
    elif [bank_index(partition) for partition in layout.north] != list(NORTH_ROW_BANKS):
        faults.append(f"the north row holds {names(layout.north)} from west to east, not banks "
                      f"{' and '.join(map(str, NORTH_ROW_BANKS))}, whose lanes leave the ingress north")

    # Ingress height and lanes
    if layout.ingress is not None and layout.banks:
        ingress_height = layout.ingress.y1 - layout.ingress.y0
        bank_height = max(partition.y1 - partition.y0 for partition in layout.banks)
        if ingress_height > bank_height + 1e-3:
            faults.append(f"the ingress is {ingress_height:.2f} um tall, over the bank's {bank_height:.2f} um")
        edges = lane_edges(layout.ingress)
        for bank in NORTH_ROW_BANKS:
            if edges.get(bank) != {"north"}:
                faults.append(f"the lanes of bank {bank} leave the ingress by its "
                              f"{'/'.join(sorted(edges.get(bank, {'no'})))} edge, not north")

    # Streets
    if abs(layout.south_street - SOUTH_STREET_UM) > STREET_PLAY_UM:
        faults.append(f"the south row stands {layout.south_street:.2f} um above the die's south edge, not about {SOUTH_STREET_UM:g}")
    if layout.mid_street is not None and abs(layout.mid_street - MID_STREET_UM) > STREET_PLAY_UM:
        faults.append(f"the mid street is {layout.mid_street:.2f} um, not about {MID_STREET_UM:g}")

    # Hub and the strip west of the ingress
    if layout.hub is None:
        faults.append("the south row holds no bank, so it has no hub")
    else:
        west, east = layout.hub_sides
        if west is None or west.kind != "ingress":
            faults.append(f"the hub, west of {east.name}, does not start at the ingress")
        if layout.hub[1] - layout.hub[0] < HUB_LEAST_UM:
            faults.append(f"the hub is {layout.hub[1] - layout.hub[0]:.2f} um wide, under {HUB_LEAST_UM:g}")
    if layout.ingress is not None:
        strips = [min(um(box.xMax(), block), layout.ingress.x0) - um(box.xMin(), block)
                  for box in (row.getBBox() for row in block.getRows())
                  if layout.ingress.y0 <= um(box.yMin(), block) and um(box.yMax(), block) <= layout.ingress.y1]
        if max(strips, default=0.0) < WEST_ROWS_LEAST_UM:
            faults.append(f"no rows of {WEST_ROWS_LEAST_UM:g} um or more lie west of the ingress for the hit buffers")

    # East ends of the rows
    east = layout.south[-1]
    gap = layout.die[2] - east.x1
    if east.kind != "bank" or not 0 <= gap <= EDGE_GAP_UM + PLACE_STEP_UM:
        faults.append(f"{east.name} stands {gap:.2f} um from the die's east edge, not a bank against it")
    if layout.north:
        east = layout.north[-1]
        gap = layout.quarter[0] - east.x1
        if not 0 <= gap <= EDGE_GAP_UM + PLACE_STEP_UM:
            faults.append(f"{east.name} stands {gap:.2f} um west of the neighbour's quarter, not against it")

    if faults:
        return False, "; ".join(faults[:8])
    hub = layout.hub[1] - layout.hub[0]
    return True, f"south row {layout.south_street:.2f} um up: {layout.south[0].name}, hub {hub:.2f} um, " \
        f"{names(layout.south[1:])}; north row across a {layout.mid_street:.2f} um mid street: {names(layout.north)}; " \
        "the ingress no taller than a bank"


# CHANNELS
def channels(block):
    layout = Layout(block)
    faults, widest = [], 0.0
    if sum(len(row) for row in layout.rows) < 2:
        raise Failed("fewer than two partitions are placed")
    for row in layout.rows:
        for west, east in zip(row, row[1:]):
            if layout.hub_sides == (west, east) and west.kind == "ingress":
                continue
            gap = east.x0 - west.x1
            widest = max(widest, gap)
            if gap <= 0 or gap > PLAIN_CHANNEL_UM + 1e-6:
                faults.append(f"{west.name} and {east.name}: {gap:.2f} um")
    if layout.mid_street is not None:
        widest = max(widest, layout.mid_street)
        if not 0 < layout.mid_street <= PLAIN_CHANNEL_UM + 1e-6:
            faults.append(f"mid street {layout.mid_street:.2f} um")
    text = f"widest plain channel {widest:.2f} um, at most {PLAIN_CHANNEL_UM:g}"
    return not faults, f"{text}; out of bounds: {'; '.join(faults)}" if faults else text


# SCAN CHAINS
def clock_port(iterm):
    """The input port behind a clock pin, through buffers, inverters and clock gates."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            break
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            break
        inst = drivers[0].getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None:
            break
        net = source.getNet()
    return None


def origin(net):
    """The port or register output behind a net, through buffers and inverters that repair added."""
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if not re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
            return drivers[0]
        net = inst.findITerm("A").getNet()
    return None


def same(first, second):
    if first is None or second is None:
        return False
    return (type(first), first.getId()) == (type(second), second.getId())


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
        chains.setdefault(int(fields[0]), []).append((int(fields[4]), fields[1], fields[2], fields[3], fields[5]))
    if not chains:
        raise Failed(f"{path} lists no chain")
    return chains


def scan_chains(block, level, settings, chain_file):
    wanted = chain_counts(settings, f"the settings of {level}")
    chains = read_chains(chain_file)
    faults, counted, lengths = [], {}, {}
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    chained = set()
    for index, rows in sorted(chains.items()):
        rows.sort()
        clocks = {row[1] for row in rows}
        ports = {(row[2], row[3]) for row in rows}
        if len(clocks) != 1 or len(ports) != 1:
            faults.append(f"chain {index} names {len(clocks)} clocks and {len(ports)} port pairs")
            continue
        clock, (port_in, port_out) = clocks.pop(), ports.pop()
        counted[clock] = counted.get(clock, 0) + 1
        if [row[0] for row in rows] != list(range(len(rows))):
            faults.append(f"chain {index} has gaps in its positions")
        if len(rows) > CHAIN_FLOPS_MOST:
            faults.append(f"chain {index} holds {len(rows)} flops, {CHAIN_FLOPS_MOST} at most")
        lengths.setdefault(clock, []).append(len(rows))
        if level == "zrop" and (clock == "clk_ring") != ((port_in, port_out) == RING_CHAIN):
            faults.append(f"chain {index} on {clock} uses {port_in}, and only the ring chain takes {RING_CHAIN[0]}")
        previous = block.findBTerm(port_in)
        if previous is None or block.findBTerm(port_out) is None:
            faults.append(f"chain {index}: no port {port_in} or {port_out}")
            continue
        previous, broken = previous.getNet(), False
        for position, _, _, _, name in rows:
            inst = flops.get(name)
            if inst is None:
                faults.append(f"chain {index} position {position}: {name} is no scan flop of the database")
                break
            chained.add(name)
            if any(word in name for word in UNCHAINED):
                faults.append(f"chain {index} holds {name}, a synchronizer flop")
            if clock_port(inst.findITerm("CLK")) != clock:
                faults.append(f"chain {index}: {name} is not clocked by {clock}")
            stage = origin(previous) if isinstance(previous, odb.dbNet) else previous
            if not broken and not same(origin(inst.findITerm("SI").getNet()), stage):
                faults.append(f"chain {index} position {position}: SI of {name} is not on the previous stage")
                broken = True
            previous = inst.findITerm("QN")
        ending = block.findBTerm(port_out).getNet()
        if not broken and not same(origin(ending), previous):
            faults.append(f"chain {index} does not end on {port_out}")
    for clock, found in sorted(lengths.items()):
        if max(found) - min(found) > CHAIN_SPREAD_MOST:
            faults.insert(0, f"the {clock} chains hold {min(found)} to {max(found)} flops, more than {CHAIN_SPREAD_MOST} flop apart")
    if counted != wanted:
        faults.append(f"chains by clock {counted}, the settings {wanted}")
    if unchained := sorted(set(flops) - chained):
        faults.append(f"{len(unchained)} scan flops are in no chain, such as {unchained[0]}")
    total = sum(counted.values())
    if level == "zrop":
        for partition, copies in PARTITIONS.items():
            total += copies * sum(chain_counts(read_settings(f"flow/{partition}/config.mk"), partition).values())
        if total != CHAINS_IN_ALL:
            faults.append(f"{total} chains over the levels, not {CHAINS_IN_ALL}")
    longest = max(len(rows) for rows in chains.values())
    text = f"{len(chains)} chains at this level (longest {longest} flops, {CHAIN_FLOPS_MOST} at most)" + \
        (f", {total} over the levels" if level == "zrop" else "")
    return not faults, f"{text}; {'; '.join(faults[:6])}" if faults else \
        f"{text}, each in one clock domain, within {CHAIN_SPREAD_MOST} flop of the others on its clock"


# ROUTING LAYERS
def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layers.add(decoder.getLayer().getName())
    return layers


def routing_layers(block, tech, level, settings, routed):
    def level_of(name):
        layer = tech.findLayer(name)
        if layer is None:
            raise Failed(f"the technology has no layer {name}")
        return layer.getRoutingLevel()

    faults = []
    top = TOP_LAYER[level]
    setting = settings.get("MAX_ROUTING_LAYER")
    source = "the level's settings" if setting else "the platform's default"
    setting = setting or platform_default("MAX_ROUTING_LAYER")
    if setting != top:
        faults.append(f"MAX_ROUTING_LAYER is {setting} ({source}), not {top}")
    pin_layers = {}
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None:
                    pin_layers.setdefault((supply, box.getTechLayer().getName()), set()).add(bterm.getName())
    for (supply, name), ports in sorted(pin_layers.items()):
        if not supply and level_of(name) > level_of(top):
            faults.append(f"pins on {name}: {', '.join(sorted(ports)[:4])}")
        if supply and level != "zrop" and name not in SUPPLY_LAYERS[level]:
            faults.append(f"supply pins of {' and '.join(sorted(ports))} on {name}, not only {SUPPLY_LAYERS[level][0]}")
    supply_layers = {box.getTechLayer().getName() for net in block.getNets() for swire in net.getSWires()
                     for box in swire.getWires() if not box.isVia() and box.getTechLayer() is not None}
    highest = max(SUPPLY_LAYERS[level], key=level_of)
    if above := sorted(name for name in supply_layers if level_of(name) > level_of(highest)):
        faults.append(f"supply wires on {', '.join(above)}, above {highest}")
    if missing := [name for name in SUPPLY_LAYERS[level] if name not in supply_layers]:
        faults.append(f"no supply straps on {', '.join(missing)}")
    if routed:
        for net in block.getNets():
            if net.isSpecial() or net.getWire() is None:
                continue
            if high := sorted(name for name in wire_layers(net.getWire()) if level_of(name) > level_of(top)):
                faults.append(f"net {net.getName()} routed on {', '.join(high)}")
    text = f"signals to {top}, supplies on {' and '.join(SUPPLY_LAYERS[level])}"
    if not routed:
        text += "; no signal is routed yet, so only settings, pins and straps were judged"
    return not faults, f"{text}: {'; '.join(faults[:6])}" if faults else text


def read_pending(path):
    """Rows of the project's own keys, those without a colon."""
    found = {}
    if Path(path).is_file():
        for line in Path(path).read_text().split("\n"):
            parts = line.split(None, 1)
            if parts and not parts[0].startswith("#") and ":" not in parts[0]:
                found[parts[0]] = parts[1].strip() if len(parts) > 1 else ""
    return found


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level and its flow settings to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TOP_LAYER))
    parser.add_argument("--odb")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[], help="more LEFs for a DEF, after the kit's")
    parser.add_argument("--settings")
    parser.add_argument("--chains")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args(sys.argv[1:])
    level = args.level
    args.settings = args.settings or f"flow/{level}/config.mk"
    args.chains = args.chains or f"build/{level}/scan_chains.tsv"
    if not args.def_file:
        args.odb = args.odb or f"build/{level}/placed.odb"
    report = Report(level, read_pending(args.pending))

    try:
        settings = read_settings(args.settings)
        db, block = read_database(args)
    except Failed as error:
        report.add("inputs", False, str(error))
        print(f"CHECK FLOORPLAN {level}: 0 passed, 1 failed")
        return 1
    tech = db.getTech()
    routed = is_routed(block)
    print(f"{level}: {args.def_file or args.odb}, {'routed' if routed else 'not routed'}; settings {args.settings}")

    report.guarded("utilization", utilization, block, level, settings, routed)
    if level == "zrop":
        report.guarded("keepout", keepout, block, tech)
        report.guarded("arrangement", arrangement, block)
        report.guarded("channels", channels, block)
    report.guarded("pins", pin_sides, block, level, settings)
    if level == "zrop_bank":
        report.guarded("macros", bank_srams, block)
    elif level == "zrop":
        report.guarded("macros", top_partitions, block)
    report.guarded("chains", scan_chains, block, level, settings, args.chains)
    report.guarded("layers", routing_layers, block, tech, level, settings, routed)

    passed, failed, open_items = (report.results.count(verdict) for verdict in ("PASS", "FAIL", "OPEN"))
    print(f"CHECK FLOORPLAN {level}: {passed} passed, {failed} failed" + (f", {open_items} open" if open_items else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
