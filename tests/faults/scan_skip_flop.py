# deliberate test bug: a copy of the netlist whose chain skips one flop

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import scan_chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=8)
    args = parser.parse_args()

    # Find the middle flop of the chain and the one before it
    instances = scan_chains.read_netlist(args.netlist)
    loads = scan_chains.build_loads(instances)
    chain, _, problem = scan_chains.trace(instances, loads, args.chain)
    if problem or len(chain) < 3:
        print(f"fault: chain {args.chain} cannot be traced ({problem})")
        return 1
    middle = len(chain) // 2
    skipped = chain[middle - 1]
    target = chain[middle]
    new_net = instances[skipped][1]["SCD"]

    # Feed the middle flop from the scan input of the one before it
    text = open(args.netlist).read()
    start = re.search(r"\bsg13g2_sdf\w*\s+" + re.escape(target) + r"\s*\(", text).start()
    end = text.index(";", start)
    statement = text[start:end]
    changed = re.sub(r"\.SCD\(\s*(\\\S+|[^(),\s]+)\s*\)", lambda _: f".SCD({new_net} )", statement, count=1)
    if changed == statement:
        print(f"fault: no SCD pin found on {target}")
        return 1
    with open(args.output, "w") as out:
        out.write(text[:start] + changed + text[end:])
    print(f"fault: chain {args.chain} of {len(chain)} flops now skips {skipped}; "
          f"{target} takes its scan data from {new_net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
