#!/usr/bin/env python3
# ============================================================================
# eqcheck_run.py : eqcheck job proving a netlist equal to the RTL
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

TOP = "frag_reasm"
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LIB = f"{PDK}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
SRAM_LIB = "sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"

# Cells without logic that layout adds
PHYSICAL_CELLS = [
    "sky130_fd_sc_hd__tapvpwrvgnd_1",
    "sky130_fd_sc_hd__decap_3",
    "sky130_fd_sc_hd__decap_4",
    "sky130_fd_sc_hd__decap_6",
    "sky130_fd_sc_hd__decap_8",
    "sky130_fd_sc_hd__decap_12",
    "sky130_fd_sc_hd__fill_1",
    "sky130_fd_sc_hd__fill_2",
    "sky130_fd_sc_hd__fill_4",
    "sky130_fd_sc_hd__fill_8",
    "sky130_fd_sc_hd__diode_2",
]

# Spare cells, and the cells that a scan link may pass through on its way
# from a spare flop to the next scan input
SPARE_PREFIX = "spare_"
SCAN_LINK_CELL = re.compile(r"sky130_fd_sc_hd__(?:buf|bufbuf|clkbuf|inv|clkinv|bufinv"
                            r"|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"
INVERTING_CELL = re.compile(r"sky130_fd_sc_hd__(?:inv|clkinv|bufinv)_\d+$")
MACRO_CELL = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Netlist statements
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*$")
NET_TOKEN = re.compile(r"\\\S+|[^\s,{}]+")
CONSTANT = re.compile(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*);\Z", re.S)
ASSIGN = re.compile(r"\s*assign\s+(\S+)\s*=\s*(\S+)\s*;\Z", re.S)
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\Z", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")


def fail(message):
    print("eqcheck_run: " + message, file=sys.stderr)
    sys.exit(5)


def run(command, log):
    print("+ " + " ".join(command), flush=True)
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode


def drop_output_port(text, port):
    """Turns an output port of the top into an inner wire."""
    header = re.search(r"module\s+" + TOP + r"\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module {TOP} in the netlist")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        fail(f"the netlist has no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?" + port + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        fail(f"no output declaration of {port} in the netlist")
    return text


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
def read_pins(paths):
    """Pin directions of each cell in the libraries."""
    group = re.compile(r'\s*(cell|pin|bus|pg_pin)\s*\(\s*"?([^")\s]+)"?\s*\)')
    direction = re.compile(r'\s*direction\s*:\s*"?(\w+)')
    cells = {}
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, {})
                        pin = None
                    else:
                        pin = name if kind != "pg_pin" else None
                    continue
                match = direction.match(line)
                if match and cell is not None and pin and pin not in cell:
                    cell[pin] = match.group(1)
    return cells


def read_functions(paths):
    """Function of each output pin of the combinational cells, as Python
    bitwise text over the pin names."""
    group = re.compile(r'\s*(cell|pin|bus|pg_pin)\s*\(\s*"?([^")]*?)"?\s*\)')
    storage = re.compile(r'\s*(?:ff|latch|ff_bank|latch_bank|statetable)\s*\(')
    function = re.compile(r'\s*function\s*:\s*"([^"]*)"')
    cells = {}
    sequential = set()
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                if storage.match(line):
                    sequential.add(cell)
                    continue
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = name.strip()
                        cells.setdefault(cell, {})
                        pin = None
                    else:
                        pin = name.strip() if kind == "pin" else None
                    continue
                match = function.match(line)
                if match and cell is not None and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    cells[cell][pin] = text
    return {cell: pins for cell, pins in cells.items() if cell not in sequential}


def net_key(token):
    if token.startswith("\\") and SIMPLE_NAME.match(token[1:]):
        return token[1:]
    return token


def spelled(name):
    return name + " " if name.startswith("\\") else name


def plain(name):
    return name[1:] if name.startswith("\\") else name


def net_bits(expression, vectors):
    """The single-bit nets of a connection, whole vectors split."""
    bits = []
    for token in NET_TOKEN.findall(expression):
        if CONSTANT.match(token):
            continue
        name = net_key(token)
        if ":" in name and not name.startswith("\\"):
            fail(f"cannot read the part select {name} in the netlist")
        if name in vectors:
            first, last = vectors[name]
            step = 1 if last >= first else -1
            bits += [f"{name}[{index}]" for index in range(first, last + step, step)]
        else:
            bits.append(name)
    return bits


def read_netlist(text):
    """Output bits, assigns and instances of a flat netlist, each instance
    with its statement's place in the text, and the place of endmodule."""
    masked = re.sub(r"//[^\n]*", lambda match: " " * len(match.group()), text)
    end = masked.rfind("endmodule")
    if end < 0 or masked[end:].strip() != "endmodule":
        fail("the netlist does not end with endmodule")

    outputs = set()
    vectors = {}
    assigns = {}
    instances = {}
    modules = 0
    for match in re.finditer(r"[^;]*;", masked[:end]):
        statement = match.group()
        if re.match(r"\s*module\s", statement):
            modules += 1
            continue

        declaration = DECLARATION.match(statement)
        if declaration:
            kind, first, last, names = declaration.groups()
            for name in names.split(","):
                name = net_key(name.strip())
                if first is not None:
                    vectors[name] = (int(first), int(last))
                if kind == "output":
                    outputs.update(net_bits(name, vectors))
            continue

        assign = ASSIGN.match(statement)
        if assign:
            targets, sources = (net_bits(side, vectors) for side in assign.groups())
            if len(targets) != len(sources) and sources:
                fail(f"cannot read the netlist statement '{' '.join(statement.split())}'")
            for target, source in zip(targets, sources):
                assigns.setdefault(source, []).append(target)
            continue

        instance = INSTANCE.match(statement)
        if not instance or CONNECTION.sub("", instance.group(3)).strip(" ,\n\t"):
            fail(f"cannot read the netlist statement '{' '.join(statement.split())[:200]}'")
        cell, name, body = instance.groups()
        pins = [(pin, net_bits(nets, vectors)) for pin, nets in CONNECTION.findall(body)]
        instances[net_key(name)] = (cell, pins, match.start(), match.end())

    if modules != 1:
        fail(f"the netlist holds {modules} modules, spare cells are looked for in a flat netlist")
    return outputs, assigns, instances, end


def remove_spares(text, libraries):
    """Takes the spare instances out of the netlist once each is seen to
    drive nothing but scan inputs, and returns the text and a note."""
    outputs, assigns, instances, end = read_netlist(text)
    spares = sorted(name for name in instances if name.startswith(SPARE_PREFIX))
    if not spares:
        return text, ""
    cells = read_pins(libraries)

    def is_output(cell, pin):
        return cells.get(cell, {}).get(pin) == "output"

    def is_scan_out(net):
        return net == SCAN_OUT or net.startswith(SCAN_OUT + "[")

    terminals = {}
    for name, (cell, pins, _, _) in instances.items():
        for pin, bits in pins:
            for bit in bits:
                terminals.setdefault(bit, []).append((name, pin))

    # Scan path walk
    def reach(spare, pin, start):
        faults = []
        queue = [(start, None)]
        seen = {start}
        while queue:
            net, link = queue.pop()
            through = f" through {plain(link)}" if link else ""
            if net in outputs and not is_scan_out(net):
                faults.append(f"{spare} pin {pin} drives the output {net}{through}, which is not a scan output")
            following = [(target, link) for target in assigns.get(net, [])]
            for name, load_pin in terminals.get(net, []):
                cell = instances[name][0]
                if is_output(cell, load_pin) or name.startswith(SPARE_PREFIX) or load_pin == "SCD":
                    continue
                if SCAN_LINK_CELL.match(cell):
                    following += [(bit, name) for out_pin, bits in instances[name][1]
                                  if is_output(cell, out_pin) for bit in bits]
                else:
                    faults.append(f"{spare} pin {pin} drives pin {load_pin} of {plain(name)}{through}, "
                                  "which is not a scan input")
            for net, link in following:
                if net not in seen:
                    seen.add(net)
                    queue.append((net, link))
        return faults

    faults = []
    for spare in spares:
        cell, pins, _, _ = instances[spare]
        if cell not in cells:
            fail(f"{spare} is a {cell}, which no library holds")
        for pin, bits in pins:
            if is_output(cell, pin):
                for bit in bits:
                    faults += reach(spare, pin, bit)
    if faults:
        for fault in faults:
            print("eqcheck_run: " + fault, file=sys.stderr, flush=True)
        fail(f"spare cells not removed, {len(faults)} of their outputs reach more than scan inputs")

    # Joins across the removed instances
    # A spare flop's Q takes the net at its SCD, so the chain stays whole.
    # Any other spare output that is still read reaches scan inputs alone
    # and is tied low, since the job holds scan_en at 0.
    def still_read(net):
        if net in outputs or net in assigns:
            return True
        return any(pin == "SCD" or (not name.startswith(SPARE_PREFIX) and not is_output(instances[name][0], pin))
                   for name, pin in terminals.get(net, []))

    joins = []
    flops = 0
    for spare in spares:
        cell, pins, _, _ = instances[spare]
        scan_input = next((bits for pin, bits in pins if pin == "SCD"), [])
        if "SCD" in cells[cell]:
            flops += 1
        for pin, bits in pins:
            if not is_output(cell, pin):
                continue
            for bit in bits:
                if still_read(bit):
                    source = scan_input[0] if pin == "Q" and scan_input else "1'b0"
                    joins.append(f" assign {spelled(bit)} = {spelled(source)};\n")

    # Copy without the spare statements
    pieces = []
    position = 0
    for start, stop in sorted(instances[spare][2:] for spare in spares):
        pieces.append(text[position:start])
        position = stop
    pieces += [text[position:end]] + joins + [text[end:]]

    print(f"eqcheck_run: removed {len(spares)} spare instances ({flops} flops), each drives only scan inputs, "
          f"and joined {len(joins)} scan nets across them", flush=True)
    return "".join(pieces), f"{len(spares)} spare instances ({flops} flops) removed, each drives only scan inputs"


# ----------------------------------------------------------------------------
# Scan links out of the read capture registers
# ----------------------------------------------------------------------------
def cut_capture_links(text, libraries):
    """Ties low each scan input that reads a register whose D comes from an
    SRAM output, once its scan enable is seen to come from scan_en, and
    returns the text and a note."""
    _, assigns, instances, _ = read_netlist(text)
    cells = read_pins(libraries)

    source_of = {}
    for source, targets in assigns.items():
        for target in targets:
            source_of[target] = source
    driver_of = {}
    for name, (cell, pins, _, _) in instances.items():
        for pin, bits in pins:
            if cells.get(cell, {}).get(pin) == "output":
                for bit in bits:
                    driver_of[bit] = (name, pin)

    def trace(net):
        """The driving pin of a net, through assigns and scan link cells,
        with the count of inverters passed."""
        inverters = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in source_of:
                net = source_of[net]
                continue
            if net not in driver_of:
                return None, net, inverters
            name, pin = driver_of[net]
            cell, pins, _, _ = instances[name]
            if not SCAN_LINK_CELL.match(cell):
                return name, pin, inverters
            inverters += bool(INVERTING_CELL.match(cell))
            net = next(bits[0] for input_pin, bits in pins if cells[cell].get(input_pin) == "input")
        fail(f"the net {net} lies on a loop of buffers and inverters")

    def bits_of(name, wanted):
        return next((bits for pin, bits in instances[name][1] if pin == wanted), [])

    def captures_macro(name):
        data = bits_of(name, "D")
        if len(data) != 1:
            return False
        driver, _, _ = trace(data[0])
        return driver is not None and instances[driver][0] == MACRO_CELL

    cut = []
    for name, (cell, pins, _, _) in instances.items():
        scan_input = bits_of(name, "SCD")
        if len(scan_input) != 1:
            continue
        source, pin, _ = trace(scan_input[0])
        if source is None or pin != "Q" or not captures_macro(source):
            continue
        enable = bits_of(name, "SCE")
        driver, port, inverters = trace(enable[0]) if len(enable) == 1 else (None, "", 1)
        if driver is not None or port != SCAN_ENABLE or inverters % 2:
            fail(f"{plain(name)} reads the capture register {plain(source)} at SCD, "
                 f"and its SCE does not follow {SCAN_ENABLE}")
        cut.append(name)

    # Copy with those SCD pins tied
    scan_pin = re.compile(r"\.SCD\s*\((?:\\\S+\s|[^()\\])*\)")
    pieces = []
    position = 0
    for start, stop in sorted(instances[name][2:] for name in cut):
        pieces.append(text[position:start])
        pieces.append(scan_pin.sub(".SCD(1'b0)", text[start:stop], count=1))
        position = stop
    pieces.append(text[position:])

    print(f"eqcheck_run: tied {len(cut)} scan inputs low that read a register behind an SRAM output, "
          f"each with its SCE on {SCAN_ENABLE}", flush=True)
    note = f"{len(cut)} scan inputs behind SRAM capture registers tied low" if cut else ""
    return "".join(pieces), note


# ----------------------------------------------------------------------------
# Enables of clock gate copies
# ----------------------------------------------------------------------------
CLOCK_GATE_CELL = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
COPY_SUFFIX = re.compile(r"_copy\d+$")
BUFFER_CELL = re.compile(r"sky130_fd_sc_hd__(?:buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
MAX_CUT_NETS = 16


def join_copy_enables(text, libraries):
    """Takes the GATE pin of each clock gate copy from its original's GATE
    net where the two enables differ in form, once the job has shown them
    equal, and returns the text and a note."""
    _, assigns, instances, _ = read_netlist(text)
    functions = read_functions(libraries)
    pins_of = read_pins(libraries)

    source_of = {}
    for source, targets in assigns.items():
        for target in targets:
            source_of[target] = source
    driver_of = {}
    for name, (cell, pins, _, _) in instances.items():
        for pin, bits in pins:
            if pins_of.get(cell, {}).get(pin) == "output":
                for bit in bits:
                    driver_of[bit] = (name, pin)

    def root(net):
        while net in source_of:
            net = source_of[net]
        return net

    def logic(net):
        """The combinational cell and pin that drive a net, or None where
        the net comes from a port, a register or a macro."""
        driver = driver_of.get(root(net))
        if driver is None or driver[1] not in functions.get(instances[driver[0]][0], {}):
            return None
        return driver

    def inputs(name):
        cell, pins, _, _ = instances[name]
        found = []
        for pin, bits in pins:
            if pins_of[cell].get(pin) == "input":
                found.append((pin, root(bits[0]) if len(bits) == 1 else None))
        return found

    # Form of an enable, as a number for each distinct structure
    # Buffers are looked through and inverter pairs cancel.
    forms = {}
    numbers = {}
    inverse = {}

    def number(key):
        return numbers.setdefault(key, len(numbers))

    def form(net):
        net = root(net)
        stack = [net]
        open_nets = set()
        while stack:
            current = stack[-1]
            if current in forms:
                stack.pop()
                continue
            driver = logic(current)
            if driver is None:
                forms[current] = number(("net", current))
                stack.pop()
                continue
            name, pin = driver
            cell = instances[name][0]
            pending = [bit for _, bit in inputs(name) if bit is not None and bit not in forms]
            if pending:
                if current in open_nets:
                    fail(f"the net {current} lies on a loop of logic before a clock gate")
                open_nets.add(current)
                stack += pending
                continue
            operands = [forms[bit] if bit is not None else number(("tied",)) for _, bit in inputs(name)]
            if BUFFER_CELL.match(cell):
                forms[current] = operands[0]
            elif INVERTING_CELL.match(cell):
                operand = operands[0]
                if operand not in inverse:
                    inverse[operand] = number(("not", operand))
                    inverse[inverse[operand]] = operand
                forms[current] = inverse[operand]
            else:
                kind = re.sub(r"_\d+$", "", cell)
                forms[current] = number((kind, pin, tuple(operands)))
            stack.pop()
        return forms[net]

    def cone(net):
        nets = set()
        stack = [root(net)]
        while stack:
            current = stack.pop()
            if current in nets:
                continue
            nets.add(current)
            driver = logic(current)
            if driver is not None:
                stack += [bit for _, bit in inputs(driver[0]) if bit is not None]
        return nets

    def evaluate(net, values, width):
        """Truth table of a net over the nets in values, stopping there."""
        mask = (1 << width) - 1
        table = {}

        def walk(current):
            current = root(current)
            if current in values:
                return values[current]
            if current in table:
                return table[current]
            name, pin = logic(current)
            cell = instances[name][0]
            if any(bit is None for _, bit in inputs(name)):
                fail(f"{plain(name)} has a tied input, and the enable that it feeds is not evaluated")
            scope = {input_pin: walk(bit) for input_pin, bit in inputs(name)}
            expression = functions[cell][pin].strip()
            if expression in ("0", "1"):
                table[current] = mask * int(expression)
            else:
                table[current] = eval(expression, {"__builtins__": {}}, scope) & mask
            return table[current]

        return walk(net)

    def cut(net, other):
        """Nets at which the cone of net meets the cone of the other enable,
        or leaves its logic."""
        leaves = set()
        stack = [root(net)]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = logic(current)
            if current in other or driver is None:
                leaves.add(current)
            else:
                stack += [bit for _, bit in inputs(driver[0]) if bit is not None]
        return leaves

    def gate_net(name):
        bits = next((bits for pin, bits in instances[name][1] if pin == "GATE"), [])
        if len(bits) != 1:
            fail(f"the clock gate {plain(name)} has no single GATE net")
        return bits[0]

    joined = []
    for name, (cell, _, _, _) in sorted(instances.items()):
        if not CLOCK_GATE_CELL.match(cell) or not COPY_SUFFIX.search(name):
            continue
        original = COPY_SUFFIX.sub("", name)
        if original not in instances:
            fail(f"the clock gate copy {plain(name)} has no original {plain(original)}")
        copy_net, original_net = gate_net(name), gate_net(original)
        if form(copy_net) == form(original_net):
            continue

        # Equal functions over the nets where the two cones meet
        copy_cone, original_cone = cone(copy_net), cone(original_net)
        leaves = sorted(cut(copy_net, original_cone - {root(original_net)})
                        | cut(original_net, copy_cone - {root(copy_net)}))
        if len(leaves) > MAX_CUT_NETS:
            fail(f"the enable of {plain(name)} differs in form from that of {plain(original)} "
                 f"over {len(leaves)} nets, more than the {MAX_CUT_NETS} that the job evaluates")
        width = 1 << len(leaves)
        values = {}
        for index, leaf in enumerate(leaves):
            pattern = 0
            for row in range(width):
                if row >> index & 1:
                    pattern |= 1 << row
            values[leaf] = pattern
        if evaluate(copy_net, values, width) != evaluate(original_net, values, width):
            fail(f"the enable of {plain(name)} is not the enable of {plain(original)}")
        joined.append((name, original_net, len(leaves)))

    # Copy with those GATE pins moved
    gate_pin = re.compile(r"\.GATE\s*\((?:\\\S+\s|[^()\\])*\)")
    pieces = []
    position = 0
    for start, stop, net in sorted(instances[name][2:] + (net,) for name, net, _ in joined):
        pieces.append(text[position:start])
        pieces.append(gate_pin.sub(lambda match: f".GATE({spelled(net)})", text[start:stop], count=1))
        position = stop
    pieces.append(text[position:])

    for name, net, count in joined:
        print(f"eqcheck_run: the enable of {plain(name)} equals {plain(net)} over {count} nets, "
              "and its GATE pin takes that net", flush=True)
    print(f"eqcheck_run: moved {len(joined)} GATE pins of clock gate copies onto their original's enable",
          flush=True)
    note = f"{len(joined)} clock gate copies on their original's enable" if joined else ""
    return "".join(pieces), note


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("--contexts", default="50")
    parser.add_argument("--stages", help="stages folder of the synthesis run, as hints")
    parser.add_argument("--scan", action="store_true", help="the netlist has its scan chains stitched")
    parser.add_argument("--mode", default="strict", choices=["strict", "replace"],
                        help="strict pairs registers by name; replace lets them go free")
    parser.add_argument("--x-dont-care", action="store_true",
                        help="an x of the RTL may take any value (mode replace)")
    parser.add_argument("--cloned-gates", action="store_true",
                        help="a register may sit behind a copy of its RTL clock gate")
    parser.add_argument("--threads", default="8")
    parser.add_argument("--budget", default="7200", help="wall time in seconds")
    parser.add_argument("--gatesyn", default="gatesyn")
    parser.add_argument("--eqcheck", default="eqcheck")
    parser.add_argument("rtl", nargs="+")
    arguments = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    sram_lib = os.path.join(inputs, SRAM_LIB)
    shutil.copyfile(os.path.join(arguments.kit, SRAM_LIB), sram_lib)
    cell_lib = os.path.join(inputs, os.path.basename(CELL_LIB))
    shutil.copyfile(CELL_LIB, cell_lib)

    # Netlist copy
    # Spare cells have no partner in the RTL, so they are checked and taken
    # out first, which also fails a bad netlist before the long proof.
    # Scan outputs are compared in neither design once the chains are stitched.
    with open(arguments.netlist) as handle:
        netlist = handle.read()
    notes = []
    if SPARE_PREFIX in netlist:
        netlist, note = remove_spares(netlist, [cell_lib, sram_lib])
        notes.append(note)

    # Repair after the gate copies can rebuild a copy's enable logic in
    # another form, which the control rule does not pair with the original
    # gate, and one such copy leaves every copy without a partner. Such a
    # copy takes its original's enable once the two are shown equal.
    if arguments.cloned_gates:
        netlist, note = join_copy_enables(netlist, [cell_lib, sram_lib])
        notes.append(note)

    # The control rule takes a register whose D comes straight from an SRAM
    # output for the first stage of a crossing and refuses it any reader that
    # the RTL lacks, even a scan input that scan_en at 0 leaves unread. The
    # read capture path is timed by sign-off, so only the scan inputs that
    # follow those registers are tied low.
    if arguments.scan:
        netlist, note = cut_capture_links(netlist, [cell_lib, sram_lib])
        notes.append(note)
        netlist = drop_output_port(netlist, SCAN_OUT)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)

    # Reference
    reference = os.path.join(inputs, "ref.v")
    command = [arguments.gatesyn, "ref", "--top", TOP, "--lib", cell_lib, "--lib", sram_lib,
               "-G", f"CONTEXTS={arguments.contexts}", "--threads", arguments.threads,
               "--findings", os.path.join(inputs, "findings.txt"), "-o", reference]
    if arguments.scan:
        command += ["--remove-port", "scan_out"]
    command += [os.path.realpath(path) for path in arguments.rtl]
    if run(command, os.path.join(work, "ref.log")) != 0:
        fail(f"the reference was not written, see {work}/ref.log")

    # An x of the RTL that reaches a register fails the strict job, which
    # holds the netlist to every value the x can take. Where that x is
    # intended, --x-dont-care lets it take any value, with registers free.
    with open(os.path.join(inputs, "findings.txt")) as handle:
        unknowns = [line.strip() for line in handle
                    if line.split(" ", 1)[0] in ("x", "undriven", "full_case", "parallel_case")]
    for line in unknowns:
        print("eqcheck_run: the RTL leaves a value open: " + line, flush=True)
    mode = arguments.mode
    golden_x = "free"
    if arguments.x_dont_care:
        mode = "replace"
        golden_x = "dont_care"

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: ['in/{os.path.basename(cell_lib)}', 'in/{SRAM_LIB}']",
        f"mode: {mode}",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: ['clk']",
        "constants: {scan_en: 0}",
        f"ignored_cells: [{', '.join(PHYSICAL_CELLS)}]",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    # The layout copies wide clock gates per placement cluster, with the
    # enable and test enable of the gate in the RTL. Strict mode pairs the
    # copies only where each gate is read as the enable of its flip-flops.
    if arguments.cloned_gates:
        lines.append("cloned_gates: allow")
        lines.append("clock_gates: as_enables")
    if arguments.stages:
        shutil.copytree(os.path.realpath(arguments.stages), os.path.join(inputs, "stages"))
        lines.append("hints: ['in/stages']")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    start = time.time()
    print(f"+ cd {work} && {arguments.eqcheck} --config job.yaml", flush=True)
    result = subprocess.run([arguments.eqcheck, "--config", "job.yaml"], cwd=work)
    note = "".join(f", {note}" for note in notes if note)
    print(f"eqcheck_run: exit {result.returncode} after {time.time() - start:.0f} s{note}", flush=True)

    # Only 0 is a proof. 2 is no answer, which can hide a real fault.
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
