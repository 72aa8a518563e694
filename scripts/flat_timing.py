import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat  # noqa: E402

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
CROSSING = {"SS": "setup", "FF": "hold"}
EXCERPT_HEADS = ("mode ", "paths across", "FLAT-TIMING")


def figures(text, label, crossing, partitioned):
    """Slack, annotation, clocking and path lines of one session."""
    found = {}
    for check in ("setup", "hold"):
        match = re.search(rf"^FLAT {check} wns (\S+) tns (\S+)$", text, re.M)
        if not match:
            raise flat.Failed(f"{label}: no {check} slack in the log")
        try:
            found[check] = (float(match[1]), float(match[2]))
        except ValueError:
            raise flat.Failed(f"{label}: unparsed {check} slack {match[1]} {match[2]}")
    annotation = re.search(r"^FLAT annotation (\d+) partial (\d+) missing$", text, re.M)
    clocking = re.search(r"^FLAT unclocked (\d+)$", text, re.M)
    if not annotation or not clocking:
        raise flat.Failed(f"{label}: no annotation or clocking line in the log")
    found["partial"], found["missing"] = int(annotation[1]), int(annotation[2])
    found["unclocked"] = int(clocking[1])
    found["paths"] = re.findall(r"^FLAT path (setup|hold) (\S+) (\S+) (\S+)$", text, re.M)
    done = re.search(rf"^FLAT crossing {crossing} done (\d+) of (\d+)$", text, re.M)
    if not done:
        raise flat.Failed(f"{label}: no {crossing} paths across partition boundaries in the log")
    found["crossing"] = re.findall(rf"^FLAT crossing ({crossing}) (-?[\d.]+) (\S+) (\S+) (\S+) (\S+)$", text, re.M)
    if len(found["crossing"]) != int(done[1]):
        raise flat.Failed(f"{label}: {done[1]} paths across partition boundaries, but {len(found['crossing'])} parsed")
    if partitioned and not found["crossing"]:
        raise flat.Failed(f"{label}: no {crossing} path crosses a partition boundary among the {done[2]} searched")
    return found


def main():
    parser = argparse.ArgumentParser(description="Flat setup and hold across the levels, one session a mode and corner.")
    parser.add_argument("--top", default="zrop")
    parser.add_argument("--stage", choices=("placed", "final"), help="default: final once the top has one, else placed")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", default=None)
    parser.add_argument("--case", help="Tcl read after the SDC, for a bad case")
    parser.add_argument("--excerpt", help="write this file from the summary in --out of an earlier run, and run nothing")
    args = parser.parse_args()
    folder = Path(args.out or f"build/own-checks/flat/{args.top}")

    # EXCERPT
    if args.excerpt:
        try:
            target = flat.make_target("flat-timing", args.top)
            text = flat.excerpt(folder / "summary.txt", target, EXCERPT_HEADS,
                                f"python3 scripts/flat_timing.py --excerpt {args.excerpt}", ("note:",))
        except flat.Failed as error:
            print(f"FLAT-TIMING FAIL excerpt: {error}")
            sys.exit(1)
        Path(args.excerpt).parent.mkdir(parents=True, exist_ok=True)
        Path(args.excerpt).write_text(text)
        print(f"flat     wrote {args.excerpt} from {folder / 'summary.txt'}")
        return

    stage = args.stage or flat.latest_stage(args.top)
    folder.mkdir(parents=True, exist_ok=True)
    run = flat.run_line("flat-timing", args.case, args.top)
    lines = []

    def say(line=""):
        print(line)
        lines.append(line)

    def finish(code):
        (folder / "summary.txt").write_text(f"run: {run}\n\n" + "\n".join(lines) + "\n")
        sys.exit(code)

    try:
        design = flat.inputs(args.top, stage, folder, args.threads)
        for corner in CORNERS:
            flat.liberty(corner, folder)
        say(f"flat     {args.top} at stage {stage}: {design['note']}")
        for instance, level in design["instances"]:
            say(f"flat     {instance} linked from the netlist of {level}")

        def one(session):
            mode, corner = session
            label = f"{mode}_{corner}"
            log = flat.session("scripts/flat_timing.tcl", args.top, mode, corner, design, folder, label, args.case,
                               {"FLAT_CROSSING": CROSSING[corner]})
            return label, figures(log, label, CROSSING[corner], bool(design["instances"]))

        sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
        with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
            results = dict(pool.map(one, sessions))
    except flat.Failed as error:
        say(f"FLAT-TIMING FAIL {args.top}: {error}")
        finish(1)

    # TABLE
    say()
    say(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}  verdict")
    failed = []
    for mode, corner in sessions:
        label = f"{mode}_{corner}"
        found = results[label]
        faults = []
        for check in ("setup", "hold"):
            if found[check][0] < 0:
                faults.append(f"{check} {found[check][0]:.1f} ps")
        if found["unclocked"]:
            faults.append(f"{found['unclocked']} unclocked register pins")
        if found["missing"] or found["partial"]:
            faults.append(f"{found['missing']} drivers without parasitics, {found['partial']} partly without")
        verdict = "PASS" if not faults else "FAIL " + ", ".join(faults)
        if faults:
            failed.append(label)
        say(f"{mode:6} {corner:6} {found['setup'][0]:10.1f} {found['setup'][1]:10.1f} "
            f"{found['hold'][0]:10.1f} {found['hold'][1]:10.1f}  {verdict}")
    say("(ps; slack with 5% OCV, 35 ps setup and 8 ps hold uncertainty)")

    # WORST PATHS
    for mode, corner in sessions:
        label = f"{mode}_{corner}"
        say()
        say(f"worst paths, {mode} at {corner} (full reports {folder}/{label}.setup.rpt and .hold.rpt)")
        for check, slack, start, end in results[label]["paths"]:
            say(f"  {check:5} {float(slack):8.1f}  {start} -> {end}")

    # PATHS ACROSS PARTITION BOUNDARIES
    # Each mode gives setup at SS and hold at FF.
    for mode in MODES if design["instances"] else ():
        for corner, check in CROSSING.items():
            label = f"{mode}_{corner}"
            found = results[label]
            say()
            say(f"paths across partition boundaries, {mode} {check} at {corner}, worst {len(found['crossing'])} "
                f"from cell to cell, chip ports left out (full report {label}.crossing.rpt beside the summary)")
            say(f"  {'check':5} {'slack':>8}  {'from':>9}    {'to':9}  start -> end")
            for _, slack, start_owner, end_owner, start, end in found["crossing"]:
                say(f"  {check:5} {float(slack):8.1f}  {start_owner:>9} -> {end_owner:9}  {start} -> {end}")

    say()
    if stage != "final":
        say(f"note: {design['note']}; these figures are estimates and sign nothing off")
    if failed:
        say(f"FLAT-TIMING FAIL {args.top} ({stage}): {', '.join(failed)}")
        finish(1)
    say(f"FLAT-TIMING PASS {args.top} ({stage})")
    finish(0)


if __name__ == "__main__":
    main()
