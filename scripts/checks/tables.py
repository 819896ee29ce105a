import csv
import math
import os
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


class Report:
    """Lines of one check's report, printed and written together, with one verdict line."""

    def __init__(self, name, path):
        self.name = name
        self.path = Path(path) if path else None
        self.lines = []
        self.problems = []

    def line(self, text=""):
        self.lines.append(text)

    def table(self, header, rows):
        widths = [len(str(cell)) for cell in header]
        for row in rows:
            widths = [max(width, len(str(cell))) for width, cell in zip(widths, row)]
        for row in [header] + list(rows):
            cells = []
            for cell, width in zip(row, widths):
                text = str(cell)
                cells.append(text.rjust(width) if text[:1] in "+-0123456789" else text.ljust(width))
            self.lines.append("  ".join(cells).rstrip())

    def problem(self, text):
        self.problems.append(text)

    def finish(self, summary):
        if self.problems:
            self.lines.append("")
            self.lines.extend(f"  {text}" for text in self.problems[:40])
            if len(self.problems) > 40:
                self.lines.append(f"  ... and {len(self.problems) - 40} more")
            count = len(self.problems)
            verdict = f"FAIL {self.name}: {count} {'miss' if count == 1 else 'misses'}; {summary}"
        else:
            verdict = f"PASS {self.name}: {summary}"
        self.lines.append(verdict)
        self.write()
        return 1 if self.problems else 0

    def cannot_run(self, reason):
        self.lines.append(f"FAIL {self.name}: cannot run, {reason}")
        self.write()
        return 1

    def write(self):
        text = "\n".join(self.lines) + "\n"
        sys.stdout.write(text)
        if self.path:
            self.path.parent.mkdir(parents=True, exist_ok=True)
            self.path.write_text(text)


def run(name, path, body):
    """Runs body(report), which returns the verdict's summary. A check that cannot run fails,
    whatever the reason, and says why in its report."""
    report = Report(name, path)
    try:
        status = report.finish(body(report))
    except CannotRun as error:
        status = report.cannot_run(str(error))
    except Exception as error:      # a crash is a failure, never a pass
        status = report.cannot_run(f"{type(error).__name__}: {error}")
    sys.exit(status)


# SESSION TABLES
def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise CannotRun(f"{where}: '{text}' is not a number")
    if math.isnan(value):
        raise CannotRun(f"{where}: not a number")
    return value


def read_summary(session):
    path = Path(session) / "summary.txt"
    if not path.is_file():
        raise CannotRun(f"no {path}: the flat session did not run or did not finish")
    summary = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        if key:
            summary[key] = value.strip()
    if summary.get("complete") != "1":
        raise CannotRun(f"{path} is not complete")
    for key in ("mode", "corner", "clocks", "parasitics"):
        if key not in summary:
            raise CannotRun(f"{path} has no {key}")
    return summary


def read_rows(path, columns):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"no {path}")
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            raise CannotRun(f"{path} lacks the columns {', '.join(missing)}")
        return list(reader)


def session_dirs(root, names):
    """The named sessions (MODE_CORNER) under root; every one must be there."""
    found = {}
    for name in names:
        path = Path(root) / name
        read_summary(path)
        found[name] = path
    return found


def estimate_note(summary):
    """None for a sign-off session, otherwise what it lacks."""
    missing = []
    if summary["parasitics"] != "spef":
        missing.append("no extracted parasitics")
    if summary["clocks"] != "propagated":
        missing.append("ideal clocks")
    if not missing:
        return None
    return ", ".join(missing)


def check_estimates(report, sessions, allow_estimate):
    for name, path in sessions.items():
        note = estimate_note(read_summary(path))
        if note is None:
            continue
        if allow_estimate:
            report.line(f"note: {name} is an estimate ({note}), not a sign-off figure")
        else:
            report.problem(f"{name}: {note}; sign-off needs extracted parasitics and propagated clocks")


def propagated(sessions):
    """Clock arrivals mean something only on a built tree with propagated clocks."""
    ideal = [name for name, path in sessions.items() if read_summary(path)["clocks"] != "propagated"]
    if ideal:
        raise CannotRun(f"{', '.join(ideal)} had ideal clocks, so there is no clock arrival to measure")


def fmt(value, digits=1):
    if value is None or (isinstance(value, float) and math.isinf(value)):
        return "-"
    return f"{value:+.{digits}f}"


# CLOCK ARRIVALS
def clock_sinks(session):
    """Rows of clock_sinks.tsv with early, late and the midway latency as numbers."""
    rows = []
    for row in read_rows(Path(session) / "clock_sinks.tsv", ["kind", "clock", "pin", "early", "late"]):
        early = number(row["early"], f"{session} clock_sinks {row['pin']}")
        late = number(row["late"], f"{session} clock_sinks {row['pin']}")
        rows.append({"kind": row["kind"], "clocks": [name for name in row["clock"].split(",") if name],
                     "pin": row["pin"], "early": early, "late": late, "middle": (early + late) / 2})
    return rows


def owner(pin):
    """The cluster copy a flat pin name lies in, or 'top'."""
    first = pin.split("/", 1)[0]
    return first if first.startswith("u_cluster_") and "/" in pin else "top"


def sram_of(pin):
    return pin.rsplit("/", 1)[0]


def sram_advances(session):
    """{sram: (clock pin arrival, mean of its interface registers, advance)}, midway latencies."""
    sinks = clock_sinks(session)
    middle = {row["pin"]: row["middle"] for row in sinks}
    registers = {}
    for row in read_rows(Path(session) / "sram_registers.tsv", ["sram", "side", "register_clock_pin"]):
        if row["register_clock_pin"] in middle:
            registers.setdefault(row["sram"], set()).add(row["register_clock_pin"])
    advances = {}
    for row in sinks:
        if row["kind"] != "sram":
            continue
        arrival = row["middle"]
        sram = sram_of(row["pin"])
        if sram not in registers:
            advances[sram] = (arrival, None, None)
            continue
        mean = sum(middle[register] for register in registers[sram]) / len(registers[sram])
        advances[sram] = (arrival, mean, mean - arrival)
    return advances


def default_out(name):
    return os.path.join(os.environ.get("CHECKS_BUILD", "build/checks"), f"{name}.rpt")
