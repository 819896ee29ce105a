import argparse
import math
from pathlib import Path

from tables import CannotRun, check_estimates, propagated, clock_sinks, default_out, fmt, owner, read_rows, run, session_dirs

CLOCKS = ["core_clk", "ring_clk"]


def spread(values):
    return min(values), sum(values) / len(values), max(values)


def body(arguments):
    def check(report):
        names = [f"func_{corner}" for corner in arguments.corners]
        sessions = session_dirs(arguments.sessions, names)
        report.line(f"clock insertion (limit {arguments.insertion_limit:.0f} ps) and skew "
                    f"(limit {arguments.skew_limit:.0f} ps), flat, flop and SRAM clock pins")
        report.line("insertion is the latest arrival of the rising edge; skew is the spread of the "
                    "arrivals midway between early and late")
        check_estimates(report, sessions, arguments.allow_estimate)
        propagated(sessions)
        report.line()

        figures = []
        tables = []
        for corner, name in zip(arguments.corners, names):
            sinks = clock_sinks(sessions[name])
            by_pin = {row["pin"]: row for row in sinks}

            for clock in CLOCKS:
                pins = [row for row in sinks if row["kind"] in ("flop", "sram") and clock in row["clocks"]]
                unclocked = [row["pin"] for row in pins if math.isinf(row["late"]) or math.isinf(row["early"])]
                for pin in unclocked:
                    report.problem(f"{corner} {clock}: no clock edge reaches {pin}")
                pins = [row for row in pins if row["pin"] not in unclocked]
                if not pins:
                    raise CannotRun(f"{name}: no sink of {clock}")
                insertion = max(row["late"] for row in pins)
                low, _, high = spread([row["middle"] for row in pins])
                skew = high - low
                latest = max(pins, key=lambda row: row["late"])["pin"]
                figures.append([corner, clock, len(pins), fmt(insertion), fmt(skew), latest])
                if insertion > arguments.insertion_limit:
                    report.problem(f"{corner} {clock}: insertion {insertion:.1f} ps at {latest}")
                if skew > arguments.skew_limit:
                    report.problem(f"{corner} {clock}: skew {skew:.1f} ps ({low:.1f} to {high:.1f})")

            # ARRIVAL TABLE
            rows = []
            for row in sinks:
                if row["kind"] in ("cluster_pin", "sram"):
                    rows.append([corner, row["kind"], row["pin"], fmt(row["early"]), fmt(row["late"])])
            groups = {}
            for row in read_rows(sessions[name] / "port_registers.tsv", ["group", "port", "register_clock_pin"]):
                pin = row["register_clock_pin"]
                if pin not in by_pin:
                    raise CannotRun(f"{name}: port register {pin} has no clock arrival")
                groups.setdefault(row["group"], {})[pin] = by_pin[pin]
            for group in sorted(groups):
                low, mean, high = spread([sink["middle"] for sink in groups[group].values()])
                rows.append([corner, "port registers", f"{group} ({len(groups[group])})", fmt(low), fmt(high), fmt(mean)])
            tables.append(rows)

            # Every pin of the hand-over table, one file per corner.
            full = Path(arguments.table_dir) / f"clock_arrivals_{corner}.tsv"
            full.parent.mkdir(parents=True, exist_ok=True)
            lines = ["kind\tgroup\tpin\tearly_ps\tlate_ps\tclock"]
            for row in sinks:
                if row["kind"] in ("cluster_pin", "sram"):
                    lines.append(f"{row['kind']}\t{owner(row['pin'])}\t{row['pin']}\t{row['early']:.2f}\t{row['late']:.2f}"
                                 f"\t{','.join(row['clocks'])}")
            for group in sorted(groups):
                for pin, sink in sorted(groups[group].items()):
                    lines.append(f"port_register\t{group}\t{pin}\t{sink['early']:.2f}\t{sink['late']:.2f}"
                                 f"\t{','.join(sink['clocks'])}")
            full.write_text("\n".join(lines) + "\n")

        report.table(["corner", "clock", "sinks", "insertion ps", "skew ps", "latest sink"], figures)
        report.line()
        report.line("clock arrival, ps (port registers: min and max, then mean, of the midway arrival)")
        for rows in tables:
            report.table(["corner", "kind", "pin or group", "early or min", "late or max", "mean"],
                         [row + [""] * (6 - len(row)) for row in rows])
            report.line()
        worst_insertion = max(float(row[3]) for row in figures)
        worst_skew = max(float(row[4]) for row in figures)
        return f"insertion up to {worst_insertion:.1f} ps, skew up to {worst_skew:.1f} ps"
    return check


def main():
    parser = argparse.ArgumentParser(description="Flat clock insertion, skew and arrival table.")
    parser.add_argument("--sessions", default="build/checks/flat")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--insertion-limit", type=float, default=600.0, help="ps")
    parser.add_argument("--skew-limit", type=float, default=100.0, help="ps")
    parser.add_argument("--allow-estimate", action="store_true")
    parser.add_argument("--table-dir", default="build/checks")
    parser.add_argument("--report", default=default_out("clock_tree"))
    arguments = parser.parse_args()
    run("clock_tree", arguments.report, body(arguments))


if __name__ == "__main__":
    main()
