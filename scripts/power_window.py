#!/usr/bin/env python3
"""Power of the standard cells placed in a box of the die, from sign-off's
instance power report and the layout's DEF."""
import argparse
import re


def read_positions(def_path):
    """Return each component's lower-left corner in um."""
    positions = {}
    units = 1000.0
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    positions[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return positions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    parser.add_argument("def_file", help="the layout's DEF")
    parser.add_argument("--box", nargs=4, type=float, action="append", required=True,
                        metavar=("X0", "Y0", "X1", "Y1"), help="a box in um, lower left and upper right")
    parser.add_argument("--prefix", action="append", default=[],
                        help="also sum the cells whose name starts with this")
    args = parser.parse_args()

    print(f"power_window: reading {args.def_file}")
    positions = read_positions(args.def_file)
    print(f"power_window: {len(positions)} placed components; memories are left out")
    boxes = [tuple(box) for box in args.box]
    groups = ["all"] + args.prefix
    sums = {(box, group): [0.0, 0] for box in boxes for group in groups}
    missing = 0
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        name_col = header.index("instance")
        cell_col = header.index("cell")
        total_col = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[cell_col].startswith("RM_"):
                continue
            name = fields[name_col].replace("\\", "")
            position = positions.get(name)
            if position is None:
                missing += 1
                continue
            for box in boxes:
                if not (box[0] <= position[0] < box[2] and box[1] <= position[1] < box[3]):
                    continue
                for group in groups:
                    if group == "all" or name.startswith(group):
                        sums[(box, group)][0] += float(fields[total_col])
                        sums[(box, group)][1] += 1
    if missing:
        raise SystemExit(f"power_window: {missing} instances of the power report are not in the DEF")
    for (box, group), (power, count) in sums.items():
        print(f"power_window: box {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} um, {group}: "
              f"{count} cells, {power * 1e3:.3f} mW")


if __name__ == "__main__":
    main()
