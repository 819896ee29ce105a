import argparse
import csv
import os
import re
import sys

TOLERANCE_PS = 2.0
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")

parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

lines = []
unread = []


def path(name):
    return os.path.join(arguments.work, name)


def verdict_lines(name):
    """The lines of a read-back report, which must end in a verdict."""
    if not os.path.isfile(path(name)):
        unread.append(f"{name}: not written, see its log")
        return []
    with open(path(name)) as handle:
        text = handle.read().splitlines()
    if not text or not text[-1].startswith(("PASS ", "FAIL ")):
        unread.append(f"{name}: no verdict")
    elif text[-1].startswith("FAIL "):
        unread.append(f"{name}: {'; '.join(line[5:] for line in text if line.startswith('FAIL '))}")
    return text


def table(name, key_columns):
    if not os.path.isfile(path(name)):
        unread.append(f"{name}: not written, see its log")
        return None
    rows = {}
    with open(path(name)) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[tuple(row[column] for column in key_columns)] = row
    if not rows:
        unread.append(f"{name}: no rows")
        return None
    return rows


def number(text):
    return float("inf") if text in ("inf", "INF") else float(text)


# GDS
lines.append("GDS IN KLAYOUT")
for level in ("cor_cluster", "stibnite_cor"):
    lines.extend(f"  {line}" for line in verdict_lines(f"gds_{level}.rpt"))

# ABSTRACT AND TIMING MODELS
lines.append("")
lines.append("TOP ABSTRACT AND TIMING MODELS IN OPENROAD")
for corner in CORNERS:
    lines.extend(f"  {line}" for line in verdict_lines(f"abstract_{corner}.rpt"))

# SDC
# Each SDC, read on the top's netlist and extraction, must give every port the slack that the
# project's constraints gave it in the session that wrote the file.
lines.append("")
lines.append("SDC ON THE TOP'S NETLIST AND EXTRACTION")
for mode in MODES:
    written = table(f"stibnite_cor_{mode}_ss.ports", ["port"])
    read = table(f"sdc_{mode}.ports", ["port"])
    if written is None or read is None:
        continue
    worst = 0.0
    differing = []
    for key, row in written.items():
        if key not in read and row["setup"] == row["hold"] == "Inf":
            continue
        if key not in read:
            differing.append(f"{key[0]} missing")
            continue
        for check in ("setup", "hold"):
            a, b = number(row[check]), number(read[key][check])
            if a == b:
                continue
            difference = abs(a - b)
            worst = max(worst, difference)
            if difference > 0.01:
                differing.append(f"{key[0]} {check} {a} against {b}")
    if differing:
        unread.append(f"stibnite_cor_{mode}.sdc: {len(differing)} port slacks differ, first {differing[0]}")
    lines.append(f"  {mode}: {len(written)} ports, port slack as written within {worst:.3f} ps, {len(differing)} differ")
    for name in (f"stibnite_cor_{mode}_ss.slack", f"sdc_{mode}.slack"):
        if os.path.isfile(path(name)):
            with open(path(name)) as handle:
                lines.append(f"    {name}: {', '.join(' '.join(line.split()) for line in handle)}")

# REFERENCE PINS
lines.append("")
lines.append("PORT DELAY REFERENCES (pin, early and late clock arrival, ps)")
for corner in CORNERS:
    name = f"stibnite_cor_func_{corner}.references"
    if os.path.isfile(path(name)):
        with open(path(name)) as handle:
            for line in handle:
                lines.append(f"  {corner} {' '.join(line.split())}")

# MODELS AGAINST FLAT TIMING
# A miss is a difference beyond the tolerance against flat timing with the delivered constraints
# and their derates. Its cause is found by the flat figures without derates, which is how the
# model is made. Only checks against the clock of the port's own budget are compared: a path from
# a port into the other clock's domain is a crossing, bounded by set_max_delay, and counts from no
# common edge.
port_clocks = {}
with open(arguments.sdc) as handle:
    for match in re.finditer(r"^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(.+)\}\]$",
                             handle.read(), re.MULTILINE):
        port_clocks[match.group(2)] = match.group(1)
lines.append("")
lines.append(f"TIMING MODELS AGAINST FLAT TIMING (tolerance {TOLERANCE_PS} ps)")
misses = []
for corner in CORNERS:
    key_columns = ["port", "clock", "check", "edge"]
    model = table(f"model_{corner}.tsv", key_columns)
    flat = table(f"flat_{corner}.tsv", key_columns)
    underated = table(f"flat_{corner}_underated.tsv", key_columns)
    if model is None or flat is None or underated is None:
        continue
    model, flat, underated = ({key: row for key, row in rows.items() if port_clocks.get(key[0]) == key[1]}
                              for rows in (model, flat, underated))
    matched = 0
    worst_underated = 0.0
    corner_misses = 0
    for key, row in sorted(flat.items()):
        port, clock, check, edge = key
        flat_ps = float(row["ps"])
        if key not in model:
            misses.append((corner, key, None, flat_ps, None, "no arc in the model"))
            corner_misses += 1
            continue
        model_ps = float(model[key]["ps"])
        underated_ps = float(underated[key]["ps"]) if key in underated else None
        if underated_ps is not None:
            worst_underated = max(worst_underated, abs(model_ps - underated_ps))
        if abs(model_ps - flat_ps) <= TOLERANCE_PS:
            matched += 1
            continue
        if check == "output_min":
            cause = "the model has one clock-to-output arc, the late one"
        elif underated_ps is not None and abs(model_ps - underated_ps) <= TOLERANCE_PS:
            cause = "on-chip variation: the model carries no derate"
        elif row["through_cluster"] == "1":
            cause = "path through a cluster: its timing view against its netlist"
        else:
            cause = "not explained by derate or cluster view"
        misses.append((corner, key, model_ps, flat_ps, underated_ps, cause))
        corner_misses += 1
    for key in sorted(set(model) - set(flat)):
        misses.append((corner, key, float(model[key]["ps"]), None, None, "no path in flat timing"))
        corner_misses += 1
    lines.append(f"  {corner}: {len(flat)} figures, {matched} within {TOLERANCE_PS} ps, {corner_misses} misses; "
                 f"against flat timing without derates the largest difference is {worst_underated:.2f} ps")

causes = {}
for miss in misses:
    causes.setdefault((miss[0], miss[5]), []).append(miss)
for (corner, cause), group in sorted(causes.items()):
    largest = max((abs(m[2] - m[3]) for m in group if m[2] is not None and m[3] is not None), default=0.0)
    lines.append(f"  {corner} misses, {cause}: {len(group)}, largest {largest:.2f} ps")

lines.append("")
lines.append("MISSES (corner, port, clock, check, edge, model ps, flat ps, flat without derates ps, cause)")
for corner, key, model_ps, flat_ps, underated_ps, cause in misses:
    figures = ["-" if value is None else f"{value:.2f}" for value in (model_ps, flat_ps, underated_ps)]
    lines.append(f"  {corner} {' '.join(key)} {' '.join(figures)} {cause}")

lines.append("")
for entry in unread:
    lines.append(f"FAIL {entry}")
lines.append("FAIL hand-off read-back: a view could not be read" if unread else
             "PASS hand-off read-back: every view was read")
with open(arguments.report, "w") as report:
    report.write("\n".join(lines) + "\n")
sys.exit(1 if unread else 0)
