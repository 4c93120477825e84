# Scan chains of a placed netlist

import argparse
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^(),{}\s]+)?\s*\)")
REPORT_LINE = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flops\b")


def net_name(text):
    return text.strip()


def read_netlist(path):
    """Return the instances as {name: (master, {pin: net})} and the port nets."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout", "assign", "endmodule")):
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, name, connections = match.groups()
        pins = {}
        for pin, net in PIN.findall(connections):
            if net:
                pins[pin] = net_name(net)
        instances[name.strip()] = (master, pins)
    return instances


def build_loads(instances):
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))
    return loads


def is_repeater(master):
    return master.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate"))


def is_inverter(master):
    return master.startswith("sg13g2_inv_")


def scan_sinks(net, instances, loads, inverted=False, seen=None):
    """Follow a net through repeaters to the scan inputs and ports it reaches."""
    seen = set() if seen is None else seen
    if net in seen:
        return []
    seen.add(net)
    found = []
    if re.match(r"^scan_out\[\d+\]$", net):
        found.append(("port", net, inverted))
    for name, pin in loads.get(net, []):
        master, pins = instances[name]
        if pin == "SCD":
            found.append(("flop", name, inverted))
        elif is_repeater(master) and pin == "A":
            out = pins.get("Y" if is_inverter(master) else "X")
            if out:
                found += scan_sinks(out, instances, loads, inverted ^ is_inverter(master), seen)
    return found


def trace(instances, loads, index, limit=100000):
    """Return the flops of chain index in order, the inversion and the end reached."""
    chain = []
    inverted = False
    net = f"scan_in[{index}]"
    while len(chain) <= limit:
        sinks = scan_sinks(net, instances, loads)
        if len(sinks) != 1:
            return chain, inverted, f"net {net} reaches {len(sinks)} scan inputs or ports"
        kind, name, flip = sinks[0]
        inverted ^= flip
        if kind == "port":
            if name != f"scan_out[{index}]":
                return chain, inverted, f"ends at {name}"
            return chain, inverted, None
        chain.append(name)
        net = instances[name][1].get("Q")
        if net is None:
            return chain, inverted, f"{name} has no Q net"
    return chain, inverted, "chain does not end"


def read_report(path):
    chains = {}
    for line in open(path):
        match = REPORT_LINE.match(line)
        if match:
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("--plusargs", help="write the chain lengths of the report as plusargs here")
    args = parser.parse_args()

    # Read the chain report
    report = read_report(args.report)
    print(f"chains: {len(report)} chains in {args.report}")
    if len(report) == 0:
        print("chains: ERROR no chain in the report")
        return 1

    # Trace every chain of the report through the netlist
    print(f"chains: reading {args.netlist}")
    instances = read_netlist(args.netlist)
    loads = build_loads(instances)
    flops = sum(1 for master, _ in instances.values() if master.startswith("sg13g2_sdf"))
    print(f"chains: {len(instances)} instances, {flops} scan flops")
    errors = 0
    chained = 0
    for index in sorted(report):
        clock, length = report[index]
        chain, inverted, problem = trace(instances, loads, index)
        chained += len(chain)
        state = "agrees"
        if problem or len(chain) != length or inverted:
            state = "DISAGREES"
            errors += 1
        print(f"chains: chain {index} {clock}: report {length} flops, netlist {len(chain)} flops"
              f"{', inverted' if inverted else ''}, {state}"
              f"{'; ' + problem if problem else ''}")
    if chained != flops:
        print(f"chains: ERROR {flops - chained} scan flops are on no chain")
        errors += 1

    # Hand the report's lengths and domains to the testbench
    if args.plusargs:
        lengths = ",".join(str(report[index][1]) for index in sorted(report))
        domains = "".join("a" if report[index][0] == "apb_clk" else "c" for index in sorted(report))
        with open(args.plusargs, "w") as out:
            out.write(f"+chain_lengths={lengths} +chain_domains={domains}\n")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
