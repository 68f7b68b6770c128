#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rc_correlation.py : global route estimates against extraction, per net
# ----------------------------------------------------------------------------
"""Usage: rc_correlation.py ESTIMATE EXTRACTED NETS

ESTIMATE and EXTRACTED are the tables of scripts/rc_correlation.tcl. The
per-net table goes to NETS and the summary to the file named by REPORT.

Capacitance is the wire capacitance that the timer sees, in fF, and
resistance the sum of the net's resistors in its SPEF, vias included, in
ohm. Delay and slew are the wire delay from the driver and the slew at one
load, the worse of rise and fall, in ps, both at the load with the longest
extracted wire delay."""

import math
import os
import re
import sys

LENGTH_BINS = [(0, 20, "<20"), (20, 50, "20-50"), (50, 100, "50-100"),
               (100, 200, "100-200"), (200, math.inf, ">=200")]
FANOUT_BINS = [(1, 5, "1-4"), (5, 17, "5-16"), (17, 41, "17-40"), (41, math.inf, ">40")]

CAPACITANCE_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
RESISTANCE_UNITS = {"OHM": 1.0, "KOHM": 1e3}


def fail(text):
    sys.exit(f"rc_correlation: {text}")


def relative(path):
    here = os.getcwd() + os.sep
    return path[len(here):] if path.startswith(here) else path


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def first(names):
    return f" (first: {', '.join(names[:3])})" if names else ""


# ============================================================================
# Side tables
# ============================================================================

def read_table(path, side):
    if not os.path.isfile(path):
        fail(f"{relative(path)} does not exist")
    table = {"header": {}, "layers": {}, "skips": {}, "nets": {}, "loads": {}}
    with open(path) as stream:
        first = stream.readline().rstrip("\n")
        if first != f"# rc_correlation {side}":
            fail(f"{relative(path)}: not an {side} table of rc_correlation.tcl")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind.startswith("# ") and len(fields) == 2:
                table["header"][kind[2:]] = fields[1]
            elif kind == "layer" and len(fields) == 4:
                table["layers"][fields[1]] = (float(fields[2]), float(fields[3]))
            elif kind == "skip" and len(fields) == 3:
                table["skips"][fields[1]] = int(fields[2])
            elif kind == "net" and len(fields) == 7:
                lengths = {}
                if fields[5] not in ("-", "none"):
                    for item in fields[5].split(","):
                        layer, value = item.split("=")
                        lengths[layer] = float(value)
                table["nets"][fields[1]] = {
                    "kind": fields[2], "fanout": int(fields[3]), "cap": float(fields[4]),
                    "lengths": lengths, "pins": fields[6]}
            elif kind == "load" and len(fields) == 5:
                table["loads"].setdefault(fields[1], {})[fields[2]] = (float(fields[3]), float(fields[4]))
            else:
                fail(f"{relative(path)}:{number}: line not understood: {line.rstrip()}")
    for key in ("database", "parasitics", "constraints", "corner"):
        if key not in table["header"]:
            fail(f"{relative(path)}: no {key} in the header")
    if not table["nets"]:
        fail(f"{relative(path)}: no nets")
    for name, net in table["nets"].items():
        if len(table["loads"].get(name, {})) != net["fanout"]:
            fail(f"{relative(path)}: net {name} has {net['fanout']} loads but "
                 f"{len(table['loads'].get(name, {}))} load lines")
    return table


# ============================================================================
# SPEF
# ============================================================================

HEADER_KEYWORDS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION",
                   "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER",
                   "*T_UNIT", "*L_UNIT", "*POWER_NETS", "*GROUND_NETS"}


def read_spef(path):
    """Total capacitance (fF) and resistance (ohm) of every net"""
    if not os.path.isfile(path):
        fail(f"{relative(path)} does not exist")
    units = {}
    names = {}
    totals = {}
    section = "header"
    net = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            word = fields[0]
            if word in ("*C_UNIT", "*R_UNIT") and len(fields) == 3:
                scale = (CAPACITANCE_UNITS if word == "*C_UNIT" else RESISTANCE_UNITS).get(fields[2].upper())
                if scale is None:
                    fail(f"{relative(path)}:{number}: unit not understood: {line.rstrip()}")
                units[word] = float(fields[1]) * scale
            elif word in HEADER_KEYWORDS and section == "header":
                pass
            elif word in ("*NAME_MAP", "*PORTS") and net is None:
                section = word
            elif word == "*D_NET" and len(fields) == 3:
                if net is not None:
                    fail(f"{relative(path)}:{number}: *D_NET inside the net before it")
                if "*C_UNIT" not in units or "*R_UNIT" not in units:
                    fail(f"{relative(path)}: no *C_UNIT or *R_UNIT ahead of the first net")
                net = plain(names.get(fields[1], fields[1]))
                totals[net] = [float(fields[2]) * units["*C_UNIT"], 0.0]
                section = "net"
            elif word in ("*CONN", "*CAP", "*RES") and net is not None:
                section = word
            elif word == "*END" and net is not None:
                net = None
                section = "between"
            elif section == "*NAME_MAP" and word.startswith("*") and len(fields) == 2:
                names[word] = fields[1]
            elif section == "*PORTS" and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                pass
            elif section == "*CONN" and word in ("*I", "*P", "*N"):
                pass
            elif section == "*CAP" and len(fields) in (3, 4) and word.isdigit():
                pass
            elif section == "*RES" and len(fields) == 4 and word.isdigit():
                totals[net][1] += float(fields[3]) * units["*R_UNIT"]
            else:
                fail(f"{relative(path)}:{number}: line not understood: {line.rstrip()}")
    if net is not None:
        fail(f"{relative(path)}: net {net} has no *END")
    if not totals:
        fail(f"{relative(path)}: no nets")
    return totals


# ============================================================================
# Statistics
# ============================================================================

def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, int(math.ceil(fraction * len(ordered))) - 1))]


def statistics(values):
    return (f"{len(values):>7} {sum(values) / len(values):>7.3f} {quantile(values, 0.9):>7.3f} "
            f"{quantile(values, 0.99):>7.3f} {max(values):>7.3f}")


def bin_label(value, bins):
    for low, high, label in bins:
        if low <= value < high:
            return label
    fail(f"value {value} falls in no bin")


# ============================================================================
# Inputs
# ============================================================================

if len(sys.argv) != 4:
    sys.exit(__doc__)
if "REPORT" not in os.environ:
    fail("REPORT names no report file")
estimate = read_table(sys.argv[1], "estimate")
extracted = read_table(sys.argv[2], "extracted")
net_table = sys.argv[3]

for key in ("corner", "constraints"):
    if estimate["header"][key] != extracted["header"][key]:
        fail(f"the sides differ in {key}: {estimate['header'][key]} and {extracted['header'][key]}")
if not estimate["layers"]:
    fail("the estimate table holds no layer of set_layer_rc")

estimate_spef = read_spef(estimate["header"]["parasitics"])
extracted_spef = read_spef(extracted["header"]["parasitics"])

report_lines = []


def line(text=""):
    print(text)
    report_lines.append(text)


# ============================================================================
# Nets of both databases
# ============================================================================

# At least this share of the global route nets must be found again,
# under the same name and with the same pins, in the final database.
MATCHED_SHARE = 0.95

missing = []
changed = []
compared = []
for name, net in estimate["nets"].items():
    other = extracted["nets"].get(name)
    if other is None:
        missing.append(name)
    elif other["pins"] != net["pins"] or other["kind"] != net["kind"]:
        changed.append(name)
    else:
        compared.append(name)
final_only = sorted(set(extracted["nets"]) - set(estimate["nets"]))
if len(compared) < MATCHED_SHARE * len(estimate["nets"]):
    fail(f"net sets do not match: {len(compared)} of {len(estimate['nets'])} global route nets are "
         f"in the final database with the same pins, {len(missing)} missing{first(missing)}, "
         f"{len(changed)} changed{first(changed)}")

rows = []
for name in compared:
    estimated_net = estimate["nets"][name]
    extracted_net = extracted["nets"][name]
    for spef, label in ((estimate_spef, "estimate"), (extracted_spef, "extracted")):
        if name not in spef:
            fail(f"net {name} is not in the {label} SPEF")
    lengths = extracted_net["lengths"]
    length = sum(lengths.values())
    if length <= 0:
        fail(f"net {name} has no routed length in the final database")
    layer = max(lengths, key=lengths.get)

    # SPEF and timer must agree on the wire capacitance, or the nets
    # were matched under the wrong names.
    for table, spef, label in ((estimated_net, estimate_spef, "estimate"), (extracted_net, extracted_spef, "extracted")):
        spef_cap = spef[name][0]
        if abs(spef_cap - table["cap"]) > max(0.01, 0.02 * spef_cap):
            fail(f"net {name}: {label} SPEF holds {spef_cap:.4f} fF, the timer {table['cap']:.4f} fF")

    extracted_loads = extracted["loads"][name]
    estimated_loads = estimate["loads"][name]
    if set(extracted_loads) != set(estimated_loads):
        fail(f"net {name}: loads differ between the sides")
    worst = max(extracted_loads, key=lambda pin: extracted_loads[pin])
    rows.append({
        "name": name, "kind": estimated_net["kind"], "fanout": estimated_net["fanout"], "length": length,
        "lengths": lengths, "layer": layer, "share": lengths[layer] / length,
        "cap": (estimated_net["cap"], extracted_net["cap"]),
        "res": (estimate_spef[name][1], extracted_spef[name][1]),
        "worst": worst,
        "delay": (estimated_loads[worst][0], extracted_loads[worst][0]),
        "slew": (estimated_loads[worst][1], extracted_loads[worst][1])})

signal = [row for row in rows if row["kind"] == "signal"]
clock = [row for row in rows if row["kind"] == "clock"]
if not signal or not clock:
    fail(f"{len(signal)} signal and {len(clock)} clock nets compared, both must be present")

# ============================================================================
# Per-net table
# ============================================================================

with open(net_table + ".new", "w") as stream:
    stream.write("# global route estimate (est) against extraction (ext) at the load with the longest\n"
                 "# extracted wire delay; fF, ohm, ps and um\n")
    stream.write(f"{'kind':<6} {'fanout':>6} {'length':>9} {'C est':>9} {'C ext':>9} {'R est':>9} "
                 f"{'R ext':>9} {'delay est':>9} {'delay ext':>9} {'slew est':>9} {'slew ext':>9}  "
                 "net  worst load  layer lengths\n")
    for row in sorted(rows, key=lambda row: -row["length"]):
        layers = ",".join(f"{layer}={value:.2f}" for layer, value in sorted(row["lengths"].items()))
        stream.write(f"{row['kind']:<6} {row['fanout']:>6} {row['length']:>9.2f} "
                     f"{row['cap'][0]:>9.4f} {row['cap'][1]:>9.4f} {row['res'][0]:>9.2f} {row['res'][1]:>9.2f} "
                     f"{row['delay'][0]:>9.4f} {row['delay'][1]:>9.4f} {row['slew'][0]:>9.3f} {row['slew'][1]:>9.3f}  "
                     f"{row['name']}  {row['worst']}  {layers}\n")
os.replace(net_table + ".new", net_table)

# ============================================================================
# Report header
# ============================================================================

line(f"global route   {relative(estimate['header']['database'])}")
line(f"estimate SPEF  {relative(estimate['header']['parasitics'])}")
line(f"routed         {relative(extracted['header']['database'])}")
line(f"extracted SPEF {relative(extracted['header']['parasitics'])}")
line(f"constraints    {relative(estimate['header']['constraints'])}")
line(f"corner         {estimate['header']['corner']}")
line(f"per-net table  {relative(net_table)}")
line()
line(f"nets compared: {len(signal)} signal and {len(clock)} clock nets")
for side, table in (("global route", estimate), ("routed", extracted)):
    for reason, count in sorted(table["skips"].items()):
        line(f"left out in the {side} database: {count} nets with {reason}")
line(f"left out: {len(missing)} global route nets not in the final database{first(missing)}")
line(f"left out: {len(changed)} nets whose pins or clock label changed{first(changed)}")
line(f"left out: {len(final_only)} final nets not in the global route database{first(final_only)}")

# ============================================================================
# Layers
# ============================================================================

# A net is counted on one layer when that layer holds 80% of its length,
# and a layer that holds 2% or more of the signal length must have such
# nets. The scale factor of a layer is what its set_layer_rc values would
# need to be multiplied by for the estimates of its nets to sum to
# extraction. It is taken over nets of 20 um or more, because below that
# the estimate follows the gcell grid of global route more than the wire.
DOMINANT_SHARE = 0.8
LAYER_SHARE = 0.02
FACTOR_LENGTH = 20.0

signal_length = sum(row["length"] for row in signal)
layer_length = {}
for row in signal:
    for layer, value in row["lengths"].items():
        layer_length[layer] = layer_length.get(layer, 0.0) + value


def scale(selected, key):
    estimated = sum(row[key][0] for row in selected)
    return sum(row[key][1] for row in selected) / estimated if estimated > 0 else None


def text(value):
    return "-" if value is None else f"{value:.3f}"


long_signal = [row for row in signal if row["length"] >= FACTOR_LENGTH]
all_factor = {"cap": scale(long_signal, "cap"), "res": scale(long_signal, "res")}
if all_factor["cap"] is None or all_factor["res"] is None:
    fail(f"no signal net of {FACTOR_LENGTH:.0f} um or more has an estimated capacitance and resistance")

line()
line(f"Signal nets with at least {DOMINANT_SHARE:.0%} of their routed length on one layer. The per um")
line("figures are extracted against set_layer_rc, with vias in the resistance. The scale")
line(f"factors are extracted over estimated, on the nets of {FACTOR_LENGTH:.0f} um or more.")
line()
line(f"{'':<6} {'':>6} {'':>6} {'':>8} {'C fF/um':<22} {'R ohm/um':<23} {'>= ' + str(int(FACTOR_LENGTH)) + ' um':<22}")
line(f"{'layer':<6} {'share':>6} {'nets':>6} {'um':>8} {'ext':>7} {'set_rc':>7} {'ratio':>6} "
     f"{'ext':>8} {'set_rc':>7} {'ratio':>6} {'nets':>6} {'C scale':>7} {'R scale':>7}")
factors = {}
for layer, (resistance, capacitance) in estimate["layers"].items():
    selected = [row for row in signal if row["layer"] == layer and row["share"] >= DOMINANT_SHARE]
    share = layer_length.get(layer, 0.0) / signal_length
    if not selected:
        if share >= LAYER_SHARE:
            fail(f"layer {layer} holds {share:.1%} of the signal length but no net lies mostly on it")
        line(f"{layer:<6} {share:>6.1%} {0:>6}")
        continue
    length = sum(row["length"] for row in selected)
    cap = sum(row["cap"][1] for row in selected) / length
    res = sum(row["res"][1] for row in selected) / length
    long_rows = [row for row in selected if row["length"] >= FACTOR_LENGTH]
    factors[layer] = {"cap": scale(long_rows, "cap"), "res": scale(long_rows, "res")}
    line(f"{layer:<6} {share:>6.1%} {len(selected):>6} {length:>8.1f} {cap:>7.4f} {capacitance:>7.4f} "
         f"{cap / capacitance:>6.3f} {res:>8.2f} {resistance:>7.2f} {res / resistance:>6.3f} "
         f"{len(long_rows):>6} {text(factors[layer]['cap']):>7} {text(factors[layer]['res']):>7}")
line(f"{'all':<6} {1:>6.1%} {len(signal):>6} {signal_length:>8.1f} {'':>7} {'':>7} {'':>6} {'':>8} "
     f"{'':>7} {'':>6} {len(long_signal):>6} {all_factor['cap']:>7.3f} {all_factor['res']:>7.3f}")

# ============================================================================
# Length and fan-out
# ============================================================================

# The layer factors are applied to each net by its routed layer shares,
# with the factor of all long signal nets on layers that have none. The ratio
# left after them is the part of the error that a per-layer factor does
# not explain.
def layer_corrected(row, key):
    factor = 0.0
    for layer, value in row["lengths"].items():
        layer_factor = factors.get(layer, {}).get(key)
        factor += value / row["length"] * (all_factor[key] if layer_factor is None else layer_factor)
    return row[key][1] / (row[key][0] * factor)


QUANTITIES = [
    ("capacitance", lambda row: row["cap"][1] / row["cap"][0] if row["cap"][0] > 0 else None),
    ("resistance", lambda row: row["res"][1] / row["res"][0] if row["res"][0] > 0 else None),
    ("delay", lambda row: row["delay"][1] / row["delay"][0] if row["delay"][0] > 0 else None),
    ("slew", lambda row: row["slew"][1] / row["slew"][0] if row["slew"][0] > 0 else None),
    ("C after layers", lambda row: layer_corrected(row, "cap") if row["cap"][0] > 0 else None),
    ("R after layers", lambda row: layer_corrected(row, "res") if row["res"][0] > 0 else None)]


def binned_table(title, selected, bins, value_of, required):
    groups = {label: [] for _, _, label in bins}
    for row in selected:
        groups[bin_label(value_of(row), bins)].append(row)
    last = max(index for index, (_, _, label) in enumerate(bins) if groups[label])
    line()
    line(f"{title:<12} {'ratio':<15} {'nets':>7} {'mean':>7} {'p90':>7} {'p99':>7} {'max':>7}")
    for index, (_, _, label) in enumerate(bins):
        if not groups[label]:
            if required and index < last:
                fail(f"{title} bin {label} holds no net, though longer bins do")
            line(f"{label:<12} no net")
            continue
        for number, (quantity, ratio) in enumerate(QUANTITIES):
            values = [value for value in map(ratio, groups[label]) if value is not None]
            if not values:
                fail(f"{title} bin {label}: no net has an estimated {quantity}")
            line(f"{label if number == 0 else '':<12} {quantity:<15} {statistics(values)}")


line()
line("Extracted over estimated, signal nets by routed length and by fan-out")
binned_table("length um", signal, LENGTH_BINS, lambda row: row["length"], True)
binned_table("fan-out", signal, FANOUT_BINS, lambda row: row["fanout"], True)
line()
line("Extracted over estimated, clock nets by routed length")
binned_table("length um", clock, LENGTH_BINS, lambda row: row["length"], False)

line()
for quantity, ratio in QUANTITIES[:4]:
    left = sum(1 for row in rows if ratio(row) is None)
    line(f"nets without an estimated {quantity}, left out of its ratio: {left}")

with open(os.environ["REPORT"], "w") as stream:
    stream.write("\n".join(report_lines) + "\n")
