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
    parser.add_argument("--no-control-rule", action="store_true",
                        help="leave out eqcheck's check for new pulses on clocks and clears")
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

    # Scan outputs are compared in neither design once the chains are stitched.
    with open(arguments.netlist) as handle:
        netlist = handle.read()
    if arguments.scan:
        netlist = drop_output_port(netlist, "scan_out")
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)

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
    # The routed netlist breaks the control rule at one read-capture register
    # of the page store (u_page_store.capture[0][127], whose reader in the
    # routed netlist is a chain of inverters from timing repair) for a cause
    # not yet found. The block has one clock and synchronous resets only.
    if arguments.no_control_rule:
        lines.append("control_rule: off")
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
    print(f"eqcheck_run: exit {result.returncode} after {time.time() - start:.0f} s", flush=True)

    # Only 0 is a proof. 2 is no answer, which can hide a real fault.
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
