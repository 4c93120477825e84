#!/usr/bin/env python3
"""Check of the hand-off views"""

import argparse
import hashlib
import os
import re
import sys

parser = argparse.ArgumentParser(description="Check the hand-off views of the finished layout.")
parser.add_argument("views", help="folder of the views")
parser.add_argument("--layout", required=True, help="folder of final.def, final.v, final.gds and the SPEF files")
parser.add_argument("--design", default="vcat_deskew")
parser.add_argument("--constraints", action="append", required=True, metavar="STEM=PERIOD",
                    help="stem of a revision's constraints and the core_clk period in ns that its functional ones set")
arguments = parser.parse_args()
design = arguments.design
corners = ("slow", "typ", "fast")
revisions = {}
for pair in arguments.constraints:
    stem, _, period = pair.partition("=")
    revisions[stem] = float(period)

# Level at which each mode holds the scan enable and scan mode ports
modes = {"func": "0", "shift": "1"}

# A fast clock-to-output above this share of the slow one is taken for the
# slow corner's, which a session with both corners loaded writes
clock_to_output_share = 0.8
signal_layers = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
supply_layers = {"TopMetal1"}

passed = 0
failed = 0


def judge(ok, text):
    global passed, failed
    if ok:
        passed += 1
        print(f"views: PASS {text}", flush=True)
    else:
        failed += 1
        print(f"views: FAIL {text}", flush=True)
    return ok


def view(name):
    return os.path.join(arguments.views, name)


def source(name):
    return os.path.join(arguments.layout, name)


def checksum(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Label of a text view, as its header's fields and the lines below it
comment_prefixes = {".lib": " * ", ".spef": "// ", ".v": "// ", ".lef": "# ", ".sdc": "# "}


def label(path):
    prefix = comment_prefixes[os.path.splitext(path)[1]]
    with open(path, "rb") as handle:
        content = handle.read()
    lines = content.split(b"\n")
    start = 1 if path.endswith(".lib") else 0
    if lines[start].decode(errors="replace") != f"{prefix}hand-off view of {design}":
        return None, content
    fields = {}
    for line in lines[start + 1:start + 4]:
        text = line.decode(errors="replace")[len(prefix):]
        name, _, value = text.partition(":")
        fields[name] = value.strip()
    end = start + 4 + (1 if path.endswith(".lib") else 0)
    return fields, b"\n".join(lines[end:])


# Ports of the netlist, bits of a bus by name
def netlist_ports(path):
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(design)}\b", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            found = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*);", line)
            if not found:
                continue
            direction, high, low, names = found.groups()
            for name in (word.strip() for word in names.split(",")):
                if high is None:
                    ports[name] = direction
                    continue
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    return ports


# Die and pins of the DEF, read up to the end of its pins
def def_layout(path):
    die = None
    pins = {}
    with open(path) as handle:
        units = 1000
        in_pins = False
        pin = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = ((max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units)
            elif words[0] == "PINS":
                in_pins = True
            elif in_pins and words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                pin = words[1]
                pins[pin] = "SIGNAL"
            if in_pins and pin and "USE" in words:
                pins[pin] = words[words.index("USE") + 1]
    return die, pins


# Macro of a LEF: size, and the use and layers of each pin
def lef_macros(path):
    macros = {}
    macro = None
    pin = None
    in_port = False
    in_obstruction = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and not in_obstruction:
                pin = {"use": "SIGNAL", "layers": set()}
                macro["pins"][words[1]] = pin
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "PORT":
                in_port = True
            elif words[0] == "LAYER" and in_port and pin is not None:
                pin["layers"].add(words[1])
            elif words[0] == "END":
                if in_port:
                    in_port = False
                elif in_obstruction:
                    in_obstruction = False
                elif pin is not None:
                    pin = None
                else:
                    macro = None
    return macros


# Liberty as nested groups: [kind, arguments, attributes, groups]
def liberty_groups(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def body(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                group[2][name] = value(tokens[position + 1])
                position += 2
                if tokens[position] == ";":
                    position += 1
                continue
            if tokens[position] != "(":
                raise ValueError(f"{path}: unexpected '{tokens[position]}' after '{name}'")
            position += 1
            items = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    items.append(value(tokens[position]))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                child = [name, items, {}, []]
                body(child)
                position += 1
                group[3].append(child)
            else:
                group[2].setdefault(name, items)
                if position < len(tokens) and tokens[position] == ";":
                    position += 1

    top = ["file", [], {}, []]
    body(top)
    return top[3]


def children(group, kind):
    return [child for child in group[3] if child[0] == kind]


def all_pins(group):
    found = {}
    for child in group[3]:
        if child[0] == "pin":
            found[child[1][0]] = child
        elif child[0] == "bus":
            found.update(all_pins(child))
    return found


# Late clock-to-output of an output pin at its smallest clock edge and load
def clock_to_output(pin, clock):
    for timing in children(pin, "timing"):
        attributes = timing[2]
        if attributes.get("related_pin") != clock or attributes.get("timing_type") != "rising_edge":
            continue
        if "sdf_cond" in attributes:
            continue
        delays = []
        for table in children(timing, "cell_rise") + children(timing, "cell_fall"):
            rows = table[2].get("values")
            if rows:
                delays.append(float(rows[0].split(",")[0]))
        if delays:
            return max(delays)
    return None


ports = netlist_ports(source("final.v"))
signals = set(ports)
print(f"views: {source('final.v')} has {len(signals)} signal ports", flush=True)
die, def_pins = def_layout(source("final.def"))
supplies = {name for name, use in def_pins.items() if use in ("POWER", "GROUND")}
print(f"views: {source('final.def')} has a die of {die[0]} by {die[1]} um and supplies {' '.join(sorted(supplies))}",
      flush=True)

# Files of the hand-off
names = [f"{design}.lef", f"{design}.gds", f"{design}.v"]
names += [f"{stem}_{mode}.sdc" for stem in revisions for mode in modes]
names += [f"{design}_{corner}.lib" for corner in corners] + [f"{design}_{corner}.spef" for corner in corners]
for name in names + [f"{design}_views.txt"]:
    judge(os.path.isfile(view(name)) and os.path.getsize(view(name)) > 0, f"{name} exists")

# Label of each text view: this layout, and the corner of its name
layout_checksum = checksum(source("final.def"))
bodies = {}
for name in names:
    if name.endswith(".gds") or not os.path.isfile(view(name)):
        continue
    fields, bodies[name] = label(view(name))
    if not judge(fields is not None, f"{name} opens with a label"):
        continue
    named = fields.get("layout", "")
    judge(named.endswith(f"final.def md5 {layout_checksum}"),
          f"{name} header names layout '{named}', want final.def md5 {layout_checksum}")
    corner = next((corner for corner in corners if name.endswith(f"_{corner}.lib") or name.endswith(f"_{corner}.spef")),
                  "slow" if name.endswith(".sdc") else "none")
    wanted = {"typ": "typical"}.get(corner, corner)
    judge(fields.get("corner", "").split(",")[0] == wanted,
          f"{name} header names corner '{fields.get('corner', '')}', want {wanted}")
    judge(bool(fields.get("clock")), f"{name} header names its clock: {fields.get('clock', 'nothing')}")

# Copies of the layout's own files, below their labels
copies = {f"{design}.v": "final.v"}
copies.update({f"{design}_{corner}.spef": f"final_{corner}.spef" for corner in corners})
if os.path.isfile(view(f"{design}.gds")):
    judge(checksum(view(f"{design}.gds")) == checksum(source("final.gds")), f"{design}.gds equals final.gds")
for name, original in copies.items():
    if name in bodies:
        with open(source(original), "rb") as handle:
            judge(bodies[name] == handle.read(), f"{name} equals {original} below its label")

# List of the views: each file with its checksum
listed = {}
if os.path.isfile(view(f"{design}_views.txt")):
    with open(view(f"{design}_views.txt")) as handle:
        text = handle.read()
    judge(f"final.def md5 {layout_checksum}" in text, f"{design}_views.txt names this layout")
    for found in re.finditer(r"^(\S+)\n(?:    .*\n)*?    md5: (\w+)$", text, flags=re.M):
        listed[found.group(1)] = found.group(2)
    for name in names:
        if os.path.isfile(view(name)):
            judge(listed.get(name) == checksum(view(name)), f"{design}_views.txt lists {name} with its checksum")

# Top cell and outline of the GDS
if os.path.isfile(view(f"{design}.gds")):
    try:
        import klayout.db
    except ImportError:
        judge(False, "the klayout module is there to read the GDS")
    else:
        layout = klayout.db.Layout()
        layout.read(view(f"{design}.gds"))
        tops = [cell.name for cell in layout.top_cells()]
        judge(tops == [design], f"GDS top cell {' '.join(tops)}")
        if tops:
            box = layout.top_cells()[0].dbbox()
            judge(abs(box.width() - die[0]) < 1e-3 and abs(box.height() - die[1]) < 1e-3,
                  f"GDS outline {box.width():.3f} by {box.height():.3f} um")

# Macro of the LEF: the die's size, every port and supply as a pin
if os.path.isfile(view(f"{design}.lef")):
    macros = lef_macros(view(f"{design}.lef"))
    macro = macros.get(design)
    if judge(macro is not None, f"LEF has MACRO {design}"):
        size = macro["size"]
        judge(size is not None and abs(size[0] - die[0]) < 1e-3 and abs(size[1] - die[1]) < 1e-3,
              f"LEF SIZE {size[0] if size else '?'} BY {size[1] if size else '?'} equals the die")
        pins = macro["pins"]
        missing = sorted(signals - set(pins))
        judge(not missing, f"LEF has {len(set(pins) & signals)} of {len(signals)} signal ports as pins"
              + (f", lacks {' '.join(missing[:5])}" if missing else ""))
        extra = sorted(set(pins) - signals - supplies)
        judge(not extra, "LEF has no pin outside the netlist and supplies" + (f", has {' '.join(extra[:5])}" if extra else ""))
        stray = sorted(name for name in signals & set(pins) if not pins[name]["layers"] or pins[name]["layers"] - signal_layers)
        judge(not stray, "LEF signal pins lie on Metal1 to Metal5" + (f", not {' '.join(stray[:5])}" if stray else ""))
        for name in sorted(supplies):
            pin = pins.get(name)
            judge(pin is not None and pin["use"] in ("POWER", "GROUND") and pin["layers"] == supply_layers,
                  f"LEF supply pin {name} on {' '.join(sorted(pin['layers'])) if pin else 'nothing'}"
                  + (f", USE {pin['use']}" if pin else ""))

# Liberty of each corner: the cell, every port, and its clock-to-output
delays = {}
for corner in corners:
    name = f"{design}_{corner}.lib"
    if not os.path.isfile(view(name)):
        continue
    libraries = liberty_groups(view(name))
    cells = [cell for library in libraries for cell in children(library, "cell")]
    cell = next((cell for cell in cells if cell[1] == [design]), None)
    if not judge(len(libraries) == 1 and cell is not None, f"{name} has cell {design}"):
        continue
    print(f"views: {name} is library {libraries[0][1][0]} at {libraries[0][2].get('nom_voltage')} V, "
          f"{libraries[0][2].get('nom_temperature')} C", flush=True)
    pins = all_pins(cell)
    missing = sorted(signals - set(pins))
    judge(not missing, f"{name} has {len(set(pins) & signals)} of {len(signals)} signal ports as pins"
          + (f", lacks {' '.join(missing[:5])}" if missing else ""))
    wrong = sorted(port for port in signals & set(pins) if pins[port][2].get("direction") != ports[port])
    judge(not wrong, f"{name} gives every port its direction" + (f", not {' '.join(wrong[:5])}" if wrong else ""))
    delays[corner] = {port: clock_to_output(pin, "core_clk") for port, pin in pins.items()
                      if port.startswith("dm_") and ports.get(port) == "output"}
    unknown = sorted(port for port, delay in delays[corner].items() if delay is None)
    judge(delays[corner] and not unknown, f"{name} has a core_clk clock-to-output at {len(delays[corner])} dm_ outputs"
          + (f", none at {' '.join(unknown[:5])}" if unknown else ""))

# Fast clock-to-output well under the slow one at every dm_ output
if "slow" in delays and "fast" in delays:
    shares = {}
    for port, slow in delays["slow"].items():
        fast = delays["fast"].get(port)
        if slow and fast:
            shares[port] = fast / slow
    if judge(shares, "clock-to-output of the dm_ outputs found at both corners"):
        example = "dm_valid" if "dm_valid" in shares else sorted(shares)[0]
        typical = delays.get("typ", {}).get(example)
        print(f"views: {example} clock-to-output {delays['slow'][example]:.3f} ns slow, "
              + (f"{typical:.3f} ns typical, " if typical else "")
              + f"{delays['fast'][example]:.3f} ns fast", flush=True)
        worst = max(shares, key=shares.get)
        judge(shares[worst] <= clock_to_output_share,
              f"fast clock-to-output at most {clock_to_output_share} of the slow one, "
              f"largest {shares[worst]:.2f} at {worst} ({delays['fast'][worst]:.3f} against {delays['slow'][worst]:.3f} ns)")

# Typical clock-to-output between the fast and the slow one at every
# dm_ output, so that no corner's view stands in for the typical one
if len(delays) == 3:
    outside = sorted(port for port, typical in delays["typ"].items()
                     if not (typical and delays["fast"].get(port) and delays["slow"].get(port)
                             and delays["fast"][port] < typical < delays["slow"][port]))
    judge(delays["typ"] and not outside, "typical clock-to-output between the fast and the slow one at every dm_ output"
          + (f", not at {' '.join(outside[:5])}" if outside else ""))

# Clocks, mode and ports of each mode's constraints
def clock_period(constraints, clock):
    found = re.search(rf"create_clock\b[^\n]*-name \{{?{clock}\}}?\s[^\n]*-period (\S+)", constraints)
    if not found:
        found = re.search(rf"create_clock\b[^\n]*-period (\S+)[^\n]*-name \{{?{clock}\}}?\s", constraints)
    return float(found.group(1)) if found else None


def case_value(constraints, port):
    found = re.search(rf"set_case_analysis (\S+) \[get_ports \{{?{re.escape(port)}\}}?\]", constraints)
    return found.group(1) if found else None


outputs = {port for port, direction in ports.items() if direction == "output" and port.startswith("dm_")}
for name, mode, func_period in ((f"{stem}_{mode}.sdc", mode, period) for stem, period in revisions.items()
                                for mode in modes):
    level = modes[mode]
    if not os.path.isfile(view(name)):
        continue
    with open(view(name)) as handle:
        constraints = handle.read()
    periods = {clock: clock_period(constraints, clock) for clock in ("core_clk", "apb_clk")}
    for clock, period in periods.items():
        judge(period is not None, f"{name} creates {clock}" + (f" at {period:.3f} ns" if period else ""))
    if mode == "func" and periods["core_clk"] is not None:
        judge(abs(periods["core_clk"] - func_period) < 0.0005,
              f"{name} sets core_clk to {periods['core_clk']:.3f} ns, want {func_period:.3f}")
    for port in ("scan_en", "scan_mode"):
        value = case_value(constraints, port)
        judge(value == level, f"{name} holds {port} at {value}, want {level}")
    delayed = {braced or bare for braced, bare in
               re.findall(r"set_output_delay\b.*\[get_ports (?:\{([^}]+)\}|([^\s\]]+))\]", constraints)}
    judge(outputs <= delayed, f"{name} gives all {len(outputs)} dm_ outputs an output delay")

print(f"views: {passed} passed, {failed} failed", flush=True)
sys.exit(1 if failed else 0)
