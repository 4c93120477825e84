#!/usr/bin/env python3
"""Hand-off view labels"""

import argparse
import hashlib
import os
import sys

CORNERS = {
    "slow": "slow, 1.08 V, 125 C, extracted capacitance times 1.12",
    "typ": "typical, 1.20 V, 25 C, nominal extraction",
    "fast": "fast, 1.32 V, -40 C (memories -55 C), extracted capacitance times 0.88",
    "none": "none, the view holds no timing",
}

# Comment syntax by file type, as opening, line prefix and closing
COMMENTS = {
    ".lib": ("/*", " * ", " */"),
    ".spef": (None, "// ", None),
    ".v": (None, "// ", None),
    ".lef": (None, "# ", None),
    ".sdc": (None, "# ", None),
}

parser = argparse.ArgumentParser(description="Label a hand-off view with its layout, corner and clock, "
                                             "or list the labelled views of a layout.")
parser.add_argument("views", nargs="+", help="view to label, or with --list every view of the layout")
parser.add_argument("--layout", required=True, help="layout folder, whose final.def the label names")
parser.add_argument("--layout-name", required=True)
parser.add_argument("--corner", choices=sorted(CORNERS))
parser.add_argument("--clock")
parser.add_argument("--copy-from", help="file to label into the view, if not the view itself")
parser.add_argument("--list", help="write the list of the views to this file")
parser.add_argument("--design", default="vcat_deskew")
arguments = parser.parse_args()


def checksum(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


layout_def = os.path.join(arguments.layout, "final.def")
if not os.path.isfile(layout_def):
    sys.exit(f"label: {layout_def} is missing")
layout_line = f"layout: {arguments.layout_name}, final.def md5 {checksum(layout_def)}"


# Header lines of a labelled view, or None
def header(path):
    opening, prefix, _ = COMMENTS[os.path.splitext(path)[1]]
    with open(path, errors="replace") as handle:
        lines = [handle.readline().rstrip("\n") for _ in range(6)]
    if opening:
        lines = lines[1:]
    if lines[0] != f"{prefix}hand-off view of {arguments.design}":
        return None
    return {line[len(prefix):].split(":", 1)[0]: line[len(prefix):].split(":", 1)[1].strip()
            for line in lines[1:4] if ":" in line}


# List every view with its label and checksum
if arguments.list:
    rows = []
    for path in arguments.views:
        name = os.path.basename(path)
        if name.endswith(".gds"):
            label = {"corner": CORNERS["none"], "clock": "every clock of the layout"}
        elif os.path.splitext(name)[1] in COMMENTS:
            label = header(path)
            if label is None:
                sys.exit(f"label: {path} has no label")
        else:
            sys.exit(f"label: {path} is of no known kind")
        rows.append((name, label["corner"].split(",")[0], label["clock"], checksum(path)))
    with open(arguments.list, "w") as handle:
        handle.write(f"{arguments.design} hand-off views\n{layout_line}\n\n")
        for name, corner, clock, digest in rows:
            handle.write(f"{name}\n    corner: {corner}\n    clock: {clock}\n    md5: {digest}\n")
    print(f"label: listed {len(rows)} views in {arguments.list}")
    sys.exit(0)

# Label one view
if len(arguments.views) != 1 or arguments.corner is None or not arguments.clock:
    sys.exit("label: give one view, --corner and --clock")
view = arguments.views[0]
kind = os.path.splitext(view)[1]
if kind not in COMMENTS:
    sys.exit(f"label: {view} is of no known kind")
origin = arguments.copy_from or view
with open(origin, errors="surrogateescape") as handle:
    body = handle.read()
if header(origin) is not None:
    sys.exit(f"label: {origin} is labelled already")

opening, prefix, closing = COMMENTS[kind]
lines = [f"hand-off view of {arguments.design}", layout_line,
         f"corner: {CORNERS[arguments.corner]}", f"clock: {arguments.clock}"]
text = [opening] if opening else []
text += [prefix + line for line in lines]
text += [closing] if closing else []
temporary = view + ".labelling"
with open(temporary, "w", errors="surrogateescape") as handle:
    handle.write("\n".join(text) + "\n" + body)
os.replace(temporary, view)
print(f"label: {view}: {arguments.layout_name}, {arguments.corner} corner, {arguments.clock}")
