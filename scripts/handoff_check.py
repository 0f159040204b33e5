"""Read-back of the hand-off views."""

import argparse
import collections
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import threading
import time

LEVELS = ["psc_slice", "psc_tile_mgr", "psc_top"]
PARTITIONS = ["psc_slice", "psc_tile_mgr"]
CORNERS = ["ss", "tt", "ff"]
MODES = ["func", "shift"]
PARTS = ["manifest", "timing", "views", "gds", "sdc"]

# Warnings that the sessions may print, each with its reason. Any other
# warning or error line fails the part that printed it.
ALLOWED = [
    (re.compile(r"(STA-1212\]|Warning 1212:) \S*/platforms/asap7/lib/NLDM/asap7sc7p5t_\w+\.lib\.gz line \d+, "
                r"timing group from output port"),
     "The kit's own Liberty has timing groups on output pins, which OpenSTA ignores. The flow suppresses the same message."),
]
PROBLEM = re.compile(r"\b(WARNING|Warning|ERROR|Error|CRITICAL)\b")

# What a stand-alone SDC may hold: SDC commands, object queries inside
# brackets, and 'set' only for a timer setting with a literal value
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell",
    "set_false_path", "set_fanout_load", "set_ideal_latency", "set_ideal_network", "set_ideal_transition",
    "set_input_delay", "set_input_transition", "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero",
    "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_time_borrow", "set_max_transition",
    "set_min_capacitance", "set_min_delay", "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions",
    "set_output_delay", "set_port_fanout_number", "set_propagated_clock", "set_resistance", "set_sense",
    "set_timing_derate", "set_units", "set_wire_load_min_block_size", "set_wire_load_mode", "set_wire_load_model",
    "set_wire_load_selection_group", "set",
}
OBJECT_COMMANDS = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
                   "get_libs", "all_inputs", "all_outputs", "all_clocks", "all_registers", "list"}
SDC_GENERATOR = "scripts/handoff_sdc.tcl"

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="hand-off folder")
parser.add_argument("--work", required=True, help="folder for logs and reports")
parser.add_argument("--flat", required=True, help="flat timing runs to compare with (FLAT_DIR)")
parser.add_argument("--tolerance", type=float, default=2.0, help="largest slack difference in ps")
parser.add_argument("--parts", default=",".join(PARTS))
parser.add_argument("--timing-corners", default="ss,ff")
parser.add_argument("--sdc-levels", default=",".join(LEVELS), help="levels whose SDC files are read back")
parser.add_argument("--jobs", type=int, default=2)
args = parser.parse_args()

parts = args.parts.split(",")
for part in parts:
    if part not in PARTS:
        sys.exit(f"handoff_check: unknown part {part}, expected one of {', '.join(PARTS)}")
for level in args.sdc_levels.split(","):
    if level not in LEVELS:
        sys.exit(f"handoff_check: unknown level {level}, expected one of {', '.join(LEVELS)}")
views = os.path.abspath(args.dir)
work = os.path.abspath(args.work)
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
os.makedirs(os.path.join(work, "logs"), exist_ok=True)
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
python = os.environ.get("PYTHON_EXE", sys.executable)
start = time.time()
faults = []
printing = threading.Lock()


def report(text):
    with printing:
        print(f"handoff_check: {time.time() - start:5.0f} s  {text}", flush=True)


def fault(part, text):
    with printing:
        faults.append(f"{part}: {text}")
        print(f"FAIL {part}: {text}", flush=True)


def expected_files():
    names = ["README.rst"]
    for level in LEVELS:
        names += [f"gds/{level}.gds", f"lef/{level}.lef", f"verilog/{level}.v", f"verilog/{level}_pg.v"]
        names += [f"lib/{level}_{corner}.lib" for corner in CORNERS]
        names += [f"spef/{level}_{corner}.spef" for corner in CORNERS]
        names += [f"sdc/{level}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    return sorted(names)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_manifest():
    path = os.path.join(views, "manifest.json")
    try:
        with open(path) as stream:
            manifest = json.load(stream)
        listed = {entry["path"]: entry for entry in manifest["files"]}
        commit = manifest["commit"]
        runs = {entry["level"]: entry["run"] for entry in manifest["runs"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fault("manifest", f"{path} can't be read: {error}")
        return
    if not re.fullmatch(r"[0-9a-f]{40}", commit) or "dirty" not in manifest:
        fault("manifest", f"no commit and tree state in {path}")
    if sorted(runs) != sorted(LEVELS):
        fault("manifest", f"runs are given for {', '.join(sorted(runs))}, not for every level")
    present = []
    for folder, _, names in os.walk(views):
        present += [os.path.relpath(os.path.join(folder, name), views) for name in names]
    present = sorted(name for name in present if name != "manifest.json")
    for name in expected_files():
        if name not in present:
            fault("manifest", f"{name} is missing from the folder")
        elif name not in listed:
            fault("manifest", f"{name} is not in the manifest")
    for name in present:
        if name not in listed:
            fault("manifest", f"{name} is in the folder but not in the manifest")
    checked = 0
    for name, entry in sorted(listed.items()):
        file = os.path.join(views, name)
        if not os.path.isfile(file):
            fault("manifest", f"{name} is in the manifest but not in the folder")
        elif os.path.getsize(file) != entry["bytes"] or sha256(file) != entry["sha256"]:
            fault("manifest", f"{name} differs from its sha256 in the manifest")
        else:
            checked += 1
    state = "with uncommitted changes" if manifest.get("dirty") else "clean"
    report(f"manifest: {checked} of {len(listed)} files match, commit {commit[:12]} ({state}), "
           f"runs {', '.join(runs[level] for level in LEVELS if level in runs)}")


def run(name, command, env=None):
    """Run one session into its own log; give its exit code and the log's lines."""
    log = os.path.join(work, "logs", f"{name}.log")
    settings = dict(os.environ, FLOW_HOME=flow_home, HANDOFF_DIR=views, **(env or {}))
    report(f"{name}: started")
    with open(log, "w") as stream:
        code = subprocess.run(command, cwd=root, env=settings, stdout=stream, stderr=subprocess.STDOUT).returncode
    with open(log, errors="replace") as stream:
        lines = stream.read().splitlines()
    report(f"{name}: ended with {code}, log {log}")
    return code, lines


def screen(part, name, code, lines):
    """Fail a session that stopped, or printed a warning that is not listed."""
    if code != 0:
        last = [line for line in lines if (PROBLEM.search(line) or "FAULT" in line)
                and not any(pattern.search(line) for pattern, _ in ALLOWED)][-3:] or lines[-3:]
        fault(f"{part} {name}", f"the session stopped ({code}): {' | '.join(last)}")
    allowed = {reason: 0 for _, reason in ALLOWED}
    unlisted = []
    for line in lines:
        if not PROBLEM.search(line):
            continue
        reason = next((reason for pattern, reason in ALLOWED if pattern.search(line)), None)
        if reason is None:
            unlisted.append(line.strip())
        else:
            allowed[reason] += 1
    if unlisted and code == 0:
        fault(f"{part} {name}", f"{len(unlisted)} unlisted warnings, the first: {unlisted[0]}")
    for reason, count in allowed.items():
        if count:
            report(f"{name}: {count} listed warnings: {reason}")


def flat_figures(corner):
    path = os.path.join(args.flat, f"func_{corner}", "summary.rpt")
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fault(f"timing {corner}", f"the flat run's summary can't be read: {error}")
        return None
    figures = dict(re.findall(r"(\w+_ps) (-?[0-9.]+)", text))
    if "setup_wns_ps" not in figures or "hold_wns_ps" not in figures or f"flat func {corner}" not in text:
        fault(f"timing {corner}", f"no func {corner} slack in {path}")
        return None
    return {key: float(value) for key, value in figures.items()}


def check_timing(corner):
    reference = flat_figures(corner)
    if reference is None:
        return
    out = os.path.join(work, "timing", corner)
    summary = os.path.join(out, "summary.rpt")
    if os.path.exists(summary):
        os.remove(summary)
    code, lines = run(f"timing_{corner}", ["sta", "-no_init", "-no_splash", "-exit", "scripts/handoff_timing.tcl"],
                      {"HANDOFF_CORNER": corner, "HANDOFF_OUT": out})
    screen("timing", corner, code, lines)
    if code != 0:
        return
    try:
        with open(summary) as stream:
            text = stream.read()
    except OSError as error:
        fault(f"timing {corner}", f"no summary: {error}")
        return
    found = re.search(r"setup_wns_ps (\S+) setup_tns_ps (\S+) hold_wns_ps (\S+) hold_tns_ps (\S+) "
                      r"unannotated (\d+) check_setup (\w+)", text)
    if not found:
        fault(f"timing {corner}", f"unparsed summary: {text.strip()}")
        return
    setup, setup_tns, hold, hold_tns = (float(value) for value in found.groups()[:4])
    unannotated, setup_check = int(found.group(5)), found.group(6)
    if unannotated:
        fault(f"timing {corner}", f"{unannotated} drivers without parasitics")
    if setup_check != "clean":
        fault(f"timing {corner}", f"check_setup reports faults ({out}/check_setup.rpt)")
    for label, value, key in (("setup WNS", setup, "setup_wns_ps"), ("hold WNS", hold, "hold_wns_ps")):
        difference = value - reference[key]
        verdict = "within" if abs(difference) <= args.tolerance else "OVER"
        report(f"timing {corner}: {label} {value:.2f} ps, flat {reference[key]:.1f} ps, "
               f"difference {difference:+.2f} ps, {verdict} {args.tolerance} ps")
        if abs(difference) > args.tolerance:
            fault(f"timing {corner}", f"{label} {value:.2f} ps against the flat run's {reference[key]:.1f} ps")
    report(f"timing {corner}: setup TNS {setup_tns:.1f} ps (flat {reference.get('setup_tns_ps', float('nan')):.1f}), "
           f"hold TNS {hold_tns:.1f} ps (flat {reference.get('hold_tns_ps', float('nan')):.1f})")


def check_views(group, corner):
    name = f"{group}_{corner}"
    code, lines = run(f"views_{name}", ["openroad", "-exit", "-no_init", "-threads", "1", "scripts/handoff_views.tcl"],
                      {"HANDOFF_CORNER": corner, "HANDOFF_GROUP": group})
    screen("views", name, code, lines)
    if code == 0 and not any(line.startswith(f"handoff_views: {group} views at {corner} agree") for line in lines):
        fault(f"views {name}", "the session ended without its verdict")


def check_gds(level):
    command = [python, "scripts/handoff_gds.py", os.path.join(views, "gds", f"{level}.gds"), "--top", level]
    if level == "psc_top":
        command += ["--contains", "psc_slice=4", "--contains", "psc_tile_mgr=1"]
        command += [f"--same-as={partition}={os.path.join(views, 'gds', partition + '.gds')}" for partition in PARTITIONS]
    code, lines = run(f"gds_{level}", command)
    for line in lines:
        if line.startswith("handoff_gds: FAULT "):
            fault(f"gds {level}", line[len("handoff_gds: FAULT "):])
    screen("gds", level, code, lines)


def command_problems(text):
    """What in one SDC command needs more than an SDC reader."""
    problems = []
    first = text.split()[0]
    if first not in SDC_COMMANDS:
        problems.append(f"{first} is not an SDC command")
    elif first == "set" and not re.fullmatch(r"set sta_\w+ [\w.]+", text):
        problems.append("set is only taken for a timer setting with a literal value")
    depth = 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 1
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                problems.append("unbalanced braces")
                break
        elif depth == 0 and char == "$":
            problems.append("a variable is substituted")
        elif depth == 0 and char == ";":
            problems.append("two commands on one line")
        elif depth == 0 and char == "[":
            called = re.match(r"\[\s*(\S+)", text[index:])
            if not called or called.group(1) not in OBJECT_COMMANDS:
                problems.append(f"[{called.group(1) if called else ''}] is not an object query")
        index += 1
    if depth > 0:
        problems.append("unbalanced braces")
    return problems


def logical_lines(path):
    """Each command of a file with its first line number, continued lines joined."""
    with open(path, errors="replace") as stream:
        lines = stream.read().split("\n")
    number = 0
    while number < len(lines):
        first = number
        text = lines[number]
        while text.endswith("\\") and number + 1 < len(lines):
            number += 1
            text = text[:-1] + " " + lines[number]
        number += 1
        text = text.strip()
        if text and not text.startswith("#"):
            yield first + 1, " ".join(text.split())


def sdc_problems(path):
    with open(path, errors="replace") as stream:
        first = stream.readline()
    problems = [] if SDC_GENERATOR in first else [f"line 1 does not name {SDC_GENERATOR}"]
    commands = 0
    for number, text in logical_lines(path):
        commands += 1
        problems += [f"line {number}: {problem}" for problem in command_problems(text)]
    if not commands:
        problems.append("no command")
    return problems


def read_report(path):
    """The applied constraints that a session reported: (kind, object, detail) to values."""
    entries = collections.defaultdict(list)
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"unparsed line in {path}: {line.strip()}")
            entries[tuple(fields[:3])].append(fields[3])
    return entries


def read_dump(path):
    """The constraints that a session wrote back: port delays by port and options, and the other commands."""
    delays = {}
    others = collections.Counter()
    pattern = re.compile(r"(set_input_delay|set_output_delay) (\S+) (.*) \[get_ports (?:\{([^{}]+)\}|([^\]\s]+))\]")
    for _, text in logical_lines(path):
        found = pattern.fullmatch(text)
        if not found:
            others[text] += 1
            continue
        command, value, options, braced, bare = found.groups()
        port = braced or bare
        options = re.sub(r"\[get_\w+ (?:\{([^{}]+)\}|([^\]\s]+))\]", lambda match: match.group(1) or match.group(2), options)
        key = (command.split("_")[1], port, options)
        if key in delays:
            raise ValueError(f"two {command} lines for {port} with {options} in {path}")
        delays[key] = value
    return delays, others


def tell(name, kind, differences, show=3):
    """Fail one kind of difference, with its count and the first few."""
    if differences:
        shown = "; ".join(differences[:show])
        more = f" (and {len(differences) - show} more)" if len(differences) > show else ""
        fault(f"sdc {name}", f"{len(differences)} {kind} differ: {shown}{more}")


def check_sdc(level, mode, corner):
    name = f"{level}_{mode}_{corner}"
    handed = os.path.join(views, "sdc", f"{name}.sdc")
    if not os.path.isfile(handed):
        fault(f"sdc {name}", f"{handed} is missing")
        return
    problems = sdc_problems(handed)
    for problem in problems[:5]:
        fault(f"sdc {name}", problem)
    if len(problems) > 5:
        fault(f"sdc {name}", f"{len(problems) - 5} more lines need more than an SDC reader")

    # Read the project's mode constraints and the hand-off file the same way
    out = os.path.join(work, "sdc")
    reports = {}
    for side in ("project", "handoff"):
        applied = os.path.join(out, f"{name}_{side}.rpt")
        for stale in (applied, applied[:-4] + ".sdc"):
            if os.path.exists(stale):
                os.remove(stale)
        env = {"LEVEL": level, "HANDOFF_MODE": mode, "HANDOFF_CORNER": corner, "HANDOFF_SDC_REPORT": applied,
               "HANDOFF_SCRATCH": os.path.join(out, f"{name}_{side}")}
        if side == "handoff":
            env["HANDOFF_SDC_READ"] = handed
        code, lines = run(f"sdc_{name}_{side}", ["sta", "-no_init", "-no_splash", "-exit", SDC_GENERATOR], env)
        screen("sdc", f"{name} {side}", code, lines)
        if code != 0:
            return
        try:
            reports[side] = (read_report(applied), *read_dump(applied[:-4] + ".sdc"))
        except (OSError, ValueError) as error:
            fault(f"sdc {name}", f"the {side} session's report can't be read: {error}")
            return

    # Compare the applied constraints, then what write_sdc gives back
    (project, project_delays, project_others), (handoff, handoff_delays, handoff_others) = \
        reports["project"], reports["handoff"]
    for kind, label in (("setting", "timer settings"), ("clock", "clocks"), ("case", "case values"),
                        ("logic", "logic values"), ("path", "port paths"), ("slack", "slack figures")):
        keys = sorted({key for key in project if key[0] == kind} | {key for key in handoff if key[0] == kind})
        tell(name, label, [f"{' '.join(part for part in key[1:] if part != '-')}: "
                           f"{'/'.join(project.get(key, ['none']))} against {'/'.join(handoff.get(key, ['none']))}"
                           for key in keys if project.get(key) != handoff.get(key)])
    keys = sorted(set(project_delays) | set(handoff_delays))
    tell(name, "port delays", [f"{kind} delay of {port} ({options}): {project_delays.get((kind, port, options), 'none')} "
                               f"against {handoff_delays.get((kind, port, options), 'none')}"
                               for kind, port, options in keys
                               if project_delays.get((kind, port, options)) != handoff_delays.get((kind, port, options))])
    tell(name, "other commands", [f"{'project only' if project_others[text] > handoff_others[text] else 'hand-off only'}: "
                                  f"{text[:160]}" for text in sorted(set(project_others) | set(handoff_others))
                                  if project_others[text] != handoff_others[text]])
    counts = collections.Counter(key[0] for key in project)
    if not counts["clock"] or not counts["path"] or not project_delays:
        fault(f"sdc {name}", f"the project's constraints gave {counts['clock']} clocks, {counts['path']} port paths "
                             f"and {len(project_delays)} port delays, so nothing was compared")
    report(f"sdc {name}: compared {counts['clock']} clocks, {counts['case']} case values, {counts['path']} port paths, "
           f"{len(project_delays)} port delays and {sum(project_others.values())} other commands")


# Checksums first, then the sessions side by side
if "manifest" in parts:
    check_manifest()
tasks = []
if "timing" in parts:
    tasks += [(check_timing, corner) for corner in args.timing_corners.split(",")]
if "views" in parts:
    tasks += [(check_views, group, corner) for group in ("partitions", "top") for corner in CORNERS]
if "gds" in parts:
    tasks += [(check_gds, level) for level in LEVELS]
if "sdc" in parts:
    tasks += [(check_sdc, level, mode, corner) for level in args.sdc_levels.split(",") for mode in MODES
              for corner in CORNERS]
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    for future in [pool.submit(*task) for task in tasks]:
        future.result()

if faults:
    print(f"HANDOFF CHECK FAIL: {len(faults)} faults in {', '.join(parts)}")
    sys.exit(1)
within = f", slack within {args.tolerance} ps of the flat run" if "timing" in parts else ""
print(f"HANDOFF CHECK PASS: {', '.join(parts)}{within}")
