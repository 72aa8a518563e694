import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

import klayout.db

CORNERS = {"slow": "SS", "typ": "TT", "fast": "FF"}
MODES = ("func", "shift")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return f"{head}, with uncommitted changes" if changes.strip() else head


# Cells that are placed but have no shapes, as the SRAM, whose layout the kit does not ship.
def empty_cells(layout):
    return sorted(cell.name for cell in layout.each_cell() if cell.parent_cells() and cell.child_cells() == 0
                  and all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes()))


# Layers of the LEF's supply pins.
def supply_layers(lef):
    layers = set()
    supply = False
    for line in lef.read_text().splitlines():
        words = line.split()
        if words[:1] in (["PIN"], ["OBS"]):
            supply = False
        elif words[:2] in (["USE", "POWER"], ["USE", "GROUND"]):
            supply = True
        elif supply and words[:1] == ["LAYER"]:
            layers.add(words[1])
    return ", ".join(sorted(layers)) or "none"


# Shapes and instances of each partition's cell in the top's stream, against its own GDS.
def merged_partitions(top, gds, partitions):
    found = {}
    for partition in partitions:
        own = klayout.db.Layout()
        own.read(f"build/{partition}/final.gds")
        counts = []
        for layout in (top, own):
            if not layout.has_cell(partition):
                sys.exit(f"{gds} holds no cell {partition}")
            cell = layout.cell(layout.cell_by_name(partition))
            shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
            counts.append((shapes, cell.child_instances()))
        if counts[0][0] == 0 or counts[0] != counts[1]:
            sys.exit(f"{partition} in {gds} has {counts[0][0]} shapes and {counts[0][1]} instances, "
                     f"its own GDS {counts[1][0]} and {counts[1][1]}")
        found[partition] = counts[0]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--folder", type=Path, help="default build/handoff/LEVEL")
    parser.add_argument("--partitions", nargs="*", default=[], help="the partitions that the level holds")
    parser.add_argument("--source", type=Path, help="the layout's files without their suffix, default build/LEVEL/final")
    args = parser.parse_args()
    level = args.level
    folder = args.folder or Path("build/handoff") / level
    build = Path("build") / level
    source = args.source or build / "final"
    database = source.with_suffix(".odb")
    parasitics = source.with_suffix(".spef")
    netlist = source.with_suffix(".v")
    stream_file = source.with_suffix(".gds")
    constraints = [Path(f"constraints/{level}.{mode}.sdc") for mode in MODES]

    names = [f"{level}.gds", f"{level}.lef", *(f"{level}_{corner}.lib" for corner in CORNERS),
             f"{level}.v", f"{level}.lvs.v", f"{level}.spef", *(f"{level}.{mode}.sdc" for mode in MODES)]
    for name in names:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            sys.exit(f"{path} is missing or empty")
    gds = folder / f"{level}.gds"
    layout = klayout.db.Layout()
    layout.read(str(gds))
    merged = merged_partitions(layout, gds, args.partitions)
    supply = supply_layers(folder / f"{level}.lef")

    # WHERE EACH FILE COMES FROM
    # A partition's abstract is the flow's own. The top writes its own here, and its stream
    # already takes in the partitions' layouts.
    sources = [database, parasitics, netlist, stream_file]
    if args.partitions:
        stream = f"copy of {stream_file}, which holds the partitions' own layouts, merged by the stream stage"
        lef = f"write_abstract_lef from {database}"
        views = f"written from {database} and {parasitics}, no driver on the clock ports, derates left to the chip"
        for partition in args.partitions:
            sources += [Path(f"build/{partition}/{partition}.lef"),
                        *(Path(f"build/{partition}/{partition}_{corner}.lib") for corner in CORNERS)]
    else:
        stream = f"copy of {stream_file}"
        lef = f"copy of {build / level}.lef, written from {database} by the flow's abstract stage"
        views = f"copy of {build / level}_CORNER.lib, written from {database} and {parasitics} by the flow's abstract stage"
        sources += [build / f"{level}.lef", *(build / f"{level}_{corner}.lib" for corner in CORNERS)]
    sources += constraints
    origins = [stream, f"{lef}, supply pins on {supply}"]
    origins += [f"{name} ({corner}), " + views.replace("CORNER", corner) for corner, name in CORNERS.items()]
    origins += [
        f"copy of {netlist}, logical, without taps, fill, decap or supply pins",
        f"write_verilog -include_pwr_gnd from {database}, with taps, fill, decap and supply pins",
        f"copy of {parasitics}, for every corner",
    ]
    origins += [f"{sdc} as read on {database} and written by write_sdc, propagated clocks" for sdc in constraints]

    # MANIFEST
    lines = [f"{level} handoff", "", f"Commit {commit()}.", "", "Sources:"]
    width = max(len(str(path)) for path in sources)
    lines += [f"  {str(path):<{width}}  sha256 {sha256(path)}" for path in sources]
    lines += ["", "Files:"]
    width = max(len(name) for name in names)
    sizes = [str((folder / name).stat().st_size) for name in names]
    size_width = max(len(size) for size in sizes)
    lines += [f"  {name:<{width}}  {size:>{size_width}} bytes  {origin}" for name, size, origin in zip(names, sizes, origins)]
    lines += ["", "Notes:"]
    lines.append(f"  The kit has one set of extraction rules, so {level}.spef is the only extraction. The slow, typical "
                 "and fast corners all read this one file, and there is no SPEF of its own for any corner.")
    for partition, (shapes, instances) in merged.items():
        lines.append(f"  {level}.gds holds {partition} with {shapes} shapes and {instances} instances, "
                     "as many as its own GDS.")
    for cell in empty_cells(layout):
        lines.append(f"  {cell} is an empty cell in {level}.gds, because the kit ships no layout for it "
                     "and the stream allows it to stay empty.")
    lines.append("  The SDC port delays count from the clock pin of the register nearest the mean clock arrival "
                 "at all three corners, as the committed constraints choose it once the tree is built.")
    (folder / "MANIFEST").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
