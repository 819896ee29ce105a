import argparse

from tables import CannotRun, check_estimates, default_out, fmt, number, read_rows, read_summary, run, sram_advances, session_dirs

SRAMS = 25
CORNERS = ("ss", "ff")


def body(arguments):
    def check(report):
        names = [f"{mode}_{corner}" for mode in ("func", "shift") for corner in CORNERS]
        sessions = session_dirs(arguments.sessions, names)
        report.line("hold at every SRAM input pin, flat, at SS and FF")
        check_estimates(report, sessions, arguments.allow_estimate)
        report.line()

        # HOLD AT THE SRAM INPUTS
        worst = {}
        for name in names:
            rows = read_rows(sessions[name] / "sram_inputs.tsv", ["sram", "pin", "hold_slack"])
            srams = {row["sram"] for row in rows}
            if len(srams) != SRAMS:
                raise CannotRun(f"{name}: {len(srams)} SRAMs in the table, not {SRAMS}")
            report.line(f"{name}: {len(rows)} SRAM input pins")
            for row in rows:
                slack = number(row["hold_slack"], f"{name} {row['sram']}/{row['pin']}")
                if slack < 0:
                    report.problem(f"{name} {row['sram']}/{row['pin']}: hold slack {slack:.1f} ps")
                key = (name, row["sram"])
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, row["pin"])
        report.line()

        # CLOCK LEAD, NOT JUDGED
        # The lead of each SRAM clock pin over its interface registers is given as a figure only.
        # An SRAM without one on a built tree means the tables are incomplete, so the check fails.
        clocked = {corner: read_summary(sessions[f"func_{corner}"])["clocks"] == "propagated" for corner in CORNERS}
        leads = {corner: sram_advances(sessions[f"func_{corner}"]) if clocked[corner] else {} for corner in CORNERS}
        for corner in CORNERS:
            if not clocked[corner]:
                report.line(f"note: func_{corner} has ideal clocks, so no clock lead is measured at {corner.upper()}")
        rows = []
        for sram in sorted({sram for _, sram in worst}):
            row = [sram]
            for name in names:
                slack, pin = worst[(name, sram)]
                row.append(f"{fmt(slack)} {pin}")
            for corner in CORNERS:
                lead = leads[corner].get(sram, (None, None, None))[2]
                if clocked[corner] and lead is None:
                    report.problem(f"func_{corner} {sram}: no clock pin or interface registers, so no lead")
                row.append(fmt(lead))
            rows.append(row)
        report.line("worst hold slack per SRAM in ps, and the clock pin's lead over its interface registers "
                    "(midway arrivals, func sessions)")
        report.table(["sram"] + [f"hold {name}" for name in names] + [f"lead {corner}" for corner in CORNERS], rows)

        slack, name, sram = min((value[0], key[0], key[1]) for key, value in worst.items())
        summary = f"worst SRAM input hold slack {fmt(slack)} ps ({name}, {sram})"
        spans = []
        for corner in CORNERS:
            values = [value[2] for value in leads[corner].values() if value[2] is not None]
            if values:
                spans.append(f"{fmt(min(values))} to {fmt(max(values))} ps at {corner.upper()}")
        if spans:
            summary += f"; clock leads {', '.join(spans)}, not judged"
        return summary
    return check


def main():
    parser = argparse.ArgumentParser(description="Flat hold at the SRAM inputs (DR-6), with each SRAM clock's lead.")
    parser.add_argument("--sessions", default="build/checks/flat")
    parser.add_argument("--allow-estimate", action="store_true")
    parser.add_argument("--report", default=default_out("sram_hold"))
    arguments = parser.parse_args()
    run("sram_hold", arguments.report, body(arguments))


if __name__ == "__main__":
    main()
