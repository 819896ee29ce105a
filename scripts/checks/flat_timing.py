import argparse

from tables import CannotRun, check_estimates, default_out, fmt, number, owner, read_rows, read_summary, run, session_dirs

# Setup is judged at the slow corner, hold at the slow and the fast one, in both modes.
SETUP_SESSIONS = ["func_ss", "shift_ss"]
HOLD_SESSIONS = ["func_ss", "func_ff", "shift_ss", "shift_ff"]


def annotation(path):
    """Drivers without parasitics, drivers whose net lacks some loads within one level, and the
    count of nets that lack loads only across a cluster boundary."""
    if not path.is_file():
        raise CannotRun(f"no {path}")
    missing, inside, boundary = [], [], 0
    section = None
    driver = None
    partial = {}
    for line in path.read_text().splitlines():
        if line.startswith("Found "):
            section = "partial" if "partially" in line else "missing"
            driver = None
        elif line.startswith("  ") and section == "partial" and driver:
            partial[driver].append(line.strip())
        elif line.startswith(" ") and section:
            driver = line.strip()
            if section == "missing":
                missing.append(driver)
            else:
                partial[driver] = []
    if section is None:
        raise CannotRun(f"{path} could not be read")
    for driver, loads in partial.items():
        if loads and all(owner(load) != owner(driver) for load in loads):
            boundary += 1
        else:
            inside.append(driver)
    return missing, inside, boundary


def worst_paths(report, session, side, count):
    rows = read_rows(session / f"{side}_paths.tsv", ["slack", "startpoint", "endpoint"])
    report.line(f"worst {side} paths, {session.name}")
    report.table(["slack ps", "startpoint", "endpoint"],
                 [[fmt(number(row["slack"], f"{session.name} {side} paths")), row["startpoint"], row["endpoint"]]
                  for row in rows[:count]])
    report.line()


def body(arguments):
    def check(report):
        names = sorted(set(SETUP_SESSIONS + HOLD_SESSIONS))
        sessions = session_dirs(arguments.sessions, names)
        report.line("flat timing of stibnite_cor with the cluster netlist in all four copies")
        check_estimates(report, sessions, arguments.allow_estimate)
        report.line()

        rows = []
        worst = {}
        for name in names:
            summary = read_summary(sessions[name])
            figures = {key: number(summary.get(key), f"{name} {key}")
                       for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "setup_failing", "hold_failing")}
            setup = name in SETUP_SESSIONS
            unclocked = number(summary.get("unclocked_registers"), f"{name} unclocked_registers")
            if unclocked > 0:
                report.problem(f"{name}: {unclocked:.0f} registers get no clock edge, so their paths are not timed")
            if summary["parasitics"] == "spef":
                missing, inside, boundary = annotation(sessions[name] / "annotation.rpt")
                for driver in missing[:5] + inside[:5]:
                    report.problem(f"{name}: no parasitics or only part of them on the net of {driver}")
                if len(missing) + len(inside) > 10:
                    report.problem(f"{name}: {len(missing) + len(inside)} such nets in all")
                if boundary:
                    report.problem(f"{name}: {boundary} nets across a cluster boundary lack the wire on one side "
                                   "of the cluster pin")
            rows.append([name,
                         fmt(figures["setup_wns"]) if setup else "-",
                         fmt(figures["setup_tns"]) if setup else "-",
                         f"{figures['setup_failing']:.0f}" if setup else "-",
                         fmt(figures["hold_wns"]), fmt(figures["hold_tns"]), f"{figures['hold_failing']:.0f}"])
            if setup:
                worst.setdefault("setup", []).append((figures["setup_wns"], name))
                if figures["setup_wns"] < 0:
                    report.problem(f"{name}: setup WNS {fmt(figures['setup_wns'])} ps, TNS {fmt(figures['setup_tns'])} ps")
            worst.setdefault("hold", []).append((figures["hold_wns"], name))
            if figures["hold_wns"] < 0:
                report.problem(f"{name}: hold WNS {fmt(figures['hold_wns'])} ps, TNS {fmt(figures['hold_tns'])} ps")
        report.table(["session", "setup WNS", "setup TNS", "failing", "hold WNS", "hold TNS", "failing"], rows)
        report.line()

        for name in SETUP_SESSIONS:
            worst_paths(report, sessions[name], "setup", arguments.paths)
        for name in HOLD_SESSIONS:
            worst_paths(report, sessions[name], "hold", arguments.paths)

        setup_wns, setup_session = min(worst["setup"])
        hold_wns, hold_session = min(worst["hold"])
        return (f"setup WNS {fmt(setup_wns)} ps ({setup_session}), "
                f"hold WNS {fmt(hold_wns)} ps ({hold_session})")
    return check


def main():
    parser = argparse.ArgumentParser(description="Flat setup and hold across both levels.")
    parser.add_argument("--sessions", default="build/checks/flat", help="folder of the MODE_CORNER sessions")
    parser.add_argument("--paths", type=int, default=10, help="worst paths listed per session")
    parser.add_argument("--allow-estimate", action="store_true",
                        help="judge sessions without parasitics or with ideal clocks, marked as estimates")
    parser.add_argument("--report", default=default_out("flat_timing"))
    arguments = parser.parse_args()
    run("flat_timing", arguments.report, body(arguments))


if __name__ == "__main__":
    main()
