#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_views.py    Liberty models against full timing of the layout
# ------------------------------------------------------------------------------

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.02

# Second condition, between the table points of the models
ALTERNATIVE_TRANSITION_PS = 60.0
ALTERNATIVE_LOAD_FF = 16.0

# Port groups as the constraints arrange them
GROUPS = (
    ("clocks", r"clk|pclk"),
    ("chain north", r"n_\w+(\[\d+\])?"),
    ("chain south", r"s_\w+(\[\d+\])?"),
    ("APB", r"(psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr|irq)(\[\d+\])?"),
    ("scan", r"scan_(in|out)\[\d+\]"),
    ("scan controls", r"scan_(en|mode)"),
    ("resets", r"rst_n|presetn"),
)

CONDITIONS = ("alternative", "constraints")


def group_of(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    raise ValueError(f"port {port} belongs to no port group")


# ------------------------------------------------------------------------------
# Liberty model
# ------------------------------------------------------------------------------

def numbers(text):
    return [float(value) for value in re.sub(r'[\\"\s]', "", text).split(",")]


# Pins of a model: direction, the index ranges of the tables that read each
# pin's transition or load, and the clock tree path tables by type, sense and
# edge.
def read_model(path):
    text = pathlib.Path(path).read_text()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+);", match.group(2)))
        indices = dict(re.findall(r'index_(\d)\s*\(\s*"([^"]*)"\s*\)', match.group(2)))
        templates[match.group(1)] = {key: (variables[key], numbers(indices[key])) for key in variables}
    cell = text.find("cell (")
    if cell < 0 or not templates:
        raise ValueError(f"{path}: no cell or no table template")

    pins = {}
    pin = arc = table = None
    for line in text[cell:].splitlines():
        line = line.strip()
        if line.startswith("bus("):
            pin = arc = None
        elif match := re.match(r'pin\("([^"]+)"\)\s*\{', line):
            pin = pins.setdefault(match.group(1), {"direction": None, "transition": [], "load": [], "tree": {}})
            arc = None
        elif pin is None:
            continue
        elif match := re.match(r"direction\s*:\s*(\w+);", line):
            pin["direction"] = match.group(1)
        elif line.startswith("timing()"):
            arc = {"related": None, "type": None, "sense": None}
        elif arc is not None and (match := re.match(r'related_pin\s*:\s*"([^"]+)";', line)):
            arc["related"] = match.group(1)
        elif arc is not None and (match := re.match(r"timing_type\s*:\s*(\w+);", line)):
            arc["type"] = match.group(1)
        elif arc is not None and (match := re.match(r"timing_sense\s*:\s*(\w+);", line)):
            arc["sense"] = match.group(1)
        elif arc is not None and (match := re.match(r"(\w+)\((\w+)\)\s*\{", line)):
            table = {"kind": match.group(1), "template": match.group(2), "values": ""}
            if table["template"] != "scalar" and table["template"] not in templates:
                raise ValueError(f"{path}: unknown template {table['template']}")
        elif table is not None and line.startswith("values"):
            table["values"] = line
        elif table is not None and line.startswith("}"):
            if table["template"] != "scalar":
                axes = templates[table["template"]]
                for variable, index in axes.values():
                    span = (min(index), max(index))
                    if variable == "total_output_net_capacitance":
                        pin["load"].append(span)
                    elif variable == "constrained_pin_transition":
                        pin["transition"].append(span)
                    elif variable in ("related_pin_transition", "input_net_transition"):
                        pin.setdefault("related_spans", []).append((arc["related"], span))
                    else:
                        raise ValueError(f"{path}: unknown table variable {variable}")
                if arc["type"] in ("min_clock_tree_path", "max_clock_tree_path"):
                    (variable, index), = axes.values()
                    key = (arc["type"], arc["sense"] or "positive_unate", table["kind"])
                    pin["tree"][key] = (index, numbers(table["values"][len("values"):].strip("();")))
            table = None
        elif line.startswith("}") and table is None and arc is not None:
            arc = None

    # A related pin's transition is read by the tables of the pins it times
    for name, entry in pins.items():
        for related, span in entry.pop("related_spans", []):
            target = name if related is None else related
            if target not in pins:
                raise ValueError(f"{path}: {name} is timed from {related}, which is no pin")
            pins[target]["transition"].append(span)
    if not pins or any(entry["direction"] not in ("input", "output") for entry in pins.values()):
        raise ValueError(f"{path}: a pin without a direction")
    return pins


def inside(spans):
    if not spans:
        return None
    return max(low for low, high in spans), min(high for low, high in spans)


def pick(preferred, span):
    low, high = span
    if high <= low:
        raise ValueError(f"the tables of one port group share no index range ({low}, {high})")
    return preferred if low < preferred < high else (low + high) / 2


# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

def port_pattern(text):
    return re.compile(re.escape(text).replace(r"\*", ".*"))


# Loads of the constraints by port, from set_load on get_ports or all_outputs
def constraint_loads(lines, outputs):
    loads = {}
    for line in lines:
        match = re.match(r"\s*set_load\s+(\S+)\s+\[(get_ports\s+\{([^}]*)\}|get_ports\s+(\S+)|all_outputs)\]", line)
        if not match:
            if line.strip().startswith("set_load"):
                raise ValueError(f"set_load not understood: {line.strip()}")
            continue
        names = (match.group(3) or match.group(4) or "").split()
        for port in outputs:
            if match.group(2) == "all_outputs" or any(port_pattern(name).fullmatch(port) for name in names):
                loads[port] = float(match.group(1))
    return loads


# ------------------------------------------------------------------------------
# Timing sessions
# ------------------------------------------------------------------------------

def run_session(args, session):
    env = dict(os.environ, PLATFORM_DIR=args.platform, CHECK_NETLIST=args.netlist, **session["env"])
    log = pathlib.Path(session["env"]["CHECK_DIR"]) / f"{session['env']['CHECK_TAG']}.log"
    start = time.time()
    with open(log, "w") as out:
        status = subprocess.run(args.sta.split() + ["-threads", "1", "-no_splash", "-exit", args.script],
                                env=env, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    text = log.read_text()
    tag, corner = session["env"]["CHECK_TAG"], session["env"]["CHECK_CORNER"]
    if status != 0 or f"check_views: {session['env']['CHECK_SIDE']} times of {tag} at {corner} written" not in text:
        raise RuntimeError(f"{session['name']} failed, see {log}")
    return time.time() - start


# Figures of each port in ps, from the required times at an input and the
# arrivals at an output, for each clock edge that launches to or from it:
#   setup, hold            setup and hold time against the clock at its pin
#   clock_to_output_*      delay from the clock edge at its pin to the output
# The edge that captures an input is not known here, so setup and hold count
# from the half period of the launching clock nearest to them, which holds any
# figure under a quarter period. Both sides take the same edge, so the
# difference is exact. A port that reaches no check has required times of
# zero both early and late, and is untimed. Times without a clock come from
# a delay exception alone, such as that of the asynchronous resets, which no
# Liberty arc holds, so those ports are named and not compared.
def read_times(path):
    clocks = {}
    figures = {}
    port = None

    def close():
        if port is None:
            return
        name, direction, lines = port
        clocked = [line for line in lines if line.startswith("(")]
        found = {}
        for line in clocked:
            match = re.fullmatch(r"\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)", line)
            if not match or match.group(1) not in clocks:
                raise ValueError(f"{path}: {name}: line not understood: {line}")
            waveform = clocks[match.group(1)]
            launch = waveform[0] if match.group(2) == "^" else waveform[1]
            half = (waveform[1] - waveform[0]) if direction == "input" else None
            for edge, early, late in (("rise", match.group(3), match.group(4)), ("fall", match.group(5), match.group(6))):
                if early == "---" or late == "---":
                    continue
                early, late = float(early), float(late)
                if direction == "input":
                    if early == 0.0 and late == 0.0:
                        continue
                    for kind, value in (("setup", -late), ("hold", early)):
                        value -= launch
                        value -= half * round(value / half)
                        found.setdefault(f"{name} {kind} {edge}", []).append(value)
                else:
                    found.setdefault(f"{name} clock_to_output_max {edge}", []).append(late - launch)
                    found.setdefault(f"{name} clock_to_output_min {edge}", []).append(early - launch)
        kinds = ("setup", "hold") if direction == "input" else ("clock_to_output_max", "clock_to_output_min")
        state = "exception" if len(clocked) < len(lines) and not found else "untimed"
        for kind in kinds:
            for edge in ("rise", "fall"):
                values = found.get(f"{name} {kind} {edge}")
                figures[f"{name} {kind} {edge}"] = state if not values else \
                    min(values) if kind == "clock_to_output_min" else max(values)

    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "clock":
            clocks[words[1]] = [float(value) for value in words[2:4]]
        elif words[0] == "port":
            close()
            port = (words[1], words[2], [])
        elif port is not None:
            port[2].append(line.strip())
        else:
            raise ValueError(f"{path}: line not understood: {line}")
    close()
    if not figures or not clocks:
        raise RuntimeError(f"no port times in {path}")
    return figures


def prepare(args, mode, corner):
    work = pathlib.Path(args.work) / mode / corner
    work.mkdir(parents=True, exist_ok=True)
    model_file = pathlib.Path(args.models) / (f"rbe_{corner}.lib" if mode == "func" else f"rbe_{mode}_{corner}.lib")
    pins = read_model(model_file)

    # The layout reads the committed constraints without their drivers, as
    # the models were written. The model's delay arcs are nominal and take the
    # derates at the top, as here, and its checks already hold them. Derates
    # of the block's own cells name nothing in the model.
    lines = (pathlib.Path(args.constraints) / f"rbe_{mode}.sdc").read_text().splitlines()
    layout_sdc = work / "layout.sdc"
    layout_sdc.write_text("\n".join(line for line in lines if not line.strip().startswith("set_driving_cell")) + "\n")
    model_sdc = work / "model.sdc"
    model_sdc.write_text("\n".join(line for line in lines if not line.strip().startswith("set_driving_cell")
                                   and "get_lib_cells" not in line) + "\n")

    # Condition of the constraints: their drivers and loads
    driven = [line for line in lines if line.strip().startswith(("set_driving_cell", "set_load"))]
    if not any(line.strip().startswith("set_driving_cell") for line in driven):
        raise RuntimeError(f"no set_driving_cell in the constraints of mode {mode}")
    (work / "constraints.sdc").write_text("\n".join(driven) + "\n")
    outputs = sorted(name for name, entry in pins.items() if entry["direction"] == "output")
    loads = constraint_loads(lines, outputs)

    # Second condition: one transition on the inputs and one load on the
    # outputs of each port group, inside the index range of every table of the
    # group
    alternative = []
    stimulus = {}
    for group, _ in GROUPS:
        members = sorted(name for name in pins if group_of(name) == group)
        inputs = [name for name in members if pins[name]["direction"] == "input"]
        outputs_here = [name for name in members if pins[name]["direction"] == "output"]
        transition = inside([span for name in inputs for span in pins[name]["transition"]])
        load = inside([span for name in outputs_here for span in pins[name]["load"]])
        if transition:
            value = pick(ALTERNATIVE_TRANSITION_PS, transition)
            alternative.append(f"set_input_transition {value:.3f} [get_ports {{{' '.join(inputs)}}}]")
            stimulus[(group, "transition")] = (value, transition)
        if load:
            value = pick(ALTERNATIVE_LOAD_FF, load)
            alternative.append(f"set_load {value:.3f} [get_ports {{{' '.join(outputs_here)}}}]")
            stimulus[(group, "load")] = (value, load)
    (work / "alternative.sdc").write_text("\n".join(alternative) + "\n")

    common = {"CHECK_CORNER": corner, "CHECK_DIR": str(work)}
    names = sorted(pins)
    (work / "ports_model.txt").write_text("\n".join(names) + "\n")

    # The timer keeps the parasitics of a net as reduced under the first load
    # it timed, and a later set_load does not reach them. Each condition of
    # the layout therefore has sessions of its own. The inputs take most of
    # the time, so they are dealt out first.
    ordered = [name for name in names if pins[name]["direction"] == "input"] + \
              [name for name in names if pins[name]["direction"] == "output"]
    sessions = []
    for part in range(args.parts):
        (work / f"ports_layout_{part}.txt").write_text("\n".join(ordered[part::args.parts]) + "\n")
        for condition in CONDITIONS:
            sessions.append({"name": f"layout timing {part} of {mode} at {corner}, {condition}", "env": dict(
                common, CHECK_SIDE="layout", CHECK_TAG=f"layout_{condition}_{part}", CHECK_PART=str(part),
                CHECK_CONDITIONS=f"{condition} {work / condition}.sdc", CHECK_SDC=str(layout_sdc),
                CHECK_PORTS=str(work / f"ports_layout_{part}.txt"),
                CHECK_SPEF=str(pathlib.Path(args.views) / f"rbe_{corner}.spef"))})
    sessions.append({"name": f"model timing of {mode} at {corner}", "env": dict(
        common, CHECK_SIDE="model", CHECK_TAG="model", CHECK_PART="0", CHECK_SDC=str(model_sdc),
        CHECK_CONDITIONS=" ".join(f"{condition} {work / condition}.sdc" for condition in CONDITIONS),
        CHECK_PORTS=str(work / "ports_model.txt"), CHECK_MODEL=str(model_file))})
    return {"work": work, "pins": pins, "loads": loads, "stimulus": stimulus, "sessions": sessions,
            "model": model_file}


def compare(args, mode, corner, setup):
    work, pins = setup["work"], setup["pins"]
    notes = []

    layout_ports = set((work / f"layout_{CONDITIONS[0]}_0_ports.txt").read_text().split())
    if layout_ports != set(pins):
        raise RuntimeError(f"the layout and {setup['model'].name} have different ports: "
                           f"{' '.join(sorted(layout_ports ^ set(pins))[:10])}")

    # The transition of the constraints' drivers and their loads must lie in
    # the index ranges of the model's tables as well.
    slews = {}
    for line in (work / "model_constraints_slews.txt").read_text().splitlines():
        port, rise, fall = line.split()
        slews[port] = (float(rise), float(fall))
    for name, entry in sorted(pins.items()):
        span = inside(entry["transition"])
        if entry["direction"] == "input" and span and name in slews:
            if not all(span[0] <= value <= span[1] for value in slews[name]):
                notes.append(f"{name}: transition {slews[name][0]:.1f}/{slews[name][1]:.1f} ps of the "
                             f"constraints outside the table range {span[0]:g} to {span[1]:g} ps")
        span = inside(entry["load"])
        if entry["direction"] == "output" and span:
            load = setup["loads"].get(name, 0.0)
            if not span[0] <= load <= span[1]:
                notes.append(f"{name}: load {load:g} fF of the constraints outside the table range "
                             f"{span[0]:g} to {span[1]:g} fF")

    rows = []
    for condition in CONDITIONS:
        layout = {}
        for part in range(args.parts):
            layout.update(read_times(work / f"layout_{condition}_{part}.txt"))
        model = read_times(work / f"model_{condition}_0.txt")
        if set(layout) != set(model):
            raise RuntimeError(f"{condition}: the layout and the model list different port figures")
        for label in sorted(layout):
            full, view = layout[label], model[label]
            group = group_of(label.split()[0])
            if isinstance(full, str) or isinstance(view, str):
                verdict = "FAIL" if isinstance(full, str) != isinstance(view, str) else \
                    full if full == view else "not compared"
                rows.append((condition, group, label, full, view, None, None, verdict))
                continue
            difference = view - full
            limit = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(full))
            rows.append((condition, group, label, full, view, difference, limit,
                         "pass" if abs(difference) <= limit else "FAIL"))
    return rows, notes


def describe(setup, condition):
    if condition == "constraints":
        slews = [value for line in (setup["work"] / "model_constraints_slews.txt").read_text().splitlines()
                 for value in map(float, line.split()[1:])]
        loads = sorted(set(setup["loads"].values()))
        return (f"drivers of the constraints, {min(slews):.1f} to {max(slews):.1f} ps at the pins; "
                f"loads {', '.join(f'{load:g}' for load in loads)} fF")
    transitions = sorted({round(value, 3) for (group, what), (value, span) in setup["stimulus"].items()
                          if what == "transition"})
    loads = sorted({round(value, 3) for (group, what), (value, span) in setup["stimulus"].items() if what == "load"})
    return (f"transition {', '.join(f'{value:g}' for value in transitions)} ps on every input, "
            f"load {', '.join(f'{value:g}' for value in loads)} fF on every output")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the SPEF")
    parser.add_argument("--models", help="folder of the Liberty models, the views by default")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--constraints", required=True, help="folder of the committed rbe_MODE.sdc")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--parts", type=int, default=1, help="layout sessions for each mode, corner and condition")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--script", default=str(pathlib.Path(__file__).with_suffix(".tcl")))
    args = parser.parse_args()
    args.models = args.models or args.views
    start = time.time()

    failed = 0
    setups = {}
    for mode in args.modes.split():
        for corner in args.corners.split():
            try:
                setups[(mode, corner)] = prepare(args, mode, corner)
            except (RuntimeError, OSError, ValueError) as error:
                print(f"check-views: {mode} {corner}: {error}")
                failed += 1

    # Longest sessions first, one thread each
    sessions = [(key, session) for key, setup in setups.items() for session in setup["sessions"]]
    sessions.sort(key=lambda item: item[1]["env"]["CHECK_SIDE"] != "layout")
    with ThreadPoolExecutor(args.jobs) as pool:
        runs = [(key, pool.submit(run_session, args, session)) for key, session in sessions]
    broken = set()
    for key, run in runs:
        try:
            run.result()
        except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
            print(f"check-views: {error}")
            broken.add(key)

    report = []
    for (mode, corner), setup in setups.items():
        if (mode, corner) in broken:
            failed += 1
            continue
        try:
            rows, notes = compare(args, mode, corner, setup)
        except (RuntimeError, OSError, ValueError, KeyError, IndexError) as error:
            print(f"check-views: {mode} {corner}: {error}")
            failed += 1
            continue
        for note in notes:
            print(f"check-views: {mode} {corner}: {note}")
        failed += bool(notes)
        for condition, group, label, full, view, difference, limit, verdict in rows:
            report.append(f"{mode:5s} {corner} {condition:11s} {label:44s} " + (
                f"{full:9.2f} {view:9.2f} {difference:7.2f} {limit:5.2f} {verdict}" if difference is not None
                else f"{full} {view} {verdict}"))
        for condition in CONDITIONS:
            print(f"check-views: {mode} {corner} {condition}: {describe(setup, condition)}")
            compared_any = False
            for group, _ in GROUPS:
                kept = [row for row in rows if row[0] == condition and row[1] == group]
                if not kept:
                    continue
                compared = [row for row in kept if row[5] is not None]
                misses = [row for row in kept if row[7] == "FAIL"]
                if compared:
                    compared_any = True
                    worst_row = max(compared, key=lambda row: abs(row[5]) - row[6])
                    print(f"check-views: {mode} {corner} {condition:11s} {group:13s} {len(compared):4d} compared, "
                          f"{len(misses)} outside, worst {worst_row[5]:+6.2f} ps (limit {worst_row[6]:.2f}) "
                          f"at {worst_row[2]}")
                else:
                    states = sorted({row[7] for row in kept})
                    print(f"check-views: {mode} {corner} {condition:11s} {group:13s} none compared "
                          f"({', '.join(states) or 'no figure'}), {len(misses)} outside")
                for row in misses[:5]:
                    print(f"  {row[2]}: layout {row[3]}, model {row[4]}")
                failed += bool(misses)
            if not compared_any:
                print(f"check-views: {mode} {corner} {condition}: no port figure compared")
                failed += 1

    pathlib.Path(args.work).mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.work, "report.txt").write_text(
        f"{'mode  corner condition   port figure edge':65s} {'layout':>9s} {'model':>9s} {'diff':>7s} {'limit':>5s}\n"
        + "\n".join(report) + "\n")
    print(f"check-views: {len(sessions)} timing sessions in {time.time() - start:.0f} s")
    print("check-views: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
