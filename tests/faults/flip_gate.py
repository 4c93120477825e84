# Netlist with one gate flipped

import argparse
import re
import sys

# Gates and their complements, with the output pin of each, logic gates first
COMPLEMENTS = {
    "sg13g2_nand2_1": ("Y", "sg13g2_and2_1", "X"),
    "sg13g2_nor2_1": ("Y", "sg13g2_or2_1", "X"),
    "sg13g2_and2_1": ("X", "sg13g2_nand2_1", "Y"),
    "sg13g2_or2_1": ("X", "sg13g2_nor2_1", "Y"),
    "sg13g2_xor2_1": ("X", "sg13g2_xnor2_1", "Y"),
    "sg13g2_xnor2_1": ("Y", "sg13g2_xor2_1", "X"),
    "sg13g2_inv_1": ("Y", "sg13g2_buf_1", "X"),
    "sg13g2_buf_1": ("X", "sg13g2_inv_1", "Y"),
}

PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^(){},\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--point", help="file that gets the memory pins that the gate drives, one a line")
    parser.add_argument("--gate", help="file that gets the flipped gate's name")
    args = parser.parse_args()
    text = open(args.netlist).read()
    cells = list(re.finditer(r"^ (\w+) (\\\S+|\S+)\s+\((.*?)\);", text, re.M | re.S))

    # Single-bit input pins of the memories, by net; one net can reach the
    # same pin of several memories
    memory_pins = {}
    for cell in cells:
        if cell.group(1).startswith("RM_"):
            for pin, net in PIN.findall(cell.group(3)):
                if "DOUT" not in pin:
                    memory_pins.setdefault(net, []).append(f"{cell.group(2).lstrip(chr(92))}.{pin}")

    # Flip the first gate that drives a memory pin itself, so that the pin
    # differs in every cycle
    chosen = None
    for master in COMPLEMENTS:
        pin, complement, complement_pin = COMPLEMENTS[master]
        for cell in cells:
            if cell.group(1) != master:
                continue
            nets = dict(PIN.findall(cell.group(3)))
            if nets.get(pin) in memory_pins:
                chosen = cell
                break
        if chosen:
            break
    if not chosen:
        print("fault: no gate of the list drives a memory pin")
        return 1
    points = memory_pins[nets[pin]]
    statement = chosen.group(0)
    flipped = statement.replace(master, complement, 1).replace(f".{pin}(", f".{complement_pin}(", 1)
    with open(args.output, "w") as out:
        out.write(text[:chosen.start()] + flipped + text[chosen.end():])
    if args.gate:
        with open(args.gate, "w") as out:
            out.write(chosen.group(2).lstrip(chr(92)) + "\n")
    if args.point:
        with open(args.point, "w") as out:
            out.write("".join(point + "\n" for point in points))
    print(f"fault: {chosen.group(2)} is now a {complement} in place of a {master}, driving {', '.join(points)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
