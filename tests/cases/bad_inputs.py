#!/usr/bin/env python3
# ============================================================================
# bad_inputs.py : bad inputs for the project's own checks
# ============================================================================

import argparse
import os
import re
import sys


class InputError(Exception):
    pass


def read(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


def write(path, text):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"bad_inputs: wrote {path}")


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        raise InputError(f"{where}: '{old}' found {count} times, wanted once")
    return text.replace(old, new)


# ----------------------------------------------------------------------------
# RTL mutant
# ----------------------------------------------------------------------------
def rtl(options):
    text = replace_once(read(options.source), options.old, options.new, options.source)
    write(options.out, text)


# ----------------------------------------------------------------------------
# Placed DEF with one macro turned
# ----------------------------------------------------------------------------
def macro(options):
    pattern = re.compile(r"^(\s*- " + re.escape(options.instance) + r" \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\S+)( ;)$")
    found = 0
    with open(options.source, encoding="utf-8", errors="replace") as source, \
         open(options.out, "w", encoding="utf-8") as target:
        for line in source:
            match = pattern.match(line.rstrip("\n"))
            if match:
                found += 1
                line = f"{match.group(1)}{options.orient}{match.group(3)}\n"
            target.write(line)
    if found != 1:
        raise InputError(f"{options.source}: macro {options.instance} found {found} times, wanted once")
    print(f"bad_inputs: wrote {options.out}, {options.instance} turned to {options.orient}")


# ----------------------------------------------------------------------------
# Placed DEF with one spare island in a channel
# ----------------------------------------------------------------------------
# The island keeps its column and moves north by whole pairs of rows, so
# every cell keeps its row orientation, into the first soft blockage of the
# DEF, a row channel of the macro block.
def island(options):
    text = read(options.source)
    cell = re.compile(r"^(\s*- " + re.escape(options.island) + r"_\w+ \S+ \+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)( \) \S+ ;)$", re.M)
    cells = list(cell.finditer(text))
    if not cells:
        raise InputError(f"{options.source}: no cell of island {options.island} found")
    channel = re.search(r"^\s*- PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    rows = re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)
    if not channel or len(rows) < 2:
        raise InputError(f"{options.source}: no soft blockage or fewer than two rows")

    x0, y0, x1, y1 = (int(value) for value in channel.groups())
    xs = [int(re.search(r"\( (-?\d+) ", match.group(1)).group(1)) for match in cells]
    ys = [int(match.group(2)) for match in cells]
    pair = 2 * abs(int(rows[1]) - int(rows[0]))
    shift = -(-(y0 - min(ys)) // pair) * pair
    if min(xs) < x0 or max(xs) > x1 or max(ys) + shift + pair // 2 > y1:
        raise InputError(f"{options.source}: island {options.island} does not fit in the channel "
                         f"({x0} {y0}) ({x1} {y1}) when moved by {shift}")
    text = cell.sub(lambda match: f"{match.group(1)}{int(match.group(2)) + shift}{match.group(3)}", text)
    write(options.out, text)
    print(f"bad_inputs: {len(cells)} cells of {options.island} moved north by {shift} into the channel "
          f"({x0} {y0}) ({x1} {y1})")


# ----------------------------------------------------------------------------
# Clock tree DEF with one buffer's output cut
# ----------------------------------------------------------------------------
# The driver's pin is taken off the net, so the registers behind the buffer
# lose their clock while the buffer itself stays placed.
def clock(options):
    net_start = re.compile(r"^\s*- (\S+)")
    in_nets = False
    current = None
    cut = 0
    with open(options.source, encoding="utf-8", errors="replace") as source, \
         open(options.out, "w", encoding="utf-8") as target:
        for line in source:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                start = net_start.match(line)
                if start:
                    current = start.group(1)
                if current == options.net:
                    pruned = re.sub(r"\( \S+ X \)", "", line)
                    if pruned != line:
                        cut += 1
                        line = pruned
            target.write(line)
    if cut != 1:
        raise InputError(f"{options.source}: net {options.net} has {cut} driver pins X, wanted one")
    print(f"bad_inputs: wrote {options.out}, driver of {options.net} cut")


# ----------------------------------------------------------------------------
# Netlist with one scan chain broken
# ----------------------------------------------------------------------------
def chain(options):
    names = []
    for line in read(options.chains).splitlines():
        if line.startswith("chain "):
            if names:
                break
            continue
        names.append(line.strip().replace("\\", ""))
    if len(names) < 3:
        raise InputError(f"{options.chains}: the first chain has fewer than three flops")
    victim = names[2]

    text = read(options.source)
    header = f"\\{victim}  ("
    start = text.find(header)
    if start < 0 or text.find(header, start + 1) >= 0:
        raise InputError(f"{options.source}: instance {victim} not found once")
    end = text.index(";", start)
    instance = text[start:end]
    broken, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", instance)
    if count != 1:
        raise InputError(f"{options.source}: {victim} has {count} SCD pins")
    write(options.out, text[:start] + broken + text[end:])
    print(f"bad_inputs: scan input of {victim} tied low")


# ----------------------------------------------------------------------------
# Netlist with one gate inverted
# ----------------------------------------------------------------------------
# The first synthesized inv_1 becomes a buffer, so one function changes.
def gate(options):
    text = read(options.source)
    match = re.search(r"^ sky130_fd_sc_hd__inv_1 (_\d+_) \(\.A\(([^()]*)\),\s*\.Y\(([^()]*)\)\);", text, re.M)
    if not match:
        raise InputError(f"{options.source}: no synthesized inv_1 found")
    buffer = f" sky130_fd_sc_hd__buf_1 {match.group(1)} (.A({match.group(2)}),\n    .X({match.group(3)}));"
    write(options.out, text[:match.start()] + buffer + text[match.end():])
    print(f"bad_inputs: {match.group(1)} turned from inv_1 into buf_1")


# ----------------------------------------------------------------------------
# Netlists with a new reader of a read capture register
# ----------------------------------------------------------------------------
CAPTURE = re.compile(r"^ sky130_fd_sc_hd__s\w*dfxtp_\d+ \\(u_page_store\.capture\S+) +\(([^;]*)\);", re.M)


def capture_q(text, where):
    match = CAPTURE.search(text)
    if not match:
        raise InputError(f"{where}: no read capture register found")
    q = re.search(r"\.Q\(([^()]*)\)", match.group(2))
    if not q:
        raise InputError(f"{where}: {match.group(1)} has no Q net")
    return match.group(1), q.group(1).strip()


# A test mux on scan_en puts the first capture register in front of the D
# pin of the first status counter flop, which scan_en at 0 leaves unread.
def reader(options):
    text = read(options.source)
    capture, q = capture_q(text, options.source)
    flop = re.search(r"^ sky130_fd_sc_hd__s\w*dfxtp_\d+ \\(u_csr\.\S+) +\(\.D\(([^()]*)\)", text, re.M)
    if not flop:
        raise InputError(f"{options.source}: no status flop with its D pin first found")
    wires = text.find("\n wire ")
    end = text.rfind("endmodule")
    if wires < 0 or end < 0:
        raise InputError(f"{options.source}: no wire declaration or endmodule found")

    net = "case_reader_mux"
    mux = (f" sky130_fd_sc_hd__mux2_1 case_reader (.A0({flop.group(2)}),\n    .A1({q} ),\n"
           f"    .S(scan_en),\n    .X({net}));\n")
    edits = [(wires, wires, f"\n wire {net};"), (flop.start(2), flop.end(2), net), (end, end, mux)]
    for start, stop, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[stop:]
    write(options.out, text)
    print(f"bad_inputs: {capture} reaches the D pin of {flop.group(1)} through a mux on scan_en")


# The flop that follows a capture register in its chain takes its scan
# enable from a tie instead of scan_en.
def capture_enable(options):
    names = [line.strip().replace("\\", "") for line in read(options.chains).splitlines()
             if not line.startswith("chain ")]
    pairs = [(first, second) for first, second in zip(names, names[1:]) if first.startswith("u_page_store.capture") and not second.startswith("spare_")]
    if not pairs:
        raise InputError(f"{options.chains}: no flop follows a read capture register")
    capture, victim = pairs[0]

    text = read(options.source)
    header = f"\\{victim}  ("
    start = text.find(header)
    if start < 0 or text.find(header, start + 1) >= 0:
        raise InputError(f"{options.source}: instance {victim} not found once")
    stop = text.index(";", start)
    moved, count = re.subn(r"\.SCE\([^()]*\)", ".SCE(case_enable)", text[start:stop])
    if count != 1:
        raise InputError(f"{options.source}: {victim} has {count} SCE pins")
    wires = text.find("\n wire ")
    end = text.rfind("endmodule")
    if wires < 0 or end < 0:
        raise InputError(f"{options.source}: no wire declaration or endmodule found")

    tie = " sky130_fd_sc_hd__conb_1 case_enable_tie (.HI(case_enable));\n"
    edits = [(wires, wires, "\n wire case_enable;"), (start, stop, moved), (end, end, tie)]
    for first, last, new in sorted(edits, reverse=True):
        text = text[:first] + new + text[last:]
    write(options.out, text)
    print(f"bad_inputs: {victim}, behind {capture} in its chain, takes SCE from a tie")


# ----------------------------------------------------------------------------
# Netlist with one spare gate in the logic
# ----------------------------------------------------------------------------
# The first spare nand2 takes over the data input of the first design flop,
# as a late fix made with the spare would.
def spare(options):
    text = read(options.source)
    nand = re.search(r"^ sky130_fd_sc_hd__nand2_1 (spare_\S+) +\(([^;]*)\);", text, re.M)
    if not nand:
        raise InputError(f"{options.source}: no spare nand2_1 found")
    if re.search(r"\.Y\(\s*\S", nand.group(2)):
        raise InputError(f"{options.source}: the output of {nand.group(1)} is already connected")
    flops = re.finditer(r"^ sky130_fd_sc_hd__s\w*dfxtp_\d+ (\S+) +\(\.D\(([^()]*)\)", text, re.M)
    flop = next((match for match in flops if not match.group(1).startswith("spare_")), None)
    if not flop:
        raise InputError(f"{options.source}: no design flop with its D pin first found")
    wires = text.find("\n wire ")
    if wires < 0:
        raise InputError(f"{options.source}: no wire declaration found")

    net = nand.group(1) + "_y"
    pins = re.sub(r",?\s*\.Y\(\s*\)", "", nand.group(2))
    edits = [
        (wires, wires, f"\n wire {net};"),
        (nand.start(2), nand.end(2), f"{pins},\n    .Y({net})"),
        (flop.start(2), flop.end(2), net),
    ]
    for start, end, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    write(options.out, text)
    print(f"bad_inputs: {nand.group(1)} drives pin D of {flop.group(1)} in place of {flop.group(2).strip()}")


# ----------------------------------------------------------------------------
# Hand-off views with the fast model made slow and a LEF pin renamed
# ----------------------------------------------------------------------------
# The fast model takes the slow clk to out_valid table, which is what a
# session with several corners loaded wrote.
def views(options):
    os.makedirs(options.out, exist_ok=True)
    for name in sorted(os.listdir(options.source)):
        link = os.path.join(options.out, name)
        if os.path.lexists(link):
            os.remove(link)
        if name in ("frag_reasm_ff.lib", "frag_reasm.lef"):
            continue
        os.symlink(os.path.abspath(os.path.join(options.source, name)), link)

    slow = read(os.path.join(options.source, "frag_reasm_ss.lib"))
    fast = read(os.path.join(options.source, "frag_reasm_ff.lib"))
    table = re.compile(r"(cell_rise\([^)]*\)\s*\{\s*values\(\")([0-9., ]+)")
    at = slow.find('pin("out_valid")')
    slow_values = table.search(slow, at) if at >= 0 else None
    at = fast.find('pin("out_valid")')
    fast_values = table.search(fast, at) if at >= 0 else None
    if not slow_values or not fast_values:
        raise InputError("no clk to out_valid table in the ss or ff model")
    fast = fast[:fast_values.start(2)] + slow_values.group(2) + fast[fast_values.end(2):]
    write(os.path.join(options.out, "frag_reasm_ff.lib"), fast)

    lef = read(os.path.join(options.source, "frag_reasm.lef"))
    lef = replace_once(lef, "PIN out_valid\n", "PIN out_valid_lost\n", "frag_reasm.lef")
    lef = replace_once(lef, "END out_valid\n", "END out_valid_lost\n", "frag_reasm.lef")
    write(os.path.join(options.out, "frag_reasm.lef"), lef)


# ----------------------------------------------------------------------------
# Base and ECO placements with too many instances touched
# ----------------------------------------------------------------------------
def touched(options):
    def component(index, master, x):
        return f"    - cell{index} {master} + PLACED ( {x} 2720 ) N ;\n"

    def design(cells):
        text = "VERSION 5.8 ;\nDESIGN frag_reasm ;\nUNITS DISTANCE MICRONS 1000 ;\n"
        text += f"COMPONENTS {len(cells)} ;\n" + "".join(cells) + "END COMPONENTS\nEND DESIGN\n"
        return text

    base = [component(i, "sky130_fd_sc_hd__nand2_1", 460 * i) for i in range(options.count)]
    added = [component(options.count + i, "sky130_fd_sc_hd__buf_4", 460 * (options.count + i))
             for i in range(options.added)]
    spare = "    - spare_c00_r0a_nor0 sky130_fd_sc_hd__nor2_1 + FIXED ( {} 5440 ) N ;\n"
    moved = 460 * options.spare_moved
    write(os.path.join(options.out, "base.def"), design(base + [spare.format(0)]))
    write(os.path.join(options.out, "eco.def"), design(base + added + [spare.format(moved)]))


# ----------------------------------------------------------------------------
# Routed netlist with one clock gate copy on the complement of its enable
# ----------------------------------------------------------------------------
# The first copy in the netlist takes its GATE from an inverter on its
# original's GATE net, so the two enables differ in function.
def gate_copy(options):
    text = read(options.source)
    copy = re.search(r"^ (sky130_fd_sc_hd__s?dlclkp_\d+) \\(\S+)_copy\d+ +\(\.GATE\(([^()]*)\)", text, re.M)
    if not copy:
        raise InputError(f"{options.source}: no clock gate copy with its GATE pin first found")
    original = re.search(r"^ sky130_fd_sc_hd__s?dlclkp_\d+ \\" + re.escape(copy.group(2)) + r" +\(\.GATE\(([^()]*)\)",
                         text, re.M)
    if not original:
        raise InputError(f"{options.source}: the original {copy.group(2)} of the first copy was not found")
    wires = text.find("\n wire ")
    end = text.rfind("endmodule")
    if wires < 0 or end < 0:
        raise InputError(f"{options.source}: no wire declaration or endmodule found")

    net = "case_gate_complement"
    inverter = f" sky130_fd_sc_hd__inv_1 case_gate_inverter (.A({original.group(1)}),\n    .Y({net}));\n"
    edits = [(wires, wires, f"\n wire {net};"), (copy.start(3), copy.end(3), net), (end, end, inverter)]
    for start, stop, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[stop:]
    write(options.out, text)
    print(f"bad_inputs: a copy of {copy.group(2)} takes the complement of its original's enable")


def main():
    parser = argparse.ArgumentParser(description="Write a bad input for one of the project's checks.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("rtl", help="RTL file with one text replaced")
    command.add_argument("--source", required=True)
    command.add_argument("--old", required=True)
    command.add_argument("--new", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=rtl)

    command = commands.add_parser("macro", help="DEF with one macro in another orientation")
    command.add_argument("--source", required=True)
    command.add_argument("--instance", required=True)
    command.add_argument("--orient", default="FS")
    command.add_argument("--out", required=True)
    command.set_defaults(run=macro)

    command = commands.add_parser("island", help="DEF with one spare island moved into a channel")
    command.add_argument("--source", required=True)
    command.add_argument("--island", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=island)

    command = commands.add_parser("clock", help="DEF with the driver of one clock net cut")
    command.add_argument("--source", required=True)
    command.add_argument("--net", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=clock)

    command = commands.add_parser("chain", help="netlist with the first scan chain broken")
    command.add_argument("--source", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=chain)

    command = commands.add_parser("gate", help="netlist with one inverter made a buffer")
    command.add_argument("--source", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=gate)

    command = commands.add_parser("reader", help="netlist with a capture register read through a test mux")
    command.add_argument("--source", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=reader)

    command = commands.add_parser("capture-enable", help="netlist with the flop after a capture register off scan_en")
    command.add_argument("--source", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=capture_enable)

    command = commands.add_parser("gate-copy", help="netlist with a clock gate copy on the complement of its enable")
    command.add_argument("--source", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=gate_copy)

    command = commands.add_parser("spare", help="netlist with a spare nand2 driving a design flop")
    command.add_argument("--source", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=spare)

    command = commands.add_parser("views", help="views with a slow fast model and a renamed LEF pin")
    command.add_argument("--source", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=views)

    command = commands.add_parser("touched", help="base and ECO DEFs with instances added")
    command.add_argument("--count", type=int, default=100)
    command.add_argument("--added", type=int, default=4)
    command.add_argument("--spare-moved", type=int, default=0, help="sites by which the ECO moves its spare cell")
    command.add_argument("--out", required=True)
    command.set_defaults(run=touched)

    options = parser.parse_args()
    try:
        options.run(options)
    except (InputError, OSError) as error:
        print(f"FAIL  bad_inputs {options.command}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
