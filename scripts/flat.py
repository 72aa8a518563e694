import datetime
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PARTITIONS = ("zrop_bank", "zrop_ingress")
PLATFORM = Path(os.path.expandvars("$FLOW_HOME/platforms/asap7"))
LIBERTY = PLATFORM / "lib/NLDM"
SRAM_LIBERTY = LIBERTY / "fakeregfile_128x64.lib"
FAMILIES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
FLAVORS = ("RVT", "LVT", "SLVT")
SESSION_SECONDS = 3600


class Failed(Exception):
    pass


# RELEASE 1.2
# The ECO's top is release 1.1's top module changed on its routed database, so it keeps the
# module, the constraints and the partitions. It has a routed stage only.
ECO_TOP = "zrop_eco"
ECO_DATABASE = Path("build/eco-top/build/zrop/final.odb")
ECO_SIGNOFF_RUN = Path("build/signoff/zrop-eco-final")


def module_of(level):
    return "zrop" if level == ECO_TOP else level


def database(level, stage):
    if level == ECO_TOP:
        if stage != "final":
            raise Failed(f"{level} has no {stage} database, only the routed {ECO_DATABASE}")
        return ECO_DATABASE
    return Path(f"build/{level}/{stage}.odb")


def signoff_run(level):
    return ECO_SIGNOFF_RUN if level == ECO_TOP else Path(f"build/signoff/{level}-final")


def run(command, log, environment=None, seconds=SESSION_SECONDS):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=seconds,
                                    env={**os.environ, **(environment or {})})
        except FileNotFoundError:
            raise Failed(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise Failed(f"{command[0]} ran past {seconds} s (log {log})")
    text = Path(log).read_text(errors="replace")
    if result.returncode != 0:
        tail = text.strip().split("\n")[-10:]
        raise Failed(f"{command[0]} stopped with code {result.returncode} (log {log}):\n  " + "\n  ".join(tail))
    return text


# LIBRARIES
def liberty(corner, folder):
    """The kit's views of one corner, with the clock gates' views mended, and the SRAM's."""
    suffix = {"SS": "SS", "FF": "FF"}[corner]
    found = []
    for family, date in FAMILIES.items():
        for flavor in FLAVORS:
            name = f"asap7sc7p5t_{family}_{flavor}_{suffix}_nldm_{date}.lib"
            path = LIBERTY / name if family == "SEQ" else LIBERTY / f"{name}.gz"
            if not path.is_file():
                raise Failed(f"Liberty file {path} is missing")
            if family == "SEQ":
                path = mended(path, folder)
            found.append(path)
    if not SRAM_LIBERTY.is_file():
        raise Failed(f"Liberty file {SRAM_LIBERTY} is missing")
    return found + [SRAM_LIBERTY]


def mended(path, folder):
    """A copy of the sequential view in which a clock gate held open still passes the rising edge.

    The kit conditions the gate's falling-only arc on ENA or SE, and OpenSTA then disables its default
    arc too, so registers behind a gate whose test enable is held high (shift mode) go unclocked.
    """
    copy = Path(folder) / "liberty" / path.name
    if copy.is_file() and copy.stat().st_mtime >= path.stat().st_mtime:
        return copy
    copy.parent.mkdir(parents=True, exist_ok=True)
    text, count = re.subn(r'(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1",
                          path.read_text())
    if count == 0:
        raise Failed(f"{path} has no clock gate arc to mend")
    copy.write_text(text)
    return copy


# NETLISTS AND PARASITICS
def partitions_of(netlist):
    """(instance, level) of each partition that the top's netlist instantiates."""
    text = Path(netlist).read_text()
    found = re.findall(rf"^\s*({'|'.join(PARTITIONS)})\s+(\\\S+|\w+)\s*\(", text, re.M)
    return sorted((name.lstrip("\\").strip(), level) for level, name in found)


def placed_inputs(levels, folder, threads):
    """Netlists and estimated parasitics written from each level's placed database."""
    libraries = " ".join(map(str, liberty("SS", folder)))

    def estimate(level):
        placed = database(level, "placed")
        if not placed.is_file():
            raise Failed(f"database {placed} is missing")
        netlist, spef = folder / f"{level}.v", folder / f"{level}.spef"
        netlist.unlink(missing_ok=True)
        spef.unlink(missing_ok=True)
        run(["openroad", "-no_splash", "-exit", "scripts/estimate_parasitics.tcl"], folder / f"{level}.estimate.log",
            {"DATABASE": str(placed), "NETLIST": str(netlist), "SPEF": str(spef),
             "LIBERTY": libraries})
        for path in (netlist, spef):
            if not path.is_file():
                raise Failed(f"openroad wrote no {path} from {placed}")
        return level, (netlist, {"SS": spef, "FF": spef})

    with ThreadPoolExecutor(max_workers=threads) as pool:
        return dict(pool.map(estimate, levels))


def final_inputs(levels):
    """Each level's final netlist and parasitics from its own sign-off run."""
    found = {}
    for level in levels:
        run_folder = signoff_run(level)
        netlist = run_folder / "layout/final.v"
        spefs = {corner: run_folder / f"parasitics/{corner}.spef" for corner in ("SS", "FF")}
        for path in [netlist, *spefs.values()]:
            if not path.is_file():
                raise Failed(f"{path} is missing; it comes from a whole sign-off run of {level}")
        routed = database(level, "final")
        if not routed.is_file():
            raise Failed(f"database {routed} is missing")
        for path in [netlist, *spefs.values()]:
            if path.stat().st_mtime < routed.stat().st_mtime:
                raise Failed(f"{path} is older than {routed}; run sign-off of {level} again")
        found[level] = (netlist, spefs)
    return found


def inputs(top, stage, folder, threads):
    """{netlists, parasitics by corner, clock tree, note} of the flat design."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    if stage == "final":
        levels = final_inputs([top])
    else:
        levels = placed_inputs([top], folder, threads)
    whole = module_of(top) == "zrop"
    instances = partitions_of(levels[top][0]) if whole else []
    if whole and len(instances) != 5:
        raise Failed(f"the top's netlist instantiates {len(instances)} partitions, not five")
    used = sorted({level for _, level in instances})
    if used:
        levels.update(final_inputs(used) if stage == "final" else placed_inputs(used, folder, threads))
    netlists = [str(levels[level][0]) for level in used + [top]]
    # The top's parasitics are read first. Read after the partitions', they took the nets
    # that cross a partition's edge from them, and 4,487 drivers were left unannotated.
    parasitics = {}
    for corner in ("SS", "FF"):
        pairs = [".", str(levels[top][1][corner])]
        for instance, level in instances:
            pairs += [instance, str(levels[level][1][corner])]
        parasitics[corner] = pairs
    if stage == "final":
        note = "extracted parasitics from each level's sign-off run, propagated clocks"
    else:
        note = "ESTIMATED parasitics from placement (no routing yet), IDEAL clocks (no clock tree yet)"
    return {"netlists": netlists, "parasitics": parasitics, "clock_tree": stage == "final", "note": note,
            "instances": instances}


def latest_stage(top):
    return "final" if top == ECO_TOP or database(top, "final").is_file() else "placed"


def session(script, top, mode, corner, design, folder, label, case=None, extra=None):
    """One sta session for one mode and one corner. Returns its log."""
    folder = Path(folder)
    sdc = Path(f"constraints/{module_of(top)}.{mode}.sdc")
    if not sdc.is_file():
        raise Failed(f"constraints {sdc} are missing")
    environment = {
        "FLAT_LIBERTY": " ".join(map(str, liberty(corner, folder))),
        "FLAT_NETLISTS": " ".join(design["netlists"]),
        "FLAT_TOP": module_of(top),
        "FLAT_PARASITICS": " ".join(design["parasitics"][corner]),
        "FLAT_CLOCK_TREE": "1" if design["clock_tree"] else "0",
        "FLAT_SDC": str(sdc),
        "FLAT_REPORT": str(folder / f"{label}"),
        "FLAT_CASE": str(case or ""),
        **(extra or {}),
    }
    if case and not Path(case).is_file():
        raise Failed(f"case {case} is missing")
    log = folder / f"{label}.log"
    command = ["sta", "-no_splash", "-exit", script]
    text = run(command, log, environment)
    for pattern in (r"^Error", r"\[ERROR", r"^Warning: .*not found", r"STA-\d+\].*not found"):
        if re.search(pattern, text, re.M):
            line = re.search(rf"{pattern}.*", text, re.M)[0]
            raise Failed(f"{label}: {line} (log {log})")
    return text


# REPORT FILES
def make_target(target, top):
    """The make command line of a check, which names the top where it is not release 1.1's."""
    return target if top == "zrop" else f"{target} own_checks_top={top}"


def run_line(target, case, top="zrop"):
    """The make target, commit and date of this run, for the first line of its summary."""
    if "MAKELEVEL" in os.environ:
        how = "make " + make_target(f"{target}-bad" if case else target, top)
    else:
        how = " ".join(["python3", *sys.argv])
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True)
        state = commit.stdout.strip() + (" with uncommitted changes" if changed.stdout.strip() else "")
    except (FileNotFoundError, subprocess.CalledProcessError):
        state = "unknown"
    date = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    return f"{how}, commit {state}, run {date}"


def excerpt(summary, target, heads, generator, optional=()):
    """The blocks of a summary that begin with one of the heads, under a line naming the run and the generator."""
    summary = Path(summary)
    if not summary.is_file():
        raise Failed(f"{summary} is missing; run make {target} first")
    first, _, body = summary.read_text().partition("\n")
    if not first.startswith("run: "):
        raise Failed(f"{summary} does not begin with its run line")
    if f"make {target}," not in first:
        raise Failed(f"{summary} comes from {first[5:].split(',')[0]}, not make {target}")
    blocks = [block.strip("\n") for block in body.split("\n\n") if block.strip()]
    chosen = [block for block in blocks if block.startswith(heads + optional)]
    for head in heads:
        if not any(block.startswith(head) for block in chosen):
            raise Failed(f"{summary} has no block beginning {head!r}")
    return f"Generated by {generator} from the summary of {first[5:]}\n\n" + "\n\n".join(chosen) + "\n"
