import argparse
import csv
import re
import sys
from pathlib import Path

COLUMNS = ["kind", "group", "pin", "early_ps", "late_ps", "clock"]
KINDS = ["cluster_pin", "sram", "port_register"]
COPIES = [f"u_cluster_{index}" for index in range(4)]
TOP_SRAMS = 9
BANKS = 4
CLOCKS = ["core_clk", "ring_clk"]


class BadInput(Exception):
    pass


# ARRIVAL TABLES
def number(text, where):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise BadInput(f"{where}: '{text}' is not a number")


def read_table(path):
    if not path.is_file():
        raise BadInput(f"no {path}")
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise BadInput(f"{path} lacks the columns {', '.join(missing)}")
        rows = {}
        for line, row in enumerate(reader, start=2):
            where = f"{path}:{line}"
            if None in row or any(row[column] in (None, "") for column in COLUMNS):
                raise BadInput(f"{where}: not {len(COLUMNS)} fields")
            if row["kind"] not in KINDS:
                raise BadInput(f"{where}: unknown kind '{row['kind']}'")
            if row["pin"] in rows:
                raise BadInput(f"{where}: {row['pin']} listed twice")
            early = number(row["early_ps"], where)
            late = number(row["late_ps"], where)
            if early > late:
                raise BadInput(f"{where}: early {early} after late {late}")
            rows[row["pin"]] = {"kind": row["kind"], "group": row["group"], "clock": row["clock"],
                                "early": early, "late": late, "middle": (early + late) / 2}
    if not rows:
        raise BadInput(f"{path} has no rows")
    return rows


def check_shape(corner, rows):
    def pins(kind, group=None):
        return [pin for pin, row in rows.items() if row["kind"] == kind and group in (None, row["group"])]

    expected = sorted(f"{copy}/core_clk" for copy in COPIES)
    if sorted(pins("cluster_pin")) != expected:
        raise BadInput(f"{corner}: cluster clock pins {sorted(pins('cluster_pin'))}, expected {expected}")
    if len(pins("sram", "top")) != TOP_SRAMS:
        raise BadInput(f"{corner}: {len(pins('sram', 'top'))} top SRAM clock pins, expected {TOP_SRAMS}")
    for copy in COPIES:
        if len(pins("sram", copy)) != BANKS:
            raise BadInput(f"{corner}: {len(pins('sram', copy))} bank clock pins in {copy}, expected {BANKS}")
    counts = {copy: len(pins("port_register", copy)) for copy in COPIES}
    if len(set(counts.values())) != 1 or 0 in counts.values():
        raise BadInput(f"{corner}: port registers per cluster differ or are missing: {counts}")
    for group in ("hub", "top"):
        if not pins("port_register", group):
            raise BadInput(f"{corner}: no {group} port register")
    unknown = sorted({row["group"] for row in rows.values()} - set(COPIES) - {"hub", "top"})
    if unknown:
        raise BadInput(f"{corner}: unknown groups {', '.join(unknown)}")
    for pin, row in rows.items():
        if row["clock"] not in CLOCKS:
            raise BadInput(f"{corner}: {pin} is clocked by '{row['clock']}', not by exactly one of {', '.join(CLOCKS)}")


def check_corners(tables):
    first, *others = tables
    for corner in others:
        for key in ("kind", "group", "clock"):
            left = {pin: row[key] for pin, row in tables[first].items()}
            right = {pin: row[key] for pin, row in tables[corner].items()}
            if left != right:
                differing = sorted(set(left.items()) ^ set(right.items()))
                raise BadInput(f"{first} and {corner} differ in {key} at {len(differing)} pins, first {differing[0]}")


# CHECK REPORT
def split_cells(line):
    return re.split(r"\s{2,}", line.strip())


def read_report(path, corners, tables):
    if not path.is_file():
        raise BadInput(f"no {path}")
    lines = path.read_text().splitlines()
    verdicts = [line for line in lines if re.match(r"(PASS|FAIL) clock_tree: ", line)]
    if len(verdicts) != 1:
        raise BadInput(f"{path}: {len(verdicts)} verdict lines, expected 1")
    if "cannot run" in verdicts[0]:
        raise BadInput(f"{path}: {verdicts[0]}")
    limits = re.match(r"clock insertion \(limit (\d+) ps\) and skew \(limit (\d+) ps\)", lines[0])
    if not limits:
        raise BadInput(f"{path}: no limits on the first line")
    notes = [line for line in lines if line.startswith("note: ")]

    figures = {}
    groups = {}
    checked = 0
    for line_number, line in enumerate(lines, start=1):
        cells = split_cells(line)
        if not cells or cells[0] not in corners:
            continue
        where = f"{path}:{line_number}"
        corner = cells[0]
        if len(cells) == 6 and cells[1] in CLOCKS:
            figures[(corner, cells[1])] = {"sinks": int(number(cells[2], where)), "insertion": number(cells[3], where),
                                           "skew": number(cells[4], where), "latest": cells[5]}
        elif len(cells) == 5 and cells[1] in ("sram", "cluster_pin"):
            row = tables[corner].get(cells[2])
            if row is None:
                raise BadInput(f"{where}: {cells[2]} is not in the {corner} table")
            for column, key in ((3, "early"), (4, "late")):
                if abs(number(cells[column], where) - row[key]) > 0.06:
                    raise BadInput(f"{where}: {cells[2]} {key} {cells[column]} against {row[key]:.2f} in the table")
            checked += 1
        elif len(cells) == 6 and cells[1] == "port registers":
            match = re.fullmatch(r"(\S+) \((\d+)\)", cells[2])
            if not match:
                raise BadInput(f"{where}: unparsed group '{cells[2]}'")
            groups[(corner, match.group(1))] = int(match.group(2))
        else:
            raise BadInput(f"{where}: unparsed line '{line.strip()}'")

    for corner in corners:
        for clock in CLOCKS:
            if (corner, clock) not in figures:
                raise BadInput(f"{path}: no insertion and skew for {clock} at {corner}")
        counts = {}
        for row in tables[corner].values():
            if row["kind"] == "port_register":
                counts[row["group"]] = counts.get(row["group"], 0) + 1
        reported = {group: count for (group_corner, group), count in groups.items() if group_corner == corner}
        if reported != counts:
            raise BadInput(f"{path}: port registers at {corner} {reported}, table {counts}")
    if checked != sum(1 for table in tables.values() for row in table.values() if row["kind"] != "port_register"):
        raise BadInput(f"{path}: {checked} cluster and SRAM pins in the report, not as many as in the tables")
    return {"verdict": verdicts[0], "insertion_limit": int(limits.group(1)), "skew_limit": int(limits.group(2)),
            "notes": notes, "figures": figures}


# DOCUMENT
def ps(value):
    return f"{value:.1f}"


def list_table(header, rows, title=""):
    lines = [f".. list-table::{' ' + title if title else ''}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def group_rows(tables, corners):
    first = tables[corners[0]]

    def select(test):
        return [pin for pin, row in first.items() if test(row)]

    registers = lambda group, clock=None: select(
        lambda row: row["kind"] == "port_register" and row["group"] == group and clock in (None, row["clock"]))
    groups = [
        ("Top port registers, ``core_clk``", registers("top", "core_clk")),
        ("Top port registers, ``ring_clk``", registers("top", "ring_clk")),
        ("Hub registers at the cluster ports", registers("hub")),
    ]
    groups += [(f"``{copy}`` port registers", registers(copy)) for copy in COPIES]
    groups += [
        ("Cluster clock pins", select(lambda row: row["kind"] == "cluster_pin")),
        ("Top SRAM clock pins", select(lambda row: row["kind"] == "sram" and row["group"] == "top")),
        ("Bank clock pins", select(lambda row: row["kind"] == "sram" and row["group"] != "top")),
    ]
    rows = []
    for name, pins in groups:
        if not pins:
            raise BadInput(f"group '{name}' is empty")
        row = [name, f"{len(pins):,}"]
        for corner in corners:
            middles = [tables[corner][pin]["middle"] for pin in pins]
            row += [ps(min(middles)), ps(sum(middles) / len(middles)), ps(max(middles))]
        rows.append(row)
    return rows


def pin_rows(tables, corners, test):
    rows = []
    for pin in sorted(pin for pin, row in tables[corners[0]].items() if test(row)):
        row = [f"``{pin}``"]
        for corner in corners:
            row += [ps(tables[corner][pin]["early"]), ps(tables[corner][pin]["late"])]
        rows.append(row)
    return rows


def document(arguments, tables, report, csv_name):
    corners = arguments.corners
    upper = [corner.upper() for corner in corners]
    run = f"run {arguments.run} (commit {arguments.commit})"
    title = "Stibnite-COR clock arrival table"
    registers = sum(1 for row in tables[corners[0]].values() if row["kind"] == "port_register")
    lines = [
        f".. Generated by scripts/clock_table.py (make clock-table) from the clock tables of {run}.",
        "",
        title,
        "=" * len(title),
        "",
        "The core clock of Stibnite-COR enters at the bottom of the spine and reaches the four placements of",
        "``cor_cluster``, the nine top SRAMs and the top's registers through one tree. The ring clock has a",
        "tree of its own from the left edge. This table gives the arrival of the rising clock edge at every",
        "cluster clock pin and every SRAM clock pin, and at the port registers of the top and of each",
        f"cluster, flat across both levels, in functional mode at {' and '.join(upper)}. It is the clock",
        "reference of the hand-off.",
        "",
        f"The figures are those of {run}. They come from the flat timing sessions of the project's",
        "own checks, which read both levels' netlists with propagated clocks"
        + ("." if report["notes"] else " and extracted parasitics."),
        "Early and late arrivals carry the early and late derates of the constraints. Means, ranges",
        "and skew are taken midway between early and late. A cluster clock pin is measured at the first",
        "cells inside the cluster. The SRAMs have a typical view only, so their clock pins load the tree",
        "with their typical capacitance at every corner.",
        "",
    ]
    if report["notes"]:
        lines += ["These figures are estimates, not sign-off figures:", ""]
        lines += [f"- {note[len('note: '):]}" for note in report["notes"]]
        lines += [""]

    lines += ["Insertion and skew", "------------------", ""]
    figure_rows = []
    for corner in corners:
        for clock in CLOCKS:
            figure = report["figures"][(corner, clock)]
            figure_rows.append([corner.upper(), f"``{clock}``", f"{figure['sinks']:,}", ps(figure["insertion"]),
                                ps(figure["skew"]), f"``{figure['latest']}``"])
    lines += list_table(["Corner", "Clock", "Sinks", "Insertion (ps)", "Skew (ps)", "Latest sink"], figure_rows)
    lines += [
        "Insertion is the latest arrival at any flop or SRAM clock pin of the clock. Skew is the spread of",
        "the midway arrivals over the same pins. The specification's limits are",
        f"{report['insertion_limit']} ps of insertion and {report['skew_limit']} ps of skew. The clock tree check of "
        f"{run} reported::",
        "",
        f"    {report['verdict']}",
        "",
    ]

    lines += ["Group arrivals", "--------------", ""]
    header = ["Group", "Pins"]
    for corner in upper:
        header += [f"{corner} min (ps)", f"{corner} mean (ps)", f"{corner} max (ps)"]
    lines += list_table(header, group_rows(tables, corners), "Midway arrival by group")
    lines += [
        "The top's port registers are the first registers behind the sample, result and ring ports. The",
        "hub registers are the top's registers on the far side of each cluster port. A cluster's port",
        "registers are its own registers behind each of its ports, the reset and scan ports included.",
        "The registers behind the top's reset and scan ports are not listed.",
        "",
    ]

    lines += ["Cluster clock pins", "------------------", ""]
    header = ["Pin"]
    for corner in upper:
        header += [f"{corner} early (ps)", f"{corner} late (ps)"]
    lines += list_table(header, pin_rows(tables, corners, lambda row: row["kind"] == "cluster_pin"))

    lines += ["SRAM clock pins", "---------------", ""]
    lines += list_table(header, pin_rows(tables, corners,
                                         lambda row: row["kind"] == "sram" and row["group"] == "top"),
                        "Top SRAMs")
    lines += list_table(header, pin_rows(tables, corners,
                                         lambda row: row["kind"] == "sram" and row["group"] != "top"),
                        "Context banks")

    lines += [
        "Port registers",
        "--------------",
        "",
        f"The {registers:,} port registers are listed one per row in ``{csv_name}`` beside this document,",
        "which also repeats the cluster and SRAM clock pins above. Each row gives the kind of pin, its group",
        f"(``top``, ``hub`` or the cluster copy), its clock, its flat name, and its early and late arrival at",
        f"{' and '.join(upper)} in picoseconds.",
        "",
    ]
    return "\n".join(lines)


def table_csv(arguments, tables):
    corners = arguments.corners
    first = tables[corners[0]]
    order = {kind: index for index, kind in enumerate(KINDS)}
    pins = sorted(first, key=lambda pin: (order[first[pin]["kind"]], first[pin]["group"], pin))
    lines = [f"# Generated by scripts/clock_table.py (make clock-table) from the clock tables of run "
             f"{arguments.run} (commit {arguments.commit})."]
    header = ["kind", "group", "clock", "pin"]
    for corner in corners:
        header += [f"{corner}_early_ps", f"{corner}_late_ps"]
    rows = [header]
    for pin in pins:
        row = [first[pin]["kind"], first[pin]["group"], first[pin]["clock"], pin]
        for corner in corners:
            row += [f"{tables[corner][pin]['early']:.2f}", f"{tables[corner][pin]['late']:.2f}"]
        rows.append(row)
    return lines, rows


def main():
    parser = argparse.ArgumentParser(description="The hand-off's clock arrival table from the clock tree check's tables.")
    parser.add_argument("--tables", required=True, help="folder with clock_tree.rpt and clock_arrivals_CORNER.tsv")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--rst", default="doc/clock_arrivals.rst")
    parser.add_argument("--csv", default="doc/clock_arrivals.csv")
    arguments = parser.parse_args()

    try:
        if not re.fullmatch(r"[0-9a-f]{7,40}", arguments.commit):
            raise BadInput(f"'{arguments.commit}' is not a commit")
        if not arguments.run.strip():
            raise BadInput("the run has no name")
        folder = Path(arguments.tables)
        tables = {corner: read_table(folder / f"clock_arrivals_{corner}.tsv") for corner in arguments.corners}
        for corner, rows in tables.items():
            check_shape(corner, rows)
        check_corners(tables)
        report = read_report(folder / "clock_tree.rpt", arguments.corners, tables)
        text = document(arguments, tables, report, Path(arguments.csv).name)
        comment, rows = table_csv(arguments, tables)
    except BadInput as error:
        print(f"FAIL clock table: {error}", file=sys.stderr)
        sys.exit(1)

    Path(arguments.rst).write_text(text)
    with open(arguments.csv, "w", newline="") as handle:
        handle.write("\n".join(comment) + "\n")
        csv.writer(handle, lineterminator="\n").writerows(rows)
    print(f"clock table: {arguments.rst} and {arguments.csv}, {len(rows) - 1} pins, run {arguments.run}")


if __name__ == "__main__":
    main()
