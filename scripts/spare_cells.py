#!/usr/bin/env python3
# ============================================================================
# spare_cells.py : spare cell list of a routed DEF
# ============================================================================

import argparse
import collections
import csv
import math
import os
import re
import sys


class CheckError(Exception):
    pass


ISLAND = re.compile(r"^(spare_c\d{2}_r\d[ab])_([a-z][a-z0-9]*)$")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
Component = collections.namedtuple("Component", "name master status x y orient")


# ----------------------------------------------------------------------------
# LEF sizes
# ----------------------------------------------------------------------------
def read_sizes(path):
    """Master -> (width, height) in um from the MACRO sections of a LEF."""
    try:
        text = open(path, encoding="utf-8", errors="replace").read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    sizes = {}
    for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", match.group(2), re.M)
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise CheckError(f"{path} holds no MACRO with a SIZE")
    return sizes


# ----------------------------------------------------------------------------
# DEF components
# ----------------------------------------------------------------------------
def parse_component(words):
    """One component statement, from '-' up to and without ';'."""
    if len(words) < 3 or words[0] != "-":
        return None
    status, x, y, orient = None, None, None, None
    at = 3
    while at < len(words):
        if words[at] != "+" or at + 1 >= len(words):
            return None
        keyword = words[at + 1]
        at += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            place = words[at:at + 5]
            if len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTS:
                return None
            try:
                x, y = int(place[1]), int(place[2])
            except ValueError:
                return None
            status, orient = keyword, place[4]
            at += 5
        elif keyword == "UNPLACED":
            status = keyword
        elif keyword in ("SOURCE", "WEIGHT", "EEQMASTER", "REGION"):
            at += 1
        elif keyword == "HALO":
            at += 5 if at < len(words) and words[at] == "SOFT" else 4
        elif keyword == "ROUTEHALO":
            at += 3
        elif keyword == "PROPERTY":
            while at < len(words) and words[at] != "+":
                at += 1
        else:
            return None
        if at > len(words):
            return None
    return Component(words[1], words[2], status, x, y, orient)


def shown(text, limit=120):
    return text if len(text) <= limit else text[:limit] + " ..."


def read_components(path):
    """Database units and the components of a DEF, each statement parsed."""
    try:
        handle = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    units = None
    declared = None
    components = []
    with handle:
        number = 0
        for text in handle:
            number += 1
            units_match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
            if units_match:
                units = int(units_match.group(1))
            counted = re.match(r"COMPONENTS\s+(\d+)\s*;", text)
            if counted:
                declared = int(counted.group(1))
                break
        if declared is None:
            raise CheckError(f"{path} has no COMPONENTS section")
        if not units:
            raise CheckError(f"{path} gives no UNITS DISTANCE MICRONS before its COMPONENTS")

        words, start = [], None
        for text in handle:
            number += 1
            line = text.strip()
            if line.startswith("END COMPONENTS"):
                break
            if not line or line.startswith("#"):
                continue
            if start is None:
                if not line.startswith("- "):
                    raise CheckError(f"{path} line {number}: unparsed line in COMPONENTS: '{shown(line)}'")
                start = number
            elif line.startswith("- "):
                raise CheckError(f"{path} line {start}: component without ';': '{shown(' '.join(words))}'")
            words += line.split()
            if words[-1] != ";":
                continue
            component = parse_component(words[:-1])
            if component is None:
                raise CheckError(f"{path} line {start}: unparsed component: '{shown(' '.join(words))}'")
            components.append(component)
            words, start = [], None
        else:
            raise CheckError(f"{path} ends inside its COMPONENTS section")
        if start is not None:
            raise CheckError(f"{path} line {start}: component without ';': '{shown(' '.join(words))}'")
    if len(components) != declared:
        raise CheckError(f"{path} declares {declared} components and lists {len(components)}")
    return units, components


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
def spare_cells(path, components, sizes):
    spares = [component for component in components if component.name.startswith("spare_")]
    if not spares:
        raise CheckError(f"{path} holds no spare_ components among its {len(components)}")

    unnamed = [spare.name for spare in spares if not ISLAND.match(spare.name)]
    if unnamed:
        raise CheckError(f"spare_ components not named spare_cCC_rRS_ROLE: {len(unnamed)}, {' '.join(unnamed[:5])}")

    unknown = sorted({spare.master for spare in spares if spare.master not in sizes})
    if unknown:
        raise CheckError(f"spare masters not in the LEF: {' '.join(unknown)}")

    loose = [spare for spare in spares if spare.status not in ("PLACED", "FIXED")]
    if loose:
        names = " ".join(f"{spare.name} ({spare.status or 'no status'})" for spare in loose[:5])
        raise CheckError(f"spare cells not placed or fixed: {len(loose)}, {names}")
    return sorted(spares, key=lambda spare: spare.name)


def write_list(path, source, units, spares):
    decimals = math.ceil(math.log10(units))
    partial = path + ".part"
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(partial, "w", encoding="utf-8", newline="") as handle:
        handle.write(f"# generated by scripts/spare_cells.py from {source}, not to be edited\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["instance", "cell", "island", "role", "x_um", "y_um", "orientation", "status"])
        for spare in spares:
            island, role = ISLAND.match(spare.name).groups()
            writer.writerow([spare.name, spare.master, island, role,
                             f"{spare.x / units:.{decimals}f}", f"{spare.y / units:.{decimals}f}",
                             spare.orient, spare.status])
    os.replace(partial, path)


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a routed DEF as CSV.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", required=True, help="standard-cell LEF, for the cell sizes")
    parser.add_argument("--physical", nargs="*", default=[], help="physical-only masters, left out of the cell area")
    parser.add_argument("--out", required=True, help="CSV to write")
    options = parser.parse_args()

    try:
        sizes = read_sizes(options.lef)
        units, components = read_components(options.def_file)
        spares = spare_cells(options.def_file, components, sizes)
        write_list(options.out, options.def_file, units, spares)
    except CheckError as error:
        print(f"FAIL  spare_cells: {error}")
        return 1
    except OSError as error:
        print(f"FAIL  spare_cells: cannot write {options.out}: {error}")
        return 1

    # Cells by type
    def area(master):
        width, height = sizes[master]
        return width * height

    roles = collections.defaultdict(set)
    counts = collections.Counter()
    for spare in spares:
        roles[spare.master].add(ISLAND.match(spare.name).group(2))
        counts[spare.master] += 1
    print(f"{'cell':<28} {'roles':<16} {'cells':>6} {'area um2':>12}")
    for master in sorted(counts):
        print(f"{master:<28} {' '.join(sorted(roles[master])):<16} {counts[master]:>6} "
              f"{counts[master] * area(master):>12,.2f}")
    spare_area = sum(area(spare.master) for spare in spares)
    print(f"{'total':<28} {'':<16} {len(spares):>6} {spare_area:>12,.2f}")

    # Islands and share of the cell area
    islands = collections.Counter(ISLAND.match(spare.name).group(1) for spare in spares)
    shapes = collections.Counter(islands.values())
    shape_text = ", ".join(f"{shapes[size]} of {size} cells" for size in sorted(shapes, reverse=True))
    statuses = collections.Counter(spare.status for spare in spares)
    status_text = ", ".join(f"{statuses[status]} {status}" for status in sorted(statuses))

    physical = set(options.physical)
    logic = [component for component in components if component.master not in physical]
    outside = collections.Counter(component.master for component in logic if component.master not in sizes)
    cell_area = sum(area(component.master) for component in logic if component.master in sizes)
    print(f"spare_cells: islands {len(islands)} ({shape_text}), cells {len(spares)} ({status_text}), "
          f"area {spare_area:,.2f} um2")
    print(f"spare_cells: {100.0 * spare_area / cell_area:.2f} % of the standard-cell area of {cell_area:,.2f} um2, "
          f"physical masters left out: {len(physical)}")
    if outside:
        print(f"spare_cells: instances of masters not in the LEF, left out of the area: {sum(outside.values())} "
              f"({' '.join(sorted(outside))})")
    print(f"pass  spare_cells: wrote {options.out}, {len(spares)} rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
