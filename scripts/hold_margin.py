#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_margin.py : hold slack of placement estimates against extraction
# ----------------------------------------------------------------------------
"""Usage: hold_margin.py ESTIMATED EXTRACTED

Both files come from scripts/hold_slack.tcl at one corner. An endpoint
that is missing from one file stood at or above its ceiling there."""

import math
import sys

CEILING = 60.0


def read(path):
    slacks = {}
    with open(path) as stream:
        header = stream.readline()
        if not header.startswith("# hold slack"):
            sys.exit(f"{path}: not a hold slack file")
        for number, line in enumerate(stream, 2):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: line not understood: {line.rstrip()}")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"{path}: no endpoints")
    return slacks


def endpoint_class(pin):
    if "/" not in pin:
        return "output port"
    if "/u_macro/" in pin:
        return "SRAM pin"
    if pin.endswith("/SI"):
        return "scan input"
    if pin.endswith("/SE"):
        return "scan enable"
    if pin.endswith("/ENA"):
        return "clock gate enable"
    return "register data"


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(math.ceil(fraction * len(ordered))) - 1)]


estimated = read(sys.argv[1])
extracted = read(sys.argv[2])

# Only endpoints below the ceiling in both runs give a difference.
groups = {}
for pin in sorted(set(estimated) & set(extracted)):
    groups.setdefault(endpoint_class(pin), []).append(estimated[pin] - extracted[pin])

print(f"{'class':<18} {'endpoints':>9} {'mean':>7} {'p99':>7} {'p99.9':>7} {'max':>7}"
      "   estimate minus extraction, ps")
every = []
for name in sorted(groups):
    values = groups[name]
    every += values
    print(f"{name:<18} {len(values):>9} {sum(values) / len(values):>7.1f} "
          f"{quantile(values, 0.99):>7.1f} {quantile(values, 0.999):>7.1f} {max(values):>7.1f}")
print(f"{'all':<18} {len(every):>9} {sum(every) / len(every):>7.1f} "
      f"{quantile(every, 0.99):>7.1f} {quantile(every, 0.999):>7.1f} {max(every):>7.1f}")

missing = len(set(estimated) ^ set(extracted))
print(f"endpoints under {CEILING:.0f} ps in one run only: {missing}")
negative = sorted((slack, pin) for pin, slack in extracted.items() if slack < 0)
print(f"endpoints short of hold with extracted parasitics: {len(negative)}")
for slack, pin in negative[:10]:
    print(f"  {slack:8.1f}  {pin}")
