import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat  # noqa: E402

MODES = ("func", "shift")
CORNERS = ("SS", "FF")


def figures(text, label):
    """Slack, annotation and clocking lines of one session."""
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
    return found


def main():
    parser = argparse.ArgumentParser(description="Flat setup and hold across the levels, one session a mode and corner.")
    parser.add_argument("--top", default="zrop")
    parser.add_argument("--stage", choices=("placed", "final"), help="default: final once the top has one, else placed")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", default=None)
    parser.add_argument("--case", help="Tcl read after the SDC, for a bad case")
    args = parser.parse_args()
    stage = args.stage or flat.latest_stage(args.top)
    folder = Path(args.out or f"build/own-checks/flat/{args.top}")
    folder.mkdir(parents=True, exist_ok=True)

    try:
        design = flat.inputs(args.top, stage, folder, args.threads)
        for corner in CORNERS:
            flat.liberty(corner, folder)
        print(f"flat     {args.top} at stage {stage}: {design['note']}")
        for instance, level in design["instances"]:
            print(f"flat     {instance} linked from the netlist of {level}")

        def one(session):
            mode, corner = session
            label = f"{mode}_{corner}"
            return label, figures(flat.session("scripts/flat_timing.tcl", args.top, mode, corner, design, folder, label,
                                              args.case), label)

        sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
        with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
            results = dict(pool.map(one, sessions))
    except flat.Failed as error:
        print(f"FLAT-TIMING FAIL {args.top}: {error}")
        sys.exit(1)

    # TABLE
    print()
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}  verdict")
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
        print(f"{mode:6} {corner:6} {found['setup'][0]:10.1f} {found['setup'][1]:10.1f} "
              f"{found['hold'][0]:10.1f} {found['hold'][1]:10.1f}  {verdict}")
    print("(ps; slack with 5% OCV, 35 ps setup and 8 ps hold uncertainty)")

    # WORST PATHS
    for mode, corner in sessions:
        label = f"{mode}_{corner}"
        print(f"\nworst paths, {mode} at {corner} (full reports {folder}/{label}.setup.rpt and .hold.rpt)")
        for check, slack, start, end in results[label]["paths"]:
            print(f"  {check:5} {float(slack):8.1f}  {start} -> {end}")

    print()
    if stage != "final":
        print(f"note: {design['note']}; these figures are estimates and sign nothing off")
    if failed:
        print(f"FLAT-TIMING FAIL {args.top} ({stage}): {', '.join(failed)}")
        sys.exit(1)
    print(f"FLAT-TIMING PASS {args.top} ({stage})")


if __name__ == "__main__":
    main()
