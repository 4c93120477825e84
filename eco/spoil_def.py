#!/usr/bin/env python3
# Spoiled copy of a layout for the bounds check

import argparse
import re
import sys

COMPONENT = re.compile(r"^(\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+PLACED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$")
FILL = re.compile(r"sg13g2_(fill|decap)_\w+$")
CLOCK_BUFFER = re.compile(r"sg13g2_buf_(\d+)$")


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with cells moved and a clock buffer made an inverter")
    parser.add_argument("source", help="DEF to copy")
    parser.add_argument("target", help="spoiled copy")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty file, for the inverter's name")
    parser.add_argument("--moved-percent", type=float, default=6.0, help="share of the standard cells moved by one site")
    parser.add_argument("--invert-clock-buffer", action="store_true", help="swap the first clock buffer for an inverter")
    parser.add_argument("--site", type=int, default=480, help="site width in database units")
    args = parser.parse_args()

    # Find the first buffer that drives a clock net
    with open(args.source) as handle:
        lines = handle.readlines()
    clock_buffer = None
    if args.invert_clock_buffer:
        for line in lines:
            match = re.search(r"\(\s*(clkbuf_\S+)\s+X\s*\).*\+ USE CLOCK", line)
            if match:
                clock_buffer = match.group(1)
                break
        if clock_buffer is None:
            print("spoil: no clock buffer found")
            return 1

    # Every how many standard cells one is moved
    cells = sum(1 for line in lines if (match := COMPONENT.match(line)) and not FILL.match(match.group(3)))
    stride = 100.0 / args.moved_percent
    target_moves = int(cells * args.moved_percent / 100.0) + 1
    with open(args.liberty) as handle:
        liberty = handle.read()

    # Write the copy
    moved = 0
    count = 0
    inverted = None
    with open(args.target, "w") as out:
        for line in lines:
            match = COMPONENT.match(line)
            if match and not FILL.match(match.group(3)):
                prefix, name, master, x, rest = match.groups()
                if name == clock_buffer:
                    drive = CLOCK_BUFFER.match(master).group(1)
                    inverter = f"sg13g2_inv_{drive}"
                    if f"cell ({inverter})" not in liberty:
                        inverter = "sg13g2_inv_1"
                    prefix = prefix.replace(f" {master} ", f" {inverter} ")
                    inverted = f"{name} {master} to {inverter}"
                if moved < target_moves and count >= moved * stride:
                    x = str(int(x) + args.site)
                    moved += 1
                count += 1
                line = f"{prefix}{x}{rest}\n"
            out.write(line)
    print(f"spoil: moved {moved} of {cells} standard cells by one site ({100.0 * moved / cells:.2f}%)")
    if args.invert_clock_buffer:
        if inverted is None:
            print(f"spoil: clock buffer {clock_buffer} is not among the placed components")
            return 1
        print(f"spoil: clock buffer {inverted}")
    print(f"spoil: wrote {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
