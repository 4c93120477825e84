#!/usr/bin/env python3
"""Setup slack of a layout stage against sign-off's, endpoint by endpoint."""

import argparse
import statistics
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                sys.exit(f"timing_residual: {path} line {number} is not 'endpoint slack': {line.strip()}")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"timing_residual: {path} lists no endpoints")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stage", help="endpoint slacks of the stage")
    parser.add_argument("signoff", help="endpoint slacks on sign-off parasitics")
    parser.add_argument("--near", type=float, default=1.0,
                        help="compare endpoints with less sign-off slack than this, in ns")
    parser.add_argument("--worst", type=int, default=10, help="endpoints listed")
    args = parser.parse_args()

    stage = read_slacks(args.stage)
    signoff = read_slacks(args.signoff)
    near = [name for name, slack in signoff.items() if slack < args.near]
    common = [name for name in near if name in stage]
    print(f"timing_residual: {len(near)} endpoints under {args.near} ns at sign-off, "
          f"{len(common)} of them listed by the stage")
    if len(common) < 10:
        sys.exit("timing_residual: too few endpoints to compare")

    # Positive residual: the stage reads the endpoint better than sign-off
    residuals = sorted((stage[name] - signoff[name], name) for name in common)
    values = [value for value, _ in residuals]
    quantiles = statistics.quantiles(values, n=20)
    print(f"timing_residual: stage minus sign-off, mean {statistics.mean(values):+.3f} "
          f"median {statistics.median(values):+.3f} 95th percentile {quantiles[18]:+.3f} "
          f"largest {values[-1]:+.3f} ns")
    print(f"{'endpoint':60s} {'stage':>8s} {'sign-off':>8s} {'residual':>8s}")
    for value, name in reversed(residuals[-args.worst:]):
        print(f"{name:60s} {stage[name]:+8.3f} {signoff[name]:+8.3f} {value:+8.3f}")


if __name__ == "__main__":
    main()
