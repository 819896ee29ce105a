import argparse
import fnmatch
import math

from tables import (CannotRun, check_estimates, propagated, clock_sinks, default_out, fmt, number, owner, read_rows, run,
                    sram_advances, sram_of, session_dirs)

# PORT BUDGETS
# From the integration notes, Cluster ports: ps after the mean clock arrival at the cluster's
# registers. Inputs arrive within (earliest, latest); outputs leave within (earliest, latest).
PORT_BUDGETS = {
    "func": [("rst_n", "input", 70, 450), ("smp_*", "input", 70, 450), ("code_*", "input", 70, 450),
             ("issue_*", "input", 70, 450), ("scan_in*", "input", 70, 450),
             ("ret_*", "output", 20, 300), ("scan_out*", "output", 20, 300)],
    "shift": [("rst_n", "input", 70, 450), ("smp_*", "input", 70, 450), ("code_*", "input", 70, 450),
              ("issue_*", "input", 70, 450), ("scan_in*", "input", 70, 5000),
              ("ret_*", "output", 20, 300), ("scan_out*", "output", 20, 5000)],
}
# Held by case analysis at the top in both modes, so no path crosses them.
CONSTANT_PORTS = ["scan_en", "test_mode"]

# CLOCK LATENCY BUDGETS
# From the integration notes, Clock latency, in ps. The mean latencies from the cluster pin to its
# flops and from the top's clock pin to the cluster pin carry no tolerance there, so they are
# reported beside their budgets but not judged.
CLOCK_BUDGETS = {
    "ss": {"flop_spread": 16, "bank_latency": (155, 170), "bank_advance": (30, 45), "pin_spread": 4,
           "pin_to_flops": 200, "trunk": 250},
    "ff": {"flop_spread": 10, "bank_latency": (90, 102), "bank_advance": (18, 30), "pin_spread": 2,
           "pin_to_flops": 120, "trunk": None},
}
# The hub's registers at the cluster ports are clocked no earlier than the mean clock of the
# cluster's port registers, and at most 10 ps after it at FF (integration notes, Cluster ports).
HUB_WINDOW = {"ff": (0, 10)}


def budget_of(port, mode):
    for pattern, direction, earliest, latest in PORT_BUDGETS[mode]:
        if fnmatch.fnmatchcase(port, pattern):
            return pattern, direction, earliest, latest
    return None


def copy_means(sinks):
    flops = {}
    for row in sinks:
        # A register without a clock edge has no latency to count; flat timing reports it.
        if math.isinf(row["middle"]):
            continue
        if row["kind"] == "flop" and "core_clk" in row["clocks"] and owner(row["pin"]) != "top":
            flops.setdefault(owner(row["pin"]), []).append(row["middle"])
    if len(flops) != 4:
        raise CannotRun(f"found the flops of {len(flops)} cluster copies, not 4")
    return flops


def check_ports(report, name, session, mode, means):
    rows = []
    groups = {}
    for row in read_rows(session / "cluster_ports.tsv", ["copy", "port", "direction", "arrival_max", "arrival_min",
                                                        "required_max", "required_min"]):
        port = row["port"].split("[")[0]
        if port in CONSTANT_PORTS:
            continue
        budget = budget_of(row["port"], mode)
        if budget is None:
            report.problem(f"{name} {row['copy']}/{row['port']}: no budget is written for this port")
            continue
        pattern, direction, earliest, latest = budget
        if row["direction"] != direction:
            report.problem(f"{name} {row['copy']}/{row['port']}: an {row['direction']}, its budget is for an {direction}")
            continue
        mean = means[row["copy"]]
        where = f"{name} {row['copy']}/{row['port']}"
        figures = {key: number(row[key], where) - mean for key in ("arrival_max", "arrival_min", "required_max", "required_min")}
        if any(math.isinf(value) for value in figures.values()):
            report.problem(f"{where}: not timed (no arrival or required time)")
            continue

        # Our side of the budget first, then what the other level allows.
        late, early = figures["arrival_max"], figures["arrival_min"]
        allowed_late, allowed_early = figures["required_max"], figures["required_min"]
        side = "top" if direction == "input" else "cluster"
        if late > latest:
            report.problem(f"{where}: {side} side arrives {late:.1f} ps after the mean, budget {latest}")
        if early < earliest:
            report.problem(f"{where}: {side} side arrives {early:.1f} ps after the mean, budget at least {earliest}")
        if allowed_late < latest:
            report.problem(f"{where}: the far side needs it by {allowed_late:.1f} ps, budget {latest}")
        if allowed_early > earliest:
            report.problem(f"{where}: the far side needs it no earlier than {allowed_early:.1f} ps, budget {earliest}")
        group = groups.setdefault((row["copy"], pattern), {"ports": 0, "late": -math.inf, "early": math.inf,
                                                          "allowed_late": math.inf, "allowed_early": -math.inf,
                                                          "budget": (earliest, latest)})
        group["ports"] += 1
        group["late"] = max(group["late"], late)
        group["early"] = min(group["early"], early)
        group["allowed_late"] = min(group["allowed_late"], allowed_late)
        group["allowed_early"] = max(group["allowed_early"], allowed_early)
    if not groups:
        raise CannotRun(f"{name}: no cluster port was measured")
    for (copy, pattern), group in sorted(groups.items()):
        earliest, latest = group["budget"]
        rows.append([name, copy, pattern, group["ports"], f"{earliest} to {latest}", fmt(group["early"]), fmt(group["late"]),
                     fmt(group["allowed_early"]), fmt(group["allowed_late"])])
    return rows


def check_clock(report, corner, session, sinks, flops):
    budget = CLOCK_BUDGETS[corner]
    pins = {owner(row["pin"]): row["middle"] for row in sinks if row["kind"] == "cluster_pin"}
    if sorted(pins) != sorted(flops):
        raise CannotRun(f"{corner}: cluster clock pins found for {', '.join(sorted(pins))}")
    advances = sram_advances(session)
    rows = []
    for copy in sorted(flops):
        mean = sum(flops[copy]) / len(flops[copy])
        flop_spread = max(flops[copy]) - min(flops[copy])
        banks = []
        for row in sinks:
            if row["kind"] == "sram" and owner(row["pin"]) == copy:
                sram = sram_of(row["pin"])
                banks.append((sram, row["middle"] - pins[copy], advances[sram][2]))
        if len(banks) != 4:
            raise CannotRun(f"{corner} {copy}: {len(banks)} bank clock pins, not 4")
        if flop_spread > budget["flop_spread"]:
            report.problem(f"{corner} {copy}: flops spread over {flop_spread:.1f} ps, budget {budget['flop_spread']}")
        low, high = budget["bank_latency"]
        for sram, latency, advance in banks:
            if not low <= latency <= high:
                report.problem(f"{corner} {sram}: {latency:.1f} ps from the cluster pin, budget {low} to {high}")
            first, last = budget["bank_advance"]
            if advance is None or not first <= advance <= last:
                report.problem(f"{corner} {sram}: {fmt(advance)} ps ahead of its registers, budget {first} to {last}")
        known = [bank[2] for bank in banks if bank[2] is not None]
        rows.append([corner, copy, fmt(pins[copy]), fmt(mean - pins[copy]), fmt(flop_spread),
                     f"{fmt(min(bank[1] for bank in banks))} to {fmt(max(bank[1] for bank in banks))}",
                     f"{fmt(min(known))} to {fmt(max(known))}" if known else "-"])
    # HUB LAUNCH
    middle = {row["pin"]: row["middle"] for row in sinks}
    cluster_side = {}
    hub_side = {}
    for row in read_rows(session / "port_registers.tsv", ["group", "port", "register_clock_pin"]):
        pin = row["register_clock_pin"]
        if pin not in middle:
            raise CannotRun(f"{corner}: port register {pin} has no clock arrival")
        if row["group"] in flops:
            cluster_side.setdefault(row["group"], set()).add(pin)
        elif row["group"] == "hub":
            hub_side.setdefault(row["port"].split("/", 1)[0], set()).add(pin)
    for row, copy in zip(rows, sorted(flops)):
        if copy not in cluster_side or copy not in hub_side:
            raise CannotRun(f"{corner} {copy}: no port registers on one side of the boundary")
        port_mean = sum(middle[pin] for pin in cluster_side[copy]) / len(cluster_side[copy])
        offsets = [middle[pin] - port_mean for pin in hub_side[copy]]
        row.append(f"{fmt(min(offsets))} to {fmt(max(offsets))}")
        if corner in HUB_WINDOW:
            low, high = HUB_WINDOW[corner]
            for pin in sorted(hub_side[copy]):
                offset = middle[pin] - port_mean
                if not low <= offset <= high:
                    report.problem(f"{corner} {copy}: hub register {pin} is clocked {offset:+.1f} ps from the "
                                   f"mean of the port registers, budget {low} to {high}")

    pin_spread = max(pins.values()) - min(pins.values())
    if pin_spread > budget["pin_spread"]:
        report.problem(f"{corner}: the four cluster clock pins spread over {pin_spread:.1f} ps, budget {budget['pin_spread']}")
    return rows, pin_spread


def body(arguments):
    def check(report):
        names = [f"{mode}_{corner}" for mode in ("func", "shift") for corner in ("ss", "ff")]
        sessions = session_dirs(arguments.sessions, names)
        report.line("cluster port and clock latency budgets in all four placements, flat")
        report.line("ports are measured at the cells just inside the cluster, against the mean midway clock "
                    "arrival at that copy's flops")
        check_estimates(report, sessions, arguments.allow_estimate)
        propagated(sessions)
        report.line()

        port_rows = []
        for name in names:
            mode = name.split("_")[0]
            sinks = clock_sinks(sessions[name])
            means = {copy: sum(values) / len(values) for copy, values in copy_means(sinks).items()}
            port_rows += check_ports(report, name, sessions[name], mode, means)
        report.line("port budgets, ps after the mean (far side: what the other level allows)")
        report.table(["session", "copy", "ports", "n", "budget", "earliest", "latest", "far earliest", "far latest"],
                     port_rows)
        report.line()

        clock_rows = []
        pin_spreads = []
        for corner in ("ss", "ff"):
            session = sessions[f"func_{corner}"]
            sinks = clock_sinks(session)
            rows, pin_spread = check_clock(report, corner, session, sinks, copy_means(sinks))
            clock_rows += rows
            budget = CLOCK_BUDGETS[corner]
            trunk = f", top clock pin to cluster pin budget {budget['trunk']}" if budget["trunk"] else ""
            pin_spreads.append(f"{corner} {pin_spread:.1f} ps")
            report.line(f"{corner}: cluster pin to flops budget {budget['pin_to_flops']}{trunk} (reported, not judged); "
                        f"flop spread {budget['flop_spread']}, pin to bank {budget['bank_latency'][0]} to "
                        f"{budget['bank_latency'][1]}, bank advance {budget['bank_advance'][0]} to "
                        f"{budget['bank_advance'][1]}, four pins within {budget['pin_spread']}"
                        + (f", hub launch {HUB_WINDOW[corner][0]} to {HUB_WINDOW[corner][1]} after the port registers"
                           if corner in HUB_WINDOW else ""))
        report.table(["corner", "copy", "pin", "pin to flops", "flop spread", "pin to banks", "bank advance", "hub launch"],
                     clock_rows)
        return f"{len(port_rows)} port groups in 4 sessions; cluster pins spread {', '.join(pin_spreads)}"
    return check


def main():
    parser = argparse.ArgumentParser(description="Cluster port and clock latency budgets, per copy, flat.")
    parser.add_argument("--sessions", default="build/checks/flat")
    parser.add_argument("--allow-estimate", action="store_true")
    parser.add_argument("--report", default=default_out("cluster_budgets"))
    arguments = parser.parse_args()
    run("cluster_budgets", arguments.report, body(arguments))


if __name__ == "__main__":
    main()
