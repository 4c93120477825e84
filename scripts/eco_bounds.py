#!/usr/bin/env python3
# ECO round bounds against the frozen base

import argparse
import re
import sys
from pathlib import Path

FILL_PATTERN = re.compile(r"sg13g2_(fill|decap)_\w+$")
MACRO_PATTERN = re.compile(r"RM_IHPSG13_\w+$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+))?")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROUTING = re.compile(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD|SHAPE)\b")


def read_liberty(path):
    """Area, and the direction and function of each pin, of every cell."""
    cells = {}
    cell = pin = None
    depth = cell_depth = pin_depth = 0
    with open(path) as handle:
        for line in handle:
            text = line.split("/*")[0]
            match = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text)
            if match and cell is None:
                cell = {"area": None, "pins": {}}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None and pin is None:
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)
                if match and depth == cell_depth + 1:
                    pin = {"direction": None, "function": None}
                    cell["pins"][match.group(1)] = pin
                    pin_depth = depth
                match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", text)
                if match and depth == cell_depth + 1:
                    cell["area"] = float(match.group(1))
            elif pin is not None and depth == pin_depth + 1:
                match = re.match(r"\s*(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                if match:
                    pin[match.group(1)] = match.group(2).replace(" ", "")
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def read_def(path):
    """Components with master and place, and the driver pins of clock nets."""
    components = {}
    clock_pins = []
    section = None
    statement = ""
    head = True
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if stripped.startswith("- "):
                statement = ""
                head = True
            if head:
                cut = ROUTING.search(line) if section == "nets" else None
                statement += " " + (line[:cut.start()] if cut else line)
                if cut:
                    head = False
            if not stripped.endswith(";") and head:
                continue
            if not stripped.endswith(";"):
                continue
            fields = statement.split()
            if len(fields) < 3 or fields[0] != "-":
                continue
            if section == "components":
                place = PLACEMENT.search(statement)
                if not place:
                    raise ValueError(f"{path}: component {fields[1]} has no placement")
                status, x, y, orient = place.groups()
                components[fields[1]] = (fields[2], status, x, y, orient)
            elif "USE CLOCK" in statement:
                for inst, pin in CONNECTION.findall(statement):
                    if inst != "PIN":
                        clock_pins.append((inst, pin))
    if not components:
        raise ValueError(f"{path}: no COMPONENTS section")
    return components, clock_pins


def outputs(cells, master):
    """Output pins and their functions."""
    return {name: pin["function"] for name, pin in cells[master]["pins"].items() if pin["direction"] == "output"}


def is_repeater(cells, master):
    """One input and one output, whose function is the input or its complement."""
    pins = cells[master]["pins"]
    inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
    functions = list(outputs(cells, master).values())
    return len(inputs) == 1 and len(functions) == 1 and functions[0].replace("(", "").replace(")", "") in (inputs[0], "!" + inputs[0])


def main():
    parser = argparse.ArgumentParser(description="ECO round bounds against the frozen base")
    parser.add_argument("--base", required=True, help="DEF of the frozen base layout")
    parser.add_argument("--round", required=True, help="DEF of the round")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty file")
    parser.add_argument("--report", required=True, help="report file to write")
    parser.add_argument("--area-percent", type=float, default=3.0, help="most cell area added, in percent")
    parser.add_argument("--moved-percent", type=float, default=5.0, help="most cells moved, in percent")
    args = parser.parse_args()

    # Read the inputs
    lines = []
    failures = []

    def say(text):
        print(f"eco-bounds: {text}", flush=True)
        lines.append(text)

    try:
        say(f"reading {args.liberty}")
        cells = read_liberty(args.liberty)
        say(f"reading {args.base}")
        base, base_clock_pins = read_def(args.base)
        say(f"reading {args.round}")
        round_, round_clock_pins = read_def(args.round)
    except (OSError, ValueError) as error:
        print(f"eco-bounds: FAIL, {error}")
        return 2

    # Sort the components into standard cells, fill and memories
    def kind(master):
        if FILL_PATTERN.match(master):
            return "fill"
        if MACRO_PATTERN.match(master):
            return "macro"
        if master in cells and cells[master]["area"] is not None:
            return "cell"
        return "unknown"

    for name, layout in (("base", base), ("round", round_)):
        unknown = sorted({entry[0] for entry in layout.values() if kind(entry[0]) == "unknown"})
        if unknown:
            failures.append(f"{len(unknown)} masters of the {name} have no area in the Liberty file, such as {unknown[0]}")
    if failures:
        for failure in failures:
            say(f"FAIL {failure}")
        write_report(args.report, lines)
        return 2

    base_cells = {name: entry for name, entry in base.items() if kind(entry[0]) == "cell"}
    round_cells = {name: entry for name, entry in round_.items() if kind(entry[0]) == "cell"}
    base_macros = {name: entry for name, entry in base.items() if kind(entry[0]) == "macro"}
    round_macros = {name: entry for name, entry in round_.items() if kind(entry[0]) == "macro"}

    # Cell area
    base_area = sum(cells[entry[0]]["area"] for entry in base_cells.values())
    round_area = sum(cells[entry[0]]["area"] for entry in round_cells.values())
    growth = 100.0 * (round_area - base_area) / base_area

    # Cells added, removed, resized and moved
    added = sorted(set(round_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(round_cells))
    kept = set(base_cells) & set(round_cells)
    resized = sorted(name for name in kept if base_cells[name][0] != round_cells[name][0])
    moved = sorted(name for name in kept if base_cells[name][2:] != round_cells[name][2:])
    moved_share = 100.0 * len(moved) / len(base_cells)
    refunctioned = sorted(name for name in resized
                          if outputs(cells, base_cells[name][0]) != outputs(cells, round_cells[name][0]))

    # Clock cells: those that drive a clock net
    def clock_drivers(layout, pins):
        drivers = set()
        for inst, pin in pins:
            entry = layout.get(inst)
            if entry and kind(entry[0]) == "cell" and cells[entry[0]]["pins"].get(pin, {}).get("direction") == "output":
                drivers.add(inst)
        return drivers

    base_clock = clock_drivers(base, base_clock_pins)
    round_clock = clock_drivers(round_, round_clock_pins)
    clock_resized = sorted(name for name in base_clock & set(round_cells) if base_cells[name][0] != round_cells[name][0])
    clock_added = sorted(round_clock - base_clock)
    clock_faults = []
    for name in clock_resized:
        old, new = base_cells[name][0], round_cells[name][0]
        if not is_repeater(cells, old) or outputs(cells, old) != outputs(cells, new) or not is_repeater(cells, new):
            clock_faults.append(f"{name} from {old} to {new}")

    # Memories stay where they are
    macros_changed = sorted(name for name in base_macros if round_macros.get(name) != base_macros[name])
    macros_changed += sorted(set(round_macros) - set(base_macros))

    # Judge
    def judge(ok, text):
        say(f"{'PASS' if ok else 'FAIL'} {text}")
        if not ok:
            failures.append(text)

    say(f"{len(base_cells)} standard cells in the base, {len(round_cells)} in the round, fill aside")
    say(f"{len(base_clock)} clock cells in the base, {len(round_clock)} in the round")
    judge(growth <= args.area_percent,
          f"cell area {round_area:.1f} um2 against {base_area:.1f} um2 of the base, {growth:+.3f}% (at most +{args.area_percent:g}%)")
    judge(moved_share <= args.moved_percent,
          f"cells moved {len(moved)} of {len(base_cells)}, {moved_share:.3f}% (at most {args.moved_percent:g}%)"
          + (f", such as {moved[0]}" if moved else ""))
    judge(not removed, f"cells removed {len(removed)}" + (f", such as {removed[0]}" if removed else ""))
    judge(not refunctioned, f"cells resized to another function {len(refunctioned)}"
          + (f", such as {refunctioned[0]}" if refunctioned else ""))
    judge(not clock_faults, f"clock cell masters changed {len(clock_resized)}, {len(clock_faults)} to another function or from a cell that is no buffer"
          + (f", such as {clock_faults[0]}" if clock_faults else ""))
    judge(not clock_added, f"clock cells added {len(clock_added)}" + (f", such as {clock_added[0]}" if clock_added else ""))
    judge(not macros_changed, f"memories moved, changed or added {len(macros_changed)}"
          + (f", such as {macros_changed[0]}" if macros_changed else ""))
    say(f"cells added {len(added)}, resized {len(resized)}, of which clock cells {len(clock_resized)}")
    for name in clock_resized:
        say(f"clock cell {name}: {base_cells[name][0]} to {round_cells[name][0]}")

    write_report(args.report, lines)
    if failures:
        say(f"FAIL, {len(failures)} bounds broken; report in {args.report}")
        return 1
    say(f"PASS, report in {args.report}")
    return 0


def write_report(path, lines):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
