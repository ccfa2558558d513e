#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_changes.py    Gate-level change list of the saturation ECO
# ------------------------------------------------------------------------------

import argparse
import glob
import gzip
import itertools
import random
import re
import sys
from collections import defaultdict

WIDTH = 16384
MASK = (1 << WIDTH) - 1
PREFIX = "eco_sat"

# The gate that joins !sign with one to three all-ones terms: its master and
# the pins of the terms
SELECT_GATES = {
    1: ("OR2x2_ASAP7_75t_R", ["A"]),
    2: ("AO21x1_ASAP7_75t_R", ["A1", "A2"]),
    3: ("AO31x2_ASAP7_75t_R", ["A1", "A2", "A3"]),
}
PORT_BUFFER = "BUFx2_ASAP7_75t_SL"
RARE_SHARE = 0.002
CELLS = {}


def fail(message):
    sys.exit(f"eco_changes: {message}")


# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------

def compile_function(text, pins):
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(?<=[\w)])\s+(?=[\w(~])", " & ", expression.strip())
    names = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", expression)))
    for name in names:
        if name not in pins:
            fail(f"function '{text}' names {name}, which is no pin")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", expression))
    code = compile(f"({expression}) & MASK", text, "eval")
    return names, code


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.next_state = None
        self.state = None
        self.kind = "logic"


def read_liberty(platform):
    cells = {}
    files = sorted(path for path in glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_RVT_TT_*.lib*") if "FAKE" not in path)
    if not files:
        fail(f"no Liberty under {platform}/lib/NLDM")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            text = channel.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            cell = Cell(re.sub(r"_ASAP7_75t_\w+$", "", match.group(1)))
            pins = {}
            pin_starts = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body))
            for pin_index, pin in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
            flop = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", body)
            if re.search(r"clock_gating_integrated_cell|\blatch\s*\(|statetable", body):
                cell.kind = "opaque"
            elif flop:
                cell.kind = "flop"
                cell.state = (flop.group(1), flop.group(2))
                cell.next_state = re.search(r"\bnext_state\s*:\s*\"([^\"]*)\"", body).group(1)
            for pin, (direction, function) in pins.items():
                if pin in ("VDD", "VSS"):
                    continue
                if direction == "input":
                    cell.inputs.append(pin)
                elif direction == "output":
                    cell.outputs[pin] = function
            known = set(cell.inputs) | (set(cell.state) if cell.state else set())
            compiled = {}
            for pin, function in cell.outputs.items():
                if function is None or cell.kind == "opaque":
                    cell.kind = "opaque" if cell.kind == "logic" else cell.kind
                    continue
                compiled[pin] = compile_function(function, known)
            cell.compiled = compiled
            if cell.kind == "flop":
                cell.compiled_next = compile_function(cell.next_state, set(cell.inputs))
            cells[cell.name] = cell
    return cells


def base_master(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        with open(path) as channel:
            text = channel.read()
        self.inputs = []
        self.outputs = []
        self.insts = {}
        self.driver = {}
        self.loads = defaultdict(list)
        header = text.split(";", 1)[0]
        body = text[len(header):]
        for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
            for name in names.split(","):
                name = plain(name)
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
        for match in statement.finditer(body):
            master, name, pins_text = match.groups()
            if master in ("module", "input", "output", "wire", "endmodule", "assign"):
                continue
            name = plain(name)
            pins = {}
            for pin, value in connection.findall(pins_text):
                if value.startswith("{"):
                    bits = [plain(bit) for bit in value[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif value:
                    pins[pin] = plain(value)
            cell = cells.get(base_master(master))
            self.insts[name] = (master, cell, pins)
            for pin, net in pins.items():
                is_output = pin in cell.outputs if cell else bool(re.match(r"(rd_out|rdata_out)\[", pin))
                if is_output:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.input_set = set(self.inputs)
        self.registers = {name for name, (master, cell, pins) in self.insts.items() if cell and cell.kind == "flop"}
        self.order = self.topological()

    def topological(self):
        logic = [name for name, (master, cell, pins) in self.insts.items() if cell and cell.kind == "logic"]
        waiting = {}
        users = defaultdict(list)
        for name in logic:
            master, cell, pins = self.insts[name]
            count = 0
            for pin in cell.inputs:
                net = pins.get(pin)
                source = self.driver.get(net)
                if source and self.insts[source[0]][1] and self.insts[source[0]][1].kind == "logic":
                    count += 1
                    users[source[0]].append(name)
            waiting[name] = count
        ready = [name for name, count in waiting.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(logic):
            fail(f"{self.path}: combinational loop through {len(logic) - len(order)} cells")
        return order

    def simulate(self, leaves, constants):
        values = {}
        for net in self.inputs:
            values[net] = constants.get(net, leaves(("port", net)))
        for name, (master, cell, pins) in self.insts.items():
            if cell and cell.kind == "flop":
                state = leaves(("register", name))
                local = {cell.state[0]: state, cell.state[1]: ~state & MASK}
                for pin, (names, code) in cell.compiled.items():
                    if pin in pins:
                        values[pins[pin]] = eval(code, {"MASK": MASK, "ZERO": 0}, {"v": local})
            elif not cell or cell.kind == "opaque":
                for pin, net in pins.items():
                    if self.driver.get(net) == (name, pin):
                        values[net] = leaves(("pin", name, pin))
        for name in self.order:
            master, cell, pins = self.insts[name]
            local = {}
            for pin in cell.inputs:
                net = pins.get(pin)
                local[pin] = self.value(values, net)
            for pin, (names, code) in cell.compiled.items():
                if pin in pins:
                    values[pins[pin]] = eval(code, {"MASK": MASK, "ZERO": 0}, {"v": local})
        return values

    def value(self, values, net):
        if net is None:
            return 0
        if net in values:
            return values[net]
        if net.startswith("1'b"):
            return MASK if net.endswith("1") else 0
        values[net] = undriven(net)
        return values[net]

    def next_state(self, values, name):
        master, cell, pins = self.insts[name]
        local = {pin: self.value(values, pins.get(pin)) for pin in cell.inputs}
        names, code = cell.compiled_next
        state = eval(code, {"MASK": MASK, "ZERO": 0}, {"v": local})
        return state

    def fanin_cone(self, nets):
        cone = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            source = self.driver.get(net)
            if not source or net in cone:
                continue
            name = source[0]
            master, cell, pins = self.insts[name]
            if not cell or cell.kind != "logic":
                continue
            cone.add(net)
            stack.extend(pins[pin] for pin in cell.inputs if pin in pins)
        return cone


def support(netlist, net):
    """Registers, ports and macro pins that a net depends on."""
    if (netlist.path, net) in SUPPORT:
        return SUPPORT[(netlist.path, net)]
    leaves = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in netlist.input_set:
            leaves.add(("port", current))
            continue
        source = netlist.driver.get(current)
        if source is None:
            leaves.add(("net", current))
            continue
        name, pin = source
        master, cell, pins = netlist.insts[name]
        if not cell or cell.kind != "logic":
            leaves.add((name, pin) if not cell or cell.kind == "opaque" else ("register", name))
            continue
        stack.extend(pins[input_pin] for input_pin in cell.inputs if input_pin in pins)
    SUPPORT[(netlist.path, net)] = frozenset(leaves)
    return SUPPORT[(netlist.path, net)]


SUPPORT = {}


def undriven(net):
    return random.Random(f"undriven {net}").getrandbits(WIDTH)


def leaf_source(seed, overrides):
    # In every other group of 64 lanes, the bits of a bus above bit 5 are 0,
    # so that address decodes and small counts are reached often.
    small = 0
    for lane in range(0, WIDTH, 128):
        small |= ((1 << 64) - 1) << lane

    def leaves(key):
        if key in overrides:
            return overrides[key]
        value = random.Random(f"{seed} {key}").getrandbits(WIDTH)
        bit = re.search(r"\[(\d+)\](?:\$\w*)?$", key[-1] if key[0] != "pin" else key[2])
        if bit and int(bit.group(1)) >= 6:
            value &= ~small
        return value
    return leaves


def signature(runs, net):
    if net not in runs[0]:
        return None
    return tuple(values[net] for values in runs)


def ones(value):
    return bin(value).count("1")


# ------------------------------------------------------------------------------
# Selects of the requantizers
# ------------------------------------------------------------------------------

def requant_vectors(seed):
    """Lane values of rounded[47:0], rounded_shift and rounded_relu, by kind."""
    draw = random.Random(seed)
    lanes = []
    for lane in range(WIDTH):
        shift = lane % 32
        kind = (lane // 32) % 8
        if kind == 0:
            value = draw.getrandbits(48)
            value -= (value >> 47) << 48
        elif kind == 1:
            top = draw.choice([127, 128, 126, 129, -128, -129, -127, -130, 0, -1, 255, -256])
            value = (top << shift) + draw.getrandbits(shift) if shift else top
        elif kind == 2:
            value = (((1 << 40) - 1) << 7) | draw.getrandbits(7)
            if draw.random() < 0.5:
                value &= ~(1 << (7 + draw.randrange(40)))
        elif kind == 3:
            value = -(1 << 47) + draw.getrandbits(7 + draw.randrange(41))
        elif kind == 4:
            top = draw.randrange(-300, 300)
            value = (top << shift) + draw.getrandbits(shift) if shift else top
        elif kind == 5:
            magnitude = draw.randrange(0, 48)
            value = draw.getrandbits(magnitude) if magnitude else 0
            value = -value if draw.random() < 0.5 else value
        elif kind == 6:
            if draw.random() < 0.5:
                value = ((1 << 47) - 1) >> draw.randrange(0, 41)
                value = -value - 1 if draw.random() < 0.5 else value
            else:
                # Negative, every bit set but one above the kept byte, so
                # that a range check that misses any upper bit shows
                value = -1 ^ (1 << draw.randrange(7 + shift, 47))
        else:
            value = draw.choice([(1 << 47) - 1, -(1 << 47), (127 << shift) | ((1 << shift) - 1),
                                 -(128 << shift), (-(128 << shift)) - 1, 128 << shift])
        value = max(-(1 << 47), min((1 << 47) - 1, value))
        lanes.append((value, shift, draw.getrandbits(1)))
    return lanes


def requant_references(lanes):
    rounded = [0] * 48
    shift = [0] * 5
    relu = 0
    above = below = all_ones = 0
    for lane, (value, amount, relu_bit) in enumerate(lanes):
        bits = value & ((1 << 48) - 1)
        for bit in range(48):
            if bits >> bit & 1:
                rounded[bit] |= 1 << lane
        for bit in range(5):
            if amount >> bit & 1:
                shift[bit] |= 1 << lane
        relu |= relu_bit << lane
        shifted = value >> amount
        if shifted > 127:
            above |= 1 << lane
        if shifted < -128:
            below |= 1 << lane
        if (shifted >> 7) == -1:
            all_ones |= 1 << lane
    return rounded, shift, relu, {"above_range": above, "not_below_range": ~below & MASK, "all_ones": all_ones,
                                  "below_range": below, "not_above_range": ~above & MASK}


def find_selects(old, new, units, report):
    selects = {}
    for unit in units:
        lanes = requant_vectors(f"requant {unit}")
        rounded, shift, relu, references = requant_references(lanes)
        overrides = {}
        for bit in range(48):
            overrides[("register", f"{unit}.rounded[{bit}]$_DFF_P_")] = ~rounded[bit] & MASK
        for bit in range(5):
            overrides[("register", f"{unit}.rounded_shift[{bit}]$_DFF_P_")] = ~shift[bit] & MASK
        overrides[("register", f"{unit}.rounded_relu$_DFF_P_")] = ~relu & MASK
        for key in overrides:
            if key[1] not in old.insts or key[1] not in new.insts:
                fail(f"{unit}: register {key[1]} is missing from a netlist")
        leaves = leaf_source(f"requant {unit}", overrides)
        values = old.simulate(leaves, {"scan_en": 0})

        # The vectors must reach every case that the selects tell apart.
        for name, reference in references.items():
            if ones(reference) < WIDTH // 50 or ones(reference) > WIDTH - WIDTH // 50:
                fail(f"{unit}: the vectors set {name} in {ones(reference)} of {WIDTH} lanes only")
        outputs = [f"{unit}.out_value[{bit}]$_DFF_P_" for bit in range(8)]
        cone = old.fanin_cone([old.insts[name][2]["D"] for name in outputs])
        matches = defaultdict(list)
        for net in sorted(cone):
            for function, reference in references.items():
                if values[net] == reference:
                    matches[function].append(net)
        for net in sorted(cone):
            hits = [function for function, reference in references.items() if values[net] == reference]
            if len(hits) > 1:
                fail(f"{unit}: net {net} matches {', '.join(hits)}; the vectors cannot tell them apart")

        # The new netlist's own flops must capture the same functions.
        new_values = new.simulate(leaf_source(f"requant {unit}", overrides), {"scan_en": 0})
        for register, function in (("sat_high", "above_range"), ("sat_low_n", "not_below_range")):
            name = f"{unit}.{register}$_DFF_P_"
            if name not in new.insts:
                fail(f"{name} is not in {new.path}")
            state = new.next_state(new_values, name)
            if state != ~references[function] & MASK:
                fail(f"{name} in {new.path} does not capture {function}")

        chosen = {}
        for function in ("above_range", "not_below_range"):
            chosen[function] = pick_select(old, matches[function], cone, outputs)
        if chosen["not_below_range"] is None:
            sign = old.insts[f"{unit}.rounded[47]$_DFF_P_"][2]["QN"]
            if values[sign] != ~rounded[47] & MASK:
                fail(f"{unit}: QN of rounded[47] is not the inverted sign")
            # Where synthesis merged the -128 select into the bit gates, the
            # all-ones test of the negative side is the AND of up to three
            # existing nets, and !below_range = !sign | that AND.
            terms = ones_terms(values, sorted(cone), rounded[47], references["all_ones"])
            if terms is None:
                fail(f"{unit}: no net equals !below_range, nor an AND of up to three nets all_ones on negative values")
            matches["ones_where_negative"] = list(terms)
            chosen["not_below_range"] = ("AO", sign, terms)
        if chosen["above_range"] is None:
            fail(f"{unit}: no net equals above_range")
        selects[unit] = chosen
        report.append(f"{unit}: {len(cone)} nets in the stage-3 cone")
        for function in ("above_range", "not_below_range", "all_ones", "ones_where_negative"):
            if function not in matches:
                continue
            candidates = matches[function]
            names = ", ".join(f"{net} ({old.insts[old.driver[net][0]][0]})" for net in candidates) or "none"
            report.append(f"  {function:16s} {names}")
        for function, net in chosen.items():
            shown = net if isinstance(net, str) else f"!sign {net[1]} (QN of rounded[47]) OR the AND of {', '.join(net[2])}"
            report.append(f"  chosen {function:9s} {shown}")
    return selects


def ones_terms(values, cone, sign_lanes, all_ones):
    """Fewest cone nets whose AND equals all_ones wherever the sign is set."""
    target = all_ones & sign_lanes
    covering = [net for net in cone if (target & ~values[net]) == 0 and (values[net] & sign_lanes) != sign_lanes]
    covering.sort(key=lambda net: (ones((values[net] & sign_lanes) ^ target), net))
    for size in (1, 2, 3):
        for terms in itertools.combinations(covering, size):
            product = sign_lanes
            for net in terms:
                product &= values[net]
            if product == target:
                return terms
    return None


def pick_select(old, candidates, cone, outputs):
    if not candidates:
        return None

    # The select drives the output mux: take the candidate with the most
    # loads inside the cone.
    cone_cells = {old.driver[net][0] for net in cone} | set(outputs)

    def weight(net):
        inside = sum(1 for name, pin in old.loads[net] if name in cone_cells)
        return (-inside, len(old.loads[net]), net)
    return sorted(candidates, key=weight)[0]


# ------------------------------------------------------------------------------
# Register functions of both netlists
# ------------------------------------------------------------------------------

def compare_registers(old, new, seeds):
    common = sorted(old.registers & new.registers)
    changed = set()
    old_runs = []
    new_runs = []
    for seed in seeds:
        constants = {"scan_en": 0}
        old_values = old.simulate(leaf_source(seed, {}), constants)
        new_values = new.simulate(leaf_source(seed, {}), constants)
        old_runs.append(old_values)
        new_runs.append(new_values)
        for name in common:
            if old.next_state(old_values, name) != new.next_state(new_values, name):
                changed.add(name)
            old_qn = old.insts[name][2].get("QN")
            new_qn = new.insts[name][2].get("QN")
            if old_qn and new_qn and old_values[old_qn] != new_values[new_qn]:
                fail(f"{name}: QN has another polarity in the two netlists")
    return common, sorted(changed), old_runs, new_runs


# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

class Patch:
    def __init__(self, old, new, old_runs, new_runs, new_registers):
        self.old = old
        self.new = new
        self.old_runs = old_runs
        self.new_runs = new_runs
        self.new_registers = new_registers
        self.cells = []
        self.copied = {}
        self.count = 0
        self.port_buffers = {}
        self.index = self.signature_index()

    def signature_index(self):
        # Nets of the database that a copied gate may take as input. Port
        # nets are left out, so that no port gets a new load, and so are nets
        # that are almost constant, where random vectors prove little.
        index = {}
        rare = int(WIDTH * RARE_SHARE)
        ports = set(self.old.inputs) | set(self.old.outputs)
        for net, (name, pin) in self.old.driver.items():
            if net in ports or net not in self.old_runs[0]:
                continue
            master, cell, pins = self.old.insts[name]
            if not cell or cell.kind == "opaque":
                continue
            value = signature(self.old_runs, net)
            count = ones(value[0])
            if count < rare or count > WIDTH - rare:
                continue
            rank = 0 if cell.kind == "flop" else 1 if not re.match(r"(BUF|HB|INV)", base_master(master)) else 2
            key = (rank, len(self.old.loads[net]), net)
            if value not in index or key < index[value][0]:
                index[value] = (key, net)
        return index

    def net_name(self):
        self.count += 1
        return f"{PREFIX}_n{self.count}"

    def cost(self, net, seen=None):
        seen = set() if seen is None else seen
        if net in seen or net in self.new.input_set or self.resolve_existing(net) is not None:
            return 0
        seen.add(net)
        name, pin = self.new.driver[net]
        master, cell, pins = self.new.insts[name]
        return 1 + sum(self.cost(pins[input_pin], seen) for input_pin in cell.inputs if input_pin in pins)

    def resolve_existing(self, net):
        if net in self.copied:
            return self.copied[net]
        if net.startswith("1'b"):
            return net
        if net in self.new.input_set:
            return self.port_net(net)
        source = self.new.driver.get(net)
        if source is None:
            fail(f"net {net} of the new netlist has no driver")
        name, pin = source
        master, cell, pins = self.new.insts[name]
        if cell and cell.kind == "flop":
            if name in self.new_registers:
                return self.new_registers[name]
            if name not in self.old.insts:
                fail(f"register {name} is in neither netlist's common set")
            return self.old.insts[name][2][pin]
        if not cell or cell.kind == "opaque":
            if name not in self.old.insts:
                fail(f"{name} is missing from the database")
            return self.old.insts[name][2][pin]
        match = self.index.get(signature(self.new_runs, net))
        if match is not None and support(self.old, match[1]) == support(self.new, net):
            return match[1]
        return None

    def port_net(self, port):
        # The net after the port buffer, which every port of the database has
        loads = self.old.loads.get(port, [])
        if not loads:
            # An input that the database leaves unread gets its port buffer here.
            if port not in self.port_buffers:
                output = PREFIX + "_" + re.sub(r"\W", "_", port).strip("_")
                self.cells.append((f"{PREFIX}_g{len(self.cells) + 1}", PORT_BUFFER, {"A": port, "Y": output}))
                self.port_buffers[port] = output
            return self.port_buffers[port]
        buffers = [name for name, pin in loads if re.match(r"(BUF|HB)", base_master(self.old.insts[name][0]))]
        if len(buffers) != 1 or len(loads) != 1:
            fail(f"port {port} has no single port buffer")
        return self.old.insts[buffers[0]][2]["Y"]

    def copy(self, net):
        existing = self.resolve_existing(net)
        if existing is not None:
            return existing
        name, pin = self.new.driver[net]
        master, cell, pins = self.new.insts[name]
        connections = {}
        for input_pin in cell.inputs:
            if input_pin in pins:
                connections[input_pin] = self.copy(pins[input_pin])
        output = self.net_name()
        connections[pin] = output
        self.copied[net] = output
        self.cells.append((f"{PREFIX}_g{len(self.cells) + 1}", master, connections))
        return output


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Change list of the saturation ECO")
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="resynthesized netlist of the patched RTL")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True, help="change list, Tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect-changed", default="", help="existing registers whose function may change")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.platform)
    CELLS.update(cells)
    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)
    report = [f"eco_changes: {arguments.old} ({len(old.insts)} cells) against {arguments.new} ({len(new.insts)} cells)",
              f"eco_changes: functions compared by random simulation, {WIDTH} vectors a run, not proved", ""]

    # Registers
    added = sorted(new.registers - old.registers)
    removed = sorted(old.registers - new.registers)
    common, changed, old_runs, new_runs = compare_registers(old, new, ["registers 1", "registers 2"])
    report.append(f"Registers in both netlists: {len(common)}")
    report.append(f"Registers of the new netlist only ({len(added)}):")
    report.extend(f"  {name}" for name in added)
    report.append(f"Registers of the database only ({len(removed)}):")
    report.extend(f"  {name}" for name in removed)
    report.append(f"Existing registers whose next state differs ({len(changed)}):")
    report.extend(f"  {name}" for name in changed)
    report.append("")
    expected = set(arguments.expect_changed.split())
    unexpected = [name for name in changed if name not in expected]
    if removed:
        fail(f"{len(removed)} registers of the database are missing from the new netlist, such as {removed[0]}")

    # Selects
    units = sorted(set(re.sub(r"\.out_value\[\d+\]\$_DFF_P_$", "", name)
                       for name in old.registers if re.search(r"u_requant\.out_value\[0\]", name)))
    if len(units) != 8:
        fail(f"{len(units)} requantizers found, 8 expected")
    report.append("Selects of the requantizers")
    selects = find_selects(old, new, units, report)
    report.append("")

    # Flops and cones
    new_registers = {}
    flops = []
    for index, name in enumerate(added, 1):
        master, cell, pins = new.insts[name]
        clock = pins["CLK"]
        if clock not in ("clk", "pclk"):
            fail(f"{name} is clocked by {clock}, not by a clock port")
        output = f"{PREFIX}_q{index}"
        new_registers[name] = output
        flops.append([name, clock, None, output])
    patch = Patch(old, new, old_runs, new_runs, new_registers)
    gate_lines = []
    select_lines = []
    for flop in flops:
        name = flop[0]
        match = re.match(r"(u_[dp]w\[\d\]\.u_lane\.u_requant)\.(sat_high|sat_low_n)\$_DFF_P_$", name)
        if match:
            unit, kind = match.groups()
            source = selects[unit]["above_range" if kind == "sat_high" else "not_below_range"]
            if isinstance(source, tuple):
                output = f"{PREFIX}_{unit.split('.')[0].replace('[', '').replace(']', '')}_not_below"
                sign, terms = source[1], source[2]
                master, pins = SELECT_GATES[len(terms)]
                connections = dict(zip(pins, terms))
                connections.update({"B": sign, "Y": output})
                patch.cells.append((f"{PREFIX}_g{len(patch.cells) + 1}", master, connections))
                gate_lines.append(f"  {name:50s} 1 ({master.split('_')[0]} of !sign and the all-ones terms)")
                select_lines.append((unit, kind, output, [sign, *terms]))
                source = output
            else:
                select_lines.append((unit, kind, source, [source]))
            flop[2] = source
            continue
        before = len(patch.cells)
        flop[2] = patch.copy(new.insts[name][2]["D"])
        gate_lines.append(f"  {name:50s} {len(patch.cells) - before}")

    # Changed registers: the new D net is copied, or the old D net is widened
    # by one gate where that is cheaper.
    rewired = []
    for name in changed:
        old_d = old.insts[name][2]["D"]
        new_d = new.insts[name][2]["D"]
        target = signature(new_runs, new_d)
        base = signature(old_runs, old_d)
        best = None
        cone = new.fanin_cone([new_d])
        for net in sorted(cone | {new_d}):
            value = signature(new_runs, net)
            if value is None:
                continue
            for gate, combine in (("OR2x2_ASAP7_75t_R", lambda a, b: a | b), ("AND2x2_ASAP7_75t_R", lambda a, b: a & b)):
                if all(combine(one, other) == goal for one, other, goal in zip(base, value, target)):
                    price = patch.cost(net) + 1
                    if best is None or price < best[0]:
                        best = (price, net, gate)
        full = patch.cost(new_d)
        before = len(patch.cells)
        if best is not None and best[0] < full:
            term = patch.copy(best[1])
            output = patch.net_name()
            patch.cells.append((f"{PREFIX}_g{len(patch.cells) + 1}", best[2], {"A": old_d, "B": term, "Y": output}))
            rewired.append((name, output))
            gate_lines.append(f"  {name:50s} {len(patch.cells) - before} ({base_master(best[2])} of the old D net)")
        else:
            output = patch.copy(new_d)
            rewired.append((name, output))
            gate_lines.append(f"  {name:50s} {len(patch.cells) - before} (cone copied)")

    # Self-check: the patched database computes the new netlist's next states
    misses = check_patch(old, new, patch, flops, rewired, report)

    report.append(f"Cells to add: {len(patch.cells)} gates and {len(flops)} flip-flops")
    report.extend(gate_lines)
    masters = defaultdict(int)
    for cell_name, master, connections in patch.cells:
        masters[base_master(master)] += 1
    report.append("  by kind: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    if unexpected:
        report.append(f"Unexpected changed registers: {', '.join(unexpected)}")

    with open(arguments.out, "w") as channel:
        channel.write("# Generated by scripts/eco_changes.py from\n")
        channel.write(f"# {arguments.old} and {arguments.new}. Do not edit.\n\n")
        channel.write("# Gates: name master {pin net ...}\nset eco_cells {\n")
        for cell_name, master, connections in patch.cells:
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in connections.items())
            channel.write(f"  {{{cell_name} {master} {{{pins}}}}}\n")
        channel.write("}\n\n# New flip-flops: name clock D QN\nset eco_flops {\n")
        for name, clock, data, output in flops:
            channel.write(f"  {{{tcl_word(name)} {clock} {tcl_word(data)} {tcl_word(output)}}}\n")
        channel.write("}\n\n# Existing flip-flops with a new D net\nset eco_rewired {\n")
        for name, output in rewired:
            channel.write(f"  {{{tcl_word(name)} {tcl_word(output)}}}\n")
        channel.write("}\n\n# Selects: unit register net {nets of the database}\nset eco_selects {\n")
        for unit, kind, net, existing in select_lines:
            nets = " ".join(tcl_word(one) for one in existing)
            channel.write(f"  {{{tcl_word(unit)} {kind} {tcl_word(net)} {{{nets}}}}}\n")
        channel.write("}\n")
    with open(arguments.report, "w") as channel:
        channel.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("    ")))
    if misses:
        fail(f"the patch misses the new function of {', '.join(misses)}")
    if unexpected:
        fail(f"registers change that were not expected: {', '.join(unexpected)}")


def check_patch(old, new, patch, flops, rewired, report):
    """Simulates the patched database against the new netlist, with fresh vectors."""
    misses = []
    for seed in ("patch check 1", "patch check 2"):
        for name in check_seed(old, new, patch, flops, rewired, seed):
            if name not in misses:
                misses.append(name)
    report.append(f"Patched database against the new netlist, on fresh vectors: {len(misses)} registers differ")
    report.extend(f"  {name}" for name in misses)
    return misses


def check_seed(old, new, patch, flops, rewired, seed):
    leaves = leaf_source(seed, {})
    old_values = old.simulate(leaves, {"scan_en": 0})
    new_values = new.simulate(leaves, {"scan_en": 0})
    values = dict(old_values)
    for name, clock, data, output in flops:
        values[output] = leaves(("register", name))
    for cell_name, master, connections in patch.cells:
        library = CELLS[base_master(master)]
        local = {pin: values[connections[pin]] if not connections[pin].startswith("1'b")
                 else (MASK if connections[pin].endswith("1") else 0) for pin in library.inputs}
        for pin, (names, code) in library.compiled.items():
            values[connections[pin]] = eval(code, {"MASK": MASK, "ZERO": 0}, {"v": local})
    misses = []
    for name, clock, data, output in flops:
        expected = new.next_state(new_values, name)
        if (~values[data] & MASK) != expected:
            misses.append(name)
    for name, output in rewired:
        if (~values[output] & MASK) != new.next_state(new_values, name):
            misses.append(name)
    return misses


if __name__ == "__main__":
    main()
