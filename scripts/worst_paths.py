import argparse
import json
import re
import sys
from datetime import datetime, timezone
from pathlib import Path

LEVELS = ("zrop_bank", "zrop_ingress", "zrop")
MODES = ("func", "shift")
CHECKS = (("setup", "SS", "max"), ("hold", "FF", "min"))
SHOWN = 3

# Report times are in ns with four digits, so three rounded values may disagree by 0.15 ps.
ROUNDING_NS = 0.00015

NUMBER = r"-?\d+(?:\.\d+)?"
ROW = re.compile(rf"^\s*(?:{NUMBER}\s+)+\S.*$")
TOTAL = re.compile(rf"^\s*({NUMBER})\s+data (arrival|required) time$")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")
POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \(.*\))?$")
FIELD = re.compile(r"^Path (Group|Type): (.+)$")
NOTE = re.compile(r"^\s+\(.*\)$")
HEADING = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
RULE = re.compile(r"^-+$")
WARNING = re.compile(r"^\[WARNING [A-Z]+-\d+\] .*$")


class ReportError(Exception):
    pass


# REPORT_CHECKS PARSER
def read_paths(path, path_type):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not any(line.strip() for line in lines):
        raise ReportError(f"{path} is empty")

    paths, warnings = [], []
    current = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if line.startswith("Startpoint:"):
            if current is not None:
                finish(current, path_type)
            current = {"where": where, "arrival": None, "required": None, "slack": None}
            paths.append(current)
        if not line.strip() or RULE.match(line) or HEADING.match(line):
            continue
        if WARNING.match(line):
            warnings.append(line.strip())
            continue
        if current is None:
            raise ReportError(f"{where}: text before the first path: {line.strip()}")
        if current["slack"] is not None:
            raise ReportError(f"{where}: text after the slack of the path from {current['where']}: {line.strip()}")

        if match := POINT.match(line):
            current[match.group(1)] = match.group(2)
        elif match := FIELD.match(line):
            current[match.group(1)] = match.group(2).strip()
        elif match := SLACK.match(line):
            current["slack"] = float(match.group(1))
        elif match := TOTAL.match(line):
            # The summary under each path repeats the arrival time negated, so only the first is kept.
            if current[match.group(2)] is None:
                current[match.group(2)] = float(match.group(1))
        elif NOTE.match(line) or (ROW.match(line) and not re.search(r"\d\s+(slack|data \w+ time)\b", line)):
            continue
        else:
            raise ReportError(f"{where}: line not understood: {line.strip()}")

    if not paths:
        raise ReportError(f"{path} holds no path")
    finish(paths[-1], path_type)
    return paths, warnings


def finish(path, path_type):
    labels = {"Startpoint": "Startpoint:", "Endpoint": "Endpoint:", "Group": "Path Group:", "Type": "Path Type:",
              "arrival": "data arrival time", "required": "data required time", "slack": "slack"}
    for key, label in labels.items():
        if path.get(key) is None:
            raise ReportError(f"the path at {path['where']} ends without its '{label}' line")
    if path["Type"] != path_type:
        raise ReportError(f"the path at {path['where']} is of type {path['Type']}, expected {path_type}")
    margin = path["required"] - path["arrival"] if path_type == "max" else path["arrival"] - path["required"]
    if abs(margin - path["slack"]) > ROUNDING_NS:
        raise ReportError(f"the path at {path['where']} gives slack {path['slack']} ns, "
                          f"but its arrival and required times give {margin:.4f} ns")


def run_worst(facts, side):
    if not facts.is_file():
        raise ReportError(f"{facts} is missing")
    with facts.open() as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and fields[1] == side:
                return float(fields[2])
    raise ReportError(f"{facts} has no worst {side} slack")


# RUN IDENTITY
def run_identity(level, run):
    source = run / "report.json"
    if not source.is_file():
        raise ReportError(f"{source} is missing")
    try:
        report = json.loads(source.read_text())
    except json.JSONDecodeError as error:
        raise ReportError(f"{source} is not JSON: {error}")
    if report.get("top") != level:
        raise ReportError(f"{source} is a run of {report.get('top')}, not of {level}")

    facts = [f"{label} {report[key]}" for key, label in (("version", "signoff"), ("verdict", "verdict"))
             if key in report]
    heading = f"``{level}``, sign-off run ``{report.get('name', run.name)}`` ({', '.join(facts)})."
    stamped = [f"{key} {report[key]}" for key in ("date", "time", "started", "commit", "git", "revision")
               if key in report]
    if stamped:
        return [heading, f"The run gives {', '.join(stamped)}."]
    written = datetime.fromtimestamp(source.stat().st_mtime, timezone.utc)
    return [heading, f"Its report.json holds no date or commit and was written {written:%Y-%m-%d %H:%M} UTC."]


# LEVEL TABLE
def level_rows(run):
    rows, counts, warnings = [], [], {}
    for mode in MODES:
        for check, corner, side in CHECKS:
            folder = run / "timing" / mode / corner
            paths, found = read_paths(folder / f"{check}.rpt", side)
            for warning in found:
                warnings.setdefault(warning, []).append(f"{mode} {check}")
            worst = sorted(paths, key=lambda path: path["slack"])
            expected = run_worst(folder / "sta.tsv", side)
            if abs(worst[0]["slack"] - expected) > ROUNDING_NS:
                raise ReportError(f"{folder / f'{check}.rpt'}: worst path {worst[0]['slack']} ns, "
                                  f"but the run's worst {side} slack is {expected} ns in sta.tsv")
            groups = list(dict.fromkeys(path["Group"] for path in paths))
            counts.append(f"{mode} {check} {len(paths)} ({', '.join(groups)})")
            for path in worst[:SHOWN]:
                rows.append([mode, f"{check} {corner}", path["Group"], f"``{path['Startpoint']}``",
                             f"``{path['Endpoint']}``", f"{path['slack'] * 1000:.1f}"])
    return rows, counts, warnings


def simple_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    right = {len(header) - 1}

    def line(cells):
        return "  ".join(cell.rjust(width) if column in right else cell.ljust(width)
                         for column, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    rule = "  ".join("=" * width for width in widths)
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="project tree that holds build/signoff")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header = ["Mode", "Check", "Group", "Start point", "End point", "Slack (ps)"]
    lines = []
    try:
        for level in LEVELS:
            run = Path(args.root) / "build" / "signoff" / f"{level}-final"
            identity = run_identity(level, run)
            rows, counts, warnings = level_rows(run)
            lines += identity + [""]
            lines += simple_table(header, rows)
            lines += ["", f"Paths in the reports: {'; '.join(counts)}."]
            lines += [f"Warning in the {', '.join(reports)} reports: ``{warning}``"
                      for warning, reports in warnings.items()]
            lines += ["", ""]
    except ReportError as error:
        print(f"WORST error: {error}")
        return 1

    text = "\n".join(lines[:-1])
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
