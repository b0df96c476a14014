#!/usr/bin/env python3
"""Flow stages resumed by content"""

import argparse
import difflib
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
VARIANT = "asap7/iltx/base"

STAGES = ["synth", "floorplan", "place", "cts", "grt", "route", "eco", "finish"]

# ORFS results of each stage, in the order in which ORFS makes them. A
# stage is kept only when all of them exist. 5_2_route_routed.odb is the
# router's database, kept under its own name because the ECO replaces
# 5_2_route.odb.
RESULTS = {
    "synth": [
        "results/clock_period.txt",
        "results/1_1_yosys_canonicalize.rtlil",
        "results/1_2_yosys.v",
        "results/1_2_yosys.sdc",
        "results/1_synth.odb",
        "results/1_synth.sdc",
    ],
    "floorplan": [
        "results/2_1_floorplan.odb",
        "results/2_1_floorplan.sdc",
        "results/2_2_floorplan_macro.odb",
        "results/2_3_floorplan_tapcell.odb",
        "results/2_4_floorplan_pdn.odb",
        "results/2_floorplan.odb",
        "results/2_floorplan.sdc",
    ],
    "place": [
        "results/3_1_place_gp_skip_io.odb",
        "results/3_2_place_iop.odb",
        "results/3_3_place_gp.odb",
        "results/3_4_place_resized.odb",
        "results/3_5_place_dp.odb",
        "results/3_place.odb",
        "results/3_place.sdc",
    ],
    "cts": [
        "results/4_1_cts.odb",
        "results/4_cts.odb",
        "results/4_cts.sdc",
    ],
    "grt": [
        "results/5_1_grt.odb",
        "results/5_1_grt.sdc",
    ],
    "route": [
        "results/5_2_route_routed.odb",
    ],
    "eco": [
        "results/5_2_route.odb",
    ],
    "finish": [
        "results/5_3_fillcell.odb",
        "results/5_route.odb",
        "results/5_route.sdc",
        "results/6_1_fill.odb",
        "results/6_1_fill.sdc",
        "results/6_final.sdc",
        "logs/6_report.log",
        "results/6_final.odb",
        "results/6_final.v",
        "results/6_final.def",
        "objects/klayout_tech.lef",
        "objects/klayout.lyt",
        "results/6_1_merged.gds",
        "results/6_final.gds",
    ],
}

# Other files that each stage writes: removed with its results, and
# touched ahead of them
OTHERS = {
    "synth": ["results/1_*", "results/mem*.json", "logs/1_*", "reports/synth_*"],
    "floorplan": ["results/2_*", "logs/2_*", "reports/2_*"],
    "place": ["results/3_*", "results/scan_chains.tcl", "logs/3_*", "reports/3_*",
              "reports/scan_chains.txt"],
    "cts": ["results/4_*", "logs/4_*", "reports/4_*"],
    "grt": ["results/5_1_*", "results/route.guide", "logs/5_1_*", "reports/5_1_*",
            "reports/congestion.rpt", "reports/grt_antennas.log"],
    "route": ["logs/5_2_*", "reports/5_route_drc.rpt", "reports/drt_antennas.log"],
    "eco": ["results/5_2_route_eco_repaired.odb", "results/route_eco_*.spef",
            "results/route_eco_access_pins.txt", "results/route_eco_restart",
            "logs/route_eco.log", "logs/route_eco_[0-9]*.log", "logs/route_eco_extract.log", "reports/route_eco_*", "reports/congestion_route_eco.rpt"],
    "finish": ["results/5_3_*", "results/5_route.*", "results/6_*", "logs/5_3_*", "logs/6_*",
               "reports/6_*", "reports/final_*", "objects/klayout*"],
}

# Results that ORFS must take as up to date before the next stage runs
CURRENT = {
    "synth": ["results/1_synth.odb", "results/1_synth.sdc"],
    "floorplan": ["results/2_floorplan.odb", "results/2_floorplan.sdc"],
    "place": ["results/3_place.odb", "results/3_place.sdc"],
    "cts": ["results/4_cts.odb", "results/4_cts.sdc"],
    "grt": ["results/5_1_grt.odb"],
    "route": [],
    "eco": ["results/5_2_route.odb"],
    "finish": ["logs/6_report.log", "results/6_final.v", "results/6_final.sdc"],
}

# Logs of each stage's steps
STEPS = {
    "synth": ["1_1_yosys_canonicalize", "1_2_yosys", "1_synth"],
    "floorplan": ["2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell",
                  "2_4_floorplan_pdn"],
    "place": ["3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp", "3_4_place_resized",
              "3_5_place_dp"],
    "cts": ["4_1_cts"],
    "grt": ["5_1_grt"],
    "route": ["5_2_route"],
    "eco": ["route_eco_extract", "route_eco", "route_eco_2", "route_eco_3", "route_eco_4"],
    "finish": ["5_3_fillcell", "6_1_fill", "6_report", "6_1_merge"],
}

# Settings of flow/config.mk that a stage after synthesis reads first. Any
# other setting counts as synthesis, so that a new one reruns everything.
# HOLD_SLACK_MARGIN and PLACE_DENSITY belong to the floorplan, because its
# setup repair takes the hold margin and its macro placer takes the
# density as target utilization.
CONFIG_STAGE = {
    "DIE_AREA": "floorplan",
    "CORE_AREA": "floorplan",
    "MIN_ROUTING_LAYER": "floorplan",
    "MAX_ROUTING_LAYER": "floorplan",
    "MACRO_PLACEMENT_TCL": "floorplan",
    "MACRO_PLACE_HALO": "floorplan",
    "MACRO_ROWS_HALO_X": "floorplan",
    "MACRO_ROWS_HALO_Y": "floorplan",
    "IO_CONSTRAINTS": "floorplan",
    "PDN_TCL": "floorplan",
    "POST_FLOORPLAN_TCL": "floorplan",
    "TNS_END_PERCENT": "floorplan",
    "HOLD_SLACK_MARGIN": "floorplan",
    "PLACE_DENSITY": "floorplan",
    "GPL_TIMING_DRIVEN": "place",
    "GPL_ROUTABILITY_DRIVEN": "place",
    "POST_GLOBAL_PLACE_SKIP_IO_TCL": "place",
    "POST_GLOBAL_PLACE_TCL": "place",
    "POST_RESIZE_TCL": "place",
    "DETAIL_PLACEMENT_ARGS": "place",
    "PRE_CTS_TCL": "cts",
    "CTS_BUF_LIST": "cts",
    "SKIP_CTS_REPAIR_TIMING": "cts",
    "POST_CTS_TCL": "cts",
    "PRE_GLOBAL_ROUTE_TCL": "grt",
    "POST_GLOBAL_ROUTE_TCL": "grt",
    "PRE_FINAL_REPORT_TCL": "finish",
    "POST_FINAL_REPORT_TCL": "finish",
}

# Make variables that change results, given by flow/flow.mk. ECO_*
# settings are read from the environment, as route_eco.tcl reads them.
# The thread count is left out, so that a stage can run on more threads
# than the one before it; each stage's record gives the count it ran on.
MAKE_VARIABLES = {
    "synth": ["FLOW_DONT_USE"],
    "route": ["DRT_ITERATIONS", "DRT_ANTENNA_REPAIR"],
    "eco": ["DRT_RESUME_ITERATIONS"],
    "finish": ["FLOW_FILL"],
}

STAGE_FILES = {"eco": ["flow/scripts/route_eco_extract.tcl", "flow/scripts/route_eco.tcl",
                       "flow/scripts/route_eco_clock.tcl", "flow/route_eco_pins.txt"]}

TOOLS = {
    "synth": [["yosys", "-V"], ["openroad", "-version"]],
    "finish": [["klayout", "-v"]],
}

KIT_FOLDERS = ["Makefile", "scripts", "util", "platforms/asap7"]


class StageError(Exception):
    pass


def say(text):
    print(f"flow-stage: {text}", flush=True)


def environment(name):
    if name not in os.environ:
        raise StageError(f"{name} is not set; run this script through make")
    return os.environ[name]


def work_folder():
    return ROOT / environment("FLOW_WORK")


def work_path(relative):
    kind, name = relative.split("/", 1)
    return work_folder() / kind / VARIANT / name


def sha256(data):
    return hashlib.sha256(data).hexdigest()


def tcl_content(text):
    """Drop comment and blank lines, which change no result."""
    kept = []
    continued = False
    for line in text.splitlines():
        stripped = line.strip()
        if not continued and (not stripped or stripped.startswith("#")):
            continue
        kept.append(line.rstrip())
        continued = line.rstrip().endswith("\\")
    return "\n".join(kept)


def file_digest(path):
    data = path.read_bytes()
    if path.suffix in (".tcl", ".sdc"):
        data = tcl_content(data.decode()).encode()
    return sha256(data)


def referenced_files(path, found):
    """Add a script and the scripts of its folder that it names."""
    if path in found:
        return
    found.add(path)
    if path.suffix not in (".tcl", ".sdc"):
        return
    for name in re.findall(r"[\w.-]+\.(?:tcl|sdc|py)\b", tcl_content(path.read_text())):
        neighbour = path.parent / name
        if neighbour.is_file():
            referenced_files(neighbour, found)


def config_settings(path):
    """Read each assignment of a make settings file, continuations joined."""
    text = re.sub(r"\\\n", " ", path.read_text())
    settings = []
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        match = re.match(r"(?:export\s+)?([A-Za-z_]\w*)\s*(\?=|:=|\+=|=)\s*(.*)$", stripped)
        if not match:
            raise StageError(f"{path}:{number}: not an assignment: {stripped}")
        name, operator, value = match.groups()
        value = re.split(r"(?<!\\)#", value)[0]
        settings.append((name, operator, " ".join(value.split())))
    return settings


def kit_digest(cache_path):
    """Digest of the installed ORFS scripts and platform, by content.

    Each file's digest is cached by its size and date, so that an unchanged
    kit costs no second of reading on every call."""
    home = Path(environment("FLOW_HOME"))
    if not (home / "Makefile").is_file():
        raise StageError(f"FLOW_HOME {home} holds no ORFS Makefile")
    try:
        cache = json.loads(cache_path.read_text())
    except (OSError, ValueError):
        cache = {}
    files = []
    for folder in KIT_FOLDERS:
        top = home / folder
        if not top.exists():
            raise StageError(f"FLOW_HOME has no {folder}")
        files += [top] if top.is_file() else sorted(p for p in top.rglob("*") if p.is_file())
    digest = hashlib.sha256()
    fresh = {}
    for path in files:
        status = path.stat()
        stamp = [status.st_size, status.st_mtime_ns]
        entry = cache.get(str(path))
        if entry and entry[:2] == stamp:
            content = entry[2]
        else:
            content = sha256(path.read_bytes())
        fresh[str(path)] = stamp + [content]
        digest.update(f"{path.relative_to(home)} {content}\n".encode())
    cache_path.parent.mkdir(parents=True, exist_ok=True)
    temporary = cache_path.with_suffix(".tmp")
    temporary.write_text(json.dumps(fresh))
    temporary.replace(cache_path)
    return digest.hexdigest()


def tool_version(command):
    try:
        output = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise StageError(f"cannot run {' '.join(command)}: {error}")
    text = (output.stdout + output.stderr).strip()
    if output.returncode != 0 or not text:
        raise StageError(f"{' '.join(command)} gave no version (status {output.returncode})")
    return text.splitlines()[0]


def stage_inputs():
    """Each stage's input lines, without the previous stage's key."""
    lines = {stage: [] for stage in STAGES}
    files = {stage: set() for stage in STAGES}

    # Settings and the scripts that they name
    config = ROOT / "flow/config.mk"
    for name, operator, value in config_settings(config):
        stage = CONFIG_STAGE.get(name, "synth")
        lines[stage].append(f"setting {name} {operator} {value}")
        for token in value.split():
            if (ROOT / token).is_file():
                referenced_files((ROOT / token).resolve(), files[stage])

    # RTL
    rtl = ROOT / os.environ.get("ILTX_RTL", "rtl")
    sources = sorted(p for p in rtl.iterdir() if p.is_file()) if rtl.is_dir() else []
    if not sources:
        raise StageError(f"no RTL in {rtl}")
    files["synth"].update(p.resolve() for p in sources)

    for stage, names in STAGE_FILES.items():
        for name in names:
            referenced_files((ROOT / name).resolve(), files[stage])

    for stage in STAGES:
        for path in sorted(files[stage]):
            shown = path.relative_to(ROOT) if path.is_relative_to(ROOT) else path
            lines[stage].append(f"file {shown} {file_digest(path)}")
        for name in MAKE_VARIABLES.get(stage, []):
            lines[stage].append(f"variable {name} = {environment(name)}")
        for command in TOOLS.get(stage, []):
            lines[stage].append(f"tool {command[0]} {tool_version(command)}")

    # ECO_REROUTE_PINS and ECO_ROUTE_RUNS only save or bound restarts of
    # the ECO's router (route_eco.tcl); ECO_FROM_REPAIRED is set by the
    # flow for its later runs
    for name in sorted(os.environ):
        if name.startswith("ECO_") and name not in ("ECO_REROUTE_PINS", "ECO_ROUTE_RUNS",
                                                    "ECO_FROM_REPAIRED"):
            lines["eco"].append(f"variable {name} = {os.environ[name]}")

    stamps = work_folder() / "stamps"
    lines["synth"].append(f"kit {kit_digest(stamps / 'kit.json')}")
    return lines


def stage_keys():
    inputs = stage_inputs()
    keys = {}
    previous = "none"
    for stage in STAGES:
        inputs[stage] = [f"stage {stage}", f"previous {previous}"] + inputs[stage]
        keys[stage] = sha256("\n".join(inputs[stage]).encode())
        previous = keys[stage]
    return keys, inputs


def stamp_path(stage, suffix="key"):
    return work_folder() / "stamps" / f"{stage}.{suffix}"


def results_exist(stage):
    return all(work_path(name).is_file() for name in RESULTS[stage])


def stage_files(stage):
    """The stage's other files, then its results in ORFS order."""
    results = [work_path(name) for name in RESULTS[stage]]
    others = set()
    for pattern in OTHERS[stage]:
        others.update(Path(p) for p in glob.glob(str(work_path(pattern))))
    return sorted(p for p in others if p not in results and p.is_file()), results


def states(keys):
    """Each stage's state as the run would find it."""
    found = {}
    resumed = False
    for stage in STAGES:
        stamp = stamp_path(stage)
        recorded = stamp.read_text().split()[0] if stamp.is_file() else None
        if not results_exist(stage):
            found[stage] = "missing"
        elif resumed or recorded != keys[stage]:
            found[stage] = "stale"
        else:
            found[stage] = "kept"
        resumed |= found[stage] != "kept"
    return found


def touch(paths, last):
    """Give each file a later date than the one before, in order."""
    for path in paths:
        moment = max(time.time_ns(), last + 1000)
        os.utime(path, ns=(moment, moment))
        last = moment
    return last


def remove_from(stage):
    removed = 0
    for later in STAGES[STAGES.index(stage):]:
        others, results = stage_files(later)
        for path in others + [p for p in results if p.is_file()]:
            path.unlink()
            removed += 1
        for suffix in ("key", "inputs"):
            stamp_path(later, suffix).unlink(missing_ok=True)
    return removed


def changed_inputs(stage, inputs):
    """Name the input lines that differ from the stage's last run."""
    recorded = stamp_path(stage, "inputs")
    if not recorded.is_file():
        return ["no stamp"]
    old = recorded.read_text().splitlines()
    changes = []
    for line in difflib.unified_diff(old, inputs[stage], lineterm="", n=0):
        if line[:1] in "+-" and not line.startswith(("+++", "---")):
            changes.append(line)
    return changes or ["no change of inputs"]


def make(*arguments):
    command = ["make", "--no-print-directory", *arguments]
    return subprocess.run(command, cwd=ROOT).returncode


def orfs_current(stage):
    # Name each file exactly as the ORFS rules do, or make finds no rule
    # for it and takes it as up to date
    work = environment("FLOW_WORK")
    targets = [f"{work}/{name.split('/', 1)[0]}/{VARIANT}/{name.split('/', 1)[1]}"
               for name in CURRENT[stage]]
    if not targets:
        return True
    return make("flow-current", "FLOW_CURRENT=" + " ".join(targets)) == 0


def write_stamp(stage, keys, inputs):
    stamps = stamp_path(stage).parent
    stamps.mkdir(parents=True, exist_ok=True)
    for suffix, text in (("inputs", "\n".join(inputs[stage]) + "\n"), ("key", keys[stage] + "\n")):
        temporary = stamp_path(stage, suffix + ".tmp")
        temporary.write_text(text)
        temporary.replace(stamp_path(stage, suffix))


def run(through):
    keys, inputs = stage_keys()
    found = states(keys)
    last = 0
    resumed = False
    for index, stage in enumerate(STAGES[:STAGES.index(through) + 1]):
        if not resumed and found[stage] == "kept":
            others, results = stage_files(stage)
            last = touch(others + results, last)
            say(f"{stage} kept, key {keys[stage][:12]}, {len(others) + len(results)} files touched")
            continue

        if not resumed:
            resumed = True
            if found[stage] == "missing":
                say(f"{stage} has no complete results; the flow resumes here")
            else:
                say(f"{stage} is stale; the flow resumes here. Inputs changed:")
                for line in changed_inputs(stage, inputs)[:40]:
                    print(f"    {line}", flush=True)
            say(f"removed {remove_from(stage)} files of {stage} and the stages after it")
            if index > 0 and not orfs_current(STAGES[index - 1]):
                raise StageError(f"ORFS does not take the results of {STAGES[index - 1]} "
                                 f"as up to date and would run it again")

        # Remove the stage's own results, so that only this run can give them
        for name in RESULTS[stage]:
            work_path(name).unlink(missing_ok=True)

        say(f"{stage} runs, key {keys[stage][:12]}")
        start = time.monotonic()
        status = make(f"stage-{stage}")
        seconds = time.monotonic() - start
        if status != 0:
            raise StageError(f"{stage} failed with status {status} after {seconds:.0f} s; no stamp written")
        missing = [name for name in RESULTS[stage] if not work_path(name).is_file()]
        if missing:
            raise StageError(f"{stage} ended without {', '.join(missing)}; no stamp written")
        # The keys are taken when the run starts. A stage whose inputs were
        # edited while the run went on would be stamped with the older key,
        # so the keys are taken again at its end and it is not stamped then.
        ended_keys, _ = stage_keys()
        if ended_keys[stage] != keys[stage]:
            raise StageError(f"{stage}'s inputs changed while the run went on (key "
                             f"{keys[stage][:12]} at its start, {ended_keys[stage][:12]} now); "
                             f"no stamp written")
        write_stamp(stage, keys, inputs)
        say(f"{stage} passed in {seconds:.0f} s, stamp written")

    if not resumed:
        say(f"every stage through {through} kept")


def adopt(through):
    """Stamp results that were made before the stamps, as the user vouches."""
    keys, inputs = stage_keys()
    for stage in STAGES[:STAGES.index(through) + 1]:
        if not results_exist(stage):
            raise StageError(f"{stage} has no complete results to adopt")
        write_stamp(stage, keys, inputs)
        say(f"{stage} adopted with key {keys[stage][:12]}")


def status():
    keys, inputs = stage_keys()
    found = states(keys)
    print(f"{'stage':10} {'state':8} key")
    for stage in STAGES:
        print(f"{stage:10} {found[stage]:8} {keys[stage][:12]}")
    first = next((stage for stage in STAGES if found[stage] != "kept"), None)
    print(f"make signoff resumes at {first}" if first else "make signoff runs no stage of the flow")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run_parser = commands.add_parser("run", help="run the stages that are not kept")
    run_parser.add_argument("--through", choices=STAGES, default=STAGES[-1])
    adopt_parser = commands.add_parser("adopt", help="stamp existing results with the current keys")
    adopt_parser.add_argument("--through", choices=STAGES, required=True)
    commands.add_parser("status", help="print each stage's state")
    key_parser = commands.add_parser("inputs", help="print a stage's key and its input lines")
    key_parser.add_argument("stage", choices=STAGES)
    arguments = parser.parse_args()
    try:
        if arguments.command == "run":
            run(arguments.through)
        elif arguments.command == "adopt":
            adopt(arguments.through)
        elif arguments.command == "status":
            status()
        else:
            keys, inputs = stage_keys()
            print(keys[arguments.stage])
            print("\n".join(inputs[arguments.stage]))
    except StageError as error:
        say(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
