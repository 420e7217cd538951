#!/usr/bin/env python3
# ============================================================================
# proof_model.py : clock enables and lemmas of the equivalence proofs
# ============================================================================

import argparse
import json
import re
import signal
import subprocess
import sys

GATE_CELL = "sky130_fd_sc_hd__sdlclkp_4"


class ModelError(Exception):
    pass


def binary(value, width=32):
    return format(value, f"0{width}b")


class Module:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        nets = [net["bits"] for net in module["netnames"].values()]
        nets += [bits for cell in module["cells"].values() for bits in cell["connections"].values()]
        self.next_bit = 1 + max(bit for bits in nets for bit in bits if isinstance(bit, int))
        self.count = 0

    def bits(self, width):
        first = self.next_bit
        self.next_bit += width
        return list(range(first, first + width))

    def add(self, kind, connections, parameters, directions, name=None):
        self.count += 1
        while name is None and f"$proof${self.count}" in self.cells:
            self.count += 1
        self.cells[name or f"$proof${self.count}"] = {
            "hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
            "port_directions": directions, "connections": connections}

    def binary_cell(self, kind, a, b):
        width = max(len(a), len(b))
        y = self.bits(1 if kind in ("$eq", "$logic_and") else width)
        self.add(kind, {"A": a, "B": b, "Y": y},
                 {"A_SIGNED": binary(0), "A_WIDTH": binary(len(a)), "B_SIGNED": binary(0),
                  "B_WIDTH": binary(len(b)), "Y_WIDTH": binary(len(y))},
                 {"A": "input", "B": "input", "Y": "output"})
        return y

    def net(self, name):
        if name not in self.module["netnames"]:
            raise ModelError(f"no net {name}")
        return self.module["netnames"][name]["bits"]


# ----------------------------------------------------------------------------
# Clock gates as enables
# ----------------------------------------------------------------------------
# A flop behind an integrated clock gate loads exactly when the gate's
# latched enable is high at the rising edge, so it becomes a flop of the
# root clock with that enable.
def enables(options):
    design = json.load(open(options.source))
    module = Module(design["modules"][options.top])

    gates = {}
    for name, cell in list(module.cells.items()):
        if cell["type"] == GATE_CELL:
            connections = cell["connections"]
            gates[connections["GCLK"][0]] = (connections["CLK"][0], connections["GATE"], connections["SCE"])
            del module.cells[name]

    def root(bit):
        clock, terms = bit, []
        while clock in gates:
            clock, gate, test = gates[clock]
            terms.append((gate, test))
        return clock, terms

    converted = 0
    for name, cell in list(module.cells.items()):
        clock = cell["connections"].get("CLK")
        if not clock or clock[0] not in gates:
            continue
        if cell["type"] not in ("$dff", "$dffe"):
            raise ModelError(f"{name} of type {cell['type']} is behind a clock gate")
        source, terms = root(clock[0])
        enable = None
        for gate, test in terms:
            term = module.binary_cell("$or", gate, test)
            enable = term if enable is None else module.binary_cell("$and", enable, term)
        if cell["type"] == "$dffe":
            if int(cell["parameters"]["EN_POLARITY"], 2) != 1:
                raise ModelError(f"{name} has a low enable")
            enable = module.binary_cell("$and", cell["connections"]["EN"], enable)
        cell["type"] = "$dffe"
        cell["connections"]["CLK"] = [source]
        cell["connections"]["EN"] = enable
        cell["parameters"]["EN_POLARITY"] = binary(1)
        cell["port_directions"]["EN"] = "input"
        converted += 1

    for name, cell in module.cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and any(bit in gates for bit in bits) \
               and port != "CLK":
                raise ModelError(f"gated clock reaches {name}.{port}, which is no clock pin")

    design["modules"] = {options.top: module.module}
    json.dump(design, open(options.out, "w"))
    print(f"proof_model: {len(gates)} clock gates, {converted} flops given their enables")


# ----------------------------------------------------------------------------
# Assertions of the RTL
# ----------------------------------------------------------------------------
# An immediate assertion of a clocked process samples the state before the
# edge, so it becomes an assertion on the current state. Both copies carry
# every assertion of the RTL and of the invariant file, and only those
# chosen by FILE or FILE:LINE are kept, in the RTL's copy.
def copy_of(name):
    return name.split(".", 1)[0].rsplit("\\", 1)[-1]


def drop_checks(module):
    dropped = [name for name, cell in module.cells.items() if cell["type"] == "$check"]
    for name in dropped:
        del module.cells[name]
    return len(dropped)


def keep_checks(module, chosen):
    found = {place: 0 for place in chosen}
    count = 0
    for name, cell in list(module.cells.items()):
        if cell["type"] != "$check" or copy_of(name) != "gold":
            continue
        source = cell["attributes"].get("src", "").split("|")[0]
        path, _, place = source.partition(":")
        key = f"{path}:{place.split('.')[0]}"
        key = key if key in found else path
        if key not in found:
            continue
        if cell["parameters"].get("FLAVOR") != "assert":
            raise ModelError(f"{source} is no assertion")
        found[key] += 1
        count += 1
        del module.cells[name]
        module.cells[f"{chosen[key]}{count}.{key}"] = {
            "hide_name": 0, "type": "$assert", "parameters": {}, "attributes": {"src": source},
            "port_directions": {"A": "input", "EN": "input"},
            "connections": {"A": cell["connections"]["A"], "EN": cell["connections"]["EN"]}}
    missing = [place for place, found_here in found.items() if found_here == 0]
    if missing:
        raise ModelError(f"no assertion at {', '.join(missing)}")
    return count


# ----------------------------------------------------------------------------
# Lemmas on the miter
# ----------------------------------------------------------------------------
# Each line of the lemma file is a signal and the mask under which the two
# copies must agree: SIGNAL & MASK1 & MASK2 ... Names may hold one {i} and
# one {s}, for the contexts and the slots. Every lemma is proved with the
# outputs. A line "apart SIGNAL" only keeps the flops of SIGNAL from being
# merged, and a line "invariant FILE" or "invariant FILE:LINE" asserts the
# RTL's own assertions there.
def lemmas(options):
    design = json.load(open(options.source))
    module = Module(design["modules"][options.top])
    expanded, chosen = [], {}
    for line in open(options.lemmas):
        line = line.split("#")[0].strip()
        if line.startswith(("invariant ", "implied ")):
            kind, place = line.split()
            chosen[place] = kind
            continue
        if not line or line.startswith("apart "):
            continue
        names = [word.strip() for word in line.split("&")]
        for i in range(options.contexts if "{i}" in line else 1):
            for s in range(options.slots if "{s}" in line else 1):
                expanded.append([name.format(i=i, s=s) for name in names])

    asserted = 0
    for signal, *masks in expanded:
        copies = []
        for copy in ("gold", "gate"):
            bits = module.net(f"{copy}.{signal}")
            for mask in masks:
                inverted = mask.startswith("!")
                mask_bits = module.net(f"{copy}.{mask.lstrip('!')}")
                if len(mask_bits) != 1:
                    raise ModelError(f"mask {mask} is {len(mask_bits)} bits wide")
                if inverted:
                    mask_bits = module.binary_cell("$xor", mask_bits, ["1"])
                bits = module.binary_cell("$and", bits, mask_bits * len(bits))
            copies.append(bits)
        equal = module.binary_cell("$eq", copies[0], copies[1])
        module.add("$assert", {"A": equal, "EN": ["1"]}, {}, {"A": "input", "EN": "input"},
                   f"lemma{asserted}.{signal}")
        asserted += 1

    invariants = keep_checks(module, chosen)
    dropped = drop_checks(module)

    json.dump(design, open(options.out, "w"))
    print(f"proof_model: {asserted} lemmas and {invariants} invariants from {options.lemmas}, "
          f"{dropped} other assertions dropped")


# ----------------------------------------------------------------------------
# Register correspondence by name
# ----------------------------------------------------------------------------
# Each flop of the gate copy whose name matches a flop of the gold copy is
# removed, and its readers take the gold flop instead. An assertion then
# requires the next values of both to agree. Both copies start at zero, so
# if every assertion holds in every reachable state of the reduced miter,
# the removed flops always equal their gold twins. Flops named by a lemma
# stay apart in both copies, because they may differ.
def flop_key(name):
    return re.sub(r"\$\d+$", "", name.split(".", 1)[1])


def correspond(options):
    design = json.load(open(options.source))
    module = Module(design["modules"][options.top])

    kept = set()
    if options.lemmas:
        for line in open(options.lemmas):
            line = line.split("#")[0].strip()
            if not line or line.startswith(("invariant ", "implied ")):
                continue
            signal = line.removeprefix("apart ").split("&")[0].strip()
            for i in range(options.contexts if "{i}" in signal else 1):
                for s in range(options.slots if "{s}" in signal else 1):
                    for copy in ("gold", "gate"):
                        kept.update(bit for bit in module.net(f"{copy}.{signal.format(i=i, s=s)}")
                                    if isinstance(bit, int))

    drop_checks(module)
    flops = {"gold": {}, "gate": {}}
    for name, cell in module.cells.items():
        if cell["type"] not in ("$dff", "$dffe"):
            continue
        copy = copy_of(name)
        if copy not in flops:
            raise ModelError(f"flop {name} belongs to neither copy")
        key = flop_key(name)
        flops[copy][key] = None if key in flops[copy] else name

    def next_value(cell, q):
        if cell["type"] == "$dff":
            return cell["connections"]["D"]
        y = module.bits(len(q))
        module.add("$mux", {"A": q, "B": cell["connections"]["D"], "S": cell["connections"]["EN"], "Y": y},
                   {"WIDTH": binary(len(q))}, {"A": "input", "B": "input", "S": "input", "Y": "output"})
        return y

    rename, merged, apart = {}, 0, 0
    for key, gold_name in flops["gold"].items():
        gate_name = flops["gate"].get(key)
        if gold_name is None or gate_name is None:
            apart += 1
            continue
        gold, gate = module.cells[gold_name], module.cells[gate_name]
        gold_q, gate_q = gold["connections"]["Q"], gate["connections"]["Q"]
        if gold["type"] != gate["type"] or len(gold_q) != len(gate_q) \
           or kept.intersection(gold_q) or kept.intersection(gate_q):
            apart += 1
            continue
        equal = module.binary_cell("$eq", next_value(gold, gold_q), next_value(gate, gold_q))
        module.add("$assert", {"A": equal, "EN": ["1"]}, {}, {"A": "input", "EN": "input"}, f"merge.{key}")
        rename.update(zip(gate_q, gold_q))
        del module.cells[gate_name]
        merged += 1

    for cell in module.cells.values():
        for port, bits in cell["connections"].items():
            cell["connections"][port] = [rename.get(bit, bit) for bit in bits]
    for net in module.module["netnames"].values():
        net["bits"] = [rename.get(bit, bit) for bit in net["bits"]]

    # Reset at the start
    # Zero is not the reset state of every flop, so the low-active reset
    # input is held for the first cycles.
    reset = module.module["ports"].get(options.reset)
    if reset is None or len(reset["bits"]) != 1:
        raise ModelError(f"no one-bit reset input {options.reset}")
    started = ["1"]
    for _ in range(options.reset_cycles):
        q = module.bits(1)
        module.add("$dff", {"CLK": module.module["ports"][options.clock]["bits"], "D": started, "Q": q},
                   {"CLK_POLARITY": binary(1), "WIDTH": binary(1)},
                   {"CLK": "input", "D": "input", "Q": "output"})
        started = q
    module.module["netnames"]["proof.started"] = {"hide_name": 0, "bits": started, "attributes": {}}
    held = module.binary_cell("$or", started, module.binary_cell("$xor", reset["bits"], ["1"]))
    module.add("$assume", {"A": held, "EN": ["1"]}, {}, {"A": "input", "EN": "input"}, "proof.reset_held")

    # Functional mode
    for name in options.low:
        port = module.module["ports"].get(name)
        if port is None:
            raise ModelError(f"no input {name}")
        low = module.binary_cell("$eq", port["bits"], ["0"] * len(port["bits"]))
        module.add("$assume", {"A": low, "EN": ["1"]}, {}, {"A": "input", "EN": "input"}, f"proof.{name}_low")

    json.dump(design, open(options.out, "w"))
    print(f"proof_model: {merged} flops of the gate copy merged by name, {len(rename)} bits, "
          f"{apart} kept apart, reset held for {options.reset_cycles} cycles")


# ----------------------------------------------------------------------------
# One step of the induction
# ----------------------------------------------------------------------------
# The AIGER model of a proof (latches, bad states and constraints) becomes
# a combinational model of two cycles. The state of the first cycle is
# free, no bad state is reached in it, and the constraints hold in both
# cycles. Each bad state of the second cycle then becomes an output of its
# own that must stay low, so a solver can take the assertions one at a
# time. With the base case, which a bounded run checks, the assertions hold
# in every reachable state.
def read_number(data, position):
    value, shift = 0, 0
    while True:
        byte = data[position]
        position += 1
        value |= (byte & 0x7F) << shift
        shift += 7
        if byte < 0x80:
            return value, position


def read_aiger(path):
    data = open(path, "rb").read()
    end = data.index(b"\n")
    header = data[:end].split()
    if header[0] != b"aig":
        raise ModelError(f"{path} is no binary AIGER file")
    sizes = [int(word) for word in header[1:]] + [0] * 8
    _, inputs, latches, outputs, ands, bad, constraints, justice, fairness = sizes[:9]
    if justice or fairness:
        raise ModelError(f"{path} has justice or fairness properties")
    position = end + 1
    lines = []
    for _ in range(latches + outputs + bad + constraints):
        end = data.index(b"\n", position)
        lines.append([int(word) for word in data[position:end].split()])
        position = end + 1
    gates = []
    for index in range(ands):
        lhs = 2 * (inputs + latches + index + 1)
        delta, position = read_number(data, position)
        rhs0 = lhs - delta
        delta, position = read_number(data, position)
        gates.append((rhs0, rhs0 - delta))
    nexts = [line[0] for line in lines[:latches]]
    bads = [line[0] for line in lines[latches + outputs:latches + outputs + bad]]
    kept = [line[0] for line in lines[latches + outputs + bad:]]
    return inputs, latches, nexts, gates, bads, kept


def write_aiger(path, inputs, gates, outputs):
    with open(path, "wb") as out:
        out.write(f"aig {inputs + len(gates)} {inputs} 0 {len(outputs)} {len(gates)}\n".encode())
        for literal in outputs:
            out.write(f"{literal}\n".encode())
        for index, (rhs0, rhs1) in enumerate(gates):
            lhs = 2 * (inputs + index + 1)
            if rhs0 < rhs1:
                rhs0, rhs1 = rhs1, rhs0
            for delta in (lhs - rhs0, rhs0 - rhs1):
                while delta >= 0x80:
                    out.write(bytes([(delta & 0x7F) | 0x80]))
                    delta >>= 7
                out.write(bytes([delta]))


def step(options):
    inputs, latches, nexts, gates, bads, kept = read_aiger(options.aig)
    names = json.load(open(options.ywmap))["asserts"]
    if len(names) != len(bads):
        raise ModelError(f"{len(names)} names for {len(bads)} bad states")

    # Free inputs: both cycles' inputs and the first state
    free = 2 * inputs + latches
    built = []

    def gate(a, b):
        built.append((a, b))
        return 2 * (free + len(built))

    def frame(state, first_input):
        literals = [0] + [2 * (first_input + index) for index in range(1, inputs + 1)] + state
        for a, b in gates:
            literals.append(gate(literals[a >> 1] ^ (a & 1), literals[b >> 1] ^ (b & 1)))
        return lambda literal: literals[literal >> 1] ^ (literal & 1)

    first = frame([2 * (inputs + index) for index in range(1, latches + 1)], 0)
    second = frame([first(literal) for literal in nexts], inputs + latches)

    # An invariant of the RTL's copy needs only the other invariants of that
    # copy, and the smaller cone is solved far faster. A lemma needs every
    # assertion of the first cycle. An implied invariant follows from the
    # invariants in the same cycle, and a merged flop or an output from the
    # lemmas, so these also take the invariants and lemmas of the second
    # cycle, which are proved without them.
    kinds = [re.match(r"(invariant|implied|lemma)\d", name[-1].lstrip("\\")) for name in names]
    kinds = [kind.group(1) if kind else "merged" for kind in kinds]
    own = [kind in ("invariant", "implied") for kind in kinds]

    def all_of(literals, start=1):
        for literal in literals:
            start = gate(start, literal)
        return start

    held_own = all_of([first(c) for c in kept] + [second(c) for c in kept] +
                      [first(bad) ^ 1 for bad, mine in zip(bads, own) if mine])
    held = all_of([first(bad) ^ 1 for bad, mine in zip(bads, own) if not mine], held_own)
    later_own = all_of([second(bad) ^ 1 for bad, kind in zip(bads, kinds) if kind == "invariant"])
    later = all_of([second(bad) ^ 1 for bad, kind in zip(bads, kinds) if kind in ("implied", "lemma")], later_own)
    condition = {"invariant": held_own, "implied": gate(held_own, later_own), "lemma": held,
                 "merged": gate(held, later)}
    outputs = [gate(second(bad), condition[kind]) for bad, kind in zip(bads, kinds)]

    write_aiger(options.out, free, built, outputs)
    with open(options.names, "w") as out:
        for name in names:
            print(".".join(part.lstrip("\\") for part in name), file=out)
    print(f"proof_model: one step of {len(bads)} assertions, {kinds.count('invariant')} invariants, "
          f"{kinds.count('implied')} implied, {kinds.count('lemma')} lemmas, "
          f"{len(kept)} constraints in both cycles")


# Each assertion of the step is solved on its own cone, which mostly takes
# under a second, where one query over all of them did not finish in 20
# minutes.
# An assertion that the solver can violate or that runs out of conflicts
# leaves the step undecided.
def solve(options):
    outputs = open(options.names).read().split("\n")[:-1]
    jobs = [list(range(job, len(outputs), options.jobs)) for job in range(options.jobs)]
    running = []
    for number, indexes in enumerate(jobs):
        script = [f"read_aiger {options.aig}", "strash", "&get -n"]
        script += [f"&put; cone -O {index}; dsat -C {options.conflicts}" for index in indexes]
        path = f"{options.out}.{number}"
        open(f"{path}.abc", "w").write("\n".join(script) + "\n")
        log = open(f"{path}.log", "w")
        running.append((indexes, path, subprocess.Popen([options.abc, "-f", f"{path}.abc"], stdout=log,
                                                         stderr=subprocess.STDOUT)))

    def stop(number, frame):
        for _, _, process in running:
            process.terminate()
        raise ModelError("stopped")
    signal.signal(signal.SIGTERM, stop)

    results = {}
    for indexes, path, process in running:
        if process.wait() != 0:
            raise ModelError(f"the solver exited {process.returncode}, see {path}.log")
        answers = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)", open(f"{path}.log").read(), re.M)
        if len(answers) != len(indexes):
            raise ModelError(f"{len(answers)} answers for {len(indexes)} assertions in {path}.log")
        results.update(zip(indexes, answers))

    open_ones = [f"{answer.lower()} {outputs[index]}"
                 for index, answer in sorted(results.items()) if answer != "UNSATISFIABLE"]
    with open(options.out, "w") as report:
        for line in open_ones:
            print(line, file=report)
    proved = len(outputs) - len(open_ones)
    print(f"proof_model: step proved for {proved} of {len(outputs)} assertions")
    for line in open_ones[:20]:
        print(f"    {line}")
    return 0 if not open_ones else 2


def main():
    parser = argparse.ArgumentParser(description="Prepare the models of an equivalence proof.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("enables", help="turn gated clocks into clock enables")
    command.add_argument("--source", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=enables)

    command = commands.add_parser("lemmas", help="add masked agreements of the two copies")
    command.add_argument("--source", required=True)
    command.add_argument("--top", default="miter")
    command.add_argument("--lemmas", required=True)
    command.add_argument("--contexts", type=int, required=True)
    command.add_argument("--slots", type=int, default=4)
    command.add_argument("--out", required=True)
    command.set_defaults(run=lemmas)

    command = commands.add_parser("correspond", help="merge the flops of the copies by name")
    command.add_argument("--source", required=True)
    command.add_argument("--top", default="miter")
    command.add_argument("--lemmas")
    command.add_argument("--contexts", type=int, required=True)
    command.add_argument("--slots", type=int, default=4)
    command.add_argument("--clock", default="in_clk")
    command.add_argument("--reset", default="in_rst_n")
    command.add_argument("--reset-cycles", type=int, default=3)
    command.add_argument("--low", action="append", default=[], help="input held low")
    command.add_argument("--out", required=True)
    command.set_defaults(run=correspond)

    command = commands.add_parser("step", help="write one step of the induction as a combinational model")
    command.add_argument("--aig", required=True)
    command.add_argument("--ywmap", required=True)
    command.add_argument("--names", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=step)

    command = commands.add_parser("solve", help="solve each assertion of an induction step")
    command.add_argument("--aig", required=True)
    command.add_argument("--names", required=True)
    command.add_argument("--jobs", type=int, default=1)
    command.add_argument("--conflicts", type=int, default=1000000)
    command.add_argument("--abc", default="yosys-abc")
    command.add_argument("--out", required=True)
    command.set_defaults(run=solve)

    options = parser.parse_args()
    try:
        return options.run(options) or 0
    except (ModelError, OSError, KeyError, ValueError) as error:
        print(f"FAIL  proof_model {options.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
