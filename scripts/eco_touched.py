#!/usr/bin/env python3
# ============================================================================
# eco_touched.py : instances an ECO touched against its base
# ============================================================================

import argparse
import re
import sys


class CheckError(Exception):
    pass


def read_components(path):
    """Name -> (master, x, y, orient) from the COMPONENTS section of a DEF."""
    try:
        handle = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    components = {}
    declared = None
    with handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                break
        if declared is None:
            raise CheckError(f"{path} has no COMPONENTS section")
        entry = ""
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            entry += " " + line.strip()
            if not entry.rstrip().endswith(";"):
                continue
            words = entry.split()
            entry = ""
            if len(words) < 4 or words[0] != "-":
                raise CheckError(f"{path}: unreadable component '{' '.join(words)}'")
            name, master = words[1], words[2]
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
            if place:
                components[name] = (master, int(place.group(1)), int(place.group(2)), place.group(3))
            else:
                components[name] = (master, None, None, None)
        else:
            raise CheckError(f"{path} ends inside its COMPONENTS section")
        if entry.strip():
            raise CheckError(f"{path}: unterminated component '{entry.strip()}'")
    if len(components) != declared:
        raise CheckError(f"{path} declares {declared} components and lists {len(components)}")
    return components


def sequential_cells(liberty):
    """Names of the cells of a Liberty file that hold state."""
    try:
        text = open(liberty, encoding="utf-8", errors="replace").read()
    except OSError as error:
        raise CheckError(f"cannot read {liberty}: {error}")
    cells = set()
    starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        if re.search(r"\n\s*(ff|latch|ff_bank|latch_bank)\s*\(", text[match.end():end]):
            cells.add(match.group(1))
    if not cells:
        raise CheckError(f"{liberty} has no sequential cell")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Count the instances that an ECO added, removed, resized or moved.")
    parser.add_argument("--base", required=True, help="routed DEF of the base")
    parser.add_argument("--eco", required=True, help="routed DEF of the ECO")
    parser.add_argument("--liberty", required=True, help="Liberty of the standard cells")
    parser.add_argument("--physical", nargs="*", default=[], help="physical-only masters, left out of the count")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--list", type=int, default=10, help="names shown for each kind")
    options = parser.parse_args()

    try:
        base = read_components(options.base)
        eco = read_components(options.eco)
        registers = sequential_cells(options.liberty)
    except CheckError as error:
        print(f"FAIL  eco_touched: {error}")
        return 1

    # Spare cells, diodes among them, must come through exactly as placed.
    spares = sorted(name for name in base if name.startswith("spare_"))
    spares_changed = sorted(name for name in spares if eco.get(name) != base[name])

    physical = set(options.physical)
    base = {name: place for name, place in base.items() if place[0] not in physical}
    eco_physical = sum(1 for place in eco.values() if place[0] in physical)
    eco = {name: place for name, place in eco.items() if place[0] not in physical}
    if not base:
        print(f"FAIL  eco_touched: {options.base} holds no instance but physical ones")
        return 1

    # Kinds of change
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    kept = set(base) & set(eco)
    resized = sorted(name for name in kept if base[name][0] != eco[name][0])
    moved = sorted(name for name in kept if base[name][1:] != eco[name][1:])
    touched = set(added) | set(removed) | set(resized) | set(moved)
    moved_registers = sorted(name for name in set(moved) | set(removed) if base[name][0] in registers)
    moved_unchanged = sorted(set(moved) - set(resized))

    share = 100.0 * len(touched) / len(base)
    print(f"{'kind':<10} {'instances':>9}   first names")
    for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        print(f"{kind:<10} {len(names):>9}   {' '.join(names[:options.list])}")
    print(f"{'touched':<10} {len(touched):>9}   of {len(base)} base instances, {share:.2f} % (limit {options.limit_pct:.2f} %)")
    print(f"{'physical':<10} {eco_physical:>9}   fill and tap cells of the ECO, not counted")

    status = 0
    if moved_registers:
        print(f"FAIL  eco_touched: {len(moved_registers)} registers moved or removed: {' '.join(moved_registers[:options.list])}")
        status = 1
    if moved_unchanged:
        print(f"FAIL  eco_touched: {len(moved_unchanged)} cells moved without a new size: {' '.join(moved_unchanged[:options.list])}")
        status = 1
    if not spares:
        print(f"FAIL  eco_touched: {options.base} holds no spare_ instance")
        status = 1
    elif spares_changed:
        print(f"FAIL  eco_touched: {len(spares_changed)} of {len(spares)} spare cells changed: {' '.join(spares_changed[:options.list])}")
        status = 1
    else:
        print(f"{'spares':<10} {len(spares):>9}   spare cells, none changed")
    if share > options.limit_pct:
        print(f"FAIL  eco_touched: {len(touched)} touched instances are {share:.2f} % of the base, over {options.limit_pct:.2f} %")
        status = 1
    if status == 0:
        print(f"pass  eco_touched: {len(touched)} instances ({share:.2f} %), no register moved, only resized cells moved")
    return status


if __name__ == "__main__":
    sys.exit(main())
