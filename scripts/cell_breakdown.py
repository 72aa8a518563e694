import argparse
import re
import sys
from pathlib import Path

import odb

LEVELS = ("zrop", "zrop_bank", "zrop_ingress")

# CLASSES
# Each placed instance takes the first class whose rule matches its leaf name (after the last
# "/"), its master or the nets it drives. Classes after the marker are not standard cells and
# stay out of the cell count, as in the project's own checks.
CLASSES = [
    ("hold buffers", "name", r"hold\d+"),
    ("clock tree", "name", r"clk(buf|delay|load)\w*"),
    ("clock tree", "master", r"ICG"),
    ("clock tree", "drives", "CLOCK"),
    ("scan flops", "master", r"SDF"),
    ("other flops", "master", r"DFF"),
    ("tie cells", "master", r"TIE(HI|LO)"),
    ("port buffers", "name", r"(input|output)\d+"),
    ("repeaters", "name", r"(wire|max_length|load_slew|place|rebuffer|split)\d+"),
    ("logic", "name", r"_\d+_"),
    None,
    ("taps", "master", r"TAPCELL"),
    ("decap", "master", r"DECAP"),
    ("fill", "master", r"FILLER"),
    ("SRAMs", "master", r"fakeregfile_"),
    ("partitions", "block", ""),
]


def counted_classes(table):
    split = table.index(None)
    return list(dict.fromkeys(row[0] for row in table[:split])), \
        list(dict.fromkeys(row[0] for row in table[split + 1:]))


def drives(inst, kind):
    return any(term.isOutputSignal() and term.getNet() and term.getNet().getSigType() == kind
               for term in inst.getITerms())


def classify(inst, table):
    leaf = inst.getName().rsplit("/", 1)[-1]
    master = inst.getMaster()
    for row in table:
        if row is None:
            continue
        name, rule, pattern = row
        if rule == "name" and re.fullmatch(pattern, leaf):
            return name
        if rule == "master" and re.match(pattern, master.getName()):
            return name
        if rule == "drives" and not master.isBlock() and drives(inst, pattern):
            return name
        if rule == "block" and master.isBlock():
            return name
    return None


def level_counts(path, table):
    if not Path(path).is_file():
        raise SystemExit(f"BREAKDOWN error: database {path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise SystemExit(f"BREAKDOWN error: {path} holds no design")
    counts, blocks, unknown = {}, {}, []
    for inst in block.getInsts():
        name = classify(inst, table)
        if name is None:
            unknown.append(f"{inst.getName()} ({inst.getMaster().getName()})")
            continue
        counts[name] = counts.get(name, 0) + 1
        if inst.getMaster().isBlock():
            blocks[inst.getMaster().getName()] = blocks.get(inst.getMaster().getName(), 0) + 1
    return counts, blocks, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--without", action="append", default=[], help="drop a class from the table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    table = [row for row in CLASSES if row is None or row[0] not in args.without]
    counted, apart = counted_classes(table)

    counts, blocks = {}, {}
    failed = False
    for level in LEVELS:
        counts[level], blocks[level], unknown = level_counts(Path(args.build) / level / "final.odb", table)
        if unknown:
            failed = True
            print(f"BREAKDOWN error: {len(unknown)} cells of {level} match no class, for example")
            for entry in unknown[:5]:
                print(f"  {entry}")
    if failed:
        return 1

    # FLAT COUNT
    copies = {"zrop": 1}
    for partition in ("zrop_bank", "zrop_ingress"):
        copies[partition] = blocks["zrop"].get(partition, 0)
        if not copies[partition]:
            print(f"BREAKDOWN error: the top's database holds no {partition}")
            return 1
    flat = {name: sum(counts[level].get(name, 0) * copies[level] for level in LEVELS)
            for name in counted + apart}
    total = sum(flat[name] for name in counted)

    # TABLE
    header = f"{'Class':<16}{'zrop':>10}{'zrop_bank':>11}{'zrop_ingress':>14}{'flat':>10}{'share':>8}"
    lines = [f"Placed cells of the routed design, banks counted {copies['zrop_bank']} times", "", header,
             "-" * len(header)]
    for name in counted:
        row = [counts[level].get(name, 0) for level in LEVELS]
        lines.append(f"{name:<16}{row[0]:>10,}{row[1]:>11,}{row[2]:>14,}{flat[name]:>10,}"
                     f"{100 * flat[name] / total:>7.1f}%")
    sums = [sum(counts[level].get(name, 0) for name in counted) for level in LEVELS]
    lines += ["-" * len(header), f"{'cells':<16}{sums[0]:>10,}{sums[1]:>11,}{sums[2]:>14,}{total:>10,}", "",
              "Not counted as cells", ""]
    for name in apart:
        row = [counts[level].get(name, 0) for level in LEVELS]
        lines.append(f"{name:<16}{row[0]:>10,}{row[1]:>11,}{row[2]:>14,}{flat[name]:>10,}")
    lines.append("")
    lines.append("Rules, first match wins")
    for row in table:
        if row is not None:
            lines.append(f"  {row[0]:<16}{row[1]:<8}{row[2]}")
    text = "\n".join(lines) + "\n"

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(text, end="")
    print(f"BREAKDOWN cells {total}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
