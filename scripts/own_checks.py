import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

LEVELS = ("zrop_bank", "zrop_ingress", "zrop")
PARTITIONS = ("zrop_bank", "zrop_ingress")
HOLD_AREA_PCT = 2.0         # at most, release 1.1
DIE_AREA_UM2 = 78000.0      # at most, release 1.1: the L's bounding box
SLVT_CELLS_PCT = 28.0       # at most
IR_DROP_PCT = 3.0           # a rail, top and partition together
RAILS = ("VDD", "VSS")
TOOL_SECONDS = 900
# Release 1.2's top, on release 1.1's partitions.
ECO_TOP = "zrop_eco"
ECO_DATABASE = Path("build/eco-top/build/zrop/final.odb")
ECO_REPORT = Path("build/signoff/zrop-eco-final/report.json")


class Failed(Exception):
    pass


def pairs(entries):
    found = {}
    for entry in entries or []:
        if "=" not in entry:
            raise SystemExit(f"expected LEVEL=PATH, got {entry}")
        level, path = entry.split("=", 1)
        found[level] = path
    return found


def run(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TOOL_SECONDS)
    except FileNotFoundError:
        raise Failed(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise Failed(f"{' '.join(command[:4])} ran past {TOOL_SECONDS} s")
    return result.returncode, result.stdout + result.stderr


# CELL MIX
def cell_mix(database):
    if not Path(database).is_file():
        raise Failed(f"database {database} is missing")
    code, text = run(["openroad", "-python", "-no_splash", "-exit", "scripts/cell_mix.py", str(database)])
    match = re.search(r"^MIX cells (\d+) area (\S+) slvt (\d+) hold (\d+) hold_area (\S+)$", text, re.M)
    if code != 0 or not match:
        error = re.search(r"^MIX error: .*", text, re.M)
        raise Failed(error[0] if error else f"cell_mix.py gave no figures for {database}")
    blocks = {name: int(count) for name, count in re.findall(r"^MIX block (\S+) (\d+)$", text, re.M)}
    die = re.search(r"^MIX die (\S+) (\S+)$", text, re.M)
    if not die:
        raise Failed(f"cell_mix.py gave no die size for {database}")
    return {"die": (float(die[1]), float(die[2])), "cells": int(match[1]), "area": float(match[2]), "slvt": int(match[3]), "hold": int(match[4]),
            "hold_area": float(match[5]), "blocks": blocks}


def copies(mixes):
    """How often each level stands in the chip, from the top's database."""
    top = mixes["zrop"]["blocks"]
    found = {"zrop": 1}
    for partition in PARTITIONS:
        if not top.get(partition):
            raise Failed(f"the top's database holds no {partition}")
        found[partition] = top[partition]
    return found


def hold_buffers(mixes):
    count = copies(mixes)
    area = sum(mixes[level]["area"] * count[level] for level in LEVELS)
    hold = sum(mixes[level]["hold_area"] * count[level] for level in LEVELS)
    figure = 100 * hold / area
    levels = ", ".join(f"{level} {100 * mixes[level]['hold_area'] / mixes[level]['area']:.2f}% "
                       f"({mixes[level]['hold']} cells)" for level in LEVELS)
    cells = sum(mixes[level]["hold"] * count[level] for level in LEVELS)
    return figure <= HOLD_AREA_PCT, f"{figure:.2f}% of cell area ({cells} cells), at most {HOLD_AREA_PCT:g}%", \
        f"flat, banks counted {count['zrop_bank']} times; {levels}"


def die_area(mixes):
    width, height = mixes["zrop"]["die"]
    figure = width * height
    return figure <= DIE_AREA_UM2, f"{figure:,.1f} um2, at most {DIE_AREA_UM2:,.0f} um2", \
        f"the top's bounding box, {width:.3f} x {height:.3f} um"


def slvt(mixes):
    count = copies(mixes)
    cells = sum(mixes[level]["cells"] * count[level] for level in LEVELS)
    fast = sum(mixes[level]["slvt"] * count[level] for level in LEVELS)
    figure = 100 * fast / cells
    levels = ", ".join(f"{level} {100 * mixes[level]['slvt'] / mixes[level]['cells']:.1f}%" for level in LEVELS)
    return figure <= SLVT_CELLS_PCT, f"{figure:.1f}% of {cells} cells, at most {SLVT_CELLS_PCT:g}%", \
        f"flat, no taps, fill or decap; {levels}"


# IR DROP
def drops(report, database):
    """{rail: drop in % of the supply} from a sign-off run's report."""
    report = Path(report)
    if not report.is_file():
        raise Failed(f"{report} is missing; it comes from a whole sign-off run")
    if database and database.is_file() and report.stat().st_mtime < database.stat().st_mtime:
        raise Failed(f"{report} is older than {database}; run sign-off again")
    try:
        run = json.loads(report.read_text())
        check = run["checks"]["ir"]
        items = check["items"]
    except (ValueError, KeyError, TypeError):
        if "ir" in (run.get("not_run") or []) if isinstance(run, dict) else False:
            raise Failed(f"the run in {report.parent} left the ir check out")
        raise Failed(f"{report} has no ir check")
    found = {}
    for item in items:
        rail = item.get("name", "").removeprefix("drop/")
        match = re.match(r"([0-9.eE+-]+) %", item.get("text", ""))
        if rail in RAILS and match:
            found[rail] = float(match[1])
    if missing := [rail for rail in RAILS if rail not in found]:
        if check.get("status") == "error":
            text = "; ".join(item.get("text", "") for item in items)
            raise Failed(f"the ir check in {report} stopped with an error: {text[:300]}")
        raise Failed(f"{report} gives no drop for {' or '.join(missing)}")
    return found


def ir_drop(reports, databases, defaults, rail):
    # Only the level's own sign-off report is held to the date of its routed database.
    def fresh(level):
        return databases[level] if reports[level] == defaults[level] else None

    top = drops(reports["zrop"], fresh("zrop"))
    worst = None
    parts = []
    for partition in PARTITIONS:
        inner = drops(reports[partition], fresh(partition))
        total = top[rail] + inner[rail]
        parts.append(f"top {top[rail]:.2f}% + {partition} {inner[rail]:.2f}%")
        worst = total if worst is None else max(worst, total)
    return worst <= IR_DROP_PCT, f"{worst:.2f}% of the supply, at most {IR_DROP_PCT:g}%", "; ".join(parts)


def default_report(level):
    return Path(f"build/signoff/{level}-final/report.json")


# FLOORPLAN ITEMS
def floorplan_item(level, item, database, definition, lefs=(), routed=False):
    """One item of the floorplan check, run on the routed database."""
    command = ["openroad", "-python", "-no_splash", "-exit", "scripts/check_floorplan.py", level, "--pending", "/dev/null"]
    if definition:
        if not Path(definition).is_file():
            raise Failed(f"DEF {definition} is missing")
        command += ["--def", definition] + [word for lef in lefs for word in ("--lef", lef)]
    else:
        if not Path(database).is_file():
            raise Failed(f"database {database} is missing")
        command += ["--odb", str(database)]
    _, text = run(command)
    match = re.search(rf"^(PASS|FAIL|OPEN)\s+{item}\s+(.*)$", text, re.M)
    if not match:
        inputs = re.search(r"^FAIL\s+inputs\s+(.*)$", text, re.M)
        raise Failed(inputs[1] if inputs else f"check_floorplan.py gave no {item} line")
    state = re.search(rf"^{level}: .*, (routed|not routed); settings", text, re.M)
    if not state:
        raise Failed("check_floorplan.py did not say whether the database is routed")
    where = f"check_floorplan.py on {definition or database}"
    if routed and state[1] != "routed":
        alone = "passes" if match[1] == "PASS" else "fails"
        return False, match[2], f"{where}, which is not routed, and the figure alone {alone}; " \
            "the target stands on the routed database"
    return match[1] == "PASS", match[2], where


def main():
    parser = argparse.ArgumentParser(description="The specification's targets that sign-off does not measure.")
    parser.add_argument("--odb", action="append", help="LEVEL=PATH in place of build/LEVEL/STAGE.odb")
    parser.add_argument("--report", action="append", help="LEVEL=PATH in place of the level's sign-off report")
    parser.add_argument("--def", dest="definitions", action="append", help="LEVEL=PATH, a DEF for the floorplan items")
    parser.add_argument("--lef", action="append", default=[], help="a partition's LEF for a DEF of the top")
    parser.add_argument("--stage", choices=("placed", "final"), default="final",
                        help="the databases to read; the targets stand on the routed ones")
    parser.add_argument("--top", choices=("zrop", ECO_TOP), default="zrop",
                        help="the top whose database and sign-off report stand for zrop")
    args = parser.parse_args()
    databases = {level: Path(f"build/{level}/{args.stage}.odb") for level in LEVELS}
    defaults = {level: default_report(level) for level in LEVELS}
    if args.top == ECO_TOP:
        if args.stage != "final":
            parser.error(f"{ECO_TOP} has no {args.stage} database, only the routed {ECO_DATABASE}")
        databases["zrop"], defaults["zrop"] = ECO_DATABASE, ECO_REPORT
        print(f"top   {ECO_TOP}: database {ECO_DATABASE}, sign-off report {ECO_REPORT}")
    databases |= {level: Path(path) for level, path in pairs(args.odb).items()}
    reports = defaults | {level: Path(path) for level, path in pairs(args.report).items()}
    definitions = pairs(args.definitions)

    mixes = {}

    def mix_of_all():
        for level in LEVELS:
            if level not in mixes:
                mixes[level] = cell_mix(databases[level])
        return mixes

    checks = [
        ("hold_buffers", lambda: hold_buffers(mix_of_all())),
        ("slvt_cells", lambda: slvt(mix_of_all())),
        ("die_area", lambda: die_area(mix_of_all())),
        *[(f"ir_drop_{rail}", lambda rail=rail: ir_drop(reports, databases, defaults, rail)) for rail in RAILS],
        *[(f"utilization_{level.removeprefix('zrop_')}",
           lambda level=level: floorplan_item(level, "utilization", databases[level], definitions.get(level),
                                              routed=True))
          for level in PARTITIONS],
        ("channels", lambda: floorplan_item("zrop", "channels", databases["zrop"], definitions.get("zrop"), args.lef)),
    ]
    failed = 0
    for name, check in checks:
        try:
            passed, figure, detail = check()
        except Failed as error:
            passed, figure, detail = False, "no figure", f"cannot run: {error}"
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL':5} {name:20} {figure}  [{detail}]")
    print(f"OWN-CHECKS {'PASS' if not failed else 'FAIL'}: {len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
