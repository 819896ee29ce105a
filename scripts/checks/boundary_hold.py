import argparse

from tables import CannotRun, check_estimates, default_out, fmt, number, read_rows, run, session_dirs

COPIES = ["u_cluster_0", "u_cluster_1", "u_cluster_2", "u_cluster_3"]
# Held by case analysis at the top in both modes.
CONSTANT_PORTS = ["scan_en", "test_mode"]


def body(arguments):
    def check(report):
        names = [f"{mode}_{corner}" for mode in ("func", "shift") for corner in ("ss", "ff")]
        sessions = session_dirs(arguments.sessions, names)
        report.line("hold at the cluster inputs in all four placements, flat")
        check_estimates(report, sessions, arguments.allow_estimate)
        report.line()

        worst = {}
        for name in names:
            for row in read_rows(sessions[name] / "cluster_ports.tsv", ["copy", "port", "direction", "hold_slack"]):
                port = row["port"].split("[")[0]
                if row["direction"] != "input" or port in CONSTANT_PORTS:
                    continue
                slack = number(row["hold_slack"], f"{name} {row['copy']}/{row['port']}")
                if slack < 0:
                    report.problem(f"{name} {row['copy']}/{row['port']}: hold slack {slack:.1f} ps")
                key = (name, row["copy"])
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, row["port"])
        rows = []
        for name in names:
            row = [name]
            for copy in COPIES:
                if (name, copy) not in worst:
                    raise CannotRun(f"{name}: no input of {copy} was measured")
                slack, port = worst[(name, copy)]
                row.append(f"{fmt(slack)} {port}")
            rows.append(row)
        report.line("worst hold slack at the inputs of each copy, ps")
        report.table(["session"] + COPIES, rows)

        slack, name, copy = min((value[0], key[0], key[1]) for key, value in worst.items())
        return f"worst boundary hold slack {fmt(slack)} ps ({name}, {copy})"
    return check


def main():
    parser = argparse.ArgumentParser(description="Hold at the cluster inputs in all four placements (DR-7).")
    parser.add_argument("--sessions", default="build/checks/flat")
    parser.add_argument("--allow-estimate", action="store_true")
    parser.add_argument("--report", default=default_out("boundary_hold"))
    arguments = parser.parse_args()
    run("boundary_hold", arguments.report, body(arguments))


if __name__ == "__main__":
    main()
