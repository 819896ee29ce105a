import argparse
import fnmatch
import math

from tables import (CannotRun, check_estimates, propagated, clock_sinks, default_out, fmt, number, owner, read_rows, run,
                    sram_advances, sram_of, session_dirs)

# PORT BUDGETS
# From the integration notes, Cluster ports: ps after the mean clock arrival at the copy's
# registers. Inputs arrive within (earliest, latest); outputs leave within (earliest, latest).
PORT_BUDGETS = {
    "func": [("rst_n", "input", 70, 450), ("smp_*", "input", 70, 450), ("code_*", "input", 70, 450),
             ("issue_*", "input", 70, 450), ("scan_in*", "input", 70, 730),
             ("ret_*", "output", 20, 300), ("scan_out*", "output", 20, 300)],
    "shift": [("rst_n", "input", 70, 450), ("smp_*", "input", 70, 450), ("code_*", "input", 70, 450),
              ("issue_*", "input", 70, 450), ("scan_in*", "input", 70, 5000),
              ("ret_*", "output", 20, 300), ("scan_out*", "output", 20, 4970)],
}
# Bits of each group on every copy, from the cluster's port list. Scan ports have no hub register.
PORT_COUNTS = {"rst_n": 1, "smp_*": 19, "code_*": 70, "issue_*": 13, "ret_*": 33, "scan_in*": 20, "scan_out*": 20}
HUB_GROUPS = ["rst_n", "smp_*", "code_*", "issue_*", "ret_*"]
# Held by case analysis at the top in both modes, so no path crosses them.
CONSTANT_PORTS = ["scan_en", "test_mode"]

# CLOCK LATENCY TARGETS
# From the integration notes, Clock latency, in ps of midway arrival unless named late.
FLAT_WINDOW = 80                          # every core_clk flop and SRAM clock pin
TOP_WINDOW = 40                           # about the top's register mean, every sink
CLUSTER_OFFSET = {"ss": (-2.5, 15), "ff": (-15, 15)}   # a copy's register mean against the top's, SS range keeps FF
CLUSTER_WINDOW = 25                       # a copy's registers about their own mean
PIN_SPREAD = 4                            # the four cluster clock pins
HUB_WINDOW = {"ff": (0, 10)}              # hub port registers after the copy's register mean
MODE_AGREEMENT = 0.1                      # shift arrivals against func, every sink
LATEST_LATE = {"ss": 570}                 # insertion
TOP_MEAN = {"ss": 490}
PIN_TO_REGISTERS = {"ss": 309}


def budget_of(port, mode):
    for pattern, direction, earliest, latest in PORT_BUDGETS[mode]:
        if fnmatch.fnmatchcase(port, pattern):
            return pattern, direction, earliest, latest
    return None


def core_sinks(report, corner, sinks):
    """Flops and SRAM clock pins of core_clk, by owner: {owner: {"flop": [rows], "sram": [rows]}}."""
    groups = {}
    for row in sinks:
        if row["kind"] not in ("flop", "sram") or "core_clk" not in row["clocks"]:
            continue
        if math.isinf(row["middle"]) or math.isinf(row["late"]):
            report.problem(f"{corner}: no core_clk edge reaches {row['pin']}")
            continue
        groups.setdefault(owner(row["pin"]), {"flop": [], "sram": []})[row["kind"]].append(row)
    copies = sorted(name for name in groups if name != "top")
    if len(copies) != 4 or "top" not in groups:
        raise CannotRun(f"{corner}: core_clk sinks found in {', '.join(sorted(groups)) or 'nothing'}, "
                        "not the top and four cluster copies")
    for name, group in groups.items():
        if not group["flop"]:
            raise CannotRun(f"{corner}: no core_clk register in {name}")
    return groups


def mean(rows):
    return sum(row["middle"] for row in rows) / len(rows)


def copy_means(report, corner, sinks):
    groups = core_sinks(report, corner, sinks)
    return {name: mean(group["flop"]) for name, group in groups.items() if name != "top"}


def check_ports(report, name, session, mode, means):
    rows = []
    groups = {}
    present = {}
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
        present.setdefault((row["copy"], pattern), set()).add(row["port"])
        if row["direction"] != direction:
            report.problem(f"{name} {row['copy']}/{row['port']}: an {row['direction']}, its budget is for an {direction}")
            continue
        if row["copy"] not in means:
            raise CannotRun(f"{name}: port {row['copy']}/{row['port']} of no known cluster copy")
        mean_arrival = means[row["copy"]]
        where = f"{name} {row['copy']}/{row['port']}"
        figures = {key: number(row[key], where) - mean_arrival
                   for key in ("arrival_max", "arrival_min", "required_max", "required_min")}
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
    copies = {copy for copy, _ in present}
    if copies != set(means):
        raise CannotRun(f"{name}: ports measured for {', '.join(sorted(copies)) or 'no copy'}, not all four copies")
    for copy in sorted(means):
        for pattern, expected in PORT_COUNTS.items():
            found = len(present.get((copy, pattern), ()))
            if found != expected:
                raise CannotRun(f"{name} {copy}: {found} {pattern} ports measured, the cluster has {expected}")
    for (copy, pattern), group in sorted(groups.items()):
        earliest, latest = group["budget"]
        rows.append([name, copy, pattern, group["ports"], f"{earliest} to {latest}", fmt(group["early"]), fmt(group["late"]),
                     fmt(group["allowed_early"]), fmt(group["allowed_late"])])
    return rows


def outside(report, where, rows, centre, low, high, what):
    """Reports the sinks of rows whose midway arrival lies outside centre + (low, high)."""
    offsets = [(row["middle"] - centre, row["pin"]) for row in rows]
    early = min(offsets)
    late = max(offsets)
    missed = [offset for offset in offsets if not low <= offset[0] <= high]
    if missed:
        worst = late if late[0] > high else early
        report.problem(f"{where}: {len(missed)} {what} outside {low:+d} to {high:+d} ps, worst {worst[0]:+.1f} ps "
                       f"at {worst[1]}")
    return early[0], late[0]


def check_clock(report, corner, session, sinks):
    groups = core_sinks(report, corner, sinks)
    copies = sorted(name for name in groups if name != "top")
    pins = {owner(row["pin"]): row["middle"] for row in sinks if row["kind"] == "cluster_pin"}
    if sorted(pins) != copies:
        raise CannotRun(f"{corner}: cluster clock pins found for {', '.join(sorted(pins)) or 'no copy'}")
    if any(math.isinf(arrival) for arrival in pins.values()):
        raise CannotRun(f"{corner}: a cluster clock pin has no clock arrival")
    for copy in copies:
        if len(groups[copy]["sram"]) != 4:
            raise CannotRun(f"{corner} {copy}: {len(groups[copy]['sram'])} bank clock pins, not 4")

    # FLAT WINDOW AND INSERTION
    every = [row for group in groups.values() for kind in ("flop", "sram") for row in group[kind]]
    low = min(every, key=lambda row: row["middle"])
    high = max(every, key=lambda row: row["middle"])
    window = high["middle"] - low["middle"]
    if window > FLAT_WINDOW:
        report.problem(f"{corner}: flat window {window:.1f} ps from {low['pin']} to {high['pin']}, target {FLAT_WINDOW}")
    latest = max(every, key=lambda row: row["late"])
    if corner in LATEST_LATE and latest["late"] > LATEST_LATE[corner]:
        report.problem(f"{corner}: latest late arrival {latest['late']:.1f} ps at {latest['pin']}, "
                       f"target {LATEST_LATE[corner]}")

    # TOP
    top_mean = mean(groups["top"]["flop"])
    if corner in TOP_MEAN and top_mean > TOP_MEAN[corner]:
        report.problem(f"{corner}: the top's register mean is {top_mean:.1f} ps, target at most {TOP_MEAN[corner]}")
    top_registers = outside(report, f"{corner} top", groups["top"]["flop"], top_mean, -TOP_WINDOW, TOP_WINDOW,
                            "registers")
    srams = [row for group in groups.values() for row in group["sram"]]
    sram_offsets = outside(report, f"{corner} SRAMs", srams, top_mean, -TOP_WINDOW, TOP_WINDOW, "SRAM clock pins")
    summary = [corner, "top", "-", fmt(top_mean), "-", f"{fmt(top_registers[0])} to {fmt(top_registers[1])}",
               f"{fmt(sram_offsets[0])} to {fmt(sram_offsets[1])}", "-", "-", "-"]

    # CLUSTER COPIES
    advances = sram_advances(session)
    middle = {row["pin"]: row["middle"] for row in sinks}
    hub_side = {}
    hub_ports = {}
    for row in read_rows(session / "port_registers.tsv", ["group", "port", "register_clock_pin"]):
        pin = row["register_clock_pin"]
        if row["group"] != "hub":
            continue
        if pin not in middle or math.isinf(middle[pin]):
            raise CannotRun(f"{corner}: hub register {pin} has no clock arrival")
        copy, _, port = row["port"].partition("/")
        budget = budget_of(port, "func")
        hub_side.setdefault(copy, set()).add(pin)
        hub_ports.setdefault((copy, budget[0] if budget else port), set()).add(port)
    for copy in copies:
        for pattern in HUB_GROUPS:
            found = len(hub_ports.get((copy, pattern), ()))
            if found != PORT_COUNTS[pattern]:
                raise CannotRun(f"{corner} {copy}: {found} {pattern} ports with a hub register, the cluster has "
                                f"{PORT_COUNTS[pattern]}")
    rows = [summary]
    for copy in copies:
        registers = groups[copy]["flop"]
        copy_mean = mean(registers)
        offset = copy_mean - top_mean
        low, high = CLUSTER_OFFSET[corner]
        if not low <= offset <= high:
            report.problem(f"{corner} {copy}: register mean {offset:+.1f} ps from the top's, target {low:+.1f} to "
                           f"{high:+.1f}")
        latency = copy_mean - pins[copy]
        if corner in PIN_TO_REGISTERS and latency > PIN_TO_REGISTERS[corner]:
            report.problem(f"{corner} {copy}: registers {latency:.1f} ps after the cluster pin, target at most "
                           f"{PIN_TO_REGISTERS[corner]}")
        spread = outside(report, f"{corner} {copy}", registers, copy_mean, -CLUSTER_WINDOW, CLUSTER_WINDOW, "registers")
        banks = groups[copy]["sram"]
        bank_offsets = [row["middle"] - copy_mean for row in banks]
        advance = [advances[sram_of(row["pin"])][2] for row in banks]
        advance = [value for value in advance if value is not None]

        # HUB LAUNCH
        hub = [(middle[pin] - copy_mean, pin) for pin in sorted(hub_side[copy])]
        if corner in HUB_WINDOW:
            low, high = HUB_WINDOW[corner]
            for hub_offset, pin in hub:
                if not low <= hub_offset <= high:
                    report.problem(f"{corner} {copy}: hub register {pin} is clocked {hub_offset:+.1f} ps from the "
                                   f"copy's register mean, target {low} to {high}")
        rows.append([corner, copy, fmt(pins[copy]), fmt(copy_mean), fmt(offset), f"{fmt(spread[0])} to {fmt(spread[1])}",
                     f"{fmt(min(bank_offsets))} to {fmt(max(bank_offsets))}", fmt(latency),
                     f"{fmt(min(advance))} to {fmt(max(advance))}" if advance else "-",
                     f"{fmt(min(hub)[0])} to {fmt(max(hub)[0])}"])

    pin_spread = max(pins.values()) - min(pins.values())
    if pin_spread > PIN_SPREAD:
        report.problem(f"{corner}: the four cluster clock pins spread over {pin_spread:.1f} ps, target {PIN_SPREAD}")
    figures = f"{corner} window {window:.1f} ps, latest late {latest['late']:.1f} ps, pins within {pin_spread:.1f} ps"
    return rows, figures


def compare_modes(report, corner, func, shift):
    """Case analysis reaches no clock path, so shift must see the func arrivals at every sink."""
    arrivals = {row["pin"]: (row["early"], row["late"]) for row in func}
    others = {row["pin"]: (row["early"], row["late"]) for row in shift}
    if set(arrivals) != set(others):
        report.problem(f"{corner}: {len(set(arrivals) ^ set(others))} clock sinks are in one mode's table only")
    common = set(arrivals) & set(others)
    differences = [(max(abs(a - b) for a, b in zip(arrivals[pin], others[pin])), pin) for pin in common]
    differ = [item for item in differences if not item[0] <= MODE_AGREEMENT]
    if differ:
        worst = max(differ)
        report.problem(f"{corner}: {len(differ)} clock sinks differ between func and shift, worst {worst[0]:.1f} ps "
                       f"at {worst[1]}")
    return max(differences)[0] if differences else 0.0


def body(arguments):
    def check(report):
        names = [f"{mode}_{corner}" for mode in ("func", "shift") for corner in ("ss", "ff")]
        sessions = session_dirs(arguments.sessions, names)
        report.line("cluster port and clock latency budgets in all four placements, flat")
        report.line("ports are measured at the cells just inside the cluster, against the mean midway clock "
                    "arrival at that copy's registers")
        check_estimates(report, sessions, arguments.allow_estimate)
        propagated(sessions)
        report.line()

        port_rows = []
        for name in names:
            mode, corner = name.split("_")
            means = copy_means(report, name, clock_sinks(sessions[name]))
            port_rows += check_ports(report, name, sessions[name], mode, means)
        report.line("port budgets, ps after the mean (far side: what the other level allows)")
        report.table(["session", "copy", "ports", "n", "budget", "earliest", "latest", "far earliest", "far latest"],
                     port_rows)
        report.line()

        clock_rows = []
        figures = []
        for corner in ("ss", "ff"):
            session = sessions[f"func_{corner}"]
            sinks = clock_sinks(session)
            rows, line = check_clock(report, corner, session, sinks)
            agreement = compare_modes(report, corner, sinks, clock_sinks(sessions[f"shift_{corner}"]))
            clock_rows += rows
            figures.append(f"{line}, shift within {agreement:.1f} ps of func")
        offset = ", ".join(f"{low:+.1f} to {high:+.1f} ps at {corner.upper()}"
                           for corner, (low, high) in CLUSTER_OFFSET.items())
        report.line(f"clock targets, judged in func, with shift held to the same arrivals within {MODE_AGREEMENT} ps: "
                    f"every core_clk flop and SRAM clock pin within {FLAT_WINDOW} ps, and within {TOP_WINDOW} ps of "
                    f"the top's register mean; each copy's register mean {offset} from the top's, its registers "
                    f"within {CLUSTER_WINDOW} ps of their own mean; four pins within {PIN_SPREAD} ps; hub registers "
                    f"{HUB_WINDOW['ff'][0]} to {HUB_WINDOW['ff'][1]} ps after the copy's register mean at FF; "
                    f"at SS latest late arrival {LATEST_LATE['ss']} ps, top mean at most {TOP_MEAN['ss']} ps, "
                    f"cluster pin to register mean at most {PIN_TO_REGISTERS['ss']} ps")
        report.line("ps of midway arrival; offsets are from the copy's register mean, SRAMs of the top row from the "
                    "top's mean; bank advance on its registers, cluster pin to registers at FF and the hub launch at SS "
                    "are reported, not judged")
        report.table(["corner", "group", "pin", "mean", "from top", "registers", "SRAM pins", "pin to registers",
                      "bank advance", "hub launch"], clock_rows)
        return f"{len(port_rows)} port groups in 4 sessions; " + "; ".join(figures)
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
