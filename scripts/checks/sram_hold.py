import argparse

from tables import CannotRun, check_estimates, default_out, fmt, number, read_rows, read_summary, run, sram_advances, session_dirs

# Each SRAM clock pin is tapped one stage above its interface registers and arrives early by this
# much, in ps (the specification's clock table).
ADVANCE = {"ss": (30, 45), "ff": (18, 30)}
SRAMS = 25


def body(arguments):
    def check(report):
        names = [f"{mode}_{corner}" for mode in ("func", "shift") for corner in ("ss", "ff")]
        sessions = session_dirs(arguments.sessions, names)
        report.line("hold at every SRAM input pin with the clock advance, flat, at SS and FF")
        check_estimates(report, sessions, arguments.allow_estimate)
        report.line()

        worst = {}
        for name in names:
            rows = read_rows(sessions[name] / "sram_inputs.tsv", ["sram", "pin", "hold_slack"])
            srams = {row["sram"] for row in rows}
            if len(srams) != SRAMS:
                raise CannotRun(f"{name}: {len(srams)} SRAMs in the table, not {SRAMS}")
            for row in rows:
                slack = number(row["hold_slack"], f"{name} {row['sram']}/{row['pin']}")
                if slack < 0:
                    report.problem(f"{name} {row['sram']}/{row['pin']}: hold slack {slack:.1f} ps")
                key = (name, row["sram"])
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, row["pin"])

        # The advance is measured only on a built tree; without one the check cannot pass.
        clocked = all(read_summary(sessions[f"func_{corner}"])["clocks"] == "propagated" for corner in ADVANCE)
        if not clocked:
            report.problem("the clock advance was not measured: ideal clocks")
        advances = {corner: sram_advances(sessions[f"func_{corner}"]) if clocked else {} for corner in ADVANCE}
        rows = []
        for sram in sorted({sram for _, sram in worst}):
            row = [sram]
            for name in names:
                slack, pin = worst[(name, sram)]
                row.append(f"{fmt(slack)} {pin}")
            for corner, (low, high) in ADVANCE.items():
                _, _, advance = advances[corner].get(sram, (None, None, None))
                row.append(fmt(advance))
                if clocked and (advance is None or not low <= advance <= high):
                    report.problem(f"{corner} {sram}: clock {fmt(advance)} ps ahead of its interface registers, "
                                   f"{low} to {high} wanted")
            rows.append(row)
        report.line("worst hold slack per SRAM, ps, and the clock pin's advance on its interface registers")
        report.table(["sram"] + [f"hold {name}" for name in names] + [f"advance {corner}" for corner in ADVANCE], rows)

        slack, name, sram = min((value[0], key[0], key[1]) for key, value in worst.items())
        return f"worst SRAM input hold slack {fmt(slack)} ps ({name}, {sram})"
    return check


def main():
    parser = argparse.ArgumentParser(description="Hold at the SRAM inputs with the clock advance (DR-6).")
    parser.add_argument("--sessions", default="build/checks/flat")
    parser.add_argument("--allow-estimate", action="store_true")
    parser.add_argument("--report", default=default_out("sram_hold"))
    arguments = parser.parse_args()
    run("sram_hold", arguments.report, body(arguments))


if __name__ == "__main__":
    main()
