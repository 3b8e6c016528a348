#!/usr/bin/env python3
"""Compare two lists of clk register arrivals (flow/clock_arrivals.tcl):
an estimate against the routed tree. Prints both ranges, the least-squares
line routed = a x estimate + b, the standard deviation and extremes of the
residuals, and the correlation. Fails when the lists do not name the same
registers."""
import sys
import numpy as np


def load(path):
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: not 'arrival pin': {line.strip()}")
            arrivals[fields[1]] = float(fields[0])
    if not arrivals:
        sys.exit(f"{path}: no registers")
    return arrivals


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_fidelity.py ESTIMATE ROUTED")
    estimate, routed = load(sys.argv[1]), load(sys.argv[2])
    if set(estimate) != set(routed):
        sys.exit(f"the lists differ: {len(set(estimate) ^ set(routed))} registers on one side only")
    pins = sorted(routed)
    x = np.array([estimate[p] for p in pins])
    y = np.array([routed[p] for p in pins])
    a, b = np.polyfit(x, y, 1)
    residual = y - (a * x + b)
    print(f"{len(pins)} registers")
    print(f"estimate {x.min():.1f} to {x.max():.1f} ps (spread {x.max() - x.min():.1f})")
    print(f"routed   {y.min():.1f} to {y.max():.1f} ps (spread {y.max() - y.min():.1f})")
    print(f"routed = {a:.3f} x estimate + {b:.1f} ps; residual sd {residual.std():.2f} ps, "
          f"{residual.min():.1f} to {residual.max():.1f} ps; correlation {np.corrcoef(x, y)[0, 1]:.3f}")


if __name__ == "__main__":
    main()
