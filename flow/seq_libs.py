#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# seq_libs.py : run-time copies of the sequential libraries for timing
# ----------------------------------------------------------------------------
"""Usage: seq_libs.py OUTPUT_DIR LIBERTY...
       seq_libs.py OUTPUT_DIR --vars VARS_TCL

With --vars, the files are those of SLOW_LIB_FILES and FAST_LIB_FILES in
the flow's resolved settings, with $::env(FLOW_HOME) taken from the
environment.

Writes a copy of each sequential Liberty file (name with _SEQ_) into
OUTPUT_DIR, uncompressed, with one line taken out of every clock gate: the
condition "(ENA) + (!ENA * SE)" on the first combinational_fall arc of
GCLK. With that condition, OpenSTA passes no clock through a gate whose
ENA or SE is held at 1 by case analysis, so in shift mode, where
test_mode holds SE, the registers behind the gates went untimed in the
flow while the sign-off run times them. Other files are skipped.

The copies are made at run time into the build folder and never
committed. A file whose gates don't each lose exactly one such line, or
that has no gate, stops the script."""

import gzip
import hashlib
import os
import re
import sys

CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def strip(text, path):
    cells = re.findall(r"^\s*cell \((ICG\w+)\)", text, re.M)
    if not cells:
        sys.exit(f"{path}: no clock gate cell")
    lines = text.split("\n")
    kept = []
    cell = None
    removed = {}
    previous = ""
    for line in lines:
        match = re.match(r"\s*cell \((\w+)\)", line)
        if match:
            cell = match.group(1)
        stripped = line.strip()
        if (cell and cell.startswith("ICG") and stripped == CONDITION
                and previous == "timing_type : combinational_fall;"):
            removed[cell] = removed.get(cell, 0) + 1
            previous = stripped
            continue
        kept.append(line)
        if stripped:
            previous = stripped
    wrong = [c for c in cells if removed.get(c, 0) != 1]
    if wrong:
        sys.exit(f"{path}: {len(wrong)} of {len(cells)} clock gates without exactly one "
                 f"conditioned fall arc ({', '.join(wrong[:4])})")
    return "\n".join(kept), len(cells)


def from_vars(path):
    found = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r'set env\((SLOW|FAST)_LIB_FILES\) "(.*)"\s*$', line)
            if match:
                found[match.group(1)] = match.group(2)
    if set(found) != {"SLOW", "FAST"}:
        sys.exit(f"{path}: SLOW_LIB_FILES or FAST_LIB_FILES not set")
    home = os.environ.get("FLOW_HOME")
    if not home:
        sys.exit("FLOW_HOME is not set")
    files = []
    for value in (found["SLOW"], found["FAST"]):
        for item in value.split():
            item = item.replace("$::env(FLOW_HOME)", home)
            if "$" in item:
                sys.exit(f"{path}: library path not understood: {item}")
            if item not in files:
                files.append(item)
    return files


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    output = sys.argv[1]
    paths = sys.argv[2:]
    if paths[0] == "--vars":
        paths = from_vars(paths[1])
    os.makedirs(output, exist_ok=True)
    written = 0
    for path in paths:
        name = os.path.basename(path)
        if "_SEQ_" not in name:
            continue
        opener = gzip.open if name.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        text, gates = strip(text, path)
        target = os.path.join(output, name[:-3] if name.endswith(".gz") else name)
        with open(target + ".new", "w") as stream:
            stream.write(text)
        os.replace(target + ".new", target)
        digest = hashlib.sha256(text.encode()).hexdigest()
        print(f"{digest}  {target}: {gates} clock gates, fall arc condition taken out")
        written += 1
    if not written:
        sys.exit("no sequential library among the inputs")


if __name__ == "__main__":
    main()
