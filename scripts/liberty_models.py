#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# liberty_models.py    Zero-delay cell models from the kit's Liberty
# ------------------------------------------------------------------------------

import argparse
import gzip
import pathlib
import re
import sys


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def cell_bodies(text):
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text, re.M):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match.group(1), text[match.end():index]
                    break


def groups(body, kind):
    for match in re.finditer(kind + r"\s*\(([^)]*)\)\s*\{", body):
        depth = 0
        for index in range(match.end() - 1, len(body)):
            if body[index] == "{":
                depth += 1
            elif body[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match.group(1).replace('"', "").strip(), body[match.end():index]
                    break


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def expression(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([01])\b", r"1'b\1", text)
    return text


def model(name, body):
    pins = {}
    for pin, pin_body in groups(body, r"\bpin"):
        pins[pin] = pin_body
    inputs = [pin for pin, pin_body in pins.items() if attribute(pin_body, "direction") == "input"]
    outputs = [pin for pin, pin_body in pins.items() if attribute(pin_body, "direction") == "output"]
    ports = [f"  output wire {pin}" for pin in outputs] + [f"  input  wire {pin}" for pin in inputs]
    lines = [f"module {name} (", ",\n".join(ports), ");", ""]

    # Clock gate: the enable latch is open while the clock is low
    if attribute(body, "clock_gating_integrated_cell"):
        enable = " | ".join(pin for pin in ("ENA", "SE") if pin in inputs)
        lines += ["  reg IQ;", "", "  always @(*)", "    if (!CLK)", f"      IQ = {enable};", ""]
        for pin in outputs:
            lines.append(f"  assign {pin} = {expression(attribute(pins[pin], 'state_function'))};")
        return "\n".join(lines + ["", "endmodule", ""])

    flops = list(groups(body, r"\bff"))
    if len(flops) > 1 or list(groups(body, r"\blatch")) or "statetable" in body:
        return None
    for states, flop in flops:
        state, inverse = [word.strip() for word in states.split(",")]
        clock = attribute(flop, "clocked_on")
        edge = "negedge" if clock.startswith("!") else "posedge"
        clock = clock.lstrip("!")
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        events = [f"{edge} {clock}"]
        clear = attribute(flop, "clear")
        preset = attribute(flop, "preset")
        if clear:
            lines.append(f"  wire clear = {expression(clear)};")
            events.append("posedge clear")
        if preset:
            lines.append(f"  wire preset = {expression(preset)};")
            events.append("posedge preset")
        lines += ["", f"  always @({' or '.join(events)})"]
        both = attribute(flop, "clear_preset_var1") or "L"
        steps = []
        if clear and preset:
            steps.append(("clear && preset", "1'b0" if both == "L" else "1'b1"))
        if clear:
            steps.append(("clear", "1'b0"))
        if preset:
            steps.append(("preset", "1'b1"))
        next_state = expression(attribute(flop, "next_state"))
        for index, (condition, value) in enumerate(steps):
            lines.append(f"    {'if' if index == 0 else 'else if'} ({condition}) {state} <= {value};")
        lines.append(f"    {'else ' if steps else ''}{state} <= {next_state};")
        lines.append("")
    for pin in outputs:
        function = attribute(pins[pin], "function")
        if function is None:
            return None
        lines.append(f"  assign {pin} = {expression(function)};")
    return "\n".join(lines + ["", "endmodule", ""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    netlist = pathlib.Path(args.netlist).read_text()
    used = set(re.findall(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s", netlist, re.M))
    if not used:
        sys.exit(f"liberty_models: no kit cell found in {args.netlist}")

    # Cells that the project already models keep those models
    for path in args.models:
        used -= set(re.findall(r"^\s*module\s+([A-Za-z0-9_]+)", pathlib.Path(path).read_text(), re.M))

    models = {}
    for path in args.liberty:
        for name, body in cell_bodies(read_text(pathlib.Path(path))):
            if name in used and name not in models:
                text = model(name, body)
                if text is None:
                    sys.exit(f"liberty_models: {name} in {path} has no plain function, flip-flop or clock gate")
                models[name] = text

    missing = sorted(used - set(models))
    if missing:
        sys.exit(f"liberty_models: no Liberty for {' '.join(missing)}")
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("// Generated by scripts/liberty_models.py from the kit's Liberty\n\n"
                   + "\n".join(models[name] for name in sorted(models)))
    print(f"liberty_models: {len(models)} cells in {out}")


if __name__ == "__main__":
    main()
